Placement with setup repair
===========================

The second run took the fixes of the first placement run (setup repair after detailed
placement, scan enable off the AXI budget) and the RTL as it stood at its start: commit
``37b3bd4`` with ``4 files changed, 190 insertions(+), 106 deletions(-)`` in ``rtl/``
(``alstonite_dmc.sv``, ``dmc_axi_front.sv``, ``dmc_sched.sv`` and ``dmc_tracker.sv``, which
shorten the pick path and the AXI front-end paths). The content check of the Makefile saw
the new hook and the new constraints and restarted from synthesis, because the RTL had
changed too.

.. code::

   inputs of 3_5_place_dp.odb changed, redoing it
   constraints/alstonite_dmc_func.sdc changed, redoing from 1_synth.odb
   make place          20 min 41 s, synthesis and floorplan included
   make place-timing   37 s

The flow's branch of the constraints was still the ``set_max_delay 29.0`` version for scan
enable and test mode. The functional mode, which the figures below use, holds both by case
analysis, so the figures do not depend on it.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - cells, SRAMs included
     - 125,116
     - 126,284
   * - buffers
     - 67,384
     - 68,044
   * - cells without buffers, SRAMs included
     - 57,726
     - 58,234
   * - flip-flops
     - 10,692
     - 10,859
   * - chip area
     - 2,064,440 um²
     - 2,102,744 um²

Placed timing
-------------

The setup repair in ``flow/post_detail_place.tcl`` found nothing to do
(``RSZ-0098 No setup violations found``), so the new RTL alone met setup after the stock
resize stage.

.. code::

   worst setup slack 0.120 ns
   total negative setup slack 0.0 ns
   worst hold slack (fast) -0.280 ns
   failing setup endpoints 0 of 25559
       0.120  register to register, clk_core to clk_core
       0.231  input to register, clk_core to clk_core
       0.493  register to register, rd_clk0 to clk_core
       0.920  SRAM to register, clk_core to clk_core

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - worst setup slack
     - -1.697 ns
     - 0.120 ns
   * - total negative slack
     - -931.8 ns
     - 0.0 ns
   * - failing endpoints
     - 1,729
     - 0
   * - pick path (``u_sched.picked_bank`` to ``u_sched.picked_bank``)
     - -0.293 ns, 24 logic levels
     - 0.120 ns, 14 logic levels
   * - placed cells (buffers, ties)
     - 78,417 (11,760, 8,942)
     - 78,220 (10,932, 9,073)
   * - cell area, utilization
     - 1,261,320 um², 55.1 %
     - 1,261,072 um², 55.0 %

The 5 % derates are in effect: with the late derate set back to 1.0 in a scratch session,
the worst slack rose from 0.120 to 0.399 ns. The path list is in
``build/flow/place_paths.txt``. Its tightest groups, all met with ideal
clocks, are these:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Depth / logic
     - Start
     - End
   * - 0.120
     - 20 / 14
     - ``u_sched.picked_bank``
     - ``u_sched.picked_bank``
   * - 0.138
     - 20 / 11
     - ``u_sched.picked_bank``
     - ``u_tracker.ent_cand_other``
   * - 0.188
     - 23 / 15
     - ``u_sched.picked_bank``
     - ``u_sched.picked_kind``
   * - 0.231
     - 13 / 9
     - port ``axi_bready``
     - ``u_axi_front.b_pred_valid``
   * - 0.271
     - 18 / 10
     - ``u_tracker.stage_valid_q``
     - ``u_wr_queue.be_next``
   * - 0.369
     - 24 / 18
     - ``u_axi_front.advance_onehot``
     - ``u_axi_front.ctx_ready``
   * - 0.493
     - 16 / 13
     - ``g_lane[*].u_lane_rx.entry_lap``
     - ``u_lane_merge.rd_allowed``

Open
----

These margins are before the clock tree. The derate on the tree's own delay and the skew
between branches will take part of the 0.12 ns, so the pick path and the ``axi_bready``
paths need more room before routing. The lane path into ``u_lane_merge.rd_allowed`` crosses
from ``rd_clk0`` with 13 logic levels under the 5.5 ns bound. The placer's routing estimate
rose to a total overflow of 30.4 (weighted congestion 1.047). Hold was not repaired.
