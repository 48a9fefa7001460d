.. ===========================================================================
.. r05_descriptor.rst : descriptor select fan-out after the reset change
.. ===========================================================================

==============================================
Runs r04 and r05: the I descriptor select
==============================================

Run r04 followed the change that asserts the core reset on a clock edge.
The RTL of the pipeline was unchanged, but synthesis built the I register's
descriptor mux differently, and placed setup at SS fell from +9.4 ps to
-193.2 ps.

The worst path ran from the slot register's descriptor flag to the 192-bit
mux in front of the I register, as shown below.

.. code-block:: text

   u_issue.slot_desc/QN            132.72
   ... 7 buffers for a fan-out of 192 mux bits
   load_slew1897/Y                1000.58
   u_issue.i_desc[29]/D           1298.50   slack -193.17

The flag drove every bit of the mux, and the buffer tree alone took about
570 ps. The fix keeps six copies of the flag in the slot register, one for
each 32-bit slice of the descriptor, so that no copy drives more than 32
mux bits.

The figures before and after are listed below.

==================  ==========  ==========
Figure              r04         r05
==================  ==========  ==========
Placed WNS at SS    -193.2 ps   -19.4 ps
Placed TNS at SS    -4,594 ps   -155 ps
Routed WNS at SS    +45.3 ps    +42.9 ps
Routed hold at FF   +3.6 ps     +4.9 ps
Cells after route   66,916      66,349
==================  ==========  ==========

The remaining placed misses are on the FPDU end sum (``u_fpdu.r_end_plain``)
and the credit counter, and the repair after the clock tree closes them.
