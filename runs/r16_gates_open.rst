.. ===========================================================================
.. r16_gates_open.rst : release 1.2 with its macro gates held open
.. ===========================================================================

====================================================
Run r16g: release 1.2 with the macro gates held open
====================================================

Run r16g builds one variant of release 1.2 to measure its power, and
signs off nothing of the release. The variant is the RTL of commit
``1ff0209`` with ``tests/cases/gates_open_power.patch``: in each of the 18
BIST collars a register that is 0 in reset and 1 from the first clock
after it is ORed into the enable of the macro's clock gate, so every macro
clocks in every cycle after reset, as in releases 1.0 and 1.1. The read
data of a macro is read only in the cycle after its access, so the
variant is equal in function to the release (specification, section
12.4); it differs in power and in 18 registers.

An earlier attempt tied the enables to a constant 1. Synthesis then turned
each gate into a wire and the floorplan stopped on the first macro clock
pin without a gate, so that attempt made no layout. The register keeps
the gates, since their enable is no longer constant.

1 Command
=========

.. code-block:: text

   make gates-open-power ROUTER_THREADS=3 SYNTH_THREADS=3

The target copies ``rtl/`` and ``tb/`` to ``build/gates_open/src``,
applies the patch there, writes a design list that points into the copy,
runs the whole flow into ``build/ccc_gates_open`` and then the sign-off
power check alone with ``signoff/ccc_gates_open.toml``, which includes
the block's limits and shared configuration and sets mode func at the
workload, as ``signoff/ccc.toml`` does. It was run beside the release
sign-off r17 on the same machine, and its power check took 24 minutes.
The check ended as follows.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1439 s
   figures: power_mw=113.6
   SIGNOFF PARTIAL ccc_gates_open (not signed off): 1 passed; ...

2 Layout
========

Synthesis kept all 18 macro gates (``ICGx4``) and added the 18 registers
(45,069 standard cells against the release's 45,078, by ``make cell-count
OUT=build/ccc_gates_open``). The layout has 52,740 standard cells (release
53,065), 1,084 of them hold-repair cells (release 1,288). Its timing was
not signed off; the flow is the release's.

3 Power
=======

The tables were made with ``make power-groups``, which runs
``scripts/power_groups.py``, on the sign-off output of this run and on
that of run r17.

========================================  ============  ============
Group (mW at the workload, TT)            gates open    release, r17
========================================  ============  ============
clock network                             1.966         1.637
sequential                                2.534         2.510
combinational                             2.345         2.173
hold-repair cells                         0.089         0.125
macro views                               43.668        8.323
macro figures added by the configuration  63.000        63.000
total (power_mw)                          113.602       77.769
macros (macro_power_mw)                   106.668       71.323
cell power                                6.934         6.445
========================================  ============  ============

With the gates held open the macro views take 43.67 mW, within 0.03 mW
of release 1.0's 43.70 mW (run r15), so the gates themselves cost no view
power. The gates save 35.35 mW of view power at the workload. Of this,
about 0.19 mW is the physical part (each macro's clock pin and the tree
leg below its gate, specification section 12.4); the rest is the views'
charge of 1.345 pJ on every clock edge, which a compiled SRAM does not
draw without a chip enable, and is an estimate that holds only for these
views. The cell power of the variant differs from the release's by
0.49 mW, which is a different layout (placement, tree and repair)
besides the 18 registers, and is not split further.

4 Not run
=========

Timing, the bench on the patched copy, drop and every other sign-off check
were not run on the variant. The power is that of one layout of the
variant, not of the release's layout with the gates forced open.
