=========================
Clock trees and balancing
=========================

These runs took the placed database of run ``place_aging`` (commit ``8f50b04``) through clock
tree synthesis. The figures come from ``scripts/clock_report.tcl``, one corner a session,
with parasitics estimated from the placement. Arrivals are late rising arrivals at the
register clock pins. The SRAM clock pins are judged on their own.

Stock tree
----------

The flow's tree with trunk buffers 100 um apart (``4_1_cts.odb`` of the first clock tree
run, commit ``bdb5a60``) missed three of the rules.

.. code-block:: none

   corner slow, parasitics from placement estimate, late arrivals at rising edges
   clk_core   10061    2.393    2.654    2.883    0.490
   clk_cfg      264    1.046    1.249    1.365    0.319
   FAIL: clk_core/clk_cfg insertion 2.883 ns over 2.7 ns
   FAIL: clk_core/clk_cfg spread 1.836 ns over 0.7 ns
   FAIL: clk_cfg sinks 1.046 to 1.365 ns outside clk_core's 2.393 to 2.883 ns
   FAIL: u_rbuf.g_sram[0].u_sram.u_macro/A_CLK is -0.071 ns before the clk_core mean, outside 0 to 0.5 ns

The clk_core path had 17 stages of ``sg13g2_buf_16``, four of them repeaters on the first
trunk, at about 0.13 ns a stage. The clk_cfg tree is small, so it arrived 1.4 ns before
clk_core, and the tree builder put the SRAMs on a macro tree balanced to the register mean,
so two of them were late.

Causes and fixes
----------------

The trunk buffers were set 300 um apart, which removed the repeaters: clk_core came to
1.74 to 2.16 ns at the slow corner, against 1.92 to 2.34 ns at 200 um and 2.39 to 2.89 ns
at 100 um, with the same spread of about 0.42 ns.

``flow/pre_cts.tcl`` takes the SRAM clock pins off the clock before the tree is built.
``flow/clock_balance.tcl`` then works on the built tree, in this order:

1. Registers that the tree builder hung on a branch net more than 150 um from its buffer
   get a buffer of their own at their centre. Without this, 33 clock pins had more than
   0.15 ns of slew at the typical corner (0.38 ns on the camera output registers, whose
   gated tree runs across the whole width).
2. clk_cfg is delayed at its root so that its latest leaf lands on the middle of the
   clk_core range, and each earlier leaf buffer gets delay cells at its input up to the
   same point. A leaf net that also feeds other tree buffers first gets a buffer of its own.
3. Each SRAM is hung on a new ``sg13g2_buf_16`` beside the nearest clk_core tree buffer that
   arrives 0.2 to 0.6 ns ahead of its target (0.25 ns before the clk_core mean), with a
   repeater at the pin beyond 200 um, and delay cells up to the target.

The constraints are read again after the balancing, so the port budgets follow the final
tree, and only then does timing repair run.

Balanced tree
-------------

Trunk buffers 300 um apart with the balancing, before timing repair (trial database
``bal300``, commit ``aa98084``):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core (ns)
     - clk_cfg (ns)
     - Combined spread (ns)
     - SRAM lead (ns)
   * - slow
     - 1.741 to 2.183
     - 1.860 to 2.017
     - 0.442
     - 0.205 to 0.336
   * - fast
     - 0.787 to 1.267
     - 0.861 to 1.033
     - 0.480
     - 0.118 to 0.201

The same scripts in the flow, with hold and setup repair after them (run ``cts_run2``,
commit ``aa98084``), gave setup WNS +0.043 ns and 328 hold buffers, and the report still
passed at both corners (slow: clk_core 1.741 to 2.185 ns, clk_cfg 1.902 to 2.057 ns).

The far-register buffers were added after that run. A first version looked up the pins of
a group by one list of escaped names, found none (``RSZ-3015``) and made no buffer, which the
typical-corner slew figure showed (still 31 pins over 0.15 ns). The pins are now looked up one
by one, and a missing pin stops the stage.

Not checked here
----------------

These figures use placement parasitics. The routed figures are in the sign-off run's record.
The lane clocks were left to the tree builder; their insertion was 0.27 to 0.72 ns and
their skew at most 0.11 ns at both corners.
