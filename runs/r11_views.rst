.. ===========================================================================
.. r11_views.rst : hand-off views and their timing-model check
.. ===========================================================================

============================================
Run r11: hand-off views and timing models
============================================

The hand-off views were made by ``make views`` from the routed layout of
run r07, the tree of commit ``0364a43`` with the widened grid (66,407
cells, flow slack +106.2 ps setup at SS and +3.5 ps hold at FF). The view
scripts and checks are those of commit ``df70641``. The stages were not
rebuilt, so the views target ran on the finished build alone, in eight
router sessions of one corner and mode each, in about 2 minutes with 4
threads. It wrote 18 files.

The checks of the views were run on the same build, with the results
below.

.. code-block:: text

   PASS views_lef size and 978 pins equal the DEF's, M1 to M8 closed, M9 open at the straps
   PASS views_sdc ccc_func.sdc read alone: 2561 commands, clocks clk pclk
   PASS views_sdc ccc_shift.sdc read alone: 2539 commands, clocks clk pclk
   PASS views_sdc ccc_mbist.sdc read alone: 2561 commands, clocks clk pclk
   PASS views_sdc ccc_capture.sdc read alone: 2535 commands, clocks clk
   PASS timing_model every port within 17.5 ps more setup slack, 4.0 ps more hold slack and 35.0 ps less slack than flat timing

Once the SDC check judged comments too, it failed the SDC as the router
writes it, whose opening comment lists the kit's Liberty files. The views
now leave that line out. Each check failed on its bad input: the LEF with
one pin of ``desc_data[0]`` moved by a track, the functional constraints as
written (``set clk_period 1176`` is no constraint command), and timing
models written from the database after the clock tree with placement
parasitics (18 faults, up to 71.8 ps).

Method
======

The check times every port twice with each port delay at 0 and without
reference pins, setup at SS and hold at FF, in func and shift. Flat
timing reads the routed database, the corner's SPEF and the mode's SDC of
the views. The model side reads the model as one cell in a top of its own,
with the SDC's lines on ports and clocks and its global derates. The
difference is the model's slack less the flat slack.

A model that shows more slack than the block hides a fault at the NIC, so
that side is bounded by half the clock uncertainty of the check, 17.5 ps
for setup and 4 ps for hold. Less slack costs margin only, and the hold
buffers that the NIC would add for it delay the same path, so that side is
bounded by the setup uncertainty of 35 ps at both corners.

Figures
=======

The least and the most difference of each port group are listed below, in
ps. Ports without a timed path on either side (constant outputs, unread
inputs, and ports held by case analysis) are not counted, and a port timed
on one side only would fail the check.

===========  =================  =================  =================  =================
Group        func SS setup      func FF hold       shift SS setup     shift FF hold
===========  =================  =================  =================  =================
descriptor   -0.02 / +10.88     -0.17 / 0.00       -0.37 / +10.88     -0.31 / 0.00
result       -0.52 / +10.88     -0.26 / 0.00       -0.52 / +10.88     -0.32 / 0.00
AXI AW       -0.32 / +0.08      -0.20 / 0.00       -0.32 / +0.08      -0.28 / 0.00
AXI W        -0.40 / 0.00       -0.23 / 0.00       -0.40 / 0.00       -0.27 / 0.00
AXI B        0.00 / +0.02       -0.20 / 0.00       -0.06 / 0.00       -0.23 / 0.00
AXI AR       -0.13 / +0.11      -0.20 / 0.00       -0.11 / +0.11      -0.28 / 0.00
AXI R        0.00 / +0.14       -0.12 / 0.00       -0.01 / +0.14      -0.26 / 0.00
APB          -0.22 / +0.01      -0.05 / 0.00       -0.39 / +0.01      -0.17 / 0.00
test         -0.35 / 0.00       -0.16 / 0.00       -0.35 / 0.00       -0.16 / 0.00
scan         not judged         not judged         -0.52 / +0.23      -9.61 / 0.00
resets       not judged         not judged         0.00 / 0.00        0.00 / 0.00
===========  =================  =================  =================  =================

The largest differences have the following causes.

* ``desc_valid`` and ``res_ready`` (+10.88 ps at SS) both end at the credit
  register ``u_issue.credits[2]`` after about 380 ps and 450 ps of logic,
  which passes the sum outputs of two full adders. Flat timing gives
  ``desc_valid`` 994.58 ps of slack for a rising and 1,005.57 ps for a
  falling input, and the model 1,005.46 ps and 1,016.46 ps. The model's
  rising arc thus lies within 0.11 ps of the block's falling one. The sum
  outputs are not unate, so the model writer most likely pairs the two
  input transitions with the wrong paths through them. That cause was not
  confirmed.
* ``scan_out[5]`` (-9.61 ps at FF) leaves a buffer over a long wire, 7.2 ps
  of wire delay at FF. The model turns that wire into a lumped load, 37 fF
  with the NIC's 5 fF, and reads its delay table there.
* In func, the resets ``rst_n`` and ``presetn`` differ by up to 260 ps,
  because their bound of one ``clk`` period ignores clock latency, which
  no model arc holds. The integration notes send the NIC to the SDC's
  bound for them. The scan pins carry no data in func.

Findings on the model writer
============================

The clock-to-output arcs of the models carry no derate, while the setup
and hold arcs hold the block's 5% derates. Timed without derates, the
models' output ports came out 13 to 36 ps faster than the block at SS.
With the NIC's 5% derates on the instance the outputs match within
0.5 ps, as listed above, and the integration notes say so.

A model written with ``set_driving_cell`` in the constraints, and one
written with both corners loaded in one session, gave the same port slacks
as the views' models at SS and FF, so neither is a bad input for this
writer. The views
are still written from constraints without the driver and with one corner
loaded.

In flat timing the port slacks of the mbist mode equal those of func at
SS and FF, so the func model serves MBIST too.

Not checked
===========

The TT models were written but not compared (``make check-timing-model``
compares them from run r17 on). The LEF was not read by a router at the
NIC's level, and the GDS was not compared with the LEF. The
SDC's reference pins were chosen at SS and may differ from those that
sign-off chooses at FF. The views rest on the r07 layout, which has had
no whole sign-off, and on typical-only SRAM views.
