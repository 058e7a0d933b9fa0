=====================================
First full run to GDS and sign-off
=====================================

Run ``full1`` built commit ``033c587`` (RTL of ``b0f3067``) from a clean checkout with
``make final`` on 7 to 11 threads, and then ran ``signoff run signoff/alstonite_dmc.toml
--record -j 10`` and the own checks on the routed database. Three checks failed. Every
failure stands in ``signoff/pending``;
this record gives the figures and what each asks for.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to placement
     - 31 min; setup repair after detailed placement as before
   * - clock tree and balancing
     - 10 min; 16 far-register buffers, 60 delay cells on ``clk_cfg``, six SRAM taps;
       setup +0.001 ns and 284 hold buffers after repair (placement estimate)
   * - global route
     - no overflow on any layer; setup +0.018 ns and 260 hold buffers after repair; 170
       antenna violations repaired in four rounds
   * - detailed route
     - 23,362, 5,236, 4,220, 65, 4, 4 and then no markers in seven passes, with Metal5 kept
       off the SRAMs; two more antenna rounds, each followed by a partial reroute; 64 min
   * - fill, GDS
     - 6_final.gds, 96 MB

Global-route usage was 62% on Metal2, 57% on Metal3, 27% on Metal4, 19% on Metal5 and 6% on
TopMetal1.

Sign-off
--------

.. code-block:: none

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings
   PASS  placement, macros, grid, routing, antenna, power, ir, lvs
   PASS  corners, parasitics, clocks, sdc, constrained, exceptions
   PASS  drc, goals
   FAIL  slack        29 of 36 items passed
   FAIL  electrical   2 of 19 items passed
   FAIL  rtl          4 of 6 items passed

Setup
~~~~~

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -1.0584 ns (at least 0),
        u_sched.picked_kind[2]$_SDFF_PN0_/Q to u_tracker.ent_cand_other[0]$_DFF_PN0_/D;
        146 of 22432 endpoints miss, by 44.32 ns in all

The flow saw this path met at global routing (+0.018 ns). On the extracted database one
``sg13g2_nor4_1`` of the pick path drives 101 fF and takes 2.18 ns with a 2.6 ns slew:

.. code-block:: none

     1   26.0394    0.2761    0.2944    5.3746 v _149188_/Y (sg13g2_o21ai_1)
     3  100.7052    2.6233    2.1821    7.5567 ^ _149204_/Y (sg13g2_nor4_1)

The same picture holds for the other endpoints of the tracker's candidate registers. The
net was routed much longer than the global route estimated. The fix is a timing repair on
the routed database with the extracted parasitics, as a scripted ECO stage (size and buffer
the few nets, then an incremental detailed route).

Hold
~~~~

.. code-block:: none

   fail hold/func/slow_1p08V_125C: -0.12198 ns, u_wr_queue.crit_wr_ptr[2]$_DFFE_PN0P_/Q to
        u_wr_queue.u_sram.u_macro/A_DIN[12]; 43 of 22392 endpoints miss, by 1.233 ns in all
   fail hold/func/fast_1p32V_m40C: -0.035346 ns, same path; 32 endpoints, 0.4527 ns in all

The shift mode misses the same paths by the same amounts. They end on the write-queue
SRAM's data pins. Its clock comes from a tap 770 um away: ``sram_clock`` (``sg13g2_buf_16``)
drives 252 fF of wire to a repeater at the pin. After routing that clock arrives about
0.19 ns later than the flow's estimate, so the SRAM is no longer early (the clock report
below fails on it too) and the hold repair made on the estimate falls short. The SRAM needs
a tap nearer to it, or its data pins need hold repair on the extracted database.

Electrical
~~~~~~~~~~

.. code-block:: none

   fail slew/func/slow_1p08V_125C: 18 pins over; worst u_wbuf.g_sram[1].u_sram.u_macro/A_BM[23]
        0.8375 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 54 pins over; worst place33681/X 391 fF (at most 300)
   fail capacitance/func/fast_1p32V_m40C: 16 pins over; worst
        u_rbuf.g_sram[0].u_sram.u_macro/A_DOUT[53] 92.52 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_rd_clk1/X 32 (at most 8)

The sign-off reads the SRAM output limit as 64 fF, the same value as the flow's run-time
copies, so the kit's unit problem does not show here. The read-buffer SRAM outputs drive
long nets to registers across the channel, and repair on the global-route estimate did not
see them over. The lane clock roots drive 32 sinks each: the tree builder clustered the
154 sinks of each lane under one root buffer, against the kit's fanout limit of 8 on
clocks too. Both need a repair on the extracted database, and the lane trees a split of
their roots.

RTL check
~~~~~~~~~

``rtl`` finds 2,617 of 10,894 registers and 3 SRAM inputs that it cannot show equal to the
RTL, while ``equiv`` proves the final netlist equal to the synthesized one. Synthesis merges
equal registers (the top Gray and binary bits of each lane pointer, which an induction
proves equal, and the three unreset reset synchronizers of the core, among others), and
widens ``u_sched.open_row_q`` from 8 words of 14 bits to 2 of 56, so that registers are
paired with the wrong partner or none. A trial synthesis with ``-keepdc`` on every ``opt``
pass and ``memory -nomap -nowiden`` passed ``rtl`` with no difference (11,079 of 11,095
registers proved, 16 left to 64 random runs of 20,000 cycles). It has not been through the
layout yet.

DRC
~~~

The sign-off run streams the database into ``drc/checked.gds`` and runs the kit's deck in
parts (front end, back end, wells and six extra-rule parts). Every part found no marker;
the DRC ran from 13 minutes into the run to its end at 99 minutes. The SRAMs
are checked as black boxes, and density was not checked. The run then ended with
``SIGNOFF FAIL alstonite_dmc (not signed off): 26 passed; failed: rtl, slack, electrical``
and wrote its main figures to ``runs/signoff.csv``.

Own checks on the routed database
---------------------------------

Parasitics are the sign-off run's extracted SPEF of each corner.

.. code-block:: none

   clk_core   10061    1.522    1.768    2.198    0.675      (slow)
   clk_cfg      276    1.938    1.964    2.010    0.071
   rd_clk0..3  154    0.547 to 0.702, skew at most 0.142
   clock pin slew: worst 0.132 ns, 0 pins over 0.150 ns
   u_wr_queue.u_sram.u_macro/A_CLK  0.006 ns before the clk_core mean (slow)
   FAIL: u_wr_queue.u_sram.u_macro/A_CLK is -0.007 ns before the clk_core mean (fast)
   FAIL: u_wr_queue.u_sram.u_macro/A_CLK is -0.004 ns before the clk_core mean (typ)

   lane0 wr_gray    slow      4      0.530      0.163  PASS     (worst of the eight buses)
   lane0 wr_gray    fast      4      0.217      0.064  PASS
   lane 0..3: 1 + 2 + 1 (+ 1) + 2 + 1 + 2 = 9 (10) cycles, lane_latency: PASS
   SCAN FLUSH PASS (chains of 1258/1257 on clk_core, 276 on clk_cfg, 154 per lane)
   RESET XCHECK PASS: 23 control outputs known in 224 cycles (synthesized netlist)
   check_phy_reset: PASS, no phy_* output register has an active asynchronous set or reset

The routed ``clk_core`` spread at the slow corner grew from 0.48 ns at placement to 0.675 ns,
close to the 0.7 ns limit, and every ``clk_cfg`` sink stays inside the ``clk_core`` range at
all three corners.

Not run or not checked
----------------------

The hand-off views (LEF abstract, Liberty per corner, SDC and Gray-bus report as committed
files) were not written. The reset simulation ran on the synthesized netlist only. The
strict antenna deck of the kit was not run.
