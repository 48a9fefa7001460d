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

The design files of release 1.2 are those of commit `@COMMIT@`. From a
clean checkout of it, `make signoff SIGNOFF_FLAGS=--record` built the
block, its views and the project's checks, and the sign-off command wrote
`runs/signoff.csv` (**@RECORD_VERDICT@**, run r17). With the release bars
(`--release`) against that record the command ended in
**@RELEASE_VERDICT@** (run r17). One project check is a listed miss: the
timing model of `res_ready` is 17.55 ps optimistic at SS, because the
model writer leaves out the full adder's output-to-output arc (see Open).
Nothing is open in `signoff/pending`. Releases 1.0 and 1.1 rebuild from
their own commits (below).

## Targets and results

Release 1.0 figures come from run r12 (commit `bd848e8`), release 1.1
figures from run r14 (commit `10ef6e5`) and release 1.2 figures from run
r17 (commit `@COMMIT@`), each a whole sign-off of a clean checkout.

| Target | Specification | Release 1.0 (r12) | Release 1.1 (r14) | Release 1.2 (r17) | Source |
|---|---|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +144.9 ps in func and mbist | the same | @SETUP@ | sign-off |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +7.2 ps in every mode | the same | @HOLD@ | sign-off |
| Modes | func, shift and mbist sign off | all timing checks pass in func, shift, mbist and capture at SS, TT and FF | the same | the same | sign-off |
| Clock skew, port skew, clock slew | limits of the sign-off configuration | 42.5 ps, 18.4 ps, 24.2 ps | the same | @SKEW@ | sign-off |
| Power at the workload, TT | at most 95.0 mW (release 1.2 goal) | 114.99 mW | 114.99 mW | @POWER@ | sign-off goals |
| Standard-cell power (power less macro power) | at most 7.5 mW (goal) | 8.29 mW | the same | @CELLPOWER@ | sign-off goals |
| Macro power: the specification's 63.0 mW added by sign-off, plus the macro views' own | | 63.0 + 43.7 mW | the same | @MACROPOWER@ | sign-off |
| Standard-cell area | at most 9,498.6 um2 (goal) | 9,498.6 um2 | the same | @AREA@ | sign-off goals |
| Hold-repair cells | at most 1,840 (half of 1.0's) | 3,675 | the same | 1,288 | `make cell-count` |
| Macro paths after routing | >= 60 ps setup slack | 230.4 ps | 230.4 ps | 217.2 ps; macro gate enables 228.9 ps | `make check-macro-slack` |
| SLVT share | <= 25% of cells | 2.91% | 2.91% | 5.29% | `make check-slvt` |
| Static IR drop per rail, workload | <= 2.5% | VDD 1.43%, VSS 1.57% | the same | @IR@ | sign-off |
| Static IR drop per rail, MBIST of all groups | <= 2.5% | | VDD 1.43%, VSS 1.57% (run r15) | @IRBIST@ | sign-off, `signoff/ccc_mbist_power.toml` |
| Outline | 2:1 rectangle, 56% starting utilization | die 261.36 x 130.68 um, fixed at RTL freeze | the same | the same | sign-off goals |
| Pin plan | descriptor W, result E, AXI S, APB and test N | 976 pins placed by script | abstract equal to 1.0's | outline and 978 pins equal to 1.0's | `make check-floorplan`, `make check-abstract-pins` |
| Routing layers | signals M1 to M7, M8 and M9 power | 0 router and 0 DRC violations | the same | @ROUTING@ | sign-off |
| Standard cells | about 50,000 (ceiling 100,000) | 44,514 synthesized; 54,607 after routing, 559 spares | 54,607 | @CELLS@ | sign-off |
| Hit interval, distinct connections | <= 2 cycles | 2.00 | 2.00 | @HIT@ | bench `workload` |
| Interval, one connection | <= 8 cycles | 2.00 | 2.00 | @SAME@ | bench `workload` |
| Hit latency | <= 8 cycles | 6 | 6 | @LAT@ | every bench run |
| MBIST, all 18 macros | <= 40,000 cycles | 6,592 | 6,592 | @MBIST@ | bench `mbist` |
| Scan | 12 chains within 10 flops | 12 chains of 1,227 to 1,228 flops | the same | 12 chains of 1,227 to 1,228 flops, shifted through | `make check-scan-shift` |
| Verification | self-checking bench, coverage, mutants | 98.7% lines, 97.5% branches | 98.7%, 97.6% | @COVERAGE@; 11 of 11 own mutants of the changed lines | sign-off, `make mutants-own` |
| Equivalence | final netlist equal to the RTL | proved | proved | @EQUIV@ | sign-off |

The cells that each layout stage adds are listed below for r17, from
`make cell-count` (release 1.0's are in record r12).

@CELLTABLE@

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

## Rebuilding each release

- Release 1.2: a checkout of `@COMMIT@` (or later), `make signoff`
  (or `make finish views` for the layout and views alone).
- Release 1.1: a checkout of `559f2a6`, `make signoff`, which builds
  release 1.0 and the metal-only ECO on it under `build/ccc_eco`.
- Release 1.0: a checkout of `acb53e7`, `make signoff`.

## Status

Closed:
@CLOSED@

Open and noted:
@OPEN@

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
