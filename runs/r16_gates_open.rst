.. ===========================================================================
.. r16_gates_open.rst : release 1.2 with its macro gates held open
.. ===========================================================================

====================================================
Run r16g: release 1.2 with the macro gates held open
====================================================

Run r16g builds one equivalent variant of release 1.2 to measure its
power, and signs off nothing of the release. The variant is the RTL of
commit ``b296667`` with the ``gate_always_on`` patch, which ties the
enable of the macro gate in each of the 18 BIST collars to 1. It differs
from the release only in power (specification, section 12.4).

The build was made with the command below. It copies ``rtl/`` and ``tb/``
to ``build/gates_open/src``, applies the patch there, writes a design list
that points into the copy, runs the whole flow into
``build/ccc_gates_open`` and then the sign-off power check with
``signoff/ccc_gates_open.toml``.

.. code-block:: text

   make gates-open-power ROUTER_THREADS=4 SYNTH_THREADS=4

1 Result
========

The flow stopped in the floorplan, so no layout was made and the power
check did not run. There are no power figures from this run, and the
"Macro gates held open" row of the specification stays open.

.. code-block:: text

   1_synth: synthesis, log in build/ccc_gates_open/logs/1_synth.log
   cells 45083
   registers 14734
   area 17857.524
   2_floorplan: router, log in build/ccc_gates_open/logs/2_floorplan.log
   [INFO TAP-0005] Inserted 1127 tapcells.
   Error: floorplan.tcl, 333 net clk has no driver
   make[1]: *** [Makefile:80: build/ccc_gates_open/2_floorplan.odb] Error 1

2 Cause
=======

The synthesis log lists all 18 macro gates by name and says that each,
its enable being constant 1, became a wire. The synthesized netlist holds
no ``ICGx4``, and the clock pin of every macro is on the net of the
``clk`` port. The floorplan places each macro gate beside the clock pin
it drives, finds that gate as the driving cell of the pin's net, and stops
on the first pin without one. The variant therefore cannot be built with
the gates kept and their enable pins tied high by the flow as it stands,
and the flow and the RTL were left unchanged.

The following table compares the synthesis of the release with that of
the variant, both from ``tools/synth.tcl`` at SS on the same commit.

===================  =========  =========
Synthesis            release    variant
===================  =========  =========
Cells                45,096     45,083
Registers            14,734     14,734
``ICGx4`` cells      18         0
``ICGx1`` cells      141        141
Area (um2)           17,864.8   17,857.5
===================  =========  =========

Synthesis can keep such a gate when its
instance is marked don't-touch. A synthesis of the same copy with that
mark, made outside the project's scripts, kept all 18 gates with their
enable pins on a tie-high cell. The mark is not in the synthesis script,
which the release also uses, so run r16g was made without it.

3 Not run
=========

Placement, the clock tree, routing, the GDS merge and the sign-off power
check were not reached, so ``power_mw``, ``macro_power_mw`` and the cell
power of the variant were not measured. The bench was not run on the
patched copy in this run.
