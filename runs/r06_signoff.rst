.. ===========================================================================
.. r06_signoff.rst : whole sign-off at RTL freeze
.. ===========================================================================

=========================================
Run r06: whole sign-off at RTL freeze
=========================================

``make signoff`` rebuilt the block from a clean checkout of commit
``d4505ea`` (RTL frozen at ``0187224``) through GDS and the hand-off views,
ran the project's own checks, which all passed, and then the sign-off
command on every check. The run took about 47 minutes, with other work on
the machine.

The verdict was SIGNOFF FAIL, with 27 checks passed and ir and record
failed, as shown below. The checkout carried no list of open items yet.

.. code-block:: text

   FAIL  ir      drop/VDD: 4.7963 % (at most 2.5), 33.6 mV at u_mem_array.u_stag_data3...
                 drop/VSS: 9.4404 % (at most 2.5), 66.1 mV at u_mem_array.u_ctx_data4...
   ERROR record  runs/signoff.csv has no row for ccc
   SIGNOFF FAIL ccc (not signed off): 27 passed; failed: ir, record

The main figures of the run are listed below.

===============================  ==================
Figure                           Value
===============================  ==================
Setup slack, func and mbist SS   +125.0 ps
Setup slack, shift and capture   +1,468.7 ps (SS)
Hold slack, every mode, FF       +3.9 ps
Clock skew                       35.5 ps
Port skew                        18.6 ps
Clock slew                       23.5 ps
Synthesized cells                44,837
Placed cells                     66,407
Utilization after routing        64.7%
Router violations                0
DRC violations                   0 (56,442 stock markers not judged)
Power (workload, TT)             115.1 mW, of which macros 106.7 mW
Static drop VDD, VSS             4.80%, 9.44%
===============================  ==================

Timing of paths into and out of the macros rests on their typical-only
views, so those slacks are estimates. The project's own checks on the same
layout gave 187.3 ps of setup slack at the macro pins, 3.14% SLVT cells, a
worst macro clock offset of 20.5 ps, a scan shift through all 12 chains of
1,248 to 1,249 flops, and no unknown control output after reset.

Diagnosis of the drop
=====================

Each bump was fed at one point on one M9 strap, so the whole bump current
ran along 1.6 um of M9 to the next crossing of its net on M8. Most of the
ground drop lay in the first 10 um of M9. A bump is a pad of about 16 um,
and with the pad modelled as the points of its net's straps under it the
same layout reads 2.60% and 2.89%. The rest lies in lateral spreading in
M5 to M9, which a denser M8 and M9 grid takes up. That change is in the
grid after this run, and its own record gives the figures.

The record check needs a row in ``runs/signoff.csv``, which is written by a
whole run with ``--record`` once the block closes.
