.. ===========================================================================
.. r01_trial_netlist.rst : first synthesis and placement of the full RTL
.. ===========================================================================

=====================================
Run r01: first placement of the block
=====================================

The first complete RTL (first core round, ``INFLIGHT_DEPTH`` 16) was
synthesized at SS and placed on the designed floorplan. Timing after
placement was read at SS with ideal clocks, 35 ps uncertainty and 5%
derates.

The worst endpoints were macro pins, as shown below.

.. code-block:: text

   u_mem_array.u_ctx_tag2...u_macro/wd_in[30]   arrival 1619.38   slack -533.38
   u_mem_array.u_stag_tag0...u_macro/addr_in[5] arrival 1528.63   slack -442.63

Cause
=====

The lookup's dirty-bit write ran from the tag macro's read data through
the SEC-DED syndrome, the correction and a fresh encoding back into the
write data of the same macro, about 1,380 ps of logic after a 240 ps
clock-to-output. Synthesis mapped the syndrome's XOR trees onto full-adder
sum outputs at 100 to 180 ps each. The STag tag macros' address came
through the replay pick, the operation select and the probe and action mux
in the cycle ahead of the read.

Fix
===

The dirty and clean tag words are encoded one cycle earlier from the
descriptor, so that the read cycle only compares the raw word with the
registered clean word to form the write enable. The next slot's operation
is chosen one cycle earlier and held in a slot register, so that every
macro address, enable and write data comes from a register through the
collar mux alone. Syndromes of the data words moved to R, and the FPDU
sums were split so that no stage carries through more than about 16 bits.

Figures
=======

The table below compares this run with run r03, which carries the fix.

=====================  ===========  ===========
Figure                 r01          r03
=====================  ===========  ===========
Depth                  16           32
Synthesized cells      33,589       44,777
Placed WNS at SS       -442.6 ps    +9.4 ps
Placed TNS at SS       -68,571 ps   0 ps
=====================  ===========  ===========
