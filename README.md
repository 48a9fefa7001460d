# Samaipata-CCC connection context cache

`ccc` is the iWARP connection context cache of a 400 Gb/s RDMA NIC, one
instance per 200 GbE port. It takes a 192-bit segment descriptor from the
parser, finds the connection's context in a 4-way, 1,024-entry write-back
cache and, for a tagged segment, the STag in a 2-way, 512-entry cache,
computes the MPA marker positions and the next FPDU start, checks key,
protection domain, tagged offset wrap and bounds, and sends a 256-bit
result to the placement engine. Misses are filled and dirty contexts
written back over a 128-bit AXI4 master. The block is implemented flat in
ASAP7 at 850 MHz with 18 SRAM macros, each behind a March C- BIST collar,
and 12 scan chains.

![Routed layout of run r12 with its macro groups](runs/ccc_layout.png)

This is release 1.1: the layout of release 1.0 with one change of function
made in metal only. A tagged segment whose `TO + LEN` carries out of the
48-bit tagged offset now returns status 7 (tagged offset wrap) in place of
6 (out of bounds), so that the placement engine can give DDP's own
terminate code for it. Four spare cells of one cluster were rewired and
nine nets rerouted on M2 to M4; no cell was added, removed or moved, and
V4 to M9 keep the 1.0 shapes (run r14).

The design files of release 1.1 are those of commit `10ef6e5`. From a
clean checkout of it, `make
finish views check-floorplan checks eco-layout eco-views eco-checks`
rebuilt release 1.0 and then release 1.1 with their views and the
project's own checks, which all passed (run r14, 15 minutes). On that build
the sign-off command wrote the record of `signoff/ccc_eco.toml` with
`--record` (SIGNOFF PASS, 29 checks passed), and with the release bars
(`--release`) against that record it ended in **SIGNOFF PASS** (30 checks
passed, frozen and goals among them). On the 1.0 build of the same checkout, `signoff/ccc.toml` still ended in
SIGNOFF PASS against its own record of run r12 (29 checks passed). The commits after `10ef6e5`
add only that record, the documents, the picture of the changed region
and the tools notes. Release 1.0 is commit `acb53e7` (design files of
`bd848e8`, run r12), and its layout is the start of release 1.1. Nothing
is open in `signoff/pending`.

## Targets and results

Release 1.0 figures come from run r12 (commit `bd848e8`), release 1.1
figures from run r14 (commit `10ef6e5`), each a whole sign-off of a
clean checkout.

| Target | Specification | Release 1.0 (r12) | Release 1.1 (r14) | Source |
|---|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +144.9 ps in func and mbist, +1,572.3 ps in shift and capture | the same | sign-off |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +7.2 ps in every mode | the same | sign-off |
| Modes | func, shift and mbist sign off | all timing checks pass in func, shift, mbist and capture at SS, TT and FF | the same | sign-off |
| Clock skew, port skew, clock slew | limits of the sign-off configuration | 42.5 ps, 18.4 ps in func (20.8 ps in shift), 24.2 ps | the same | sign-off |
| Macro paths after routing | >= 60 ps setup slack | 230.4 ps (estimate, typical-only SRAM views) | 230.4 ps | `make check-macro-slack` |
| SLVT share | <= 25% of cells | 2.91% | 2.91% | `make check-slvt` |
| Static IR drop per rail | <= 2.5% | VDD 1.43%, VSS 1.57% | the same | sign-off |
| Power at the workload, TT | not bounded; macros 63 mW at the specification's figures | 115.0 mW, of which macros 106.7 mW | 115.0 mW | sign-off |
| Outline | 2:1 rectangle, 56% starting utilization | die 261.36 x 130.68 um (34,155 um2, aspect 2.00), core 257.04 x 126.36 um, fixed at RTL freeze | the same | sign-off goals |
| Pin plan | descriptor W, result E, AXI S, APB and test N | every port placed by script in bit order, 976 pins on their edges | unchanged, abstract equal to 1.0's | `make check-floorplan`, `make eco-abstract` |
| Routing layers | signals M1 to M7, M8 and M9 power | held, 0 router and 0 DRC violations, global-route overflow 0 physical, 20 gcell edges over the adjusted capacity | 0 router and 0 DRC violations; the change on M2 to M4, V4 to M9 unchanged | sign-off |
| Standard cells | about 50,000 (ceiling 100,000) | 44,514 synthesized at `INFLIGHT_DEPTH` 32; 54,607 after routing, with 559 spares | 44,348 synthesized from the patched RTL (the equivalence reference); 54,607 placed, 4 spares used | sign-off |
| Metal-only change | no cell added, removed or moved; nets rerouted as the change needs | | 0, 0 and 0 cells; 9 nets rerouted; wire length +44.3 um | sign-off frozen and goals |
| Hit interval, distinct connections | <= 2 cycles | 2.00 | 2.00 | bench `workload` |
| Interval, one connection | <= 8 cycles | 2.00 | 2.00 | bench `workload` |
| Hit latency | <= 8 cycles | 6 | 6 | every bench run |
| MBIST, all 18 macros | <= 40,000 cycles | 6,592 | 6,592 | bench `mbist` |
| Scan | 12 chains within 10 flops | 12 chains of 1,227 to 1,228 flops, shifted through; 4 lockup latches between the APB and core branches | the same chains; the wrap flop is on none | `make check-scan-shift` |
| Verification | self-checking bench, coverage, mutants | 12 runs pass, 98.7% lines, 97.5% branches, 29 of 30 and 19 of 20 mutants caught | 12 runs pass with 13 wrap cases, 98.7% lines, 97.6% branches, 29 of 30 and 19 of 20 caught; 5 of 5 mutants of the change caught | sign-off, `make eco-mutants` |
| Equivalence | final netlist equal to the RTL | proved against the synthesized netlist; rtl check passes | the same against the patched RTL's netlist; `make eco-equiv` proves the ECO netlist equal to the patched RTL | sign-off, `make eco-equiv` |

The cells that each layout stage adds are listed below for r12, from
`make cell-count`. Most hold cells are on functional register and macro
inputs. Before the scan chains were ordered by clock leaf, 13,790 of the
15,528 hold cells of run r07 sat on scan links (record r12). The
synthesized count is given as sign-off counts it, standard cells without
the 18 macros; the synthesis report and the run records up to r12 give
44,532 (and 44,855 before run r08) with the macros.

| Class | floorplan | place | tree | repair | route |
|---|---|---|---|---|---|
| netlist, tie cells | 44,514 | 2 | | | |
| port buffers | | 853 | | | |
| scan_en tree, lockup latches | | 647 | 4 | | |
| spare cells | | 559 | | | |
| clock tree | 9 | | 1,348 | | |
| slew, load and setup repair | | 1,202 | | 1,924 | |
| hold: scan links | | | | 119 | 247 |
| hold: macro inputs | | | | 714 | 192 |
| hold: registers and logic | | | | 983 | 1,420 |
| removed | | -12 | | -118 | |
| standard cells after the stage | 44,523 | 47,774 | 49,126 | 52,748 | 54,607 |

Placed setup at SS before the repair that follows the clock tree is
-92.6 ps in func and mbist (the 5% goal is -59 ps), on the STag tag read
enable, and the repair closes it. The figures of every run are in
`runs/runs.rst`.

## Changes from release 1.0

- Status 7 for a tagged offset wrap (interface specification, sections 4.2
  and 4.4; integration notes, section 2.5). No counter or register
  classifies status, so none changes.
- `eco/rtl.patch` adds the wrap flag `c1_wrap` to `ccc_stag`, and
  `eco/tb.patch` brings the reference model to the change and adds 13
  directed cases, which the `stag` run takes after its traffic and
  `+test=wrap` runs alone. `make eco-bench-bites` shows three of them fail
  on the 1.0 RTL, and `make eco-mutants` catches five mutants of the
  changed lines.
- `eco/wrap_status.tcl` rewires the spare cluster `spare_9_3` on the 1.0
  database: an inverter and the spare flop hold the wrap flag on the C1
  stage's gated clock, and an OAI21 and inverter fold it into the status
  check gate (specification, section 13.8). The wrap flop is on no scan
  chain; the 12 chains are unchanged.
- `signoff/ccc_eco.toml` signs the ECO off with the same limits, modes,
  macros, crossings and power sources (now in `signoff/ccc_common.toml`),
  a `[frozen]` table on the 1.0 final DEF and goals of 0 cells added,
  removed or moved and at most 9 nets rerouted.
- The timing models of both releases now carry the sign-off derates on
  their delay arcs, and `check-timing-model` compares them with derated
  flat timing (run r13).

## Rebuilding either release

Release 1.0 and release 1.1 come from the same checkout. `make finish
views` builds release 1.0 under `build/ccc` from `rtl/`, `tb/` and
`flow/`; `make eco-layout eco-views` then builds release 1.1 under
`build/ccc_eco` from the 1.0 database, the patched copy of the sources in
`build/ccc_eco/src` and the scripts in `eco/`. `make signoff` does both,
with every project check, and runs the sign-off command on
`signoff/ccc.toml` and on `signoff/ccc_eco.toml`. A checkout of commit
`acb53e7` gives release 1.0 alone.

## Status

Closed:
- The RTL of every unit, the reference model and the self-checking
  testbench (12 runs, the coverage and mutant figures above). The two
  surviving mutants are judged equivalent by reading the RTL, for the
  reasons in section 15.2 of the specification; neither is proved.
- The Murphi models of the miss protocol and the pipeline (`make model`).
- RTL freeze at commit `0187224`, with the outline fixed there. Two
  changes followed, each with its reason in the specification's freeze
  note: the removal of 250 registers that synthesis found constant from
  reset or loaded twice (run r08), and the write back of a dirty context
  line whose tag word has a stuck but correctable bit, under its corrected
  tag, before the word is invalidated (second review, case S4).
- Constraints for func, shift, mbist and capture, the layout flow to GDS
  with a designed pin plan, spare cells, scan chains ordered by clock leaf
  after the tree, and the ECO stage with a metal-only mode.
- Hand-off views of both releases (GDS, database, DEF, netlist, abstract
  LEF, Liberty per corner for func and shift with the sign-off derates,
  SPEF per corner, SDC per mode), each checked against its layout (runs
  r11, r13 and r14), the integration notes and the BIST programming note.
- Release 1.0: whole sign-off with the release bars (run r12) and its
  record in `runs/signoff.csv`.
- Release 1.1: the metal-only ECO, its whole sign-off with the release
  bars and its record in `runs/signoff.csv` (run r14).

Open and noted:
- Nothing is open in `signoff/pending`.
- The wrap flop is on no scan chain, so its input and output are tested by
  the functional patterns alone (specification, section 11.2).
- In release 1.1, hold in shift and capture at TT reads +13.9 ps against
  +15.4 ps in 1.0, on a port path that the change does not touch: the
  input delay that sign-off gives `desc_data[13]` follows the clock tree's
  latency and is 1.5 ps smaller. Why the ECO moves it was not traced. Hold
  at FF is +7.2 ps in both releases (record r14).
- The sign-off command's own draw of mutants has no mutant in the lines
  that release 1.1 changes; the project's five (`make eco-mutants`) cover
  them.
- The macro timing rests on typical-only SRAM views with derates, so the
  macro path slacks are estimates.
- The macro power at the workload, 106.7 mW, is the 63.0 mW of the
  specification's per-macro figures, which sign-off adds, and 43.7 mW of
  the macro views' own Liberty power, which charge 1.345 pJ on every clock
  edge whether or not a macro is enabled. The static drop is judged at that
  sum (record r15).
- Global routing leaves 20 gcell edges over the adjusted capacity (none
  over the physical one) in one column of the band at x = 110 um, beside
  the first context-tag pair. Detailed routing is clean.
- The stock DRC markers (78,860) are not judged by the sign-off command
  and were not read.
- The timing models now carry the derates, so the NIC must time the two
  instances with a derate of 1.0 on them (integration notes, section
  3.3). `check-timing-model` compares the TT models with flat timing too,
  in setup and hold, and run r17 gives their figures. `desc_valid`
  and `res_ready` pass through about 380 ps and 450 ps of credit logic at
  SS, which the integration notes state, while the specification's timing
  budget assumes one register behind each port.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It synthesizes and places the block, checks the floorplan and scan targets
(and that the check fails on a bad layout), runs the early sign-off on the
placed design, proves the placed netlist equal to the RTL, and runs the
testbench with coverage and mutants. It then runs the bench of release
1.1, its wrap cases on the 1.0 RTL and the mutants of the change. On a
clean clone of commit `cd080f0` with an empty HOME it took 13.0 minutes
(20.8 minutes on `10ef6e5` with a sign-off running beside it).

Other targets:

    make sim         every bench run in the simulator
    make model       the two Murphi models (needs the rumur package)
    make finish      synthesis, layout and GDS under build/ccc
    make views       hand-off views (GDS, database, LEF, Liberty per corner for func
                     and shift, netlist, SPEF, SDC per mode)
    make pictures    layout, unit, clock, congestion and drop pictures of a finished build
    make checks      the project's own checks of the final design and its views
    make signoff     everything from a clean checkout, then the sign-off command
                     (SIGNOFF_FLAGS=--record writes runs/signoff.csv, =--release
                     applies the release bars)
    make cell-count  cells added at each layout stage, by class
    make eco         a scripted change on the routed database (ECO_SCRIPT, ECO_METAL_ONLY)
    make eco-sim     every bench run on the sources of release 1.1
    make eco-layout  release 1.1 on the 1.0 database, under build/ccc_eco
    make eco-views   hand-off views of release 1.1 (make eco-checks checks them)
    make eco-picture the region of the release 1.1 change
    make signoff-eco the sign-off command on release 1.1 alone
    make gates-open-power
                     release 1.2 with its macro gates held open, built under
                     build/ccc_gates_open and measured by the sign-off power check
    make signoff-mbist-power  power and static drop of the BIST run on build/ccc
    make power-groups  power of a sign-off output by cell and register group (POWER_RUN)

Stages are redone when the content of their inputs changes. `build/` may be
a link to a folder elsewhere.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD,
KLayout, Verilator, ImageMagick and the ASAP7 platform of
OpenROAD-flow-scripts. The tools that synthesize, place and route,
simulate and prove equivalence are named, with their versions and the step
each runs, in `tools/README.rst`.
`make model` needs Debian's `rumur` package.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | testbench, reference model, AXI slave model, macro models |
| `eco/` | release 1.1: RTL and bench patches, design list, ECO scripts |
| `tests/` | gate-level harnesses of the own checks and their bad inputs |
| `model/` | Murphi models of the protocol and the pipeline |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow: setup, floorplan, grid, scan, placement, clock tree, routing, finish, ECO, views |
| `scripts/` | own checks of the layout and the bump feed points |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configurations of both releases and of the gates-open power run, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes, BIST programming note |
| `runs/` | run table, run records, layout pictures |

## Documents

| Deliverable | Where |
|---|---|
| Specification with floorplan, clocking, pin plan, spares and ECO stage | `doc/spec.rst` |
| Interface specification (ports, registers, outcomes) | `doc/interface.rst` |
| Design review table | `doc/design_review.rst` |
| Integration notes for two instances | `doc/integration.rst` |
| BIST programming note | `doc/bist_note.rst` |
| Protocol models | `doc/spec_model.rst`, `model/` |
| Run table, run records and pictures | `runs/runs.rst`, `runs/r*.rst`, `runs/*.png` |
| Sign-off record | `runs/signoff.csv` |
| Hand-off views | `make views` and `make eco-views`, written to `build/ccc/views/` and `build/ccc_eco/views/` |
| Release 1.1 change and its sign-off | `doc/spec.rst` (13.8, 15.4), `runs/r14_eco.rst`, `signoff/ccc_eco.toml` |
