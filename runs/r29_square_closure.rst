.. ===========================================================================
.. r29_square_closure.rst : closure runs of ccc_sq
.. ===========================================================================

====================================
Run r29: closure of the square level
====================================

The square level was built with the plan of run r28 (two stacked rows
under the north edge) through GDS three times. The first layout used the
flow of release 1.3 and passed every sign-off check but the record, and
one project check failed on it. The second placed with the placer's
timing aim (record r26) and is the release layout. The third added copies
of the same-flag clock gates among their flops (the flow's ``gate_clones`` setting) and was not
kept.

1 Runs
======

==========  ================================================================
Run         Change
==========  ================================================================
r29a        the release 1.3 flow on the square outline (commit ``4b4aeef``)
r29b        r29a placed with its timing aim, the port nets and the
            ``scan_en`` tree held from the placer's repair (``30b903d``)
r29c        r29b with each same-flag gate split into two ``ICGx4`` of 16
            flops, each beside its flops with no tree below it
==========  ================================================================

All three ran with ``make finish LEVEL=ccc_sq`` at eight router threads;
r29b in ``build/sq_aim`` and r29c in a working tree of ``02f9f0a`` with
``gate_clones`` set in the level's settings. The figures are the flow's
own (SS with OCV and 35 ps uncertainty at 1.000 ns, hold at FF), and the
cell counts are those of ``make cell-count``. Sign-off ran on r29a as
``make signoff LEVEL=ccc_sq`` (no record yet); r29b was signed off as the
release in run r30, and r29c was not signed off.

2 Results
=========

=========================================  ===========  ===========  ===========
Figure                                     r29a         r29b         r29c
=========================================  ===========  ===========  ===========
placed setup (ps)                          -140.3       +59.1        +59.1
setup after the tree, before repair (ps)   -266.1       -30.2        -26.2
same-flag gate enables after the tree      -85.4 ps     above +60    +5.1 ps
setup after the tree's repair (ps)         +17.4        +46.9        +43.5
setup at global route (ps)                 +27.3        +67.8        +17.4
final setup (ps)                           +45.7        +76.1        +78.0
final hold at FF (ps)                      +1.8         +5.2         +4.3
setup-repair cells at placement            0            3,446        3,446
setup-repair cells after the tree          1,754        603          975
setup-repair cells in the final layout     1,754        3,548        .
hold-repair cells                          1,089        1,389        1,210
slew and load cells                        1,525        140          148
standard cells after routing               52,722       53,614       53,688
cell area (um2)                            9,464.7      9,503.4      9,516.7
routed wire (um)                           650,220      661,933      660,214
overflow (gcell edges)                     1            0            0
=========================================  ===========  ===========  ===========

The repair counts above are the cells that each stage added, and the
layout keeps fewer of them when a later stage removes some (section 4).
A dot marks a figure that was not measured.

Sign-off of r29a passed 28 checks (setup +58.7 ps, hold +3.33 ps, 80.03 mW,
7.63 pJ, drop 0.80%, clock skew 80.5 ps) and stopped only at the record,
which had no row for the level. ``make check-scan-links`` failed on it:
the link from ``scan_in[11]`` to ``u_result.g_entry[2].entry_q[74]``
missed hold in shift at FF by 0.83 ps.

3 Findings
==========

- r29a. Without its timing aim the placer leaves the enable logic of the
  in-flight table's same-flag gates spread over the logic block, so
  their enables read -85.4 ps after the tree, and the tree stage's repair
  added 1,754 setup cells. The port hold is thin as well: the scan-in link
  above and a descriptor input at +1.82 ps (``make hold-classes``).
- r29b. With its timing aim the placer pulls the enable cones together and
  repairs as it places, adding 3,446 setup-repair cells and 1,385 fewer
  slew and load cells than r29a. The same-flag enables then come out of
  the tree above +60 ps, and the tree stage adds 603 setup cells more. The
  layout keeps 3,548 of these 4,049 setup-repair cells against r29a's
  1,754, and it gains 30.4 ps of final setup and 3.4 ps of hold for 892
  more cells, 38.7 um2 and 1.8% more wire in all. Every scan link meets
  hold in shift (+5.23 ps).
- r29c. The copies leave each gate 37 to 41 ps ahead of its flops, but the
  enable now drives 64 gates instead of 32, and on the placed enables of
  r29b that costs more than the earlier gate clock gains: the same-flag
  enables read +5.1 ps after the tree, and the repair needs 975 setup cells
  against 603. The final figures stay within 2 ps of r29b's. The change was
  not kept, and ``gate_clones`` stays empty on both levels.

The same-flag gates' clock still arrives ahead of their flops in r29b, as
in release 1.3. With the placer's timing aim the enable paths are short
enough that this costs no repair, so the tree's plan for the gated branches
is that of release 1.3: each gate is a sink of the tree builder, and
record r30 gives the skew that results.

4 Repair cells in the final layouts
===================================

The final layouts of r29a and r29b were read again for the repair cells
that they keep, with their area and their power at the workload. ``make
repair-cells`` groups the cells by the name that repair gives them, as
``make cell-count`` does, and takes the area of each from the kit's LEF
and its power at TT from the instance table of a sign-off power check. For
r29a that is the sign-off run of section 2. For r29b it is the release run
of record r30, whose final DEF is byte for byte r29b's and that of the
released database. The script stops unless its sums of cells and cell area
equal the figures of that sign-off run. The groups are as follows (power
in mW at the workload).

======================  ======  ========  =====  ======  ========  =====
Run                     r29a                     r29b
----------------------  -----------------------  -----------------------
Group                   Cells   Area um2  mW     Cells   Area um2  mW
======================  ======  ========  =====  ======  ========  =====
setup-repair cells      1,754   116.1     0.39   3,548   289.7     0.70
slew and load cells     1,338   159.8     0.49   123     16.5      0.03
hold-repair cells       1,089   79.3      0.09   1,389   100.6     0.16
other standard cells    48,541  9,109.5   6.67   48,554  9,096.6   6.42
standard cells          52,722  9,464.7   7.63   53,614  9,503.4   7.30
======================  ======  ========  =====  ======  ========  =====

The placer's timing aim does not cut the setup repair. It moves most of it
ahead of the tree, where it takes the place of most slew and load buffers.
Of the 4,049 setup-repair cells added in r29b, the tree stage removed 5 of
the placer's and its own repair 496 more, as the stage lists of ``make
cell-count`` show when their names are compared. The layout keeps 2,945
of the placer's cells and the tree stage's 603. Against r29a it carries
1,794 more setup-repair cells (173.6 um2 and 0.31 mW more) and 1,215 fewer
slew and load cells (143.3 um2 and 0.46 mW less). In all it has 892 more
cells and 38.7 um2 more cell area, and its standard cells take 0.33 mW
less at the workload. The final layout of r29c was not kept and was not
measured.
