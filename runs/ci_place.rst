CI placement gate
=================

CI takes the flow through global placement, holds the placed database to the constraints,
the macro and supply rules and the floorplan and scan targets, and then runs the early
sign-off on it. This record covers one run of that gate from an empty build folder, the
checks seen failing once on bad inputs, and the content check that decides which stages
are redone.

Run
---

The run started at commit ``e0ebe63`` with ``4 files changed, 198 insertions(+), 111
deletions(-)`` in ``rtl/``, in a build folder of its own so that every stage ran.

.. code::

   $ time make ci-place BUILD=build/ci NUM_CORES=8
   real    14m24.981s
   $ time signoff run signoff/alstonite_dmc.toml --early \
       build/ci/flow/results/ihp-sg13g2/alstonite_dmc/base/3_3_place_gp.odb -j 8 --out build/signoff/h_early
   real    2m1.066s

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis (Yosys and the database)
     - 2 min 32 s
   * - floorplan, macros, rows and power grid
     - 41 s
   * - global placement without pins, pin placement
     - 1 min 9 s
   * - timing-driven global placement and scan stitching
     - 8 min 50 s
   * - ``check_place.tcl`` in three modes and ``check_floorplan.py``
     - about 1 min 10 s
   * - early sign-off
     - 2 min 1 s
   * - total
     - 16 min 26 s

The gate fits the CI aim of 20 minutes with this machine's 8 threads, and leaves most of
the 180 minutes to the bench and the mutants. If CI has fewer cores, these cuts come
first, in this order. Placement without timing drive (``GPL_TIMING_DRIVEN=0`` for CI
only) cuts into the largest step, and the gate judges constraints and legality, not slack.
Pins placed at the floorplan would skip the first global placement (1 min 5 s). The three
constraint modes of ``check_place.tcl`` can run in parallel (about 35 s). None of these
cuts was measured.

Checks on the placed database
-----------------------------

Every check passed on this run.

.. code::

   checking flow constraints in constraints/alstonite_dmc_func.sdc
   note: rst_cfg_n is bounded by set_max_delay alone
   checking unconstrained paths
   checking macros
   checking supplies
   placement checks passed
   checking func constraints in constraints/alstonite_dmc_func.sdc
   placement checks passed
   checking shift constraints in constraints/alstonite_dmc_shift.sdc
   placement checks passed
   checking starting utilization
     cells 1178429 um2, SRAMs 514422 um2, core 3225406 um2, utilization 52.5%
   1953 passed, 0 failed

``check_place.tcl`` now also fails a macro that is turned (only R0, MX, MY and R180 let the
Metal5 straps cross the upright Metal4 supply pins), a macro without a halo of 20 um on
every side, and another macro or a row inside that halo. ``check_floorplan.py`` now also
compares the placed core with ``CORE_AREA`` and its 1.3:1 shape, and fails a pin outside
Metal2 to TopMetal1 or a signal wire on TopMetal2.

Checks seen failing
-------------------

Each bad input was made from the first placement run's databases (kept in
``build/runs/run1``) by a short ``openroad -python`` script in ``build/faults``, or by
``sed`` on a copy of a constraint or settings file. Every run below exited with status 1
(``check_place.tcl``) or 2 (``make check-floorplan``).

.. list-table::
   :header-rows: 1

   * - Bad input
     - How it was made
     - What failed
   * - ``unconstrained.sdc``
     - the two ``phy_*`` output delays deleted
     - ``FAIL func: There are 95 unconstrained endpoints. {phy_ca[0]} ...``
   * - ``unmatched.sdc``
     - ``get_ports cam_in_*`` spelt ``camera_in_*``
     - ``FAIL func: 'get_ports camera_in_*' matches nothing``
   * - ``macro_overlap.odb``
     - lower write-buffer SRAM moved 60 um below the upper one
     - ``FAIL macros u_wbuf.g_sram\[0\]... and u_wbuf.g_sram\[1\]... overlap``, ``lies in the halo of``, ``lies on row ROW_290``
   * - ``macro_rotated.odb``
     - lower read-buffer SRAM turned R90
     - ``FAIL macro u_rbuf.g_sram\[1\]... has orientation R90, allowed are R0 MX MY R180``, ``leaves the core``, ``is not reached by the grid``
   * - ``macro_halo.odb``
     - halo of the read-queue SRAM deleted
     - ``FAIL macro u_rd_queue.u_sram.u_macro has no halo``
   * - ``supply_open.odb``
     - ``VDDARRAY!`` of a read-buffer SRAM disconnected
     - ``FAIL supply pin u_rbuf.g_sram\[0\].u_sram.u_macro/VDDARRAY! is not connected``
   * - ``floorplan_sparse.odb``
     - every fourth standard cell deleted from ``2_floorplan.odb``
     - ``MISS starting utilization 42.9% is not within 2% of 52%``
   * - ``outline.mk``
     - ``CORE_AREA`` narrowed to 1789.9 um
     - ``MISS core 1789.9 x 1576.3 um is not 1.3:1 wider east-west``
   * - ``top_layer.mk``
     - ``MAX_ROUTING_LAYER = TopMetal2``
     - ``MISS signals must stop at TopMetal1``
   * - ``top_metal2.odb``
     - a VDD strip added on TopMetal2
     - ``MISS VDD has TopMetal2 wires``
   * - ``macro_halo.odb``
     - as above
     - ``MISS u_rd_queue.u_sram.u_macro has no halo of 20.0 um``
   * - ``macro_orientation.odb``
     - lower write-buffer SRAM set to R0
     - ``MISS u_wbuf.g_sram\[1\]... is R0, the lower SRAM of a pair must be MX``, ``5 rows enter the halo``
   * - ``pins_off_side.odb``
     - ``axi_awvalid`` moved to x = 100 um and ``cam_in_valid`` to the north edge
     - ``MISS 1 north pins lie outside the gap 626.6 to 1439.7 um``, ``MISS 1 pins are on the wrong edge: cam_in_valid (north)``
   * - ``scan_cut.odb``
     - ``SCD`` of the eleventh flop of chain 3 moved to a new net
     - ``MISS chain 3 forks or stops after 10 flops``, ``MISS 1217 scan flops are on no chain``

The constraint cases ran as ``MODE=func SDC=build/faults/NAME.sdc SCAN_FREE=0
PLACED=build/runs/run1/3_3_place_gp.odb openroad -exit scripts/check_place.tcl``, the
database cases with ``MODE=flow LAYOUT=1 SCAN_FREE=1 PLACED=build/faults/odb/NAME.odb``,
and the floorplan cases as ``make check-floorplan`` with ``FLOORPLAN=``, ``PLACED=`` or
``FLOW_CONFIG=`` pointing at the bad input. The same scripts passed on the unchanged
databases (``1953 passed, 0 failed``, ``placement checks passed``).

Early sign-off
--------------

The early run found no fault in the constraints, but failed on entries that only the
sign-off configuration can give:

.. code::

   PASS  exceptions   3 of 3 items passed, 117 s
   PASS  constrained  19 of 19 items passed, 118 s
   FAIL  sdc          19 of 27 items passed, 119 s
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 10 more: no [[timing.port]] gives input_ns
         fail driver/func: axi_araddr[10], ... driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
         fail load/func: axi_arready, ... no [[timing.port]] gives load_ff (the SDC has 10)
         fail input_delay/shift: axi_araddr[10], ... no [[timing.port]] gives input_ns (the SDC has [0, 10] ns)
   SIGNOFF FAIL alstonite_dmc (not signed off)

With three ``[[timing.port]]`` entries added to a trial copy of the configuration
(``scan_*`` at 2.9 ns in the functional mode, every port at 10 ns in the shift mode, and
``sg13g2_buf_4`` with 10 fF on every port), the same constraints and database gave:

.. code::

   PASS  exceptions   3 of 3 items passed, 137 s
   PASS  constrained  19 of 19 items passed, 139 s
   PASS  sdc          27 of 27 items passed, 140 s
   SIGNOFF PARTIAL alstonite_dmc (not signed off): 4 passed; not applicable: placement

Until those entries are in ``signoff/alstonite_dmc.toml``, the CI step ``signoff --early``
fails.

Content check of the stages
---------------------------

``make stale`` now compares hashes, so a date alone redoes nothing. On a build folder of
stand-in results:

.. code::

   $ touch flow/pins.tcl flow/scan_stitch.tcl constraints/alstonite_dmc_func.sdc; make stale BUILD=build/stale_demo
   (nothing redone)
   $ echo "# content change" >> flow/pins.tcl; touch -d "2020-01-01" flow/pins.tcl; make stale BUILD=build/stale_demo
   inputs of 3_2_place_iop.odb changed, redoing it
   $ echo "# content change" >> constraints/alstonite_dmc_func.sdc; make stale BUILD=build/stale_demo
   inputs of 4_1_cts.odb changed, redoing it
   constraints/alstonite_dmc_func.sdc changed, redoing from 1_synth.odb

Both files were restored afterwards. The older file with new content was caught, which the
date rule missed. The flow compares dates on the SDC, ``macros.tcl``, ``rows.tcl`` and
``pdn.tcl`` itself, so it is handed copies in ``build/flow/inputs`` that change only with
their content. The RTL and ``flow/config.mk`` are not hashed, so the flow still judges the
RTL by date, and a changed setting in ``config.mk`` needs ``make clean`` or the removal of
the first stage it affects.
