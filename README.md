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

![Routed layout of release 1.2 with its macro groups](runs/ccc_layout.png)

This is release 1.2: the function of release 1.1 at lower power, laid out
anew with the same outline, pin plan, limits and modes. Each SRAM macro's
clock now stops in every cycle without an access, through a clock gate in
its BIST collar, and the 1,024 same-connection flags of the in-flight
table clock only when they change. The hold repair was traced to its
causes (run r15) and mended there: the macro clocks are taken from the
tree ahead of the registers, and neither repair pads ends that already
meet its margin, nor asks the tree stage's margin again on global routes.
Hold-repair cells fell from 3,675 to 1,288.

The design files of release 1.2 are those of commit `f2ab4c2`. From a
clean checkout of it, `make signoff SIGNOFF_FLAGS=--record` built the
block, its views and the project's checks, and the sign-off command wrote
`runs/signoff.csv` (**SIGNOFF PASS**, 28 checks passed, run r17). With the
release bars (`--release`) against that record the command ended in
**SIGNOFF PASS** (29 checks passed, the record among them, run r17). One
project check is a listed miss: the timing model of `res_ready` is 17.55
ps optimistic at SS, because the model writer leaves out the full adder's
output-to-output arc (see Open). Nothing is open in `signoff/pending`.
Releases 1.0 and 1.1 rebuild from their own commits (below). Run record
`runs/r17_release.rst` gives the figures before and after.

## Targets and results

Release 1.0 figures come from run r12 (commit `bd848e8`), release 1.1
figures from run r14 (commit `10ef6e5`) and release 1.2 figures from run
r17 (commit `f2ab4c2`), each a whole sign-off of a clean checkout.

| Target | Specification | Release 1.0 (r12) | Release 1.1 (r14) | Release 1.2 (r17) | Source |
|---|---|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +144.9 ps in func and mbist | the same | +147.5 ps in func and mbist | sign-off |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +7.2 ps in every mode | the same | +4.1 ps in func, +3.4 ps in shift, mbist and capture | sign-off |
| Modes | func, shift and mbist sign off | all timing checks pass in func, shift, mbist and capture at SS, TT and FF | the same | the same | sign-off |
| Clock skew, port skew, clock slew | limits of the sign-off configuration | 42.5 ps, 18.4 ps, 24.2 ps | the same | 64.1 ps, 22.0 ps, 26.2 ps | sign-off |
| Power at the workload, TT | at most 95.0 mW (release 1.2 goal) | 114.99 mW | 114.99 mW | 77.77 mW | sign-off goals |
| Standard-cell power (power less macro power) | at most 7.5 mW (goal) | 8.29 mW | the same | 6.45 mW | sign-off goals |
| Macro power: the specification's 63.0 mW added by sign-off, plus the macro views' own | | 63.0 + 43.7 mW | the same | 63.0 + 8.3 mW | sign-off |
| Standard-cell area | at most 9,498.6 um2 (goal) | 9,498.6 um2 | the same | 9,478.1 um2 | sign-off goals |
| Hold-repair cells | at most 1,840 (half of 1.0's) | 3,675 | the same | 1,288 | `make cell-count` |
| Macro paths after routing | >= 60 ps setup slack | 230.4 ps | 230.4 ps | 217.2 ps; macro gate enables 228.9 ps | `make check-macro-slack` |
| SLVT share | <= 25% of cells | 2.91% | 2.91% | 5.29% | `make check-slvt` |
| Static IR drop per rail, workload | <= 2.5% | VDD 1.43%, VSS 1.57% | the same | VDD 1.03%, VSS 1.14% | sign-off |
| Static IR drop per rail, MBIST of all groups | <= 2.5% | | VDD 1.43%, VSS 1.57% (run r15) | VDD 1.42%, VSS 1.56% | sign-off, `signoff/ccc_mbist_power.toml` |
| Outline | 2:1 rectangle, 56% starting utilization | die 261.36 x 130.68 um, fixed at RTL freeze | the same | the same | sign-off goals |
| Pin plan | descriptor W, result E, AXI S, APB and test N | 976 pins placed by script | abstract equal to 1.0's | outline and 978 pins equal to 1.0's | `make check-floorplan`, `make check-abstract-pins` |
| Routing layers | signals M1 to M7, M8 and M9 power | 0 router and 0 DRC violations | the same | 0 router and 0 DRC violations | sign-off |
| Standard cells | about 50,000 (ceiling 100,000) | 44,514 synthesized; 54,607 after routing, 559 spares | 54,607 | 45,078 synthesized; 53,065 after routing, 559 spares | sign-off |
| Hit interval, distinct connections | <= 2 cycles | 2.00 | 2.00 | 2.00 | bench `workload` |
| Interval, one connection | <= 8 cycles | 2.00 | 2.00 | 2.00 | bench `workload` |
| Hit latency | <= 8 cycles | 6 | 6 | 6 | every bench run |
| MBIST, all 18 macros | <= 40,000 cycles | 6,592 | 6,592 | 6,592 | bench `mbist` |
| Scan | 12 chains within 10 flops | 12 chains of 1,227 to 1,228 flops | the same | 12 chains of 1,227 to 1,228 flops, shifted through | `make check-scan-shift` |
| Verification | self-checking bench, coverage, mutants | 98.7% lines, 97.5% branches | 98.7%, 97.6% | 98.7% lines, 97.6% branches; sign-off mutants 29 of 30 and 19 of 20; 11 of 11 own mutants of the changed lines | sign-off, `make mutants-own` |
| Equivalence | final netlist equal to the RTL | proved | proved | proved | sign-off |

The cells that each layout stage adds are listed below for r17, from
`make cell-count` (release 1.0's are in record r12).

```
======================  ===========  ===========  ===========  ===========  ===========  ===========
Class                     floorplan        place         tree       repair        route        final
======================  ===========  ===========  ===========  ===========  ===========  ===========
netlist or other             44,970            0            0            0            0            0
tie cell                        108            2            0            0            0            0
port buffer                       0          853            0            0            0            0
scan_en tree                      0          649            0            0            0            0
scan lockup                       0            0            4            0            0            0
spare                             0          559            0            0            0            0
clock tree                        0            0        1,541            0            0            0
slew and load                     0        1,154            0           80            0            0
setup                             0            0            0        2,055            0            0
hold: scan link                   0            0            0          122           28            0
hold: macro input                 0            0            0          135           11            0
hold: register                    0            0            0          875           63            0
hold: logic                       0            0            0           38           13            0
hold: unloaded                    0            0            0            3            0            0
physical                      5,333            0            0            0            0       74,252
removed                           0          -12            0         -186            0            0
======================  ===========  ===========  ===========  ===========  ===========  ===========
standard cells               45,078       48,283       49,828       52,950       53,065       53,065
======================  ===========  ===========  ===========  ===========  ===========  ===========
Synthesized cells: 45,078 standard cells and 18 macros. The synthesis report's count of 45,096 takes both. The first stage's added count includes the netlist.
```

## Changes from release 1.1

- The wrap status of release 1.1 is now in `rtl/` (`ccc_stag`), and `tb/`
  is release 1.1's bench. Release 1.1's ECO scripts, patches and
  configuration left the main build; the flow's ECO stage and the spare
  cells stay.
- A clock gate (`ICGx4`) in each BIST collar stops the macro's clock in
  every cycle without a chip enable, function or BIST; scan shift opens
  it (specification, section 12.4). The gate stands beside the macro's
  clock pin, and the layout hangs it on the free tree net that puts the
  macro clock about 40 ps ahead of the registers at FF (section 12.3).
- The same-connection flags of each in-flight entry clock only on the
  entry's allocation or release, or on the release of an entry that they
  mark (`u_same_gate`). They took 1.1 mW of release 1.0's 8.3 mW of cell
  power (run r15).
- Hold repair: no padding of ends that meet the margin, and a route-stage
  margin of 5 ps, the shift from global-route estimates to extraction
  (runs r15 and r16).
- `signoff/ccc.toml` has the power and area goals of this release;
  `signoff/ccc_mbist_power.toml` measures power and drop in the BIST run;
  `check-timing-model` compares the TT models too; `check-macro-slack`
  times the gate enables; `check-clock-latency` judges the macro clocks
  against the designed advance.
- The sign-off configuration no longer lists a crossing from the APB
  bridge registers to `scan_out`: no scan chain of the new layout ends on
  such a register, and sign-off fails an entry that matches nothing (run
  r17).

## Rebuilding each release

- Release 1.2: a checkout of `f2ab4c2` (or later), `make signoff`
  (or `make finish views` for the layout and views alone).
- Release 1.1: a checkout of `559f2a6`, `make signoff`, which builds
  release 1.0 and the metal-only ECO on it under `build/ccc_eco`.
- Release 1.0: a checkout of `acb53e7`, `make signoff`.

## Status

Closed:
- The RTL of every unit, the reference model and the self-checking
  testbench (12 runs, the coverage and mutant figures above). The two
  surviving sign-off mutants of release 1.0 are judged equivalent by
  reading the RTL (specification, section 15.2); neither is proved.
- The Murphi models of the miss protocol and the pipeline (`make model`).
- RTL freeze at commit `0187224`, with the outline fixed there, and the
  changes after it, each with its reason in the specification's freeze
  note: the removal of 250 constant or twice-loaded registers (run r08),
  the write back under a corrected tag (case S4), the wrap status of
  release 1.1, and the clock gates of release 1.2.
- Constraints for func, shift, mbist and capture, the layout flow to GDS
  with a designed pin plan, spare cells, scan chains ordered by clock leaf,
  macro clocks ahead of the registers, and the ECO stage.
- Hand-off views of release 1.2 with every view check (run r17); the SS,
  TT and FF timing models compared with derated flat timing, with the one
  miss below; the integration notes and the BIST programming note.
- Release 1.2: the macro and same-flag clock gates, their specification
  (sections 12.3 and 12.4), eleven own mutants of the changed lines (`make
  mutants-own`), power by group before and after (runs r15 and r17), the
  hold repair traced (run r15) and reduced to 1,288 cells (run r16), the
  power and drop of MBIST (`make signoff-mbist-power`), the power with the
  macro gates held open (run r16g), and its whole sign-off with the
  release bars and its record in `runs/signoff.csv` (run r17).
- Releases 1.0 (run r12) and 1.1 (run r14), each signed off from its own
  commit.

Open and noted:
- Nothing is open in `signoff/pending`.
- `make check-timing-model` fails on one port: the model's setup arc of
  `res_ready` is 17.55 ps optimistic at SS (bound 17.5 ps; 10.89 ps at
  TT). Its worst path runs through the credit counter's full adders, whose
  sum the kit's Liberty times from the carry output (`FAx1`, `CON` to
  `SN`), and the model writer follows no arc from one output of a cell to
  another: flat timing with those arcs disabled gives the model's slack
  exactly. The integration notes (section 3.3) give the NIC the amount.
  `make signoff` lists the miss and still runs the sign-off command.
- Macro gates: of the eleven own mutants, three more are judged
  equivalent and stay out of the list (`tests/cases/mutants_survivors.rst`):
  the same-flag gate without its reset or own-release term, and the macro
  gate's test enable tied low, which the bench cannot see since it never
  shifts scan. None is proved. The gate held open is equivalent in
  function and shows only in power (113.60 mW against 77.77 mW, run r16g).
- The part of the macro power saving that rests on the views' charge on
  idle clock edges is an estimate: a compiled SRAM draws no access energy
  on an edge without a chip enable. The physical part is about 0.19 mW
  (specification, section 12.4).
- Setup after the clock tree reads -333.6 ps at SS (release 1.0: -142.5
  ps), on the enables of the same-flag gates, which the tree reaches about
  110 ps before the registers; the repair closes it with 2,055 setup
  cells. Placed setup is -251.1 ps (run r16).
- The scan lockup rule compares latencies without derates; run r15 found
  225 repaired links whose derated FF skew exceeds 30 ps. The scan links
  carry 150 hold cells.
- The wrap flop is on no scan chain (specification, section 11.2).
- The macro timing rests on typical-only SRAM views with derates, so the
  macro path slacks are estimates. Macro power is the specification's 63.0
  mW, which sign-off adds, plus the views' own Liberty power; the static
  drop is judged at that sum, with both figures.
- Hold at FF is +3.4 ps (release 1.0: +7.2 ps), since the repair no
  longer pads ends that meet its margin.
- Clock skew rose from 42.5 to 64.1 ps and wire length by 6% (run r17).
  Run r18t traced both against a rebuild of release 1.0. The macro gates
  hung on three tree buffers that each drove one gated branch delay those
  branches by 22 to 30 ps on placement estimates, about the whole skew
  rise. The wire rise is present at placement (+5.8% HPWL), and the setup
  repair and the clock tree add to it. A fix of the macro gate move is
  described there and not applied.
- Global routing leaves 17 gcell edges over the adjusted capacity (none
  over the physical one). Detailed routing is clean.
- The stock DRC markers are not judged by the sign-off command and were
  not read.
- The timing models carry the derates, so the NIC must time the two
  instances with a derate of 1.0 on them (integration notes, section
  3.3).

## Use

The test command, which `.ci/run` calls, is:

    make ci

It synthesizes and places the block, checks the floorplan and scan targets
(and that the check fails on a bad layout), runs the early sign-off on the
placed design, proves the placed netlist equal to the RTL, and runs the
testbench with coverage and mutants. It then runs the project's own
mutants of the lines that releases 1.1 and 1.2 changed, and their bad
input. On a clean clone of commit `7cebd05` with an empty HOME,
`.ci/run` passed its 8 steps in 13.5 minutes.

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
    make mutants-own the project's mutants of chosen lines (tests/cases/mutants)
    make hold-trace  hold-repaired endpoints timed before and after their repair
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
| `tests/` | gate-level harnesses of the own checks, their bad inputs, own mutants and measurement patches |
| `model/` | Murphi models of the protocol and the pipeline |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow: setup, floorplan, grid, scan, placement, clock tree, routing, finish, ECO, views |
| `scripts/` | own checks of the layout and the bump feed points |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configuration of the block, of the BIST power run and of the gates-open power run, locked limits, open items |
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
| Release 1.1 change and its sign-off | `doc/spec.rst` (13.8, 15.4), `runs/r14_eco.rst`, commit `559f2a6` |
| Release 1.2: clock gates, hold trace, power, sign-off | `doc/spec.rst` (12.3, 12.4), `runs/r15_hold_trace.rst`, `runs/r15_power.rst`, `runs/r16_release12_layout.rst`, `runs/r16_gates_open.rst`, `runs/r17_release.rst` |
