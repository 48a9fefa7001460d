.. ===========================================================================
.. r24_drc_markers.rst : the DRC markers that sign-off does not judge
.. ===========================================================================

=====================================================
Run r24: where release 1.3's unjudged DRC markers lie
=====================================================

The sign-off drc check of release 1.3 passes with 0 violations, and notes
that 76,785 markers lie in 16 rules that stock blocks break too and are
not judged (run r21, the same as r20). This record reads them.

1 What was run
==============

``make drc-markers`` ran ``scripts/drc_markers.py`` on the marker list of
the r21 sign-off (``drc/violations.txt``) and the final DEF of the same
build, with the kit's technology LEF, the LVT and SLVT cell LEFs and the
two SRAM LEFs. The deck ran on 76 of the die's 378 windows (the sign-off
note), so the markers are those of these windows only. The layers in a
rule's name decide where its markers are sought: rules of the cell layers
(M1, V0, LIG, LISD, GATE, SDT) inside a standard cell's outline; rules of
V1 to V8 and M2 to M9 at a via of the VDD or VSS special wiring on those
layers, inside a macro's outline, or else on signal routing. ``make
drc-markers-bad`` shows that the script stops on a broken marker line.

2 Markers by rule and place
===========================

The table below is the script's output, as printed.

.. code-block:: text

   76785 markers in 16 rules; shapes read: 2104 V1, 13767 V2, 13767 V3, 18882 V4, 2304 V5, 1152 V6, 960 V7, 1640 V8, 135752 cell, 18 macro
   rule              supply via       macro        cell     routing       all
   V7.M8.AUX.2           35,828           0           0           0    35,828
   V5.M6.AUX.2              988         134           0       8,017     9,139
   V4.M5.AUX.2            8,682           0           0           0     8,682
   V6.M7.AUX.2            6,591           0           0           0     6,591
   M1.S.2                     0           0       4,727           0     4,727
   LIG.S.4-5                  0           0       4,724           0     4,724
   V2.M3.AUX.2            4,070           0           0           0     4,070
   M4.S.5                    11           0           0       2,112     2,123
   M5.S.5                     0           0           0         444       444
   LIG.LISD.S.7               0           0         212           0       212
   V0.S.1                     0           0         124           0       124
   M4.S.3                    30           0           0          21        51
   M4.S.4                    22           0           0          13        35
   V1.S.4                     0           0           0          20        20
   GATE.S.1                   0           0          11           0        11
   LIG.SDT.S.8                0           0           4           0         4
   all                   56,222         134       9,802      10,627    76,785

The rules read as follows (the deck's own text, shortened):

=================  =================================================================
Rule               Meaning
=================  =================================================================
Vn.Mn+1.AUX.2      a via must be exactly as wide as the metal above it, across that
                   metal's length
M1.S.2             25 nm spacing of M1 edges where one edge is longer than 36 nm
LIG.S.4-5          31 nm spacing of short LIG edges
M4.S.5, M5.S.5     44 nm least parallel run of two wires on adjacent tracks
M4.S.3, M4.S.4     40 nm tip-to-tip spacing on adjacent tracks
LIG.LISD.S.7,      spacing rules of the cell layers
V0.S.1, GATE.S.1,
LIG.SDT.S.8
V1.S.4             27 nm corner spacing of V1 cuts with and without an M2 end-cap
=================  =================================================================

3 Reading
=========

- 56,222 markers (73%) lie at the via arrays of the supply grid: every
  V7.M8, V6.M7 and V4.M5 marker and every V2.M3 marker, and 988 of the
  V5.M6 markers. Each cut of the grid's via arrays is narrower than the
  strap above it, which the AUX.2 rules ask to be equal.
- 9,802 markers (13%) lie on the cell layers inside standard cells
  (M1.S.2, LIG.S.4-5 and the other cell-layer rules). No signal is routed
  on M1 (signals use M2 to M7), so these are shapes of the kit's cell
  layouts and rails.
- 10,627 markers (14%) lie on signal routing: 8,017 V5.M6.AUX.2 at the
  router's V5 vias, 2,556 parallel-run markers on M4 and M5 (M4.S.5,
  M5.S.5), 34 tip-to-tip on M4 and 20 on V1. 134 V5.M6 markers lie inside
  the SRAMs' outlines, at vias of the wiring above them (not traced
  further).

No marker was judged here against a stock block, and no change was made:
the sign-off command does not judge these rules, and the router reported
0 violations against its own rules.
