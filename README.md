# Samaipata-CCC connection context cache

`ccc` is the iWARP connection context cache of a 400 Gb/s RDMA NIC, one
instance per 200 GbE port. It takes a 192-bit segment descriptor from the
parser, finds the connection's context in a 4-way, 1,024-entry write-back
cache and, for a tagged segment, the STag in a 2-way, 512-entry cache,
computes the MPA marker positions and the next FPDU start, checks key,
protection domain, tagged offset wrap and bounds, and sends a 256-bit
result to the placement engine. Misses are filled and dirty contexts
written back over a 128-bit AXI4 master. The block is implemented flat in
ASAP7, each SRAM macro behind a March C- BIST collar, with 12 scan
chains. The specification asks for 850 MHz; every level runs at 1.0 GHz.

![Routed layout of ccc, release 1.7](runs/ccc_layout.png)

One RTL (`rtl/`) is delivered as three levels, each laid out from it:

| Level | Slot | Macros | Design list | Sign-off configuration |
|---|---|---|---|---|
| `ccc` | 261.36 x 130.68 um (2:1) | 18: two 256x64 context data macros a way | `design_ccc.json` | `signoff/ccc.toml` |
| `ccc_sq` | 178.2 x 178.2 um (square) | 18, as `ccc` | `design_ccc.json` | `signoff/ccc_sq.toml` |
| `ccc_m14` | `ccc`'s slot, pins and M9 straps | 14: one 256x128 context data macro a way | `design.json` | `signoff/ccc_m14.toml` |

**Release 1.7** mends seven function faults of release 1.6 in the RTL
(the next FPDU start, the flush status, flush progress, tag correction and
tagged misses with few ways; record `runs/r38_release17.rst`, section 3)
and times `scan_en` in the `capture` mode. Each fault has a directed test
that fails on release 1.6's RTL and passes on today's. All three levels
were laid out again from the mended RTL and signed off from clean clones:
`ccc` and `ccc_sq` in run r39 (commit `f554812`, record rows in `4bbe550`
and `c3f2bad`), each **SIGNOFF PASS** with `--record` and then
`--release`, and `ccc_m14` with `--record` in run r38 (commit `29a641b`,
rows in `2a33c17`) and with `--release` in run r39 (**SIGNOFF PASS**, 30
checks, the record among them), its layout the same byte for byte. Every
project check passed on each level, every clock pin included. The release
1.3 and 1.4 layouts and the release 1.5 ECOs are replaced by these.

## Targets and results

The figures of `ccc` and `ccc_sq` are those of their record runs in run
r39 (commit `f554812`), and those of `ccc_m14` of its record run in run
r38 (commit `29a641b`), each a whole sign-off of a clean clone (record
`runs/r38_release17.rst`). Targets in bold are goals of the sign-off
configurations. The figures of earlier releases are in their records and
in the README of each release commit.

| Target | Specification and goal | `ccc` (r39) | `ccc_sq` (r39) | `ccc_m14` (r38) | Source |
|---|---|---|---|---|---|
| Main clock in func and mbist, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns at most; **1.000 ns** | 1.000 ns, +32.3 ps | 1.000 ns, +80.8 ps | 1.000 ns, +68.6 ps | sign-off |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +4.63 ps | +4.80 ps | +4.48 ps | sign-off |
| Modes | func, shift and mbist sign off | every timing check passes in func, shift, mbist and capture at SS, TT and FF | the same | the same | sign-off |
| `scan_en` in capture, setup at SS and hold at FF | slack >= 0 | 15,093 SE pins, hold +1.9 ps | 15,093 SE pins, hold +9.4 ps | 15,013 SE pins, hold +18.2 ps | `make scan-en-timing` |
| Clock skew, port skew, clock slew | limits of the sign-off configuration | 49.7 ps, 26.2 ps, 28.1 ps | 63.8 ps, 26.4 ps, 50.5 ps | 55.4 ps, 27.5 ps, 46.0 ps | sign-off |
| Every clock pin (flops, latches, clock gates, macros) at TT | at most 60 ps | 45.4 ps | 50.6 ps | 46.0 ps | `make check-clock-pins` |
| Power at the workload, TT | **at most 95.0 mW** | 80.32 mW | 80.40 mW | 78.98 mW | sign-off goals |
| Standard-cell energy per cycle, (power less macro power) times period | **at most 8.82 pJ** | 7.97 pJ | 8.02 pJ | 7.54 pJ | sign-off goals |
| Macro power: the specification's 63.0 mW added by sign-off, plus the macro views' own | | 63.0 + 9.35 mW | 63.0 + 9.38 mW | 63.0 + 8.44 mW | sign-off |
| Standard-cell area | **at most 9,950 um2** | 9,720.3 um2 | 9,704.0 um2 | 9,687.8 um2 | sign-off goals |
| Hold-repair cells | at most 1,840 | 1,160 | 868 | 1,126 | `make cell-count` |
| Macro paths after routing (ce_in, address, data, gate enables) | >= 60 ps setup slack | 141.1 ps at the gate enables | 134.6 ps at the read data | 125.3 ps at the read data | `make check-macro-slack` |
| SLVT share | <= 25% of cells | 8.30% | 3.66% | 2.15% | `make check-slvt` |
| Static IR drop per rail, workload | <= 2.5% | VDD 1.08%, VSS 1.20% | VDD 0.70%, VSS 0.80% | VDD 1.19%, VSS 0.91% | sign-off |
| Static IR drop per rail, MBIST of all groups | <= 2.5% | VDD 1.46%, VSS 1.60% (114.91 mW) | VDD 1.02%, VSS 1.25% (115.34 mW) | VDD 1.96%, VSS 1.29% (111.18 mW) | sign-off, `signoff/LEVEL_mbist_power.toml` |
| Outline | 2:1 rectangle, 56% starting utilization | die 261.36 x 130.68 um | square: die 178.2 x 178.2 um, 31,755 um2 (at most 32,000) | `ccc`'s, held by `[frozen]` against `ccc`'s DEF | sign-off goals |
| Pin plan | descriptor W, result E, AXI S, APB and test N | 978 pins, abstract equal to release 1.0's | 978 pins, abstract equal to release 1.4's | outline, 978 pins and M9 straps equal `ccc`'s | `make check-floorplan`, `make check-abstract-pins` |
| Routing | signals M1 to M7, M8 and M9 power | 0 router and 0 DRC violations; 2 gcell edges over adjusted capacity | 0 and 0; 0 edges | 0 and 0; 1 edge | sign-off, router log |
| Standard cells | about 50,000 (ceiling 100,000) | 47,120 synthesized; 54,347 after routing, 559 spares | 47,120; 55,155, 377 spares | 47,388; 54,831, 481 spares | sign-off, `make cell-count` |
| Hit interval, distinct connections | <= 2 cycles | 2.00 | 2.00 | 2.00 | bench `workload` |
| Interval, one connection | <= 8 cycles | 2.00 | 2.00 | 2.00 | bench `workload` |
| Hit latency | <= 8 cycles | 6 | 6 | 6 | every bench run |
| MBIST, all macros | <= 40,000 cycles | 6,652 (18 macros) | 6,652 | 6,652 (14 macros) | bench `mbist` |
| Scan | 12 chains within 10 flops | 12 chains of 1,244 to 1,245 flops, shifted through; every link meets hold at FF (+6.87 ps) | 1,244 to 1,245; +7.83 ps | 1,238 to 1,239; +8.80 ps | `make check-scan-shift`, `make check-scan-links` |
| Timing models of the views | every port within the bounds of flat timing at SS, TT and FF | every port within its bounds | the same | the same | `make check-timing-model` |
| Verification | self-checking bench, coverage, mutants | 98.7% lines, 97.6% branches; sign-off mutants 93.3%, control 90.0% | the same | 98.7%, 97.6%; 96.7%, control 90.0% | sign-off |
| Own tests of the RTL | | 9 directed tests (18 runs) pass, and each fails on release 1.6's RTL; 45 own mutants, all caught | | | `make directed`, `make directed-before`, `make mutants-own` |
| Equivalence | final netlist equal to the RTL | proved | proved | proved; the placed netlist also proved equal to the RTL | sign-off, `make equiv` |

## Changes from release 1.6

- RTL, seven function faults of release 1.6 mended at their causes
  (record r38, section 3): the next FPDU start counts every MPA marker
  that the FPDU pushes on and always holds the CRC field; `FLUSH_BUSY`
  covers a waiting `WAY_DISABLE` or BIST flush and an earlier eviction of
  the flushed connection until its B response; a one-connection flush
  ends within a bound under sustained misses; single tag errors in both
  caches met by one lookup are corrected together; and a segment parked on
  its STag fill holds its context way, so tagged misses make progress with
  one or two context ways.
- Constraints: `scan_en` is free in the `capture` mode, so sign-off times
  it on the test clock to every SE pin (specification, section 9).
- Every level is laid out from `rtl/`: `ccc` and `ccc_sq` take
  `design_ccc.json`, and the release 1.3 and 1.4 layouts and both release
  1.5 ECOs are replaced. The ECO's files stay in the tree and run at
  `81b13a8`.
- Testbench: the reference model takes the mended next FPDU start, the
  AXI slave model has an STag read latency, and the `stag` run now asks
  that no fill evict the context of a segment parked on its STag fill.
  Nine directed tests (`tests/directed`) and 16 own mutants of the mended
  lines; `make directed-before` shows each test failing on release 1.6's
  RTL.
- `make scan-en-timing` times every path from `scan_en` in the `capture`
  mode on sign-off's parasitics after each sign-off, and the macro gate
  bench finds the 64-bit organization's second data macros.
- Documents: twenty corrections and additions to the interface
  specification, specification, integration notes and BIST note, and the
  figures of release 1.7's layouts.

## Rebuilding each release

- Release 1.7: a checkout of `0a047af` (or later), whose record rows
  the `--release` run compares. `make signoff-level LEVEL=ccc
  SIGNOFF_FLAGS=--release` builds the level, its views and checks and
  signs it off, and the same with `LEVEL=ccc_sq` and `LEVEL=ccc_m14`
  (which builds `ccc` first, since its frozen table reads `ccc`'s DEF).
  `make signoff` signs off all three in turn. `make signoff-mbist-power
  LEVEL=...` gives the power and drop of BIST on a built level.
- Release 1.6: a checkout of `7641449`. `ccc`, `ccc_sq` and both release
  1.5 ECOs are built there from the sources of `5332526`, and `ccc_m14`
  from its `rtl/`.
- Release 1.5: a checkout of `5332526` (or of `81b13a8`, the last commit
  whose Makefile holds the ECO targets). `make signoff-eco LEVEL=ccc` (or
  `LEVEL=ccc_sq`) builds the released level, its ECO, views and checks and
  signs the ECO off. The ECO's patches, scripts and sign-off
  configurations (`eco/`, `tools/synth_eco.tcl`, `tools/eco.mk`,
  `flow/pictures_eco.tcl`, `scripts/eco_table.py`, `signoff/*_eco*.toml`)
  stay in the tree, outside the build and CI, and `eco/eco.mk` holds a
  copy of its targets.
- Release 1.4: a checkout of `02f9f0a`, `make signoff`.
- Release 1.3: a checkout of `c3d46d9`, `make signoff`.
- Release 1.2: a checkout of `f2ab4c2`, `make signoff`.
- Release 1.1: a checkout of `559f2a6`, `make signoff`, which builds
  release 1.0 and the metal-only ECO on it under `build/ccc_eco`.
- Release 1.0: a checkout of `acb53e7`, `make signoff`.

## Status

Closed:
- Release 1.7: seven function faults of release 1.6 mended at their
  causes, each with a directed test that fails on release 1.6's RTL and
  passes on today's, 16 own mutants of the mended lines (all caught), and
  `scan_en` timed in the `capture` mode (record r38, section 3); the three
  levels laid out from the mended RTL and signed off with their record and
  the release bars (run r38); twenty corrections and additions to the
  documents.
- Release 1.6: the derivative `ccc_m14`, its floorplan study (run r34) and
  review rows M1 to M4.
- Release 1.5: `REJECT_COUNT` and `REJECT_LOG` (interface specification,
  section 5.1) and review rows E1 to E5; the registers are part of `rtl/`.
- Release 1.4: the square level `ccc_sq`, its floorplan study (run r28) and
  review rows Q1 to Q8.
- The RTL of every unit, the reference model and the self-checking
  testbench (12 runs), the Murphi models of the miss protocol and the
  pipeline (`make model`), constraints for func, shift, mbist and capture,
  and the layout flow to GDS with a designed pin plan, spare cells, scan
  chains ordered by clock leaf and macro clocks ahead of the registers.
- Releases 1.0 to 1.3, each signed off from its own commit (runs r12,
  r14, r17 and r20).

Open and noted:
- Sign-off 1.6d's clock slew item counts flop and latch clock pins alone
  (`signoff/pending`, row `clock_gate_pin_slew`, retried in run r39), so
  `make check-clock-pins` times the clock gates and macros after each
  sign-off and stands in.
- `make scan-en-timing` reads +1.9 ps of hold at FF in capture on
  `ccc`, at an SE pin, where sign-off's worst hold in capture is +4.63 ps
  at another endpoint and `make hold-classes` reads +6.72 ps on the port
  inputs; the project check, which loads both corners' parasitics in one
  session, was not reconciled with sign-off, and all three readings pass.
- `INFLIGHT_DEPTH` stays 32, the depth of every release, which comes
  nearest 50,000 cells (47,120 synthesized on `ccc`).
- The one-connection flush bound of specification 6.5 is derived from the
  design, not proved, and assumes at most two waiting flushes and no
  tag-correction eviction. Tag-correction evictions and the whole-cache
  walk do not look at the context ways that parked segments hold.
- The directed tests of the two hangs check progress only where release
  1.6 did not hang: none of the two-way inputs of `tagged_few_ways` hangs
  there. The mutants of the fill rotation and the replay turn are caught
  by `tagged_few_ways` alone, and that of the flush hold in one case of
  `flush_conn_progress`, 53 cycles over its bound.
- `flush_busy_wait` and `flush_conn_writeback` also check `FLUSH_BUSY` on
  the design's own signal every cycle, since APB reads cannot see a
  one-cycle gap. `tag_fresh_error` reaches its case in 2 of 24 trials of
  each sweep and fails if it never does.
- The bench draws `ULPDU_LEN` up to 9,000, so the second whole step of the
  marker count (`ULPDU_LEN` 65,527 to 65,530) is reached by
  `fpdu_markers` alone.
- The `stag` bench run's check on fills that evict a parked segment's
  context was turned round with the mend of the livelock; the case of a
  segment that parks again after its STag install is now reached only
  through tag-correction evictions, and no run reaches it.
- The `ecc_sweep` bench run assumes a table of 32 entries and fails at
  `INFLIGHT_DEPTH` 8, as it does on release 1.6's RTL.
- A segment that meets a tag error while another correction is pending
  parks without a request of its own and can replay more than twice.
- The testbench's APB master leaves an idle cycle between transfers and
  runs `pclk` at 100 MHz only, so the five-cycle access (interface
  specification 2.5, specification 8.2) and a slower `pclk` were seen in
  simulations outside the testbench alone. The three-edge reset limit
  (interface specification, section 6) is the documented margin; the RTL
  was seen to reset from one sampled edge.
- The bench's update-edge assertion on `REJECT_COUNT` and `REJECT_LOG`
  assumes the APB bridge's four-edge latency.
- Sign-off's control mutants score 90.0% on every level (95.0% in release
  1.6); the surviving control mutants were not read.
- The macro timing rests on typical-only SRAM views with derates, so the
  macro path slacks are estimates, and macro power is the specification's
  63.0 mW plus the views' own.
- The stock DRC markers are not judged by the sign-off command (run r24
  read them by place); none was judged against a stock block.
- The timing models carry the derates, so the NIC must time the instances
  with a derate of 1.0 on them (integration notes, section 3.3).

## Use

The test command, which `.ci/run` calls, is:

    make ci

It synthesizes and places the three levels, checks their floorplan and
scan targets (and that the check fails on a bad layout), runs the early
sign-off on each placed design, proves `ccc_m14`'s placed netlist equal to
the RTL, and runs the testbench with coverage and mutants. It then runs
the own runs around the testbench, the directed tests on the RTL and on
the release 1.6 RTL (where each must fail), the project's own mutants of
chosen lines with their bad input, the gate-level mutant of the macro
gate, and the derivative's BIST fault, stream and mutant targets. The
steps run as three jobs side by side, and every tool in a job runs on two
threads, so CI takes six threads at most.

The runs of `.ci/run` on a clean clone with an empty HOME in this
release are listed below, on the 15-core machine with other runs beside
them.

| Commit | Steps | Time | Beside it |
|---|---|---|---|
| `69e1e2c` | stopped at the equivalence step (no register relation found) | 22 min 1 s | three record sign-offs of r38 |
| `9cdf1a8` | 23 of 23 passed | 19 min 7 s | three sign-offs of r39 |
| `c49d5d5` | 23 of 23 passed | 17 min 26 s | nothing |
| `21fdcd4` | 23 of 23 passed | 19 min 53 s | a clocks-only sign-off run of `ccc` |

Other targets:

    make sim         every bench run in the simulator
    make directed    the directed tests on rtl/, both context data widths
    make directed-before  the same on the RTL of 81b13a8, where each must fail
    make model       the two Murphi models (needs the rumur package)
    make finish      synthesis, layout and GDS under build/LEVEL (ccc, ccc_sq, ccc_m14)
    make views       hand-off views (GDS, database, LEF, Liberty per corner for func
                     and shift, netlist, SPEF, SDC per mode)
    make pictures    layout, unit, clock, congestion and drop pictures of a finished build
    make checks      the project's own checks of the final design and its views
    make signoff     everything from a clean checkout, then the sign-off command, for
                     each level in turn or the one that LEVEL names
                     (SIGNOFF_FLAGS=--record writes runs/signoff.csv, =--release
                     applies the release bars)
    make cell-count  cells added at each layout stage, by class
    make scan-census SI and SE drivers, input port loads and cells driving nothing
                     in one saved stage (CENSUS_STAGE)
    make own-runs    the own runs around the testbench (tests/own), on the RTL
    make mutants-own the project's mutants of chosen lines (tests/cases/mutants)
    make mutants-own-gate  gate-level mutants (tests/cases/mutants_gate)
    make path-classes  setup endpoints under a bound by path class (CLASS_STAGE, CLASS_SLACK)
    make port-timing  worst setup and hold slack of each port group
    make hold-classes hold endpoints at FF in every mode by class, on sign-off's
                     parasitics (HOLD_CLASS_BUILD, HOLD_CLASS_SIGNOFF)
    make scan-en-timing  every path from scan_en in the capture mode, setup at SS and
                     hold at FF on sign-off's parasitics; make signoff runs it
    make check-clock-pins  every clock pin (flops, latches, clock gates, macros) at TT
                     on sign-off's parasitics, at most 60 ps; make signoff runs it
    make skew-trace  clock skew and wire length of two layouts, side by side
    make clock-slew  worst clock pin slew of each kind at TT, traced to the port
    make drc-markers the sign-off's unjudged DRC markers by rule and place
    make hold-trace  hold-repaired endpoints timed before and after their repair
    make gates-open-power  ccc with its macro gates held open, measured by sign-off
    make signoff-mbist-power  power and static drop of the BIST run on build/LEVEL
    make power-groups  power of a sign-off output by cell and register group
    make repair-cells  count, area and power of the repair cells of a final layout
    make plan-study  the four floorplans of ccc_m14, placed, routed and judged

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
| `tests/` | directed tests, gate-level harnesses of the own checks, their bad inputs, own mutants and measurement patches |
| `model/` | Murphi models of the protocol and the pipeline |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow: setup, floorplan, grid, scan, placement, clock tree, routing, finish, views; each level's own files in `flow/levels` |
| `scripts/` | own checks of the layout and the bump feed points |
| `eco/` | the release 1.5 ECO's patches and targets, run at `81b13a8` |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configuration of each level, of the BIST power runs and of the gates-open power run, locked limits, open items |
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
| Hand-off views | `make views`, written to `build/LEVEL/views/` |
| Release 1.7: function mends, scan_en timing, layouts and sign-off of every level | `runs/r38_release17.rst`, `tests/directed/` |
| Release 1.6: the derivative `ccc_m14`, its floorplan study and sign-off | `doc/spec.rst` (10.3, 11.1, 13.11, 15.7), `runs/r34_m14_floorplan.rst`, `runs/r37_release16.rst` |
| Release 1.5: rejected-result registers as an ECO of both levels | `doc/spec.rst` (13.10, 15.6), `runs/r33_eco.rst`, `runs/r36_clock_pins.rst` |
| Release 1.4: square level, its macro plans, closure and sign-off | `doc/spec.rst` (13.9), `runs/r28_square_floorplan.rst`, `runs/r29_square_closure.rst`, `runs/r30_release.rst` |
| Releases 1.0 to 1.3: layouts, path classes, skew traces and sign-off | `runs/r12_*` to `runs/r24_*`, `runs/runs.rst` |
