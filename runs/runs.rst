Runs
====

Each run of the flow that decided something is listed here, with its record. Timing is
setup at the slow corner and hold at the fast corner, in the functional mode with ideal
clocks, from ``make place-timing`` on the database of the stage reached. Overflow is the
global placer's routing estimate (``GPL-0041 Total routing overflow``), since no run has
been routed yet, and no DRC count exists. Area is the standard-cell area on that database
and the utilization of the core with the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``place_real_clock.rst``
     - detailed placement
     - -1.697
     - -931.8
     - -0.280
     - 19.0
     - not routed
     - 1,261,320 um², 55.1 %
   * - ``place_real_clock.rst``, trial setup repair on a copy
     - detailed placement
     - -0.316
     - -32.5
     - -0.281
     - 19.0
     - not routed
     - 1,262,120 um², 55.1 %
   * - ``place_repair.rst``
     - detailed placement
     - 0.120
     - 0.0
     - -0.280
     - 30.4
     - not routed
     - 1,261,072 um², 55.0 %
   * - ``ci_place.rst``
     - global placement
     - -0.323
     - -16.9
     - -0.281
     - 27.1
     - not routed
     - 1,246,545 um², 54.6 %
   * - ``place_rtl_paths.rst``, commit ``b2741ae``
     - detailed placement
     - 0.259
     - 0.0
     - -0.277
     - 28.9
     - not routed
     - 1,263,225 um², 55.0 %
   * - ``place_aging.rst``, commit ``8f50b04``
     - detailed placement
     - 0.040
     - 0.0
     - -0.279
     - 28.3
     - not routed
     - 1,287,960 um², 56 %
   * - ``cts_balance.rst``, run ``cts_run2``, commit ``aa98084``
     - clock tree with balancing and repair
     - 0.043
     - 0.0
     - 0.030 (flow, placement estimate)
     - not routed
     - not routed
     - not measured
   * - ``route_trial.rst``, commit ``907b8f6``, stock tree
     - detailed routing, stopped
     - 0.003 (global route estimate)
     - 0.0
     - 0.031 (flow)
     - 0 (global route)
     - 112 markers after 15 passes
     - not measured
   * - ``signoff_full1.rst``, run ``full1``, commit ``033c587``
     - GDS and sign-off
     - -1.058 (extracted)
     - -44.3
     - -0.122 (slow), -0.035 (fast)
     - 0 (global route)
     - 0 markers
     - see the record
   * - ``closure.rst``, run ``full2``, commit ``a76c508``
     - detailed routing, stopped
     - 0.085 (global route estimate)
     - 0.0
     - positive (flow, 170 hold buffers)
     - 0 (global route)
     - 1,139 markers after eight passes
     - not measured
   * - ``closure.rst``, run ``full3``, commit ``8d54092`` (flow of ``e44b466``)
     - GDS and sign-off
     - -0.011 (extracted)
     - -0.023
     - -0.024 (slow), -0.030 (fast)
     - 0 (global route)
     - 0 markers after the ECO
     - see the record
   * - ``closure.rst``, trial ``eco_rounds`` on full3's ECO result, commit ``b02c295``
     - one more ECO round, routed
     - -0.010 (ECO's extraction)
     - -0.010
     - +0.016 (slow), -0.016 (fast)
     - not run
     - 0 markers
     - see the record
   * - ``closure.rst``, run ``full4``, commits ``f5aefdf`` (tree) and ``c4b32c9`` (routing)
     - routed (49 markers), ECO not finished
     - +0.100 on the global-route estimate, after repair with a 0.1 ns margin
     - 0.0
     - +0.031 (estimate)
     - 0 (global route)
     - 41 markers after the first antenna repair, about ten nets crossing SRAMs (287 to 430 without the Metal4 obstructions)
     - see the record
   * - ``closure.rst``, run ``full4``, its ECO at ``524d01e`` (scripts of ``c4b32c9``)
     - ECO round 1 routed with 2 markers
     - +0.039 (ECO's extraction)
     - 0.0
     - +0.034 (slow), +0.011 (fast)
     - not run
     - 2 markers on TopMetal1 over the upper read buffer SRAM
     - see the record
   * - ``closure.rst``, run ``full5``, flow of ``086cce8`` (TopMetal1 tracks at 3.28 um), sign-off at ``0b02077``, release at ``6f3d553``
     - SIGNOFF PASS (30 passed), release run SIGNOFF PASS (31 passed)
     - +0.012 (sign-off, slow)
     - 0.0
     - +0.100 (sign-off, fast)
     - 0 (global route)
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - own checks pass
   * - ``closure.rst``, run ``full6``, ``make signoff NUM_CORES=14`` from a clean clone of ``7e388a1``
     - SIGNOFF PASS (30 passed), the same figures and views as full5
     - +0.012 (sign-off, slow)
     - 0.0
     - +0.100 (sign-off, fast)
     - 0 (global route)
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - own checks pass
   * - ``closure.rst``, run ``full7``, ``make signoff NUM_CORES=14`` from a clean clone of ``797defd`` on a new machine, release at ``797defd``
     - SIGNOFF PASS (30 passed), release run SIGNOFF PASS (31 passed), the same figures and views as full5; release 1.0
     - +0.012 (sign-off, slow)
     - 0.0
     - +0.100 (sign-off, fast)
     - 0 (global route)
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - own checks pass
   * - ``closure.rst``, trial ``m04``, ECO with a 0.4 ns setup margin on full7's ``5_route.odb``
     - ECO round 3 kept (not kept for the release)
     - +0.010 (ECO's extraction)
     - 0.0
     - +0.100 (fast)
     - 0 (global route)
     - 0 markers, 0 antenna nets
     - not run
   * - ``sram_placement.rst``, baseline, ``make place NUM_CORES=4`` at ``3968e21``
     - detailed placement
     - +0.028
     - 0.0
     - -0.278
     - 33.2
     - not routed
     - 1,296,617 um², 56.1 %
   * - ``sram_placement.rst``, trial I, blockage below the read stack during global placement (not kept)
     - detailed placement
     - +0.041
     - 0.0
     - -0.272
     - 35.7
     - not routed
     - 1,299,849 um², 56.2 %
   * - ``sram_placement.rst``, trial N, read buffer SRAMs back to back (not kept)
     - detailed placement
     - +0.013
     - 0.0
     - -0.263
     - 43.2
     - not routed
     - 1,303,654 um², 56.4 %
   * - ``release_1_1.rst``, trial ``t1``, new transition limits, ``make grt NUM_CORES=6``
     - global route
     - +0.071 (``make grt-timing``, ``clk_core``)
     - 0.0
     - -0.081 (fast)
     - 0 (global route)
     - not routed
     - not measured
   * - ``release_1_1.rst``, trial ``t1``, routed with 1.0 nF of decap, ECO with the calibrated estimate (two rounds)
     - ECO round 2 kept (trial, not released)
     - +0.204 (ECO's extraction)
     - 0.0
     - +0.086 (fast)
     - 0 (global route)
     - 0 markers, 0 antenna nets
     - not run
   * - ``release_1_1.rst``, run ``full8``, ``make signoff NUM_CORES=14`` from a clean clone of ``2ec9053``
     - 29 passed, ``rebuilt`` failed (1.0's views); clock report misses R12; no release
     - +0.211 (sign-off, slow)
     - 0.0
     - +0.073 (sign-off, fast)
     - 0 (global route)
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - 1,466,356 um², 61.4 %
   * - ``release_1_1.rst``, trial ``trial9``, post-route stage of ``2dd6c7d`` on a copy of full8's build folder
     - 30 passed, ``rebuilt`` failed (full8's views); clock report passes
     - +0.211 (sign-off, slow)
     - 0.0
     - +0.073 (sign-off, fast)
     - 0 (global route)
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - 1,466,306 um², 61.4 %
   * - ``release_1_1.rst``, run ``full9``, ``make signoff NUM_CORES=14`` from a clean clone of ``85b2d2c`` (release 1.1)
     - SIGNOFF PASS, release run SIGNOFF PASS, own checks pass
     - +0.211 (sign-off, slow)
     - 0.0
     - +0.073 (sign-off, fast)
     - 0 (global route)
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - 1,466,306 um², 61.4 %
   * - ``release_1_2.rst``, run ``full10``, base: ``make signoff-base`` on a clean clone of ``9d67234``
     - SIGNOFF PASS (30 passed), figures equal to full9's
     - +0.211 (sign-off, slow)
     - 0.0
     - +0.073 (sign-off, fast)
     - 0 (global route)
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - 1,466,306 um², 61.4 %
   * - ``release_1_2.rst``, run ``full10``, ECO 1 (``eco1``) at ``16fe146``, 27 spares, 49 nets rerouted
     - not signed off: ``routing`` failed (2 Metal2 spacing misses), run stopped in DRC; every other finished check passed
     - slack check passes (sign-off)
     - 0.0
     - slack check passes (sign-off)
     - not measured
     - 0 router markers, 0 antenna nets; LVS passes, DRC not run
     - unchanged
   * - ``release_1_2.rst``, run ``full10``, ECO 1 at ``718a4a3`` (release 1.2), 27 spares, 49 nets rerouted
     - SIGNOFF PASS (31 passed); own checks pass; release run SIGNOFF PASS (32 passed)
     - +0.211 (sign-off, slow)
     - 0.0
     - +0.073 (sign-off, fast)
     - not measured
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - unchanged
   * - ``release_1_2.rst``, run ``full11``, ``make signoff NUM_CORES=14`` from a clean clone of ``c34e833``
     - SIGNOFF PASS for both (31 and 32 passed, ``record`` within bounds); own checks pass
     - +0.211 (sign-off, slow)
     - 0.0
     - +0.073 (sign-off, fast)
     - not measured
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - unchanged
   * - ``release_1_3.rst``, trial ``trial1``, release 1.3's RTL in part, ``make grt NUM_CORES=6``, Metal3 adjustment 0.5
     - global route
     - not measured
     - not measured
     - not measured
     - 50 after 60 extra passes
     - not routed
     - 88,221 cells placed
   * - ``release_1_3.rst``, trial ``trial2``, ``make grt NUM_CORES=14`` at ``ed18a13``, Metal3 adjustment 0.5
     - global route
     - not measured
     - not measured
     - not measured
     - 273 after 60 extra passes
     - not routed
     - not measured
   * - ``release_1_3.rst``, trial2's tree database routed globally with a Metal3 adjustment of 0.4
     - global route
     - not measured
     - not measured
     - not measured
     - 0 after 10 extra passes
     - not routed
     - unchanged
   * - ``release_1_3.rst``, run ``full12`` at ``42ff169``, stopped after global routing for the review's mends
     - global route
     - +0.249 (tree stage estimate)
     - 0.0
     - +0.030 (tree stage estimate)
     - 0 after 6 extra passes
     - not routed
     - not measured
   * - ``release_1_3.rst``, run ``full13``, ``make final NUM_CORES=14`` from a clean clone of ``98c3d74``, moved to ``e199871`` before detailed placement and to the post-route commits, whole sign-off at ``79b58f5``
     - SIGNOFF FAIL: ``rtl``, ``equiv``, ``gatesim`` fail and ``power``, ``ir`` stop on the read queue SRAM's clock taken from the camera's gated tree; two own targets missed
     - +0.172 (post-route stage, slow)
     - 0.0
     - +0.091 (post-route stage, fast)
     - 0 after 6 extra passes
     - 0 markers after round 3, 0 antenna nets; LVS passes
     - 90,428 cells locked in round 3
   * - ``release_1_3.rst``, run ``full14``, tree stage with the SRAM branches of ``3624987`` and moved branch drivers, on full13's placement
     - global route
     - not measured
     - not measured
     - not measured
     - 223 after 56 extra passes (GRT-0230)
     - not routed
     - not measured
   * - ``release_1_3.rst``, run ``full14``, no moved drivers, clock nets on Metal2 to TopMetal1 (``897e5de``)
     - global route, stopped
     - not measured
     - not measured
     - not measured
     - 207 after 40 extra passes (one gcell after 10)
     - not routed
     - not measured
   * - ``release_1_3.rst``, run ``full14``, ten extra passes (``8d94f31``)
     - global route, stopped by GRT-0232 in the incremental route after the repair
     - not measured
     - not measured
     - not measured
     - 13 after 10 extra passes
     - not routed
     - not measured
   * - ``release_1_3.rst``, run ``full14``, Metal3 adjustment 0.3 (``48189b3``), post-route stage with its SRAM clock step at ``d3059a9``
     - SIGNOFF PASS: release run at ``0b9621c`` on the final database, after the SRAM clock step
     - +0.202 (release run, slow)
     - 0.0
     - +0.090 (release run, fast)
     - 0 after 9 extra passes
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - 1,499,290 um², 62.4 %
   * - ``release_1_4.rst``, run ``full15``, ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` from a clean clone of ``13f7021``, hold trim step of ``bdff8ba`` on its kept round
     - whole sign-off stopped in DRC: ``slack``, ``rtl``, ``equiv``, ``gatesim`` and 22 more passed, ``rebuilt`` failed (views of release 1.3); floorplan check 54.21%
     - -0.049 (post-route stage, slow); +0.151 after the hold trim (its estimate)
     - 0.0 after the hold trim
     - +0.066 (post-route stage, fast)
     - 0 after 10 extra passes
     - 0 markers, 0 antenna nets
     - 91,515 cells locked in round 3
   * - ``release_1_4.rst``, run ``full16``, ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` from a clean clone of ``6556acc``
     - post-route stage stopped in round 0 (``count_checks`` on the port ``scan_en``); tie nets up to 2,838 um
     - -0.021 (global route estimate, after repair)
     - -0.021 (estimate)
     - not measured
     - 0
     - 1 marker (a short between two tie nets on Metal5) after antenna repair
     - 52.22% at the floorplan (``make ci-place``)
   * - ``release_1_4.rst``, run ``full17``, full16's clone at ``96e275e`` (tie loads by place), from global placement on
     - SIGNOFF PASS: release run at ``689222d`` on the final database; the whole run before it failed only ``rebuilt`` (views of release 1.3)
     - +0.103 (sign-off, slow)
     - 0.0
     - +0.056 (sign-off, fast)
     - 0
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - 1,436,167 um², 60.5 %
   * - ``release_1_5.rst``, run ``full18``, first start at ``a002ba4``
     - global placement, stopped: floorplan 54.1% of the core
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - 1,744,645 um² with the SRAMs at the floorplan, 54.1 %
   * - ``release_1_5.rst``, run ``full18``, second start at ``8446e0a``
     - global routing, stopped for review cases D1 to D3
     - not measured
     - not measured
     - not measured
     - not converged after 54 extra passes; 87 on a copy of its tree database after 60
     - not routed
     - 53.8% at the floorplan
   * - ``release_1_5.rst``, run ``full18``, clean clone at ``0ab860f``
     - SIGNOFF PASS: release run at ``c5b8fab`` on the final database; the whole run before it failed only ``rebuilt`` (views of release 1.4)
     - +0.201 (sign-off, slow)
     - 0.0
     - +0.069 (sign-off, fast)
     - 0
     - 0 markers, 0 antenna nets; DRC and LVS pass
     - 1,502,436 um², 62.5 %

From ``cts_balance.rst`` on, timing comes from the flow's own repair report or, for
``signoff_full1.rst`` and full3, from the sign-off run on extracted parasitics, and the
overflow is the global router's. The routed picture ``runs/route.png`` is drawn from the GDS
of full18, the database of release 1.5, by ``flow/route_picture.py`` with the kit's layer
properties; earlier pictures are replaced (full6's GDS drew full5's picture byte for byte, and
full7's differed from it in 0.5% of the pixels, see ``closure.rst``). ``handoff_full1.rst``
records the hand-off views built from full1's database; the committed views are now those
of full18 (release 1.5).

``runs/place.png`` shows the database of ``place_aging.rst`` and is written by
``make place-picture PLACE_TIMING_ODB=...`` (``flow/place_picture.py``). SRAMs are slate
blue with their halos dotted, and each area of cells takes the colour of the unit owning
most flip-flops there: host front end blue, tracker orange, scheduler red, refresh pink,
request queues green, write buffer teal, read buffer purple, lanes yellow, lane merge
olive, register file brown, camera pipe cyan and PHY transmit magenta. Grey areas hold
logic with no flip-flop nearby. Pins are ticks at the edge in the colour of their
interface.
