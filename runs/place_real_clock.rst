Placement at the real clock
===========================

The first run of the flow on this machine took the design from the RTL through detailed
placement at the real clock of 7.2727 ns (variant ``base``, ``TRACKER_DEPTH`` 24,
``NUM_CORES`` 8). The work tree was at commit ``9d5474f`` with one RTL file changed (the
``TRACKER_DEPTH`` default, ``1 file changed, 1 insertion(+), 1 deletion(-)``).

.. code::

   make synth          2 min 14 s
   make outline        core 2046.24 x 1576.26 um at 51.9 %
   make floorplan      47 s
   make place          13 min 32 s
   make place-timing   31 s

Synthesis
---------

The synthesis report (``synth_stat.txt``) gave these counts. ABC leaves about one buffer
for every logic cell, and the floorplan removes them (``RSZ-0026 Removed 67393 buffers``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, SRAMs included
     - 125,116
   * - buffers
     - 67,384
   * - cells without buffers, SRAMs included
     - 57,726
   * - flip-flops (``sg13g2_dfrbpq_1``), all swapped for scan flops at the floorplan
     - 10,692
   * - clock gates (``sg13g2_slgcp_1``)
     - 2
   * - chip area
     - 2,064,440 um²
   * - standard-cell area, buffers included
     - 1,549,793 um²
   * - standard-cell area without buffers
     - 940,193 um²
   * - SRAM area (Liberty)
     - 515,000 um²

The outline was set again from this netlist with ``make outline``. The old outline
(2110.08 x 1625.40 um core, sized at a tracker depth of 32) gave 48.8 %, outside the
starting utilization of 52 ± 2 %. ``flow/config.mk`` now has ``DIE_AREA = 0 0 2066.40 1598.94``.
The floorplan also added 8,955 tie cells (``RSZ-0042`` 8,133 ``tiehi`` and 822 ``tielo``),
one for each tied pin, most of them on the reset pins of flops that have no reset.

Timing-driven placement
-----------------------

Global placement printed the figure that started this run:

.. code::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 7752 buffers in 1830 nets.
   [INFO GPL-0106] Timing-driven: worst slack -8e-09
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0106] Timing-driven: worst slack -8e-09

This is the resizer's net slack in seconds, printed to three digits. Global placement was
replayed on the same database with ``-overflow 0.62``, so that it stopped
just after the first timing-driven iteration. OpenSTA on that database, with the same
libraries and constraints, gave a worst slack of -1.970 ns (``u_sched.prev_bank_q`` to
``u_sched.picked_kind``), while the placer again printed ``-8e-09``. No path of 8 ns was found, so the
figure is not used as a measure of the design. The placed figures below come from
``make place-timing`` (``flow/place_timing.tcl``), at the slow corner in the functional
mode, with scan flops, clock gates, 5 % derates, 0.22 ns setup uncertainty and ideal clocks.

Placed timing
-------------

.. code::

   worst setup slack -1.697 ns
   total negative setup slack -931.8 ns
   worst hold slack (fast) -0.280 ns
   failing setup endpoints 1729
      -1.697    1668     -926.0  register to register, clk_core to clk_core
      -0.192      61       -5.8  input to register, clk_core to clk_core

No SRAM, output, reset or crossing path failed, and every failing input path started at
``axi_bready``, which passes 20 logic levels before its first flop. The worst path had 8
logic cells and 12 buffers, and the buffers took 5.3 ns of its 8.4 ns:

.. code::

     3    0.135    0.059    0.196    0.611 ^ place37340/X (sg13g2_buf_16)
     7    0.156    0.978    1.052    2.838 ^ place37234/X (sg13g2_buf_1)
     8    0.030    0.199    0.290    5.718 ^ place37209/X (sg13g2_buf_1)
                                     8.380   data arrival time
                                    -1.697   slack (VIOLATED)

Two faults of the flow, not of the logic, stood out:

- The placement stage repairs only slew, capacitance and fanout. With the kit's fanout
  limit of 8 and the ABC buffers removed, a wide select such as
  ``u_axi_front.advance_slot`` is driven through a chain of ``sg13g2_buf_1``. A trial
  ``repair_timing -setup`` on a copy of ``3_place.odb`` (2 min 12 s) took the worst slack
  to -0.316 ns and the total to -32.5 ns.
- In the flow's own view of the constraints (scan enable and test mode free), scan enable
  had the AXI budget of 2.9 ns on ``clk_core``. After the chains were stitched it drove
  10,694 scan-enable pins, and the flow's view of ``3_place.odb`` showed -4.219 ns and
  12,336 failing endpoints, all at ``SCE`` pins. No sign-off mode times scan enable, since
  both hold it by case analysis.

Fixes
-----

- ``flow/post_detail_place.tcl`` (``POST_DETAIL_PLACE_TCL``) repairs setup after detailed
  placement and legalizes again. Hold is left for the built tree.
- In the flow's branch of ``constraints/alstonite_dmc_func.sdc``, scan enable and test
  mode get a whole ``clk_core`` cycle (input delay 0) instead of 2.9 ns, with the reason
  written beside it. A first version bounded them by ``set_max_delay 29.0``, which the
  timer accepted, but ``check_setup`` then listed every scan-enable pin as an
  unconstrained endpoint, so it was replaced.

Logic paths for the RTL
-----------------------

These paths failed after the trial repair, so they are set by the logic (slow corner,
ideal clocks). Depth counts the cells after the launching flop, and logic leaves out
buffers and inverters.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Depth / logic
     - Unit
     - Start
     - End
   * - -0.316
     - 34 / 24
     - ``dmc_sched``
     - ``u_sched.prev_bank_q``
     - ``u_sched.picked_bank``
   * - -0.287
     - 36 / 25
     - ``dmc_sched``
     - ``u_sched.prev_bank_q``
     - ``u_sched.last_activate_q``
   * - -0.283
     - 19 / 10
     - ``dmc_sched`` to ``dmc_tracker``
     - ``u_sched.picked_kind``
     - ``u_tracker.stage_unit_q``
   * - -0.273
     - 35 / 24
     - ``dmc_sched``
     - ``u_sched.prev_bank_q``
     - ``u_sched.picked_kind``
   * - -0.271
     - 32 / 21
     - ``dmc_sched``
     - ``u_sched.prev_bank_q``
     - ``u_sched.issue_onehot``
   * - -0.267
     - 19 / 7
     - ``dmc_axi_front``
     - ``u_axi_front.advance_slot``
     - ``u_axi_front.task_q``
   * - -0.251
     - 30 / 21
     - ``dmc_axi_front``
     - ``u_axi_front.b_valid``
     - ``u_axi_front.b_pred``
   * - -0.228
     - 21 / 16
     - ``dmc_sched`` to ``dmc_axi_front``
     - ``u_sched.picked_kind``
     - ``u_axi_front.b_queued``
   * - -0.216
     - 25 / 20
     - ``dmc_axi_front``
     - port ``axi_bready``
     - ``u_axi_front.b_pred``
   * - -0.212
     - 20 / 15
     - ``dmc_sched`` to ``dmc_axi_front``
     - ``u_sched.picked_kind``
     - ``u_axi_front.crit_pop_seq``
   * - -0.145
     - 27 / 18
     - ``dmc_sched`` to ``dmc_tracker``
     - ``u_sched.cmd``
     - ``u_tracker.ent_cand_other``
   * - -0.132
     - 19 / 12
     - ``dmc_sched`` to ``dmc_req_queue``
     - ``u_sched.picked_kind``
     - ``u_rd_queue.crit_next``

Synthesis merged ``u_sched.last_bank_q`` into ``u_sched.picked_bank`` and
``u_sched.prev_bank_q`` carries the bank one pick earlier, so the first five rows are the
pick and bank-state path: mask, rank, age select and the winner's bank and kind, 24 levels
deep. The pick path's slack before the repair was -0.293 ns.

Unchecked
---------

Routing was not run, so the routing overflow is the placer's estimate (``GPL-0041 Total
routing overflow`` about 19 to 20, weighted congestion 1.028) and no DRC count exists.
Hold was not repaired, since the clocks are still ideal.
