.. ===========================================================================
.. r04_signoff.rst : first whole sign-off, layout of run r03
.. ===========================================================================

=====================================
Run r04: first whole sign-off
=====================================

The sign-off command ran every check on the routed layout of run r03
(commit ``733ee9e``). It ended SIGNOFF FAIL, with 23 checks passed and
coverage, structure, crossings, ir, exceptions and record failed. The
failing lines are listed below.

.. code-block:: text

   FAIL  structure  constant_output: 43 constant outputs not listed under [[allow]]
                    unread_input: 25 unread inputs not listed under [[allow]]
   FAIL  crossings  reset/rst_n: in mode mbist, rst_n to u_ctx_data.addr_q[0]: stage 1 of 2
                    ... must feed one flip-flop of its own clock and nothing else ... and 2940 more
                    qualified/u_apb_bridge.write*: scan_out[4] takes u_apb_bridge.write_data ...
   FAIL  ir         drop/VDD: 4.805 % (at most 2.5), 33.6 mV at u_mem_array.u_stag_data3...
                    drop/VSS: 9.4633 % (at most 2.5), 66.2 mV at u_mem_array.u_ctx_data4...
   FAIL  exceptions reasons: 1 of 22 exceptions have no reason ... ccc_at_speed.sdc:73
                    paths: 6 of 27 exceptions match no path in any mode ...
   ERROR coverage   run test=ecc_sweep,seed=1 of ccc_tb does not pass
   ERROR record     runs/signoff.csv has no row for ccc

Diagnosis and fixes
===================

The constant outputs are the fixed AXI fields (length, size, burst,
strobes, last), and the unread inputs are reserved descriptor bits, the
ignored bits of a read beat, ``RLAST`` and the upper ID bits. They are now
listed under ``[[allow]]`` with the reason from the interface
specification.

The crossings check traced ``rst_n`` into the D inputs of 2,828 registers.
The core's registers take a synchronous reset from the core reset
synchronizer, whose asynchronous assertion carried ``rst_n`` past the
synchronizer. The core reset is now asserted on a clock edge, and the
handshake outputs keep their own asynchronously asserted gate. A second
run then showed that synthesis had folded the test-mode bypass of the
synchronizer into an OA222 with ``rst_n`` on two inputs, so the bypass is
now built from kit cells (commit ``0187224``). The scan output that ends
on an APB bridge register is listed as scheme other, because scan outputs
carry data only in shift mode.

``rst_n`` and ``presetn`` had no input delay, so their bounds matched no
timed path. They now have a zero input delay that starts the bounded
path, and each exception has its own reason.

The coverage run failed because the bench was being edited while the run
read it. The bench of commit ``2d5c688`` passes every run, and coverage
reaches 98.7% of lines and 97.5% of branches.

The drop is taken up in the record of the sign-off at RTL freeze.

The checks that passed include timing in all four modes at SS, TT and FF
(90 of 90 slack items, setup slack 131.6 ps, hold slack 5.2 ps), clocks,
electrical, sdc, constrained, routing, grid, macros, placement, drc, lvs,
equiv, rtl, gatesim, power (115.4 mW) and mutants.
