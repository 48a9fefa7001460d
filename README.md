# Samaipata-CCC connection context cache

`ccc` is the iWARP connection context cache of a 400 Gb/s RDMA NIC, one
instance per 200 GbE port. It takes a 192-bit segment descriptor from the
parser, finds the connection's context in a 4-way, 1,024-entry write-back
cache and, for a tagged segment, the STag in a 2-way, 512-entry cache,
computes the MPA marker positions and the next FPDU start, checks key,
protection domain, tagged offset wrap and bounds, and sends a 256-bit
result to the placement engine. Misses are filled and dirty contexts
written back over a 128-bit AXI4 master. The block is implemented flat in
ASAP7 with 18 SRAM macros, each behind a March C- BIST collar, and 12
scan chains. The specification asks for 850 MHz; release 1.3 runs at
1.0 GHz.

![Routed layout of the square level ccc_sq, release 1.4](runs/ccc_sq_layout.png)

**Release 1.6.** It adds `ccc_m14`, a derivative of `ccc` with
release 1.5's function and 14 macros, the context data of each way in one
`fakeram_256x128` (specification, section 13.11; interface
specification, section 7), in `ccc`'s outline, pins and M9 straps, held
by a `[frozen]` table against `ccc`'s released DEF (`signoff/ccc_m14.toml`).
One RTL source carries both memory organizations (`CTX_DATA_BITS`, 64 or
128, by the level's design list); the released levels and ECOs are built
from the sources of release commit `5332526`, which `make` extracts into
`build/released`. The floorplan study placed and routed four plans (run
r34, `make plan-study`), and `north_block_ctx_west` was chosen.

From one clean clone of `b5cc16b` (run r37, record
`runs/r37_release16.rst`), `ccc_m14` ended in **SIGNOFF PASS** with
`--record` (29 checks; rows in `7641449`) and then with `--release`:
**SIGNOFF PASS** (30 checks, the record among them, every figure
equal to its record). Its figures: +53.9 ps setup at SS at 1.000 ns, +5.63 ps hold
at FF, 78.68 mW, 7.23 pJ, 9,454.7 um2, 52,657 cells (45,590
synthesized), clock skew 70.3 ps, every clock pin at most 47.8 ps at TT,
1,225 hold-repair cells, overflow 0 (1 gcell edge over adjusted
capacity), 6,622 MBIST cycles. In the same clone the released `ccc` and
`ccc_sq` each ended in **SIGNOFF PASS** with `--release` (29 checks, the
record among them, every figure equal to its record; DEFs byte for byte
those of releases 1.3 and 1.4), and both release 1.5 ECOs, with their
new clock gates beside their leaf buffers (record r36), were rebuilt
in the same clone: the ECO of `ccc` ended in **SIGNOFF PASS** with
`--release` (30 checks, every figure equal to its r35 record: +30.5 ps,
+4.09 ps, skew 74.8 ps), and so did that of `ccc_sq` (+75.0 ps, +4.27
ps, skew 69.5 ps). Every project check passed on each layout, and `make
check-clock-pins` on all but the released `ccc` (`signoff/pending`).
Run r35 had failed the derivative on sign-off's `sdc` check (its
context data macros, typical view only, carried 5% derate where 10% each
way is asked); the constraints were mended in `ebdbec1`.

Release 1.5 added two registers that count and log the
results rejected by an STag check, `REJECT_COUNT` at `0x038` and
`REJECT_LOG` at `0x03C` (interface specification, section 5.1), to both
levels as a functional ECO on their released layouts: release 1.3's `ccc`
and release 1.4's `ccc_sq`. `rtl/`, `tb/` and the flow stay as released,
and `make` still rebuilds both released databases byte for byte. The RTL
and testbench changes are patches in `eco/` that `make eco-src` applies
to a copy, and `make eco LEVEL=ccc` and `make eco LEVEL=ccc_sq` run the
ECO's stages on each level's released database, from the new cells to
GDS (specification, section 13.10). Every released cell stays in place,
and the outline, pins and abstract are the released ones.

The new logic is 519 cells (74 scan flops and three clock gates), and
with its tap, scan enable, repair and hold cells the ECO adds 576 cells
to `ccc` and 572 to `ccc_sq`, about 76 um2 on each. `res_ready` reaches
only a free-running take flop, the taken result is captured on a gate
enabled by `res_valid`, and the count and log follow a cycle later. The
74 new flops are spread over all 12 chains, which now hold 1,233 or
1,234 flops on both levels.

From one clean clone (run r33), each ECO's sign-off configuration
(`signoff/ccc_eco.toml`, `signoff/ccc_sq_eco.toml`, with a `[frozen]`
table against the released DEF) ended in **SIGNOFF PASS** with `--record`
(29 checks), its rows of `runs/signoff.csv` were committed (`e7abc8b`,
`6127c80`), and then in **SIGNOFF PASS** with `--release` (30 checks, the
record among them), with every project check passing: `ccc` at +29.95 ps
setup and +4.75 ps hold, `ccc_sq` at +75.3 ps and +4.27 ps, no released
cell moved or resized, 576 and 572 cells added. The released levels were
not signed off again in this run, for lack of time; their rebuilt DEFs
are byte for byte those that r30's release runs signed off. Record
`runs/r33_eco.rst` gives the patch, the worst paths through the new
logic, the levels beside their releases and what went unchecked.

Release 1.4 added `ccc_sq`, a second level of the block for
the square slot of the NIC's second die: release 1.3's RTL (top module
`ccc`), testbench and constraints by mode at 1.0 GHz, laid out in a die
of 178.2 x 178.2 um (at most 32,000 um2, aspect 1.00) with its own
floorplan, pin placement, grid, placement and sign-off configuration
(`flow/levels/ccc_sq`, `signoff/ccc_sq.toml`). Level `ccc` keeps release
1.3's design files and layout, which the same flow rebuilds byte for byte.
The RTL did not change.

The eight context data macros of release 1.3's south row need 177.8 um
with their pin channels, more than the square core's 173.88 um, so three
macro plans were placed and routed (run r28). Two stacked rows under the
north edge, each with two context ways, the tags of both between their
data pairs and an STag data pair, routed with no overflow and the least
wire, and are the level's plan. The square level then places with the
placer's timing aim, which the flow had left off since release 1.0; its
cause was found and mended (run r26), and on the square level it took the
final setup from +45.7 to +76.1 ps (run r29). The aim does not cut the
setup repair but moves most of it ahead of the tree. The placer adds 3,446
setup-repair cells and the tree stage 603 more, and the layout keeps 3,548
of them (289.7 um2, 0.70 mW at the workload) against 1,754 (116.1 um2,
0.39 mW) without the aim. With 1,215 fewer slew and load cells, the layout
has 892 more cells and 38.7 um2 more cell area in all, and its standard
cells take 0.33 mW less (record r29, section 4).

The design files of release 1.4 are those of commit `02f9f0a`. From one
clean clone of it (run r30), `make signoff LEVEL=ccc_sq
SIGNOFF_FLAGS=--record` ended in **SIGNOFF PASS** (28 checks passed) and
wrote `ccc_sq`'s rows of `runs/signoff.csv` (commit `a081cdc`); with that
commit pulled, `make signoff LEVEL=ccc_sq SIGNOFF_FLAGS=--release` and
`make signoff LEVEL=ccc SIGNOFF_FLAGS=--release` each ended in
**SIGNOFF PASS** (29 checks passed, the record among them), with every
project check passing, and `ccc`'s figures equal its record of run r20.
In the record run one project check, the bad input of `make
check-scan-links`, did not fail on the square layout; it was mended in
`5d104a0`, which came into the clone with the record. Nothing is open in
`signoff/pending`. Records `runs/r28_square_floorplan.rst`,
`runs/r29_square_closure.rst` and `runs/r30_release.rst` give the study,
the closure runs and the release figures.

Release 1.3 is the 1.0 GHz speed grade of release 1.2: the same function,
outline, pin plan, port budgets and limits, with the main clock at 1.000
ns at SS 0.63 V 100 C in func and mbist (run r20, commit `c3d46d9`).
Release 1.2's layout, timed at 1.0 ns, missed by 35.0 ps (run r18), and
changes were made at the causes that the path classes showed (runs r19a
to r19h). Its record run and release run each ended in **SIGNOFF PASS**
(28 and 29 checks), and a rebuild on a replaced machine passed again with
every figure equal (run r21).

## Targets and results

Release 1.0 figures come from run r12 (commit `bd848e8`), release 1.1
figures from run r14 (commit `10ef6e5`), release 1.2 figures from run r17
(commit `f2ab4c2`), release 1.3 figures from run r20 (commit
`c3d46d9`), release 1.4's square level from run r30 (commit
`02f9f0a`), release 1.5's ECOs of both levels from run r33 (commit
`5332526`, the square level's record run at `2db65b9`, whose design files
are the same) and release 1.6's derivative `ccc_m14` from run r37
(commit `b5cc16b`, its record rows in `7641449`), each a whole sign-off
of a clean checkout. Level `ccc` of
release 1.4 is release 1.3's layout, rebuilt byte for byte and signed off
again in run r30, so its column is release 1.3's. Targets in bold
are release 1.3's goals in `signoff/ccc.toml`; releases 1.0 to 1.2 were
signed off at 1.176 ns.

| Target | Specification and goal | Release 1.0 (r12) | Release 1.1 (r14) | Release 1.2 (r17) | Release 1.3 (r20) | Release 1.4, ccc_sq (r30) | Release 1.5, ccc ECO (r33) | Release 1.5, ccc_sq ECO (r33) | Release 1.6, ccc_m14 (r37) | Source |
|---|---|---|---|---|---|---|---|---|---|---|
| Main clock in func and mbist, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns at most; **1.000 ns** | 1.176 ns, +144.9 ps | the same | 1.176 ns, +147.5 ps | 1.000 ns, +31.3 ps in func and mbist | 1.000 ns, +76.7 ps in func and mbist | 1.000 ns, +29.95 ps in func and mbist | 1.000 ns, +75.3 ps in func and mbist | 1.000 ns, +53.9 ps in func and mbist | sign-off |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +7.2 ps in every mode | the same | +4.1 ps in func, +3.4 ps in shift, mbist and capture | +0.26 ps at FF in every mode | +4.26 ps at FF in every mode | +4.75 ps at FF in every mode | +4.27 ps at FF in every mode | +5.63 ps at FF in every mode | sign-off |
| Modes | func, shift and mbist sign off | all timing checks pass in func, shift, mbist and capture at SS, TT and FF | the same | the same | the same | the same | the same | the same | the same | sign-off |
| Clock skew, port skew, clock slew | limits of the sign-off configuration | 42.5 ps, 18.4 ps, 24.2 ps | the same | 64.1 ps, 22.0 ps, 26.2 ps | 74.6 ps, 33.4 ps, 27.8 ps | 60.6 ps, 31.5 ps, 43.4 ps | 97.8 ps, 64.2 ps (shift), 42.1 ps | 89.0 ps, 67.0 ps (shift), 51.2 ps | 70.3 ps, 26.8 ps, 42.5 ps; every clock pin at most 47.8 ps at TT | sign-off |
| Power at the workload, TT | **at most 95.0 mW** | 114.99 mW | 114.99 mW | 77.77 mW | 79.90 mW | 79.70 mW | 79.93 mW | 79.73 mW | 78.68 mW | sign-off goals |
| Standard-cell energy per cycle, (power less macro power) times period | **at most 8.82 pJ** | 9.75 pJ | the same | 7.58 pJ | 7.52 pJ | 7.30 pJ | 7.55 pJ | 7.33 pJ | 7.23 pJ | sign-off goals |
| Macro power: the specification's 63.0 mW added by sign-off, plus the macro views' own | | 63.0 + 43.7 mW | the same | 63.0 + 8.3 mW | 63.0 + 9.38 mW | 63.0 + 9.40 mW | 63.0 + 9.38 mW | 63.0 + 9.40 mW | 63.0 + 8.44 mW | sign-off |
| Standard-cell area | **at most 9,950 um2** | 9,498.6 um2 | the same | 9,478.1 um2 | 9,501.9 um2 | 9,503.4 um2 | 9,578.5 um2 | 9,579.8 um2 | 9,454.7 um2 | sign-off goals |
| Hold-repair cells | at most 1,840 | 3,675 | the same | 1,288 | 1,579 | 1,389 | 1,601 | 1,433 | 1,225 | `make cell-count` |
| Macro paths after routing (ce_in, address, data, gate enables) | >= 60 ps setup slack | 230.4 ps | 230.4 ps | 217.2 ps; macro gate enables 228.9 ps | 110.5 ps at the gate enables; 142.9 ps at we_in, 173.5 ps at ce_in | 120.5 ps at the gate enables | 110.3 ps at the gate enables | 120.8 ps at the gate enables | 122.4 ps at the gate enables | `make check-macro-slack` |
| SLVT share | <= 25% of cells | 2.91% | 2.91% | 5.29% | 5.82% | 2.61% | 6.41% | 3.22% | 4.59% | `make check-slvt` |
| Static IR drop per rail, workload | <= 2.5% | VDD 1.43%, VSS 1.57% | the same | VDD 1.03%, VSS 1.14% | VDD 1.08%, VSS 1.20% | VDD 0.70%, VSS 0.80% | VDD 1.08%, VSS 1.20% | VDD 0.70%, VSS 0.80% | VDD 1.19%, VSS 0.91% | sign-off |
| Static IR drop per rail, MBIST of all groups | <= 2.5% | | VDD 1.43%, VSS 1.57% (run r15) | VDD 1.42%, VSS 1.56% | VDD 1.54%, VSS 1.69% | VDD 1.10%, VSS 1.32% | VDD 1.54%, VSS 1.69% (122.53 mW) | VDD 1.10%, VSS 1.32% (122.66 mW) | VDD 1.97%, VSS 1.30% (111.19 mW) | sign-off, `signoff/ccc_mbist_power.toml` |
| Outline | 2:1 rectangle, 56% starting utilization | die 261.36 x 130.68 um, fixed at RTL freeze | the same | the same | the same | square: die 178.2 x 178.2 um, 31,755 um2 (at most 32,000), aspect 1.00, 60.0% starting utilization | the same as 1.3 | the same as 1.4 | the same as 1.3, held by `[frozen]` against `ccc`'s released DEF | sign-off goals |
| Pin plan | descriptor W, result E, AXI S, APB and test N | 976 pins placed by script | abstract equal to 1.0's | outline and 978 pins equal to 1.0's | the same | 978 pins on the same edges; abstract equal to its frozen table | outline and 978 pins equal 1.3's | outline and 978 pins equal 1.4's | outline, 978 pins and M9 straps equal `ccc`'s | `make check-floorplan`, `make check-abstract-pins` |
| Routing | signals M1 to M7, M8 and M9 power; global-route overflow no worse than 1.2's | 0 router and 0 DRC violations; 20 gcell edges over adjusted capacity | the same | 0 and 0; 17 edges | 0 and 0; 5 edges | 0 and 0; 0 edges | 0 and 0; no edge over capacity after the ECO's incremental route | 0 and 0; 2 edges | 0 and 0; 1 edge | sign-off, router log |
| Standard cells | about 50,000 (ceiling 100,000) | 44,514 synthesized; 54,607 after routing, 559 spares | 54,607 | 45,078 synthesized; 53,065 after routing, 559 spares | 45,655 synthesized; 53,063 after routing, 559 spares | 45,655 synthesized; 53,614 after routing, 377 spares | 45,944 synthesized (patched RTL); 53,639 after the ECO, 576 added, none moved or resized | 45,944 synthesized; 54,186 after the ECO, 572 added, none moved or resized | 45,590 synthesized; 52,657 after routing, 481 spares | sign-off, `make cell-count` |
| Hit interval, distinct connections | <= 2 cycles | 2.00 | 2.00 | 2.00 | 2.00 | 2.00 | 2.00 | 2.00 | 2.00 | bench `workload` |
| Interval, one connection | <= 8 cycles | 2.00 | 2.00 | 2.00 | 2.00 | 2.00 | 2.00 | 2.00 | 2.00 | bench `workload` |
| Hit latency | <= 8 cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 | every bench run |
| MBIST, all 18 macros | <= 40,000 cycles | 6,592 | 6,592 | 6,592 | 6,664 | 6,664 | 6,664 | 6,664 | 6,622 (14 macros) | bench `mbist` |
| Scan | 12 chains within 10 flops | 12 chains of 1,227 to 1,228 flops | the same | 12 chains of 1,227 to 1,228 flops, shifted through | 12 chains of 1,226 to 1,229 flops, shifted through; every link meets hold at FF | 12 chains of 1,225 to 1,230 flops, shifted through; every link meets hold at FF (+5.23 ps) | 12 chains of 1,233 to 1,234 flops, shifted through; every link meets hold at FF (+6.23 ps) | 12 chains of 1,233 to 1,234 flops, shifted through; every link meets hold at FF (+5.28 ps) | 12 chains of 1,227 to 1,228 flops, shifted through; every link meets hold at FF (+5.98 ps) | `make check-scan-shift`, `make check-scan-links` |
| Timing models of the views | every port within the bounds of flat timing at SS, TT and FF | | | missed on `res_ready` (+17.55 ps at SS) | every port within its bounds | every port within its bounds | every port within its bounds | every port within its bounds | every port within its bounds | `make check-timing-model` |
| Verification | self-checking bench, coverage, mutants | 98.7% lines, 97.5% branches | 98.7%, 97.6% | 98.7% lines, 97.6% branches; sign-off mutants 29 of 30 and 19 of 20; 11 of 11 own mutants | 98.7% lines, 97.4% branches; sign-off mutants 29 of 30 and 19 of 20; 18 of 18 own mutants and the gate-level one (20 of 20 with the own runs, after r20) | the same RTL: 98.7% lines, 97.4% branches; sign-off mutants 29 of 30 and 19 of 20 | patched RTL: 98.7% lines, 97.5% branches; sign-off mutants 29 of 30 and 19 of 20; 16 of 16 own mutants of the change | the same | 98.7% lines, 97.5% branches; sign-off mutants 29 of 30 and 19 of 20; 5 of 5 own mutants of the changed lines | sign-off, `make mutants-own`, `make mutants-own-gate` |
| Equivalence | final netlist equal to the RTL | proved | proved | proved | proved; release 1.2's placed netlist proved equal to the new RTL | proved | ECO netlist proved equal to the patched RTL | proved | proved | sign-off, `tools/equiv.sh` |

The cells that each layout stage adds are listed below for r20, from
`make cell-count` (release 1.2's are in record r17, 1.0's in r12).

```
======================  ===========  ===========  ===========  ===========  ===========  ===========
Class                     floorplan        place         tree       repair        route        final
======================  ===========  ===========  ===========  ===========  ===========  ===========
netlist or other             45,547            0            0            0            0            0
tie cell                        108            2            0            0            0            0
port buffer                       0          853            0            0            0            0
scan_en tree                      0          649            0            0            0            0
scan lockup                       0            0            5            0            0            0
spare                             0          559            0            0            0            0
clock tree                        0            0        1,572            0            0            0
slew and load                     0        1,178            0           33            0            0
setup                             0            0            0        1,551            0            0
hold: scan link                   0            0            0          142           46            0
hold: macro input                 0            0            0          134            5            0
hold: register                    0            0            0        1,074          107            0
hold: logic                       0            0            0           47           22            0
hold: unloaded                    0            0            0            2            0            0
physical                      5,333            0            0            0            0       77,356
removed                           0          -12            0         -561            0            0
======================  ===========  ===========  ===========  ===========  ===========  ===========
standard cells               45,655       48,884       50,461       52,883       53,063       53,063
======================  ===========  ===========  ===========  ===========  ===========  ===========

Synthesized cells: 45,655 standard cells and 18 macros. The synthesis report's count of 45,673 takes both. The first stage's added count includes the netlist.
```

## Changes from release 1.5

- RTL: release 1.5's rejected-result counter and log taken into `rtl/`,
  and the context data macro organization a parameter,
  `CTX_DATA_BITS` (two 256x64 or one 256x128 per way), chosen per level
  by the design list. The released levels and ECOs build from the
  sources of `5332526`, which `scripts/released_sources.sh` extracts
  under `build/released`.
- Level `ccc_m14` (`flow/levels/ccc_m14`, `signoff/ccc_m14.toml`,
  `signoff/ccc_m14_mbist_power.toml`): 14 macros in one block under the
  north edge, `ccc`'s outline, pins and M9 straps from its released
  floorplan, a `[frozen]` table against `ccc`'s DEF, and an own clock
  buffer beside each macro clock gate. `make plan-study` places and
  routes the four trial plans of run r34.
- Testbench: the macro map of both organizations, a model of the
  256x128 macro with a stuck cell in one instance alone, a BIST of every
  group over APB in the `mbist` run, and the update edge of
  `REJECT_COUNT` and `REJECT_LOG` asserted. `make bist-faults`, `make
  stream-compare`, `make sim-64` and `make mutants-m14`, each with its
  bad input, run in CI.
- `make check-clock-pins` times every clock pin (flops, latches, clock
  gates, macros) at TT on sign-off's parasitics after each sign-off run.
  The ECO's new clock gates stand beside their leaf buffers, and
  `ccc`'s STag data macro gates take a buffer of their own in the ECO.
- Constraints: the `fakeram_256x128` views, typical only, take the
  doubled derate of the other SRAM views (`ebdbec1`). `make
  hold-classes` counts that macro among the macro inputs (`7719649`).
- ECO pictures draw the new cells in red and the rerouted nets in
  magenta.

## Changes from release 1.4

- `REJECT_COUNT` and `REJECT_LOG` in `eco/rtl.patch`: a new module
  `ccc_reject` in the register file, and the result port's handshake,
  status and connection ID brought to it from `ccc.v`. The testbench's
  model, register checks and cases in `eco/tb.patch`, with the cases in
  the `stag` run, so that the bench keeps its twelve runs.
- The ECO stages in `eco/` (`make eco LEVEL=...`): synthesis of the
  patched RTL and of the new cells alone, patch, placement in free sites,
  scan stitching over the twelve chains, repair, incremental routing, hold
  on the routed database, fill and GDS, each saving a database. Their
  sign-off in `signoff/ccc_eco.toml` and `signoff/ccc_sq_eco.toml`, with a
  `[frozen]` table against the released DEF, and `make signoff-eco`,
  `make eco-views`, `make eco-checks`, `make eco-equiv`, `make
  eco-picture`, `make signoff-eco-mbist-power`.
- `make check-reset-sim` reads both new registers over APB after reset.
  `make hold-classes` times on sign-off's own parasitics (run r31).
  `make ci` runs three jobs side by side and now includes the release 1.5
  bench and mutants.

## Changes from release 1.3

- A second level, `ccc_sq`: `make ... LEVEL=ccc_sq` builds it in
  `build/ccc_sq` from the same RTL, testbench and constraints, with its
  own outline, macro rows, pin runs, grid offsets and placement settings
  in `flow/levels/ccc_sq`, its feed points in `signoff/ccc_sq_bumps.toml`
  and its sign-off configuration in `signoff/ccc_sq.toml` (which includes
  the locked `signoff/ccc_sq.limits.toml`). Level `ccc` takes its own
  from `flow/levels/ccc`, and its layout is unchanged byte for byte.
- The placer can place with its timing aim (`place_timing_aim`), holding
  the port nets and the scan_en tree from its repair, and the scan order
  removes inverters left on freed links (run r26). The square level uses
  it; `ccc` keeps release 1.3's placement.
- Clock gates can be split among their flops ahead of the tree
  (`gate_clones`); both levels leave it empty (run r29c).
- `make check-scan-links` reads the constraints again after the
  parasitics, as the flow does, and now gives sign-off's figure (run r25),
  and its bad input shorts the scan link with the most delay cells.
- New reports: `make hold-classes` (hold margins at FF by class) and
  `make scan-census`; `make signoff` signs off every level in turn.

## Changes from release 1.2

- The main clock is 1.000 ns in func and mbist (`constraints/`,
  `design.json`), so every bench run and the power workload run at 1.0
  GHz. The port budgets stay in picoseconds.
- The credit counter, the output buffer count and the invalidation count
  select between counts formed without the result pop and the missed
  descriptor slot, which arrive late from `res_ready` and `desc_valid`.
  No port path crosses a full adder, whose output-to-output arc the timing
  model leaves out (specification, section 14.8).
- The FPDU end sum of the R stage is carry-selected at bit 7, and the
  upper 32 bits of the tagged offset take the lower sum's carry by a
  select.
- Layout: the delay cells are free for hold repair alone; the placement
  density is 0.55; each stage reads the constraints again once its
  parasitics stand, so that the port budgets count from the register that
  sign-off takes; a synchronizer's second stage follows its first on the
  scan chain, and every chain ends on a `clk` register; the layout's func
  mode has no setup check from `scan_en`.
- New checks: `make check-macro-gate` (the macro clock gates at gate level
  in shift, capture, function and BIST), `make check-scan-links` (hold of
  every scan link at FF with derates), `make mutants-own-gate`, and the
  reports `make path-classes`, `make port-timing` and `make skew-trace`.
- `signoff/ccc.toml` has the goals of release 1.3: period, power, cell
  energy per cycle and cell area.

## Rebuilding each release

- Release 1.6: a checkout of `7641449` (or later), whose record rows
  the `--release` run compares. `make finish views check-floorplan
  LEVEL=ccc_m14` builds the derivative and its views, `make
  signoff-level LEVEL=ccc_m14 SIGNOFF_FLAGS=--release` signs it off (it
  builds `ccc` first, whose released DEF its frozen table reads), `make
  signoff-mbist-power LEVEL=ccc_m14` gives its power and drop in BIST,
  and `make plan-study` repeats the floorplan study. `ccc`, `ccc_sq` and
  both ECOs are built from the sources of `5332526`, extracted by
  `scripts/released_sources.sh` into `build/released`, with the same
  targets as in release 1.5 (`make signoff-level LEVEL=ccc`, `make
  signoff-eco LEVEL=ccc`, and the same for `ccc_sq`). Run r37 used four
  router threads.
- Release 1.5: a checkout of `5332526` (or later). `make signoff`
  signs off `ccc` and `ccc_sq` as released and then the ECO of each;
  `make signoff-eco LEVEL=ccc` (or `LEVEL=ccc_sq`) builds the released
  level, its ECO, views and checks and signs the ECO off. `make finish
  LEVEL=...` builds a released database alone, and `make eco LEVEL=...`
  its ECO database under `build/LEVEL_eco`.
- Release 1.4: a checkout of `02f9f0a` (or later), `make signoff`, which
  signs off `ccc` and then `ccc_sq`; `make signoff LEVEL=ccc_sq` (or
  `LEVEL=ccc`) signs off one level, and `make finish views LEVEL=ccc_sq`
  builds the square level's layout and views alone. Power and drop in
  BIST: `make signoff-mbist-power LEVEL=ccc_sq`.
- Release 1.3: a checkout of `c3d46d9` (or later), `make signoff` (or
  `make finish views` for the layout and views alone).
- Release 1.2: a checkout of `f2ab4c2`, `make signoff`.
- Release 1.1: a checkout of `559f2a6`, `make signoff`, which builds
  release 1.0 and the metal-only ECO on it under `build/ccc_eco`.
- Release 1.0: a checkout of `acb53e7`, `make signoff`.

## Status

Closed:
- Release 1.6: the derivative `ccc_m14` specified (specification
  10.3, 11.1, 13.11, 15.7; interface specification 7; BIST note 8;
  integration notes 10), its RTL parameter, testbench cases, own
  mutants, floorplan study (run r34), closure and whole sign-off with its
  record and the release bars (run r37), views with every view check,
  and review rows M1 to M4. The release 1.5 review: every clock pin timed
  at TT on sign-off's parasitics, the ECOs' gates beside their leaf
  buffers, the update-edge assertion, the ECO picture colour, and the
  release runs of `ccc`, `ccc_sq` and both ECOs repeated (run r37).
- Release 1.5: `REJECT_COUNT` and `REJECT_LOG` specified (interface
  specification, section 5.1), the RTL and testbench patches with the
  cases of the change and 16 own mutants, all caught; the ECO stages of
  both levels, each with its sign-off configuration and `[frozen]` table;
  both ECO layouts signed off with their record and the release bars,
  views with every view check, equivalence to the patched RTL, the
  project checks, integration notes and review rows E1 to E5 (run r33).
  The release 1.4 review: the whole count of the placer's repair cells
  with their area and power (record r29, section 4), `make hold-classes`
  on sign-off's own parasitics, equal to sign-off on the macro input that
  it had read 3.3 ps better (run r31), CI as three jobs side by side, and
  the square level's clock slew traced to its lockup latch (record r32).
- Release 1.4: the square level `ccc_sq` with its floorplan study (run
  r28), closure (run r29) and whole sign-off with its record and the
  release bars (run r30), its views, pictures, integration notes and
  review rows Q1 to Q8; `ccc` signed off again from the same clone; the
  placer's timing aim (run r26), the MBIST count of sign-off's bench
  against the simulator's traced to the testbench's draw order (run r25),
  and hold margins by class on both levels.
- The RTL of every unit, the reference model and the self-checking
  testbench (12 runs, the coverage and mutant figures above). The two
  surviving sign-off mutants of release 1.0 are judged equivalent by
  reading the RTL (specification, section 15.2); neither is proved.
- The Murphi models of the miss protocol and the pipeline (`make model`).
- RTL freeze at commit `0187224`, with the outline fixed there, and the
  changes after it, each with its reason in the specification: the
  removal of 250 constant or twice-loaded registers (run r08), the write
  back under a corrected tag (case S4), the wrap status of release 1.1,
  the clock gates of release 1.2 and the port and sum cuts of release
  1.3.
- Constraints for func, shift, mbist and capture, the layout flow to GDS
  with a designed pin plan, spare cells, scan chains ordered by clock leaf,
  macro clocks ahead of the registers, and the ECO stage.
- Release 1.3: release 1.2's layout timed at 1.0 ns by path class (run
  r18), the changes at the causes (runs r19a to r19h), the trace of
  release 1.2's rise of clock skew and wire length (run r18t), the
  macro gate's test enable seen at gate level, the scan links' hold
  judged with derates, hand-off views at 1.0 GHz with every view check,
  the power and drop of MBIST at 1.0 GHz, and its whole sign-off with the
  release bars and its record in `runs/signoff.csv` (run r20).
- Releases 1.0 (run r12), 1.1 (run r14) and 1.2 (run r17), each signed off
  from its own commit.

Open and noted:
- Release 1.6: the ECO skew of `ccc_sq` stays 69.5 ps, 8.9 ps above
  its release (record r36); a larger or central buffer was not tried.
- Release 1.6: sign-off 1.6d's clock slew item still counts flop and
  latch clock pins alone (14,742 of `ccc_m14`'s 14,910 in run r37), so
  `make check-clock-pins` stands in for the clock gates and macros
  (`signoff/pending`, row `clock_gate_pin_slew`).
- `INFLIGHT_DEPTH` stays 32, the depth of every release; release 1.6 did
  not change it.
- The bench's update-edge assertion on `REJECT_COUNT` and `REJECT_LOG`
  assumes the APB bridge's four-edge latency, which no document states.
- `signoff/pending` holds one row of the project's own. Release 1.3's
  frozen layout of `ccc` has two clock pins above 60 ps at TT on
  sign-off's parasitics, the STag data macro gates at 67.2 and 66.8 ps
  (`make check-clock-pins`, run r36). The release 1.5 ECO of `ccc`
  buffers both. Sign-off's own clock slew figure judges flop and latch
  clock pins only, so the clock gates and macros rest on the project's
  check.
- Release 1.5: the released levels were not signed off again with the
  release bars in run r33; run r37 did so (section Release 1.6). In r33 the
  ECO's new flops were the late end of the tree (clock skew 97.8 ps on
  `ccc` and 89.0 ps on `ccc_sq`), because the three new gates hung up to
  52 um below their leaf buffers. Each gate now stands beside its leaf
  buffer in the buffer's place, with a buffer of its own among its flops
  where the leaf is far. The ECO of `ccc` is back at 74.8 ps, and that of
  `ccc_sq` is at 69.5 ps, 8.9 ps above its release, at the capture flops
  (record r36; both were signed off in full in runs r35 and r37). The
  one-cycle lag of the registers is asserted on its update edge by the
  testbench since release 1.6. Two own mutants survive as equivalent, judged
  by reading.
- CI takes 25 to 35 minutes on the loaded machine (aim 20): each early
  sign-off runs its four audits one at a time at two threads (run r31,
  README section Use).
- Two own mutants of the release 1.3 lines pass every run of the locked
  testbench and are not equivalent: a cycle with both a result leaving the
  output buffer and an empty descriptor slot returning one credit, and a
  result taken in the T cycle of an invalidation counted ahead of it. The
  testbench is not changed; two own runs (`make own-runs`,
  `tests/own/ccc_own_tb.sv`) drive both cases through its tasks and catch
  both mutants, so `make mutants-own` catches 20 of 20
  (`tests/cases/mutants_survivors.rst`, sections 5 and 6). The own runs
  came after the sign-off of r20 and r21 and are not part of it.
- Level `ccc`: hold at FF is +0.26 ps at worst, on the scan links and
  `scan_in[8]`; `make hold-classes` gives +5.89 ps on register-to-register
  paths and +5.69 ps at the macro inputs, as sign-off does (run r31). Run
  r25 had read +9.02 ps at the macro inputs on the flow's own parasitics,
  which give the macro clocks less delay than sign-off's, so the check now
  times on sign-off's parasitics. The square level keeps +4.26 ps on a
  scan link, and the check puts one scan link under +5 ps there (+4.21 ps)
  and every other class at +6.94 ps or more (run r31). The other checks of
  the final layout still read the flow's parasitics and were not compared
  with sign-off (record r31, section 6). The flow's final report gives
  sign-off's worst slacks (run r21), and its route stage asks 5 ps of
  margin on global routes. The block was not timed inside a top.
- Clock skew of `ccc` is 74.6 ps (release 1.2: 64.1 ps; the square
  level: 60.6 ps). Run r18t traced 1.2's
  rise to the macro gates hung on three tree buffers that each fed one
  gated branch; a filter of such nets (run r19h) did not lower the register
  spread of 1.3, whose latest registers are on the same-flag branches, and
  was not kept. Run r23 traced the rise of 1.3 over 1.2: the whole tree
  is about 30 ps later at the lower placement density, the late end is
  set by scan lockup latches on deep gated branches (6.9 ps of the func
  figure), and the macro gates no longer set it
  (`runs/r23_skew_wire_trace.rst`). No timed pair sees more than 52.8
  ps, and nothing was changed from the trace.
- Clock slew of the square level is 43.4 ps at TT, at the lockup latch
  `scan_lockup_1`, 16.6 ps within the limit of 60 ps. The latch stands 54
  um from the BUFx4 leaf buffer of its APB branch (record r32). The
  router's trace at TT puts the macro clock gates' clock pins at up to
  53.5 ps on the square level and 66.8 ps on `ccc`. Sign-off's clock slew
  figure does not name them; `make check-clock-pins` times them on
  sign-off's parasitics since release 1.6 (52.2 ps on `ccc_sq`, 67.2 ps
  on `ccc` in run r37, the latter in `signoff/pending`).
- In `ccc` the same-flag gate enables are 135 ps short after the tree
  (run r20), because the gate's clock arrives about 110 ps ahead of its
  flops; the repair after the tree closes them (specification, section
  12.4). On the square level, placed with its timing aim, they come out
  of the tree above +60 ps, and the tree stage adds 603 setup-repair cells
  to the placer's 3,446. The layout keeps 3,548 of them against 1,754
  without the aim (run r29). Splitting the gates among their flops did not
  help there (run r29c).
- Level `ccc` places without the placer's timing aim, which `-skip_io`
  turns off (`place_timing_aim` 0 in the flow settings). Left free, the
  placer's repair put inverters on the scan inputs, so the tree stage
  stopped (runs r19f and r26b). With the aim and the port nets and scan_en
  tree held from that repair (run r26d), the layout routed with +51.5 ps
  of setup and +4.2 ps of hold at FF, for 517 more cells and 10 gcell
  edges over the adjusted capacity against 5. It was not signed off
  (run record r26).
- The macro timing rests on typical-only SRAM views with derates, so the
  macro path slacks are estimates. Macro power is the specification's 63.0
  mW, which sign-off adds, plus the views' own Liberty power; the static
  drop is judged at that sum.
- The stock DRC markers are not judged by the sign-off command. Run r24
  read them by place (`make drc-markers`, `runs/r24_drc_markers.rst`):
  of 76,785 in the 76 windows that the deck ran, 73% lie at the supply
  grid's via arrays (via as wide as the strap above it), 13% inside the
  kit's cells on the cell layers, and 14% on signal routing (8,017 at the
  router's V5 vias, 2,556 parallel-run markers on M4 and M5). None was
  judged against a stock block, and nothing was changed.
- The timing models carry the derates, so the NIC must time the two
  instances with a derate of 1.0 on them (integration notes, section
  3.3).

## Use

The test command, which `.ci/run` calls, is:

    make ci

It synthesizes and places both levels, checks their floorplan and scan
targets (and that the check fails on a bad layout), runs the early
sign-off on each placed design, proves the placed netlist equal to the RTL, and runs the
testbench with coverage and mutants. It then runs the own runs around
the testbench, the project's own mutants of the lines that releases 1.1
to 1.3 changed, with their bad input, and the gate-level mutant of the
macro gate, and for release 1.5 the patched testbench through the
sign-off bench check and the ECO's own mutants with their bad input. The
steps run as three jobs side by side, and every tool in a job runs on two
threads, so CI takes six threads at most.

The runs of `.ci/run` on a clean clone with an empty HOME are listed
below. Other runs loaded the 15-core machine each time, and the load
average is given at the start and at the end.

| Commit | Steps | Time | Load average |
|---|---|---|---|
| `58b75d0` | one after another, sign-off on every core | 32 min 48 s | two sign-off runs of r30 alongside |
| `d4985d7` | three jobs of two threads | 25 min 10 s | 18.5, then 28.6 |
| `e94e92b` | three jobs of two threads | 28 min 4 s | 22.7, then 18.9 |
| `246b19b` | the same with the release 1.5 steps, 17 in all | 35 min 1 s | 16.5 at the start, with three sign-off runs of r33 alongside |

Each level's early sign-off takes 22 to 25 minutes of this at two
threads, since it runs its four audit sessions one at a time there, and
the function sign-off 21 to 22 minutes. With one level, CI had taken
18 min 38 s (commit `7a8f699`).

Other targets:

    make sim         every bench run in the simulator
    make model       the two Murphi models (needs the rumur package)
    make finish      synthesis, layout and GDS under build/ccc (LEVEL=ccc_sq: build/ccc_sq)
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
    make eco         release 1.5: the ECO of LEVEL on its released database, to GDS in
                     build/LEVEL_eco (with ECO_SCRIPT: a scripted change, ECO_METAL_ONLY)
    make signoff-eco the ECO of LEVEL with its views and checks, then its sign-off
    make eco-views, eco-checks, eco-equiv, eco-picture
                     views, project checks, equivalence to the patched RTL and the
                     region picture of the ECO of LEVEL
    make own-runs    the own runs around the testbench (tests/own), on the RTL
    make mutants-own the project's mutants of chosen lines (tests/cases/mutants)
    make mutants-own-gate  gate-level mutants (tests/cases/mutants_gate)
    make eco-sim     release 1.5: every run of eco/design.json on the patched copy in build/eco
    make eco-mutants release 1.5: mutants of the changed lines (eco/mutants); eco-mutants-bad
                     runs the equivalent ones (eco/mutants_bad) instead, which must survive
    make path-classes  setup endpoints under a bound by path class (CLASS_STAGE, CLASS_SLACK)
    make port-timing  worst setup and hold slack of each port group
    make hold-classes hold endpoints at FF in every mode by class, on sign-off's
                     parasitics (HOLD_CLASS_BUILD, HOLD_CLASS_SIGNOFF)
    make skew-trace  clock skew and wire length of two layouts, side by side
    make clock-slew  worst clock pin slew of each kind at TT, traced to the port
                     (SLEW_BUILD, SLEW_PINS)
    make check-clock-pins  every clock pin (flops, latches, clock gates, macros) at TT
                     on sign-off's parasitics, at most 60 ps (CLOCK_PIN_BUILD,
                     CLOCK_PIN_SIGNOFF); make signoff runs it after each sign-off
    make drc-markers the sign-off's unjudged DRC markers by rule and place (DRC_RUN, DRC_DEF)
    make hold-trace  hold-repaired endpoints timed before and after their repair
    make gates-open-power
                     release 1.2 with its macro gates held open, built under
                     build/ccc_gates_open and measured by the sign-off power check
    make signoff-mbist-power  power and static drop of the BIST run on build/ccc
    make power-groups  power of a sign-off output by cell and register group (POWER_RUN)
    make repair-cells  count, area and power of the setup, slew and hold repair cells
                     of a final layout (REPAIR_DEF, REPAIR_RUN)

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
| Release 1.3: path classes at 1.0 ns, skew and wire trace, layouts, sign-off | `doc/spec.rst` (14.8, 15.5), `runs/r18_path_classes.rst`, `runs/r18_skew_wire_trace.rst`, `runs/r19_speed_grade_layout.rst`, `runs/r20_release.rst`, `runs/r23_skew_wire_trace.rst`, `runs/r24_drc_markers.rst` |
| Release 1.4: square level, its macro plans, closure, sign-off and clock slew | `doc/spec.rst` (13.9), `runs/r28_square_floorplan.rst`, `runs/r29_square_closure.rst`, `runs/r30_release.rst`, `runs/r32_sq_clock_slew.rst` |
| Release 1.5: rejected-result registers as an ECO of both levels, its tests, stages and sign-off | `doc/interface.rst` (5.1), `doc/spec.rst` (13.10, 15.6), `doc/integration.rst` (9), `doc/design_review.rst` (E1 to E5), `eco/`, `runs/r33_eco.rst`, `runs/r31_hold_classes.rst`, `runs/ccc_eco_r33.png`, `runs/ccc_sq_eco_r33.png` |
| Clock pins at TT on sign-off's parasitics, the ECO's clock gates | `doc/spec.rst` (13.10), `runs/r36_clock_pins.rst` |
| Release 1.6: the derivative `ccc_m14`, its floorplan study, closure and sign-off | `doc/spec.rst` (10.3, 11.1, 13.11, 15.7), `doc/interface.rst` (7), `doc/bist_note.rst` (8), `doc/integration.rst` (10), `doc/design_review.rst` (6), `runs/r34_m14_floorplan.rst`, `runs/r35_release16.rst`, `runs/r37_release16.rst`, `runs/ccc_m14_layout.png` |
