=====================================================================
r19_speed_grade_layout : layouts of release 1.3 at 1.0 GHz
=====================================================================

1. What was run
===============

Eight layouts were made with ``make finish`` from synthesis to the final
database, each with the main clock at 1.000 ns in func and mbist, and one
change at a time after the path classes of run r18. The figures are the
layout scripts' own (SS setup, FF hold, extracted parasitics after
detailed routing). Overflow counts the gcell edges over the router's
adjusted capacity after the route stage's repair (none was over the
physical capacity). Cell counts come from ``make cell-count``. Runs
r19e, r19f and r19h were not taken into the release.

==========  ==================================================================
Run         Change
==========  ==================================================================
r19a        release 1.2's RTL and flow, constraints at 1.000 ns (``19e686b``)
r19b        the credit, output buffer and invalidation counts select on the
            result pop, the delay cells kept for hold repair, and the
            layout's setup false path from ``scan_en``
r19c        the FPDU end sum and the tagged offset sum carry-selected
r19d        the missed descriptor slot selects too (design of ``a707b05``)
r19e        r19d with the same-flag gates as ``ICGx4``
r19f        r19d placed without ``-skip_io``
r19g        r19d placed at a target density of 0.55 (``50d8ac7``)
r19h        r19g with no macro gate hung on a tree net that feeds clock
            gates alone, as the skew trace of run r18 proposed
==========  ==================================================================

2. Results
==========

=========================  ========  ========  ========  ========  ========  ========  ========
Figure                     r19a      r19b      r19c      r19d      r19e      r19g      r19h
=========================  ========  ========  ========  ========  ========  ========  ========
placed setup (ps)          -92.4     -176.8    -165.9    -152.3    -166.7    -131.1    -131.1
setup after tree (ps)      -224.4    -236.4    -206.3    -283.7    -264.8    -221.9    -225.2
routed setup (ps)          +53.5     -4.9      +19.2     +18.5     +44.9     +39.2     +33.7
routed hold FF (ps)        +5.7      +2.7      +7.2      +3.3      +5.3      +2.8      +5.8
overflow (gcell edges)     21        30        32        26        26        7         16
setup-repair cells         2,358     1,444     1,553     1,361     1,632     1,697     1,761
hold-repair cells          1,041     1,349     1,603     1,273     1,133     1,480     1,521
clock tree cells           1,351     1,419     1,303     1,974     1,215     1,572     1,572
standard cells             52,854    52,323    52,454    52,817    52,058    52,983    53,056
cell area (um2)            9,432.4   9,462.7   9,441.7   9,518.2   9,400.7   9,499.5   9,512.5
=========================  ========  ========  ========  ========  ========  ========  ========

Setup-repair cells are those of the tree stage and the route stage
together. The power of r19d at the workload was 80.33 mW (macros 72.38
mW, cells 7.94 mW, so 7.94 pJ a cycle) with a static drop of 1.21%, from
``signoff run --only power,ir`` on that layout.

3. Reading
==========

- r19a. Synthesized and repaired for the new clock, release 1.2 closed
  1.0 ns with +53.5 ps, so most of the 35.0 ps that run r18 found was
  the old clock's synthesis and repair. Its setup repair after the tree
  took 2,358 cells, and global routing left 21 edges over capacity.
- r19b. Keeping the delay cells for hold repair alone and giving the
  layout's func mode a setup false path from ``scan_en`` cut the setup
  repair to 1,444 cells. The layout missed by 4.9 ps at the FPDU end
  register, whose 14-bit sum had picked up 175 ps of hold cells at both
  ends against the skew between the T and R stage gates.
- r19c and r19d. The carry-selected sums closed the FPDU and STag paths
  (+19.2 ps and +18.5 ps). In r19d the timing model of every port is
  within its bounds at SS, TT and FF (``make check-timing-model``,
  largest difference +0.01 ps on the optimistic side), which release 1.2
  missed on ``res_ready``.
- r19e. The same-flag gates as ``ICGx4``: the tree builder still put a
  ``BUFx12`` below each gate, and the enables read -115.0 ps after the
  tree against -113.0 ps with ``ICGx1``. Its better routed slack comes
  with a different tree (1,215 against 1,974 buffers), not from the gate,
  so the change was not kept.
- r19f. Without ``-skip_io`` the placer's timing aim acts, which that
  option turns off, so the placements of every earlier release were made
  without it. The placer then resized and buffered the scan input nets,
  and the tree stage stopped (``scan_in[10] reaches no SI pin``). Without
  ``-timing_driven`` as well the placement equalled r19d's (HPWL 388,881
  um against 389,004 um), so the run was stopped.
- r19g. The overflow of r19d lay in two columns of gcells in the logic
  between the macro rows (x near 99 um and 175 um, y 54 to 75 um), in a
  band that the congestion map shows at about full use while both ends of
  the die stay near half. A target density of 0.55 spreads the logic
  toward the ends and leaves 7 edges, for +0.6% of cells.
- r19h. With no macro gate on a net that feeds clock gates alone, the
  register clock spread at SS in func stayed 67.1 ps (r19g: 66.5 ps), as
  the latest registers are now those of the same-flag branches, and the
  overflow rose to 16 edges. The change was not kept.

The same-flag gate enables read -509.6 ps after the tree on release 1.2's
layout at 1.0 ns and -113.0 ps in r19d. The remaining gap is the gate's own
place in the tree: its clock arrives about 110 ps ahead of its flops,
since the tree builder puts a buffer below every gate. The repair after
the tree closes it.

The macro clock advance stays at 40 ps. In r19g the worst macro gate enable
has +115.3 ps of setup and the worst path from a macro read +182.3 ps,
so neither side needs the other's time (``make check-macro-slack``).

4. Not checked
==============

Each change was laid out once, and the spread between runs of one change
is not known. Runs r19e and r19h differ from their bases in more than the
change (their trees differ), so their figures are single samples. The
power of the other layouts was not measured.
