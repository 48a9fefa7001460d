.. ===========================================================================
.. r31_hold_classes.rst : hold classes timed on sign-off's parasitics
.. ===========================================================================

==========================================================
Run r31: why the hold classes read better than sign-off
==========================================================

On the ccc layout of releases 1.3 and 1.4, ``make hold-classes`` gave
+9.02 ps at the macro inputs at FF (run r25), while sign-off's list of hold
paths showed +5.7 ps at the write enable of ``u_mem_array.u_stag_data2``
(record r20, section 8). A project check must not read better than
sign-off on the same path. This record traces the difference and gives
the figures of the mended check.

1 What was run
==============

Every run read the released ccc build, whose final DEF is the one of runs
r20, r21 and r30 (second row), from a copy of its files.

- ``signoff run signoff/ccc.toml --only slack -v`` with 6 cores, in
  14 min 28 s, which extracts its own parasitics and times all modes and
  corners. Its hold report at FF in func lists the macro path at
  +5.7 ps, as in record r20.
- ``make hold-classes`` as it stood, on the flow's final SPEF.
- The STag data write enable path, timed alone by the router with the
  check's own set-up on four sets of parasitics: the flow's SPEF, two
  extractions by OpenROAD from the final DEF with the kit's rules (one
  without via resistance, one with the kit's via resistances), and
  sign-off's own SPEF. A fifth run set the kit's via resistances on the
  cut layers before the router's own extraction. These probe scripts were
  not kept.
- ``make hold-classes`` and ``make hold-classes-bad`` after the change,
  on the sign-off output above.
- ``make hold-classes LEVEL=ccc_sq`` after the change, on the square
  level's release build and the sign-off output of run r30, whose DEF is
  the same.

The endpoint lists of the check were compared, endpoint by endpoint, with
the hold slack that the same sign-off output lists for each endpoint at FF
in every mode. A short script outside the project made the comparison.

2 Cause
=======

The check timed on the flow's final SPEF, which the router's own
extraction writes. Sign-off extracts again with OpenROAD from the final
DEF, after it sets the kit's via resistances (17.2 ohm on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7, 6.3 on V8). The router's extraction gives
every via zero resistance and other wire capacitances. A resistance set
on the cut layers does not reach it, as the fifth run wrote the same SPEF
byte for byte. The constraints, the clock uncertainty (8 ps), the macro's
hold arc (50 ps with the 1.10 check derate, 55 ps), the propagated clocks
and the order of parasitics and constraints were the same in both, and
the report lines agree on each of them.

The table below gives the path from ``u_stag.data_write_q[1]`` to the write
enable of ``u_mem_array.u_stag_data2`` at FF in func, as the check's set-up
times it on each set of parasitics. Times are in ps.

==============================  =============  ===============  ========  =======
Parasitics                      Launch clock   Capture clock    Data      Slack
                                at the flop    at the macro     arrival
==============================  =============  ===============  ========  =======
Flow's SPEF (as before)         174.02         199.35           264.49    +9.89
OpenROAD, no via resistance     168.97         194.77           256.35    +6.57
OpenROAD, kit's via resistance  176.38         203.52           264.16    +5.69
Sign-off's own SPEF             176.38         203.52           264.16    +5.69
Sign-off's hold report          176.4          203.5            264.1     +5.7
==============================  =============  ===============  ========  =======

Against sign-off's parasitics, the flow's SPEF gives the capture clock
4.2 ps less delay at the macro and the data 0.3 ps more. The extractor
accounts for 3.3 ps of the 4.2 ps: without via resistance, OpenROAD's
extraction takes 8.1 ps off the data arrival and only 4.6 ps off the
capture clock. The via resistance accounts for the other 0.9 ps, as it
adds 8.8 ps to the capture clock, which reaches the macro through an ICGx4
clock gate and a 25 fF net, and 7.8 ps to the data.

3 Change
========

``make hold-classes`` now times on sign-off's own parasitics at FF, taken
from the sign-off output that ``HOLD_CLASS_SIGNOFF`` names (by default
``build/signoff/LEVEL``, a whole run or one of ``--only slack``). It fails
when that output holds no parasitics, or when the DEF that sign-off read
differs from the final DEF of ``HOLD_CLASS_BUILD``. The flow's SPEF is no
longer read. Sign-off's parasitics are read as they are, since the
router's extraction cannot be given the via resistances.

4 Figures before and after
==========================

The worst hold slack of each class at FF in func on ccc is given below,
before and after the change, with sign-off's worst slack over the same
endpoints. Slacks are in ps.

=================================  ========  ========  ========
Class                              Before    After     Sign-off
=================================  ========  ========  ========
scan links                         +0.26     +0.23     +0.26
macro inputs                       +9.02     +5.69     +5.69
synchronizer first stages          +32.62    +31.25    +31.44
clock gate enables                 +46.31    +46.30    +46.54
port inputs                        +8.41     +8.17     +8.42
functional register to register    +6.37     +5.89     +5.82
=================================  ========  ========  ========

The worst macro input is now the STag data write enable in func, shift
and capture (+5.69 ps), and ``u_ctx_tag2``'s ``addr_in[2]`` in mbist
(+7.97 ps, sign-off +7.96 ps). Four scan links lie under +5 ps (before:
three). The output ports, which sign-off lists apart, were not compared.

Over the endpoints that sign-off times under +10 ps at FF (94 in func),
the check differed from sign-off by -2.05 to +4.24 ps before the change,
and 57 of them read better by more than 0.5 ps. After it, the difference
is -1.17 to +0.90 ps in every mode, and two endpoints read better by more
than 0.5 ps in func, shift and capture, both at ``u_mem_array.u_ctx_tag3``: ``wd_in[31]`` at +7.92 ps
(sign-off +7.03 ps) and ``wd_in[4]`` at +9.21 ps (sign-off +8.33 ps).
On the same parasitics the router's timer drives that macro's clock
through its ICGx4 gate in 48.09 ps, and OpenROAD's timer in 49.00 ps.
This difference of the two timers was not traced further.

On the square level the check now gives the figures below for func, with
sign-off's worst over the same endpoints from run r30. Slacks are in ps.

=================================  =========  ========  ========
Class                              Run r30    After     Sign-off
=================================  =========  ========  ========
scan links                         +5.23      +4.21     +4.26
macro inputs                       +15.33     +14.09    +14.05
synchronizer first stages          +12.96     +12.24    +12.01
clock gate enables                 +50.47     +49.81    +49.62
port inputs                        +8.82      +8.47     +8.28
functional register to register    +8.64      +7.91     +7.92
=================================  =========  ========  ========

In shift and capture the square level's macro inputs give +11.19 ps and
its register-to-register paths +6.94 ps. Every endpoint that sign-off
times under +10 ps there lies within -0.32 to +0.45 ps of sign-off, and one
scan link lies under +5 ps (run r30 found none).

5 Bad inputs
============

``make hold-classes-bad`` ended as below. The last two lines are the new
bad inputs: a copy of the sign-off output without its parasitics, and one
whose DEF has a filler cell moved by one database unit.

.. code-block:: text

   FAIL hold_classes build/hold_classes_bad/broken.tsv:1000: an endpoint line is not understood
   FAIL hold_classes build/hold_classes_bad/no_capture.tsv: mode capture is missing
   FAIL hold_classes func: u_fpdu.c1_marker_count[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L CLK, from u_fpdu.r_len_less_high_next[3]$_DFF_P_/QN) matches no class
   FAIL hold_classes no extracted parasitics
   FAIL hold_classes no sign-off parasitics at FF in build/hold_classes_bad/no_parasitics
   FAIL hold_classes build/hold_classes_bad/moved_cell timed another layout than build/ccc/6_final.def
   hold-classes-bad: failed as expected

6 Failed or unchecked
=====================

- Two macro inputs of ``u_ctx_tag3`` still read 0.9 ps better than
  sign-off on the same parasitics, from the two timers (section 4).
- The check now needs a sign-off output of the same layout with its
  parasitics, which ``--only slack`` gives in about a quarter of an hour.
- The other checks that read the flow's SPEF were not changed or
  compared: ``check-scan-links``, ``check-macro-slack``,
  ``check-clock-latency``, ``port-timing`` and ``path-classes``, and the
  flow's own final timing. The hand-off views are extracted the same way.
  They may read better than sign-off by the same cause. On the square
  level ``check-scan-links`` gave +5.23 ps in shift (run r29), where
  sign-off gives +4.26 ps on a scan link (run r30).
- The output ports class was not compared with sign-off.
