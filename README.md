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

![Routed layout](runs/ccc_layout.png)

The design is **not signed off**. The last whole sign-off run fails the
static IR-drop limit and leaves the items of `signoff/pending` open. The
figures below come from commit `0fcd27b` (layout run r05, sign-off record
`runs/r06_signoff.rst`) unless a row names another run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | see r06 | sign-off r06 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | see r06 | sign-off r06 |
| Modes signed off | func, shift, mbist | func, shift, mbist and capture timed | sign-off r06 |
| Macro paths after routing | >= 60 ps setup slack | see r06 (estimate, typical-only SRAM views) | `make check-macro-slack` |
| SLVT share | <= 25% of cells | see r06 | `make check-slvt` |
| Static IR drop per rail | <= 2.5% | see r06 | sign-off r06 |
| Outline | 2:1 rectangle, 56% starting utilization | die 261.36 x 130.68 um, core 257.04 x 126.36 um, 55.7% | floorplan at RTL freeze |
| Pin edges | descriptor W, result E, AXI S, APB and test N | held | `make check-floorplan` |
| Routing layers | signals M1 to M7, M8 and M9 power | held, 0 router violations | r05 |
| Standard cells | about 50,000 | 45,022 synthesized at `INFLIGHT_DEPTH` 32; 66,349 placed after scan hold repair | r05 |
| Hit interval, distinct connections | <= 2 cycles | 2.00 | bench `workload` |
| Interval, one connection | <= 8 cycles | 2.00 | bench `workload` |
| Hit latency | <= 8 cycles | 6 | every bench run |
| MBIST, all 18 macros | <= 40,000 cycles | 6,592 | bench `mbist` |
| Scan | 12 chains within 10 flops | 12 chains of 1,247 to 1,248 flops | `make check-scan-shift` |

Placed timing of run r05 (commit `0fcd27b`, `INFLIGHT_DEPTH` 32, 45,022
synthesized cells) at SS, before the repair that follows the clock tree, is
listed below. The mbist mode times the same core paths as func, with the
collars switched to BIST; shift and capture run clk at 10 ns.

| Mode | Setup WNS (ps) | Setup TNS (ps) |
|---|---|---|
| func | -19.4 | -155.4 |
| mbist | -19.4 | -155.4 |
| shift | +1,541.9 | 0 |
| capture | +1,541.9 | 0 |

## Status

Closed:
- The RTL of every unit, the reference model and the self-checking
  testbench (12 runs, 98.7% line and 97.5% branch coverage, 28 of 30 and
  19 of 20 mutants caught).
- The Murphi models of the miss protocol and the pipeline (`make model`),
  whose two findings are rules of the specification.
- Constraints for func, shift, mbist and the capture timing mode, the
  layout flow to GDS, hand-off views, and the project's own checks.

Open (each with its figure in `signoff/pending`):
- Static IR drop is above 2.5% on both rails.
- RTL freeze is declared at commit `0187224`. The outline that 56%
  starting utilization gives there, die 261.36 x 130.68 um and core
  257.04 x 126.36 um, is in the specification. A later RTL change needs a
  reason from a report, a review or a failing test.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It synthesizes and places the block, checks the floorplan and scan targets
(and that the check fails on a bad layout), runs the early sign-off on the
placed design, proves the placed netlist equal to the RTL, and runs the
testbench with coverage and mutants. It takes about 20 minutes.

Other targets:

    make sim         every bench run in the simulator
    make model       the two Murphi models (needs the rumur package)
    make finish      synthesis, layout and GDS under build/ccc
    make views       hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC)
    make checks      the project's own checks of the final design
    make signoff     everything from a clean checkout, then the sign-off command

Stages are redone when the content of their inputs changes. `build/` may be
a link to a folder elsewhere.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD,
KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts. The
tools that synthesize, place and route, simulate and prove equivalence are
named, with their versions and the step each runs, in `tools/README.rst`.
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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |
