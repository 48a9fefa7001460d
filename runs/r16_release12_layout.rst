=====================================================================
r16_release12_layout : clock gates and hold repair of release 1.2
=====================================================================

1. What was run
===============

Four layouts of the release 1.2 RTL (commit ``538bdde``: a clock gate in
front of each macro and on each in-flight entry's same-connection flags),
each with ``make finish`` from synthesis to the final database, one flow
change at a time after the hold trace of release 1.0 (run r15). The flow
figures below are the layout scripts' own (SS setup and FF hold, extracted
parasitics after detailed routing); the cell counts come from ``make
cell-count``. Runs r16a to r16c used six or eight router threads; r16d is
the flow of commit ``e93bd25`` at the default eight threads and gave the
same databases as r16c.

==========  =================================================================
Run         Flow
==========  =================================================================
r16a        macro gates placed in the pin channels in place of the nine pair
            buffers; each gate moved up the free tree after the tree was
            built (within 60 um, a tree buffer left between gate and
            macro); hold margin 10 ps at both repairs, as in release 1.0
r16b        the buffers between gate and macro taken out; route-stage hold
            margin 5 ps
r16c, r16d  neither repair pads ends that meet its margin
            (the router option in its hook file); gates may reach 80 um up
            the tree
==========  =================================================================

2. Results
==========

==============================  ==========  ==========  ==========  ==========
Figure                          r12 (1.0)   r16a        r16b        r16c/r16d
==============================  ==========  ==========  ==========  ==========
placed setup SS (ps)            -92.6       -251.1      -251.1      -251.1
setup SS after tree (ps)        -142.5      -333.9      -334.0      -333.6
routed setup SS (ps)            +132.2      +61.2       +95.4       +141.0
routed hold FF (ps)             +8.0        +6.0        +6.5        +6.5
hold cells, tree stage          1,816       1,725       1,615       1,173
hold cells, route stage         1,859       2,081       69          115
hold cells in all               3,675       3,806       1,684       1,288
  on scan links                 366         394         163         150
  on macro inputs               906         503         381         146
  on registers and logic        2,403       2,909       1,140       992
slew, load, setup repair cells  1,924       1,763       1,805       2,135
  after the tree
clock tree cells                1,357       1,559       1,541       1,541
standard cells                  54,607      55,318      53,192      53,065
cell area (um2)                 9,498.6     9,580.7     9,449.4     9,478.1
detailed route violations       0           0           0           0
==============================  ==========  ==========  ==========  ==========

3. Reading
==========

- Route stage. With the tree stage's 10 ps margin asked again on global
  routes, the route stage found 266 ends under it and added 2,029 hold
  cells (r16a), as in release 1.0: run r15 showed that the global-route
  estimate moves the clock pins 20 to 25 ps later than the placement
  estimate and the skew by 5.4 ps, that it is 2.2 ps pessimistic against
  extraction, and that most route-stage cells were padding on ends that
  already met the margin. A 5 ps route margin (the extraction shift) left
  69 cells (r16b); ending the padding left 115 with the looser tree-stage
  result of r16c.
- Tree stage. Ending the padding cut the tree-stage cells from 1,615 to
  1,173. The margin itself stays 10 ps there: it covers the placement to
  global-route shift (4.6 ps mean, 4.6 ps sigma in run r15).
- Macro inputs. Macro clock offsets at FF were -14 to +7 ps in r16a (the
  tree's buffer behind each gate added 15 ps), and -22 to -44 ps in
  r16c for 16 macros; the STag data pair 2/3 found no earlier net within
  80 um and stays at -1 ps. Macro-input hold cells fell from 906 to 146.
- Setup after the tree is -334 ps, against -142.5 ps in release 1.0, on
  the enables of the same-flag gates: the tree reaches each gate about
  110 ps before the registers to balance the branch behind it, and the
  enable holds the release decode. The repair after the tree closes it
  with 2,055 setup and 80 slew cells (1,924 together in release 1.0); the cell area stays under
  release 1.0's by 20.5 um2.
- The FF hold margin by the flow's extraction is +6.5 ps in every mode;
  sign-off's figures are in run r17.

4. Not done
===========

- The lockup rule of the scan order compares latencies without derates;
  run r15 found 225 repaired links whose derated FF skew exceeds 30 ps.
  Left as it is: the scan links carry 150 hold cells.
- The same-flag gate's enable was not restructured to be earlier; its
  cost is the setup repair above.
