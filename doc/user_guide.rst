=============================
Alstonite-DMC flow user guide
=============================

Alstonite-DMC is hardened flat as one level, ``alstonite_dmc``, in IHP SG13G2 with
OpenROAD-flow-scripts. The ``Makefile`` runs the stock flow with the settings in ``flow/config.mk``
and the project's hooks in ``flow/``, and adds a post-route stage, the project's own checks, the
hand-off views and the sign-off run. Results go to ``build/``.

Building the block
==================

You build the block from a clean checkout with one command:

.. code-block:: none

   make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record

The target lays the block out from the RTL in ``rtl/`` with the flow to GDS and the post-route
stage (``make final``). It then signs the layout off (``make signoff-base``): it extracts the
parasitics, builds the hand-off views from that extraction into ``build/handoff/`` and runs the
whole sign-off of ``alstonite_dmc`` into ``build/signoff/alstonite_dmc``. Last come the own
checks (``make own-checks``, *Own checks*). The views are built from the
sign-off's own extraction, taken first, so that the whole run compares the committed views with
views of this very layout. The target exits non-zero when any part fails, and the last line of
the sign-off run gives its verdict. Only SIGNOFF PASS is signed off.

The sign-off is kept when a run of it passed on inputs of equal content: the layout, the netlist,
the tool's version and every committed file except the README, the ``Makefile``, ``.ci/``, the
documents, the run records and the files of ECO 1 (*ECO 1*). The pin table and
``runs/signoff.csv`` are counted. The hash is in ``build/signoff/alstonite_dmc.inputs.sha256``.
The own checks always run. At 14 threads the build took 2 hours 52 minutes in run ``full9``, of
which the post-route stage took 57 minutes and the DRC of the sign-off run 2,651 s (run record
*Production base of release 1.1*, *Run full9: release 1.1*).

``--record`` writes the run's figures to ``runs/signoff.csv``. A release is then judged on the
same database by the release run, which also compares the figures with that file and accepts no
open item:

.. code-block:: none

   signoff run signoff/alstonite_dmc.toml --release -j 14 --out build/signoff/release

It took 13 minutes on full9's database. The flow's stages repeat exactly at 14 threads. Run
``full9`` reached the same global-route, detailed-route and post-route figures as run ``full8``
and trial ``trial9``, and runs ``full6`` and ``full7`` repeated ``full5``, which had been built
at 6, 8 and 14 threads over two sessions.

Make targets
============

The flow stages each restart from the last saved database, and ``make`` alone builds ``final``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``synth``, ``floorplan``, ``place``, ``cts``, ``route``
     - the flow stages. A stage is redone when the content of its hooks or constraints changes
       (*Reusing a build folder*).
   * - ``grt``
     - the flow through global routing, to judge a run before detailed routing
   * - ``eco``
     - the post-route stage on ``5_route.odb``, into the flow variant ``eco`` (*Post-route stage*)
   * - ``final``
     - the finish stage and the GDS merge in the variant ``eco``
   * - ``signoff``
     - ``signoff-base``, then ``own-checks``
   * - ``signoff-base``
     - ``final``, the sign-off extraction into ``build/signoff/alstonite_dmc``, ``make handoff``
       and the whole sign-off run with ``SIGNOFF_FLAGS`` into the same folder, or nothing when
       the last run passed on inputs of equal content
   * - ``ci-place``
     - the flow through global placement, then ``check-place`` and ``check-floorplan``
   * - ``check-place``
     - unconstrained endpoints, constraints that match nothing, illegal macros and unconnected
       supplies on ``PLACED``, in the flow's view and in the ``func`` and ``shift`` modes
   * - ``check-floorplan``
     - utilization, outline, keep-outs, pin sides, macro orientation, scan chains and routing
       layers on ``FLOORPLAN`` and ``PLACED``
   * - ``own-checks``
     - the project's own checks on ``CHECK_ODB`` (*Own checks*). Each check is also a target of
       its own, and so is each fault target of that section.
   * - ``place-timing``
     - setup and hold on ``PLACE_TIMING_ODB`` at the slow and fast corners, with the worst paths by
       register group (``build/flow/place_timing.log``, ``build/flow/place_paths.txt``)
   * - ``grt-timing``
     - setup, hold and limit misses on ``GRT_TIMING_ODB`` with the global route's own estimate
   * - ``sram-crossings``
     - nets that must cross each SRAM (all pins within its width, on both sides of it) on
       ``CROSSINGS_ODB``, and how many of them reach the same unit's SRAMs, to judge a placement
       before routing
   * - ``unit-bands``
     - registers, position and share inside its floorplan band of each unit, and the camera bus
       wire by layer, on ``UNIT_BANDS_ODB``
   * - ``place-picture``
     - the placement picture ``runs/place.png`` from ``PLACE_TIMING_ODB``
   * - ``spare-picture``
     - the map of the spare clusters ``runs/spares.png`` from ``PLACE_TIMING_ODB`` (specification,
       *Spare cells*)
   * - ``outline``
     - the outline at the starting utilization from the synthesized netlist
   * - ``size``
     - cell counts at tracker depths 24, 32 and 48 into ``build/size``
   * - ``views``
     - run-time copies of the SRAM Liberty files with the output load limit in picofarads
   * - ``decap-cap``
     - capacitance of the kit's decap cells at the typical corner, from ngspice and the kit in
       ``$PDK_ROOT``
   * - ``handoff``, ``handoff-check``, ``handoff-check-faults``, ``handoff-update``
     - the hand-off views and their checks (*Hand-off views*)
   * - ``model``, ``model-faults``
     - the two Murphi models and their seeded faults, outside CI (*Models*)
   * - ``clean``
     - removes the results, logs, reports and objects of ``FLOW_VARIANT`` and of the variant
       ``eco``

The kit's SRAM Liberty files give the output load limit in farads where the file's unit is
picofarads, which stops the resizer, so the flow reads the copies that ``make views`` writes. The
sign-off run reads the kit's files and takes the limit as 64 fF, the same value.

The layout picture of the README, ``runs/route.png``, has no target. ``flow/route_picture.py``
draws it with KLayout's Python module from a GDS and the kit's layer properties (arguments: GDS,
layer properties, picture), showing Metal1 to TopMetal1.

Flow variables
==============

You set these on the command line, for example ``make place NUM_CORES=4``.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Variable
     - Default
     - Meaning
   * - ``NUM_CORES``
     - 8
     - threads of the flow's stages, ``place-timing``, ``grt-timing``, ``check-place`` and the
       sign-off runs of ``make signoff``
   * - ``FLOW_VARIANT``
     - ``base``
     - variant of the stages up to routing, with results in
       ``build/flow/results/ihp-sg13g2/alstonite_dmc/VARIANT``
   * - ``BUILD``
     - ``build``
     - build folder
   * - ``TRACKER_DEPTH``
     - 24
     - tracker entries, passed to the RTL top as a parameter (run record *Tracker depth and size*)
   * - ``SIGNOFF_FLAGS``
     - none
     - extra flags of the whole sign-off run in ``make signoff`` (``--record``)
   * - ``FLOW_HOME``
     - ``/opt/orfs/flow``
     - the flow folder of OpenROAD-flow-scripts
   * - ``ECO_ROUNDS`` and the other ``ECO_`` variables
     - see *Post-route stage*
     -
   * - ``PLACED``
     - ``3_3_place_gp.odb`` of the variant
     - database of ``check-place`` and ``check-floorplan``
   * - ``FLOORPLAN``
     - ``2_floorplan.odb``
     - floorplan of ``check-floorplan``
   * - ``FLOW_CONFIG``
     - ``flow/config.mk``
     - settings that ``check-floorplan`` compares with the layout
   * - ``CHECK_FLAGS``
     - none
     - extra flags of ``check-floorplan`` (``--legal`` for a legalized database)
   * - ``PLACE_TIMING_ODB``
     - ``3_place.odb``
     - database of ``place-timing``, ``place-picture`` and ``spare-picture``
   * - ``GRT_TIMING_ODB``, ``CROSSINGS_ODB``
     - ``5_1_grt.odb``
     - databases of ``grt-timing`` and ``sram-crossings``
   * - ``UNIT_BANDS_ODB``
     - ``3_place.odb``
     - database of ``unit-bands``
   * - ``CHECK_ODB``
     - ``6_final.odb`` of the variant ``eco``
     - database of the own checks and of the hand-off views
   * - ``SPEF_SLOW``, ``SPEF_TYP``, ``SPEF_FAST``
     - the sign-off run's parasitics in ``build/signoff/alstonite_dmc/parasitics``
     - parasitics of the own checks and of the hand-off views
   * - ``RESET_NETLIST``
     - ``1_2_yosys.v`` of the variant
     - netlist of ``reset-xcheck`` and ``phy-reset``
   * - ``LANE_RELATION_MARGIN``
     - 0.1 ns
     - least margin of the lane timing relation in ``lane-relation``
   * - ``CFG_RESET_RTL``
     - ``rtl``
     - RTL folder of ``cfg-reset-check``
   * - ``HANDOFF_ODB``, ``HANDOFF_GDS``, ``HANDOFF_SPEF_SLOW``, ``_TYP``, ``_FAST``
     - ``CHECK_ODB``, the ``6_final.gds`` beside it, and ``SPEF_SLOW``, ``_TYP``, ``_FAST``
     - inputs of the hand-off views
   * - ``MODEL_BUILD``
     - ``build/model``
     - folder of ``make model``, which does not follow ``BUILD``

A database name without a folder is the one in the results of ``FLOW_VARIANT``.

The flow settings themselves are in ``flow/config.mk``, arranged by stage. These can also be set
on the command line:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Setting
     - Default
     - Meaning
   * - ``CAP_MARGIN``, ``SLEW_MARGIN``
     - 25, 20
     - percent by which the repairs before routing stay under the capacitance and slew limits
   * - ``SETUP_SLACK_MARGIN``
     - 0.25 ns
     - setup margin of the repairs before routing. It covers the 0.19 ns by which run
       ``full5``'s extraction read worse than its global-route estimate.
   * - ``DETAILED_ROUTE_END_ITERATION``
     - 8
     - passes of the route stage's detailed routing
   * - ``SKIP_REPORT_METRICS``
     - 1
     - leaves out the stage reports, which time the whole design at both corners and take
       minutes. ``make place-timing`` gives the placed figures instead.
   * - ``VERILOG_FILES``
     - ``rtl/*.sv``
     - the RTL

Flow hooks
==========

``flow/config.mk`` hands each stage of the stock flow the project's scripts in ``flow/``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Stage
     - Script
     - What it does
   * - synthesis
     - ``synth.tcl``
     - Yosys's steps written out, so that every register stays apart and keeps its RTL name
   * - floorplan
     - ``tracks.tcl``, ``layer_rc.tcl``
     - Metal1 to Metal5 tracks on the cell grid, and wire parasitics of the estimates with
       Metal5 and TopMetal1 fitted to extracted nets
   * -
     - ``ties.tcl``, ``scan_replace.tcl``, ``macros.tcl``, ``rows.tcl``, ``pdn.tcl``
     - tie cells of up to eight loads each (the flow's own tie repair is skipped), scan flop
       swap, SRAM placement, rows cut under the SRAM halos, power grid
   * - placement
     - ``pins.tcl``, ``sram_buffers.tcl``
     - pin regions by interface and edge, buffers under the SRAM outputs held during global
       placement
   * -
     - ``post_global_place.tcl``
     - releases those buffers, groups the tie loads again by place (``ties_by_place.tcl``),
       then creates the spare clusters (``spares.tcl``), stitches the scan chains and buffers
       the scan ports
   * -
     - ``post_detail_place.tcl``
     - the lane entry delay cells, setup repair and detailed placement again
   * - clock tree
     - ``pre_cts.tcl``, ``post_cts.tcl``
     - SRAM clock pins kept off the tree, then ``clk_cfg`` and the SRAM clock pins balanced
       against ``clk_core`` (``clock_balance.tcl``) and the timing repaired on the built tree
   * - routing
     - ``route_layers.tcl``
     - global routing layer adjustments, clock routing layers and spacing, and signal wires
       kept off Metal4 and Metal5 over the SRAMs
   * -
     - ``decap.tcl``
     - decap cells by static drop before detailed routing (specification, *Decoupling*)

``flow/ties.tcl`` gives each tie cell up to eight loads in order of instance name, because
nothing is placed at the floorplan. After global placement ``flow/ties_by_place.tcl`` splits
the loads of those cells by place: across the longer side of their bounding box at a multiple
of eight loads, and then at the widest gap while a group spans more than 100 um of
half-perimeter. Each group gets a tie cell at the median of its loads, the floorplan's cells
first and new ``tie_place_*`` cells where the splits made more groups; the detailed placement
legalizes them. It prints, for each tie kind, the cells it added and the widest tie net
before and after. Ports and spare clusters keep their own tie cells.

``flow/supplies.tcl`` joins the cells that a stage added to the supplies, after the resizer, both
placement hooks, the clock tree, global routing and the filler.

After detailed placement, ``flow/post_detail_place.tcl`` puts two ``sg13g2_dlygate4sd3_1``
(``lane_entry_delay_0`` to ``lane_entry_delay_127``) in front of the D pin of each of the 64
``u_lane_merge.merge_word`` registers, so that the lane timing relation holds (specification,
*Read capture and merge*). The cells start at their register's place, and the detailed placement
that follows the setup repair in the same script legalizes them. The cells are not marked
``dont_touch``. The script stops with an error unless it finds exactly 64 registers. ``make lane-relation`` checks the relation on the routed
database (*Own checks*).

Just before global routing, ``flow/route_layers.tcl`` holds back part of each layer's capacity
from the global router: 0.65 on Metal2, 0.3 on Metal3 and 0.15 on Metal4 to TopMetal1, so that
room for pin access is left on the lower layers. The placer keeps the platform's lighter
adjustments. Metal3 is the only horizontal layer at the west edges of the write buffer, write
queue and read buffer SRAMs, where Metal5 is blocked. With the present RTL, an adjustment of 0.5
left up to 273 overflows there after all 60 extra passes of global routing. At 0.4 one tree
database routed with no overflow after 10 passes, and the tree database of release 1.3's layout
(run ``full14``) did not: the overflow fell to one gcell and grew again to over 200, or, stopped
after ten passes, left 13 at the west mouth of the channel between the write buffer SRAMs. At 0.3
it routed with no overflow after 9 passes. Clock nets take Metal2 to TopMetal1, because a clock
net with pins on both sides of an SRAM can cross it only on TopMetal1 and otherwise goes round
the SRAM's end, through the channel mouths.

Reusing a build folder
======================

You can point ``build/`` at a cache folder with a symbolic link, or give a run a folder of its own
with ``BUILD``. Each result of a stage keeps the hashes of the hooks and constraints that made it
(``RESULT.sha256``). A result whose inputs now hash differently is removed, so that the flow
redoes that stage and every stage after it. Dates play no part, so a touched file with equal
content redoes nothing, and an older file with new content is still caught. A changed SDC restarts
from ``1_synth.odb`` and keeps the netlist, because synthesis reads only its clock period, which
``flow/config.mk`` sets. The flow compares dates on the SDC, ``macros.tcl``, ``rows.tcl`` and
``pdn.tcl`` itself, so it is handed copies in ``build/flow/inputs`` that change only with their
content. The post-route stage and the finish stage keep hashes in the same way.

The RTL and ``flow/config.mk`` are not hashed. The flow judges the RTL by date, and a changed
setting in ``flow/config.mk``, or one given on the command line, needs ``make clean`` or the
removal of the first result that it affects. The run record *CI placement gate*
(*Content check of the stages*) shows the check at work.

To try a change to a late stage without redoing the early ones, copy a build folder into a clone
of the new commit. Trial ``trial9`` ran the post-route stage of a new commit on a copy of
full8's build folder, so that the stages up to the detailed route were full8's. ``make -o route``
takes the routed database as it stands, and a second ECO variant keeps its result apart, for
example ``make eco ECO_VARIANT=eco_m04 ECO_SETUP_MARGIN=0.4`` (run record *Closure of the misses
of run full1*, *Trial m04*). ``CHECK_ODB`` follows ``ECO_VARIANT``.

Post-route stage
================

``make eco`` takes the routed database (``5_route.odb``) through rounds of repair and writes the
result as ``5_route.odb`` and ``5_route.sdc`` of the flow variant ``eco``. ``make final`` then
runs the flow's finish stage and the GDS merge in that variant, so the final files are
``build/flow/results/ihp-sg13g2/alstonite_dmc/eco/6_final.{odb,gds,v}``. The stage is redone when
one of these changes: ``flow/eco.tcl``, ``flow/eco_round.tcl``, ``flow/eco_extract.tcl``,
``flow/eco_clock.tcl``, ``flow/eco_hold_trim.tcl``, ``flow/eco_sram_clock.tcl``,
``flow/route_layers.tcl``,
``flow/layer_rc.tcl``, the functional
constraints, the routed database or the variables below. It runs from copies of its scripts,
because OpenROAD reads a script as it goes and an edit during the run would break it.

Rounds
------

``flow/eco.tcl`` runs ``flow/eco_round.tcl`` once a round, each round in an OpenROAD session of
its own that reads the database that the round before wrote. Round 0 checks the routed database's
antennas and the route stage's markers, extracts it and reports its figures. Each round hands its
figures to the driver in ``round_N.record`` and its constraints in ``round_N.sdc``. The driver
keeps a hash of each round's inputs in ``round_N.record.key`` (the input database and marker
report, the round's scripts, the constraints, the layer parasitics and the settings), and takes
a round whose inputs hash the same from the earlier run instead of running it again, so that a
change to the driver alone reruns only the rounds it adds.

Each round starts from the parasitics that OpenRCX extracts with the platform's rules, at nominal
for the typical corner and with the capacitance scaled by 1.12 and 0.88 for the slow and fast
corners, as the sign-off run does. Each standard-cell output is counted and repaired
``ECO_CAP_MARGIN`` percent under its own Liberty capacitance limit (0.3 pF for most cells, 0.6 pF
and up for the larger ones, 4.8 pF for ``sg13g2_buf_16``). The SRAM outputs keep their 0.064 pF.
One limit for all pins would count the clock tree drivers of ``sg13g2_buf_16`` as misses that no
round can mend. A round then does the following:

1. It takes delay buffers out of the ``clk_cfg`` root chain where the last round's extraction put
   a ``clk_cfg`` sink outside the ``clk_core`` sink range, or less than 0.05 ns inside it, at any
   corner (*The clk_cfg root*). It then splits clock drivers above the fanout limit into copies
   at the same depth. A clock tree driver whose loads see more than the constraints' 0.45 ns
   clock limit on the last extraction, and centre more than 250 um from it, moves onto the load
   nearest that centre, and its nets are routed again. It then buffers or upsizes the drivers
   (cell outputs or input ports) of the remaining slew and capacitance misses.
2. It calibrates the placement estimate that the repairs use for the nets that they change
   (*The estimate of changed nets*), then runs ``repair_design``, then ``repair_timing`` for setup
   and hold at the slow, fast and typical corners, with the clock tree's cells held as they are.
3. It legalizes only new and resized cells, removes the wires of the changed nets and of the nets
   at the markers that the last routing left, and routes them again (incremental global route,
   then detailed route).
4. It repairs antennas and routes again until none is left, fills, writes ``round_N.odb`` and
   extracts it.

The rounds stop when one of these holds:

* a round gains nothing,
* nothing is left to repair and the previous round left no antenna violation and no marker,
* a round leaves as many antenna violations and routing markers as the round before, or more,
  where the round before left some,
* ``ECO_ROUNDS`` rounds have run.

A round that leaves markers or antennas is followed by another, which routes the nets at them
again, if it left fewer than the round before or the round before left none. A round that moved
clock tree cells is followed by another whatever its timing, since its repairs worked on the
clock arrivals of its input.
A round that clears the markers or antennas of its input counts as a gain. The best round without
either is kept, and the stage fails if every round has either.

After the rounds, ``flow/eco_hold_trim.tcl`` reads the kept round's database with its
extraction at every corner. Hold repair puts delay cells on the paths from input ports, and a
later setup repair cannot take them out. For each endpoint under +0.03 ns at the slow corner,
the step swaps the ``sg13g2_dlygate4sd3_1`` and ``sg13g2_dlygate4sd2_1`` cells of its worst
path for the next smaller cell of the family, largest first, and keeps a swap only while the
worst hold slack through the cell stays at least 0.05 ns at every corner and the endpoint gains.
The smaller cells are narrower, so no cell moves, and the swapped cells' nets are routed again.
The step stops on an endpoint that still misses setup, on any marker, antenna violation or
unrouted net, and passes a database with no such endpoint unchanged.

Then ``flow/eco_sram_clock.tcl`` reads that database with the kept round's slow extraction. Each SRAM clock pin that comes less than 0.10 ns before the ``clk_core`` register
mean gets a new ``sg13g2_buf_16`` beside the nearest ``clk_core`` tree buffer whose input arrives
at least 0.45 ns before the mean (0.25 ns of lead and 0.20 ns for the new stage), with fewer than
eight loads on that input net and no other SRAM inside the box between it and the pin. The new
buffer drives the pin alone, the pin's old branch is removed, only the new cell is legalized,
and the changed nets are routed again. The script stops on any marker, antenna violation or
unrouted net, and its result is the stage's ``5_route.odb``. A database with no late SRAM pin
passes unchanged.

Each round has a session of its own, because in one session for all rounds the second round's
detailed routing stopped with DRT-0206 on nets whose pins the round had changed while their old
wires were still in place (run record *Closure of the misses of run full1*, *ECO rounds in
sessions of their own*).

The estimate of changed nets
----------------------------

The repairs judge the nets that they change on OpenROAD's placement estimate and every other net
on the extraction. Unscaled, that estimate gives all corners the platform's 0.173 fF/um, where the
extraction gives the slow corner 1.12 times the nominal capacitance, so a changed net reads about
11% light at the slow corner, and more where the incremental route lengthens it. In trial ``m04``
the repair's own estimate was 0.15 to 0.39 ns better than the extraction after the round.

Each round therefore scales the estimate's wire capacitance at each corner by what the extraction
gives over the estimate on the routed nets that the round leaves alone. It also scales the wire
capacitance and resistance by the gap that the last round's own changed nets showed after they
were routed again, bounded to 1.0 to 1.5. The round log gives both:

.. code-block:: none

   eco: estimate at slow wire capacitance x ...
   eco: N nets changed by the last round, slow corner: ... pF estimated, ... pF extracted (x ...)

The line after the second gives the routed length of the same nets against the estimate's. That
length covers only the nets that ``report_wire_length`` lists (506 of 697 in trial ``t1``), while
the capacitance gap, which drives the correction, covers all of them. The run record *Production
base of release 1.1* (*The post-route estimate*) gives the figures of trial ``t1``.

The clk_cfg root
----------------

The tree stage balances ``clk_cfg`` into the ``clk_core`` sink range on the placement estimate. On
the extraction of run ``full8``, ``clk_core``'s latest sinks came 0.127 ns earlier and
``clk_cfg``'s 0.097 ns later than estimated at the slow corner, so ``clk_cfg`` ended 0.086 ns after
``clk_core``'s latest sink (design review R12). Each round therefore measures both ranges and the
arrivals along the ``clk_cfg`` root chain at each corner on its own extraction, one corner a
session (``flow/eco_clock.tcl``). A corner with a ``clk_cfg`` sink outside the range counts as a
miss in the round table (column ``clock``). The next round takes out the number of root buffers,
from the port on, that leaves ``clk_cfg`` furthest inside at the worst corner.

The move is estimated from the arrivals with the first buffer's slow edge kept, since the buffer
that the port then drives becomes as slow as the first was. Trial ``trial9`` on full8's routed
database took out two of nine buffers and moved ``clk_cfg`` 0.198 ns earlier at the slow corner
(run record *Production base of release 1.1*, *Trial trial9*).

Decap and fill
--------------

The decap cells that the route stage places are locked before each round removes the fillers,
since ``remove_fillers`` takes every unlocked cell of the fill class and the kit's decap cells are
of that class.

Logs and variables
------------------

The log (``build/flow/logs/.../eco/5_4_eco.log``) ends with a table of the rounds. The round
databases, parasitics, records and reports are under ``build/flow/objects/.../eco/rounds/``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Variable
     - Default
     - Meaning
   * - ``ECO_ROUNDS``
     - 3
     - most rounds
   * - ``ECO_SETUP_MARGIN``
     - 0.2 ns
     - setup margin of the repair, which covers the wire that routing adds over the estimate on
       changed nets
   * - ``ECO_HOLD_MARGIN``
     - 0.1 ns
     - hold margin of the repair. In full3 the first round's hold went from +0.034 ns on its
       estimate to -0.030 ns extracted.
   * - ``ECO_CAP_MARGIN``
     - 5
     - percent under each output's Liberty capacitance limit. Full3's sign-off extraction put one
       output at 300.2 fF that the stage's extraction had under the limit.
   * - ``ECO_ROUTE_ITERATIONS``
     - 16
     - most passes of each detailed route, above the flow's 8 because the late passes of an ECO
       work on a few tiles and are short

Run time
--------

Each detailed route redoes pin access for all cells (about 10 minutes on 6 threads) and its
first two passes over the whole die (about 7 minutes each), however small the change. A round
therefore takes about 40 minutes, or 70 when antennas need a second route. In full5 at 14
threads rounds 1 to 3 took 36 to 41 minutes each, each with one antenna repair, and the stage
took 121 minutes. Reusing the access points stored in the database
(``detailed_route -no_pin_access``) is not possible, since new cells have none and the router
then aborts, and a separate ``pin_access`` takes as long as the router's own. In full9 the stage
took 57 minutes for rounds 0 to 2.

ECO 1
=====

Release 1.2 was built as a metal-only change, ECO 1, on the routed database of release 1.1, and
is built again at commit ``718a4a3``. The RTL and testbench in ``rtl/`` and ``tb/`` contain its
changes, so the build lays them out like the rest of the design. Its patches and scripts stay in
the tree, run only at that commit and take no part in the build or in CI: ``eco/`` with the
targets in ``eco/eco.mk``, which the ``Makefile`` does not include, ``flow/eco1.tcl``,
``flow/eco1_picture.py``, ``scripts/eco_signals.py``, ``scripts/eco1_paths.tcl``,
``scripts/eco_wire_diff.py``, ``signoff/alstonite_dmc_eco1.toml`` and the views in
``views/eco1/``. The run record *Release 1.2: metal-only ECO 1 on release 1.1* describes the
change and its run.

Own checks
==========

``make own-checks`` runs the project's own checks and keeps going past a failing one: the checks
of the routed database ``CHECK_ODB``, the checks of the synthesized netlist ``RESET_NETLIST`` and
the simulations of single units. Each check exits non-zero with a ``FAIL`` line on a miss. Routed
figures take the sign-off run's extracted parasitics when they exist, and the router's estimate
otherwise, and each report says which it used. Results go to ``build/checks``, those of
``lane-late`` to ``build/lane_late``. Each fault target gives its check a bad input and fails
unless the check fails on it. ``make own-checks`` runs no fault target.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - What it checks
     - Fault target
   * - ``clock-report``
     - insertion, spread, SRAM lead, clock-pin slew and clock net transition of each clock at the
       slow, fast and typical corners
     - ``clock-report-fault`` (a weakened tree root must fail)
   * - ``gray-report``
     - delay and bit-to-bit spread of the eight Gray pointer buses at the slow and fast corners
     -
   * - ``lane-latency``
     - register stages from each lane's pins to the read buffer, in core cycles
     -
   * - ``lane-relation``
     - per lane at the slow and fast corners, the earliest entry bit at ``merge_word`` against the
       latest Gray bit at the first synchronizer stage, with their clocks, setup and hold, at least
       ``LANE_RELATION_MARGIN`` (0.1 ns) apart
     - ``lane-relation-fault`` (a detoured Gray bit of lane 1 must fail)
   * - ``lane-late``
     - ``dmc_lane_rx`` alone in Icarus, overwritten at a pop while the first synchronizer stage
       is late, on the side of the lane timing relation that the layout keeps
     - ``lane-late-fault`` (the case that the relation excludes must pass a wrong beat)
   * - ``scan-flush``
     - shift through all 13 scan chains in Icarus on the netlist written from ``CHECK_ODB``
     - ``scan-flush-faults`` (three bad chains, each must fail)
   * - ``reset-xcheck``
     - four-state simulation of ``RESET_NETLIST`` in which no control output may be unknown after
       reset
     -
   * - ``phy-reset``
     - no ``phy_*`` output register may have an asynchronous reset
     -
   * - ``cfg-reset-check``
     - the register file in two copies with ``rst_cfg_n`` asserted 0.05 ns before one
       ``clk_cfg`` edge in one and 0.05 ns after it in the other, alone and with a register write
       that loads at that edge: no word that the core reads may differ between the copies after
       that edge, each copy changes it whole, and a write taken as soon as the port is ready after
       release must land
     - ``cfg-reset-check-fault`` (values reset from the asynchronous net must fail)

The scripts that made the bad inputs of the checks without a fault target, and the lines that
every check printed on its bad input, are in the run record *Own checks and their faults*. The
routed figures of a release are in its run record.

The sign-off run's ``electrical`` check holds the data nets to the functional constraints' 1.0 ns
transition limit. OpenSTA leaves a ``set_max_transition -clock_path`` limit out of its slew check,
so the constraints' 0.45 ns clock limit is checked by ``make clock-report`` at each corner
(specification, *Transition limits*). Neither the flow's repairs nor the post-route stage repair
clock nets to it, since the tree builder and the balancing script set their slews.

Flat timing across a hierarchy of partitions does not apply, because the block is hardened flat as
one level and the sign-off run times the whole block at once.

Hand-off views
==============

``make handoff`` builds the GDS, LEF, Liberty and SPEF per corner, netlist, SDC, Gray-bus report
and pin table into ``build/handoff/`` from ``HANDOFF_ODB`` and the ``HANDOFF_SPEF_`` files, three
timing sessions side by side, then runs ``make handoff-check``. The check covers the LEF's blocked
layers, supply pins, edge pins on their tracks and antenna areas, each port's arcs against its own
clock, clock-to-output falling from slow to fast and the generated headers. It then reads the LEF,
each model and the SDC back and times them at a top of their own, joins TopMetal2 straps to the
block's supply pins there and routes a wire to every signal pin. ``make handoff-check-faults``
plants nine faults, each of which must fail.

``make handoff-update`` copies the built views over the committed ones in ``views/`` and the pin
table of the integration notes. The sign-off run compares the committed views with the ones just
built. The integration notes (*Views*) describe each view and its use.

Models
======

``make model`` runs the two Murphi models outside CI. It needs Debian's ``rumur`` and a C compiler,
and fails on an error, on a run past 300 seconds or on a missing verdict. The pick model runs at
six sizes and timings, so ``make model`` makes seven runs. ``make model-faults`` seeds nine faults,
one at a time, each of which must be reported (specification, *Models* and *Seeded faults*).

Continuous integration
======================

``.ci/run`` is what CI calls on each landing. It first looks for ``make``, ``rsync``,
``python3``, ``verilator``, ``iverilog``, ``vvp``, ``yosys``, ``openroad`` and ``signoff``. When
one is missing it installs ``make``, ``rsync``, ``python3`` and ``iverilog`` with ``apt-get``, and
it stops if a tool is still missing. It then runs four steps, with ``NUM_CORES`` threads (8 unless
set, and passed to ``-j``):

1. the test command, which is the function part of the sign-off run:

   .. code-block:: none

      signoff run signoff/alstonite_dmc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

2. the unit checks that a simulation of the whole block cannot make, each with the fault target
   that must fail: ``make cfg-reset-check cfg-reset-check-fault lane-late lane-late-fault``,
3. ``make ci-place``, the flow through global placement with its checks,
4. ``signoff run signoff/alstonite_dmc.toml --early`` on the placed database
   ``build/flow/results/ihp-sg13g2/alstonite_dmc/base/3_3_place_gp.odb``, into
   ``build/signoff/ci_early``.

Each step prints a pass or ``FAIL`` line, and the script fails if any step fails. A dry run of
``.ci/run`` on commit ``ea447ad`` (clean clone, empty ``HOME``, ``NUM_CORES=8``), whose second
step was a function check of ECO 1's patched copy, passed its four steps in 16.6 minutes. The
unit-check step alone passes in 42 s. The run record *CI placement gate* gives the time of each
step of the placement gate at 8 threads and the checks seen failing.
