.. ===========================================================================
.. r15_power.rst : power by group, and power and drop in memory BIST
.. ===========================================================================

===========================================================
Run r15: power by group, and power and drop in memory BIST
===========================================================

Run r15 reads the power of the release 1.0 layout by cell group, shows
where the macro power of the sign-off figures comes from, and measures the
power and static drop while all four BIST groups run together.

1 Power of run r12 by group
===========================

The tables of this section were made from the sign-off output of
``signoff/ccc.toml`` on the r12 layout, the 1.0 build, with ``make
power-groups POWER_RUN=<that output folder>``, which runs
``scripts/power_groups.py``. They are its output as printed, and are
rewritten only by running it again.

Read from ``/var/cache/ccc-rel11b/signoff/ccc``, the sign-off output of ccc,
whose power check reads: 115 mW on the run test=workload, mode func, corner TT.

.. table:: Power by group

   ========================================  =========  ============  ============  ============  ============
   Group                                     Cells      Internal      Switching     Leakage       Total mW
   ========================================  =========  ============  ============  ============  ============
   clock network                             1,466      0.913         1.356         0.007         2.275
   sequential                                14,780     3.398         0.150         0.048         3.595
   combinational                             34,686     0.707         1.450         0.050         2.207
   hold-repair cells                         3,675      0.086         0.130         0.001         0.216
   physical (tap, fill, decap)               79,368     0.000         0.000         0.000         0.000
   macro views                               18         41.230        0.145         2.320         43.696
   macro figures added by the configuration                                                       63.000
   total (power_mw)                                                                               114.989
   macros (macro_power_mw)                                                                        106.696
   cell power (power_mw - macro_power_mw)                                                         8.294
   ========================================  =========  ============  ============  ============  ============

The sign-off figures of the same run are clock_power_mw 2.277, sequential_power_mw 3.595 and combinational_power_mw 2.421.
Static drop at this power: VDD 1.43% (pass), VSS 1.57% (pass).

Registers are grouped by their RTL name, with generate indices folded to
``[*]``. A register is gated when a clock gate stands between it and the
clock port. In all, 2,239 free-running registers take 2.432 mW, 12,494 gated registers take 1.161 mW, 4 mixed registers take 0.002 mW, 43 unclocked registers take 0.000 mW.

.. table:: The 15 register groups of most power

   ========================================================  ======  ==============  ==========
   Register group                                            Bits    Clock           mW
   ========================================================  ======  ==============  ==========
   ``u_inflight.g_entry[*].same_q``                          1,024   free-running    1.094
   ``u_inflight.g_entry[*].desc_q``                          5,984   gated           0.250
   ``u_inflight.g_entry[*].state_q``                         96      free-running    0.102
   ``u_miss.g_fill[*].id_q``                                 96      free-running    0.097
   ``u_ctx_tags.wdata_q``                                    128     gated           0.097
   ``u_inflight.g_entry[*].force_q``                         64      free-running    0.068
   ``u_desc_in.desc_reg``                                    187     gated           0.068
   ``u_inflight.g_entry[*].fill_buf_q``                      64      free-running    0.068
   ``u_issue.walk_tags``                                     64      free-running    0.068
   ``u_result.g_entry[*].entry_q``                           1,386   gated           0.057
   ``u_miss.g_evict[*].conn_q``                              48      free-running    0.050
   ``u_stag.tag_wdata_q``                                    64      gated           0.049
   ``u_miss.awaddr_q``                                       36      free-running    0.042
   ``u_issue.i_desc``                                        187     gated           0.042
   ``u_miss.araddr_q``                                       36      free-running    0.041
   ========================================================  ======  ==============  ==========

The script's clock, sequential and combinational groups agree with the
sign-off figures within 0.002 mW. Its combinational and hold-repair rows
together make the sign-off figure combinational_power_mw. Physical cells
take no power in the views.

2 Macro views
=============

The macro power of the sign-off figures, 106.7 mW, has two parts. Sign-off
adds the specification's figures (4.0 mW for each ``fakeram_256x64`` and
2.5 mW for each ``fakeram7_256x32``, 63.0 mW for all 18) to each macro's
own Liberty power, and the views' own power is 43.7 mW. The two add up to
the macro figure within 0.001 mW, and the instance table holds only the
views' part, so power_mw less the sum of the table is again 63.0 mW.

The kit's views of both macros state an internal energy of 1.345 pJ on
each rising and each falling edge of ``clk``, the same at both slews, with
no ``when`` condition on ``ce_in``. At 1.176 ns a cycle this is 2.69 pJ a
cycle, or 2.287 mW a macro. The views' leakage adds 0.129 mW and the data
and address pins add at most 0.037 mW, so each view takes 2.416 to
2.453 mW at the workload. The instance table shows that the edge energy is
charged whether or not a macro is accessed, as listed below.

=====================  ==================  ================  ============  ==========
Instance               ``ce_in`` high      ``clk`` toggles   Internal      View total
=====================  ==================  ================  ============  ==========
``u_ctx_tag1``         44.1% of the time   1.70e9 a second   2.297 mW      2.448 mW
``u_ctx_data0``        14.7%               1.70e9            2.291 mW      2.437 mW
``u_ctx_data6``        0.11%               1.70e9            2.287 mW      2.417 mW
``u_stag_data3``       0.09%               1.70e9            2.287 mW      2.416 mW
=====================  ==================  ================  ============  ==========

The ``ce_in`` and ``clk`` activities are those of the sign-off run's
activity file. A macro that is almost never enabled takes within 1.5% of
the power of the busiest one, and 41.2 mW of the 43.7 mW is the edge
charge, which does not depend on access. Every macro's clock runs in every cycle in release 1.0, so the
view power does not change between the workload and BIST.

3 Power and drop in BIST
========================

``make signoff-mbist-power`` runs the power and drop checks of
``signoff/ccc_mbist_power.toml`` on the layout in ``build/ccc``, in mode
mbist, with the activity of the testbench's ``mbist`` run (seed 1) on the
routed netlist. The bench prints the start of all four groups from
``test_bist_start`` at cycle 36,366 and 6,592 cycles from the pin to
``test_bist_done``, the same on the RTL and on the netlist. The flush
that the start makes takes about the first 1,450 of them, and March C- of
all 18 macros the last 5,126. The activity is counted from 44,520 ns to
50,500 ns, cycles 37,857 to 42,942, which is March C- less a few cycles at
each end. The one-group starts over APB earlier in the run are outside it.

The target was first run with the 1.0 build in ``build/ccc``. It ended in
SIGNOFF FAIL, because the bench is that of release 1.1 and the 1.0
netlist returns status 6 where the bench expects 7, as shown below.

.. code-block:: text

   ERROR power        0 of 1 items passed, 506 s
           error run: the workload test=mbist,seed=1 fails on the final netlist: BENCH FAIL,
           after: ERROR cycle 1138: result mismatch, segment 1 of connection d9c906

The figures below are therefore from the release 1.1 layout, the 1.0
layout with four spare cells rewired (run r14), copied into ``build/ccc``.
At the workload the two layouts differ by 0.0001 mW of power and not at
all in drop. A first run counted from 42,800 ns, so its window also held
the flush. The run with the March C- window took 17 minutes and ended as
shown below.

.. code-block:: text

   PASS  power        4 of 4 items passed, 572 s
           note: activity is counted from 44520 to 50500 ns of the run's 67787.3
   PASS  ir           2 of 2 items passed, 743 s
   figures: power_mw=115.53
   SIGNOFF PARTIAL ccc_mbist_power (not signed off): 2 passed; not run: lock, design, ...

The drop items read as follows.

.. code-block:: text

   drop/VDD  1.4309 % (at most 2.5), 10 mV at u_mem_array.u_ctx_tag3.g_macro.u_sram.u_macro (138.424, 107.568)
   drop/VSS  1.5724 % (at most 2.5), 11 mV at u_mem_array.u_ctx_tag1.g_macro.u_sram.u_macro (110.722, 107.184)

The tables below were made with ``make power-groups
POWER_RUN=build/signoff/ccc_mbist_power`` from that output, and are its
output as printed.

Read from ``build/signoff/ccc_mbist_power``, the sign-off output of ccc_mbist_power,
whose power check reads: 115.5 mW on the run test=mbist,seed=1, mode mbist, corner TT.

.. table:: Power by group

   ========================================  =========  ============  ============  ============  ============
   Group                                     Cells      Internal      Switching     Leakage       Total mW
   ========================================  =========  ============  ============  ============  ============
   clock network                             1,466      0.918         1.338         0.007         2.263
   sequential                                14,780     3.178         0.117         0.047         3.343
   combinational                             34,686     0.841         1.396         0.058         2.295
   hold-repair cells                         3,675      0.148         0.418         0.001         0.568
   physical (tap, fill, decap)               79,368     0.000         0.000         0.000         0.000
   macro views                               18         41.334        0.407         2.320         44.061
   macro figures added by the configuration                                                       63.000
   total (power_mw)                                                                               115.530
   macros (macro_power_mw)                                                                        107.061
   cell power (power_mw - macro_power_mw)                                                         8.469
   ========================================  =========  ============  ============  ============  ============

The sign-off figures of the same run are clock_power_mw 2.265, sequential_power_mw 3.343 and combinational_power_mw 2.862.
Static drop at this power: VDD 1.43% (pass), VSS 1.57% (pass).

Registers are grouped by their RTL name, with generate indices folded to
``[*]``. A register is gated when a clock gate stands between it and the
clock port. In all, 2,239 free-running registers take 2.407 mW, 12,494 gated registers take 0.933 mW, 47 mixed registers take 0.002 mW.

.. table:: The 15 register groups of most power

   ========================================================  ======  ==============  ==========
   Register group                                            Bits    Clock           mW
   ========================================================  ======  ==============  ==========
   ``u_inflight.g_entry[*].same_q``                          1,024   free-running    1.094
   ``u_inflight.g_entry[*].state_q``                         96      free-running    0.102
   ``u_miss.g_fill[*].id_q``                                 96      free-running    0.102
   ``u_ctx_tags.wdata_q``                                    128     gated           0.069
   ``u_inflight.g_entry[*].fill_buf_q``                      64      free-running    0.068
   ``u_inflight.g_entry[*].force_q``                         64      free-running    0.068
   ``u_issue.walk_tags``                                     64      free-running    0.068
   ``u_miss.g_evict[*].conn_q``                              48      free-running    0.051
   ``u_miss.araddr_q``                                       36      free-running    0.044
   ``u_miss.awaddr_q``                                       36      free-running    0.044
   ``u_stag.tag_wdata_q``                                    64      gated           0.034
   ``u_inflight.g_entry[*].valid_q``                         32      free-running    0.034
   ``u_inflight.g_entry[*].retry_q``                         32      free-running    0.034
   ``u_inflight.g_entry[*].flush_q``                         32      free-running    0.034
   ``u_inflight.candidate_hot``                              32      free-running    0.034
   ========================================================  ======  ==============  ==========

The workload and both BIST windows are compared below.

====================  ===============  ================  ===============
Figure                Workload, r12    Flush and March   March C-, r15
====================  ===============  ================  ===============
power_mw              114.99           115.06            115.53
macro_power_mw        106.70           106.96            107.06
Cell power            8.29             8.10              8.47
Drop on VDD           1.43%            1.43%             1.43%
Drop on VSS           1.57%            1.57%             1.57%
====================  ===============  ================  ===============

BIST of all four groups at once stays within the specification's 2.5% on
both rails, with 1.07% left on VDD and 0.93% on VSS. The drop hardly moves
because it is set by the macros: the 63.0 mW that sign-off adds is the
same in every mode, and the views charge their clock edges in every cycle
whether a macro is accessed or not. March C- adds 0.37 mW of pin power in
the views and 0.18 mW in the cells over the workload. The worst point of
each rail is at the same macro in every run.

4 Not checked
=============

The per-edge energy of the views is one fixed figure for both macro sizes
and both slews, and sign-off counts it on top of the specification's
figures. The release that stops each macro's clock when it is not accessed
will change the view power of both runs, so these figures must be read
again on its layout with the same targets. The window was set from the
cycle numbers of the bench log and must be checked against the log of any
later run (``activity/run.log`` of the output). The drop of a single group
over APB was not measured, since all groups together pass. The
figures of the first window were read from its output alone and are not
kept in the project. Glitch power is
not counted.
