# Samaipata-CCC connection context cache

`ccc` is the iWARP connection context cache of a 400 Gb/s RDMA NIC, one
instance per 200 GbE port. It takes a 192-bit segment descriptor from the
parser, finds the connection's context in a 4-way, 1,024-entry write-back
cache and, for a tagged segment, the STag in a 2-way, 512-entry cache,
computes the MPA marker positions and the next FPDU start, checks key,
protection domain and bounds, and sends a 256-bit result to the placement
engine. Misses are filled and dirty contexts written back over a 128-bit
AXI4 master. The block is implemented flat in ASAP7 at 850 MHz with 18
SRAM macros, each behind a March C- BIST collar, and 12 scan chains.

![Routed layout of run r12 with its macro groups](runs/ccc_layout.png)

This is release 1.0. Its design files are those of commit `bd848e8`,
from a clean checkout of which `make signoff` (run r12) built the block
and the hand-off views and passed the project's own checks. The sign-off
command then wrote the record of that build with `--record`, and with the
release bars (`--release`) it ended in **SIGNOFF PASS** (29 checks passed). The commits
after `bd848e8` add only that record, the documents, the pictures, a
comment in the Makefile and the script that lists the worst paths for the
run records.
Nothing is open in `signoff/pending`.

## Targets and results

Every figure below comes from run r12 (commit `bd848e8`) unless the row
names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +144.9 ps in func and mbist, +1,572.3 ps in shift and capture | sign-off r12 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +7.2 ps in every mode | sign-off r12 |
| Modes | func, shift and mbist sign off | all timing checks pass in func, shift, mbist and capture at SS, TT and FF | sign-off r12 |
| Clock skew, port skew, clock slew | limits of the sign-off configuration | 42.5 ps, 18.4 ps, 24.2 ps | sign-off r12 |
| Macro paths after routing | >= 60 ps setup slack | 230.4 ps (estimate, typical-only SRAM views) | `make check-macro-slack`, r12 |
| SLVT share | <= 25% of cells | 2.91% | `make check-slvt`, r12 |
| Static IR drop per rail | <= 2.5% | VDD 1.43%, VSS 1.57% | sign-off r12 |
| Power at the workload, TT | not bounded; macros 63 mW at the specification's figures | 115.0 mW, of which macros 106.7 mW | sign-off r12 |
| Outline | 2:1 rectangle, 56% starting utilization | die 261.36 x 130.68 um (34,155 um2, aspect 2.00), core 257.04 x 126.36 um, fixed at RTL freeze | sign-off goals r12 |
| Pin plan | descriptor W, result E, AXI S, APB and test N | every port placed by script in bit order, 976 pins on their edges | `make check-floorplan`, r12 |
| Routing layers | signals M1 to M7, M8 and M9 power | held, 0 router and 0 DRC violations, global-route overflow 0 physical, 20 gcell edges over the adjusted capacity | sign-off r12 |
| Standard cells | about 50,000 (ceiling 100,000) | 44,514 synthesized at `INFLIGHT_DEPTH` 32; 54,607 after routing, with 559 spares | sign-off r12 |
| Hit interval, distinct connections | <= 2 cycles | 2.00 | bench `workload`, r12 |
| Interval, one connection | <= 8 cycles | 2.00 | bench `workload`, r12 |
| Hit latency | <= 8 cycles | 6 | every bench run, r12 |
| MBIST, all 18 macros | <= 40,000 cycles | 6,592 | bench `mbist`, r12 |
| Scan | 12 chains within 10 flops | 12 chains of 1,227 to 1,228 flops, shifted through; 4 lockup latches between the APB and core branches | `make check-scan-shift`, r12 |
| Verification | self-checking bench, coverage, mutants | 12 runs pass, 98.7% lines, 97.5% branches, 29 of 30 and 19 of 20 mutants caught | sign-off r12 |

The cells that each layout stage adds are listed below for r12, from
`make cell-count`. Most hold cells are on functional register and macro
inputs. Before the scan chains were ordered by clock leaf, 13,790 of the
15,528 hold cells of run r07 sat on scan links (record r12).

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
- Hand-off views (GDS, database, DEF, netlist, abstract LEF, Liberty per
  corner for func and shift, SPEF per corner, SDC per mode), each checked
  against the layout (run r11), the integration notes and the BIST
  programming note.
- Whole sign-off with the release bars (run r12) and its record in
  `runs/signoff.csv`.

Open and noted:
- Nothing is open in `signoff/pending`.
- The macro timing rests on typical-only SRAM views with derates, so the
  macro path slacks are estimates.
- The macro power at the workload, 106.7 mW from the macro views, is above
  the 63 mW of the specification's per-macro figures.
- Global routing leaves 20 gcell edges over the adjusted capacity (none
  over the physical one) in one column of the band at x = 110 um, beside
  the first context-tag pair. Detailed routing is clean.
- The stock DRC markers (78,860) are not judged by the sign-off command
  and were not read.
- The timing models carry the sign-off derates in every arc, so the NIC
  sets a derate of 1.0 on its two instances (integration notes, run r13).
  `desc_valid` and `res_ready`
  pass through about 380 ps and 450 ps of credit logic at SS, which the
  integration notes state, while the specification's timing budget
  assumes one register behind each port.
- A metal-only ECO was tried once on a copy of the final database (0
  router violations); no ECO was signed off, and the frozen check was not
  run on one.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It synthesizes and places the block, checks the floorplan and scan targets
(and that the check fails on a bad layout), runs the early sign-off on the
placed design, proves the placed netlist equal to the RTL, and runs the
testbench with coverage and mutants. It takes 15 to 20 minutes.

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
| `tests/` | gate-level harnesses of the own checks and their bad inputs |
| `model/` | Murphi models of the protocol and the pipeline |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow: setup, floorplan, grid, scan, placement, clock tree, routing, finish, ECO, views |
| `scripts/` | own checks of the layout and the bump feed points |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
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
| Hand-off views | `make views`, written to `build/ccc/views/` |
