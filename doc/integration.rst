=================================
Alstonite-DMC integration notes
=================================

``alstonite_dmc`` is the chip's LPDDR2 controller, delivered as a hard block of 2,066.40 ×
1,598.94 um (core 2,046.24 × 1,576.26 um) in IHP SG13G2. It holds six kit SRAMs, routes its
signals on Metal2 to TopMetal1 and takes its supply on TopMetal1 straps. TopMetal2 is left free
over the whole block for the chip. The ports and their behaviour are specified in the interface
specification, and the design in the specification. These notes cover what you need at the chip
top.

Instantiation
=============

The block is one flat level with the tracker depth fixed at 24. Instantiate it by its module
name and connect the supply pins ``VDD`` and ``VSS`` from your grid. The netlist and the Liberty
models have the same port names as the RTL.

.. code-block:: systemverilog

   alstonite_dmc u_dmc (
     .clk_core   (clk_core),
     .clk_cfg    (clk_cfg),
     .rd_clk0    (phy_rd_clk[0]),
     // ... rd_clk1 to rd_clk3, resets, scan and test
     .axi_awid   (dmc_awid),
     // ... every axi_*, cfg_*, phy_*, lane*_* and cam_* port
     .cam_out_valid (cam_east_valid)
   );

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Interface
     - Clock
     - Ports
   * - AXI4 host, 64-bit data, 32-bit address, 6-bit ID
     - ``clk_core``
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
   * - AXI4-Lite configuration, 32-bit
     - ``clk_cfg``
     - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
   * - PHY command, address, write data and mask (outputs)
     - ``clk_core``
     - ``phy_cke``, ``phy_cs_n``, ``phy_ca``, ``phy_wdata``, ``phy_wmask``, ``phy_wvalid``
   * - PHY read lanes, 16 bits and a valid each
     - own ``rd_clkN``
     - ``lane0_data[15:0]``, ``lane0_valid`` to ``lane3_*``
   * - camera stream, 128 bits and a valid, west in and east out
     - ``clk_core``
     - ``cam_in_data``, ``cam_in_valid``, ``cam_out_data``, ``cam_out_valid``
   * - scan and test
     - clock of the chain
     - ``scan_en``, ``test_mode``, ``scan_in[12:0]``, ``scan_out[12:0]``

Some inputs are never read and some outputs are constant, as the interface specification lists
(for example ``axi_araddr[2:0]``, ``cfg_arprot`` and ``cfg_bresp``). They have no timing arcs in
the Liberty models. Tie the unread inputs at the top.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Source and relation
   * - ``clk_core``
     - 7.2727 ns
     - chip clock unit, the reference
   * - ``clk_cfg``
     - 14.5454 ns
     - chip clock unit, ``clk_core`` divided by two with rising edges aligned. Paths between the
       two are timed, so define ``clk_cfg`` as a generated clock of ``clk_core``'s source and
       never put the two in asynchronous groups.
   * - ``rd_clk0`` to ``rd_clk3``
     - 7.2727 ns
     - PHY, one per byte lane, of unknown phase and asynchronous to ``clk_core`` and to each
       other. Route each one with its own lane's data.

In scan shift all six clock ports are driven from the 25 MHz test clock, and each chain stays
inside one clock domain (chains 0 to 7 on ``clk_core``, 8 on ``clk_cfg``, 9 to 12 on
``rd_clk0`` to ``rd_clk3``).

The block's trees keep every ``clk_core`` and ``clk_cfg`` sink within 2.7 ns of the clock pin,
with all sinks of both clocks within 0.7 ns of each other, and every ``rd_clkN`` sink within
1.0 ns with at most 0.5 ns of skew. The Liberty models give each clock pin its insertion delay
(``max_clock_tree_path`` and ``min_clock_tree_path``), and every arc counts from the clock pin
with the insertion included. With propagated clocks the timer uses the arcs as they stand. With
ideal clocks it takes the clock tree path off every arc, so an ideal edge stands for the clock at
the block's registers. The figures of run ``full5`` are:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``max_clock_tree_path`` (ns)
     - slow 1.08 V 125 C
     - typical 1.20 V 25 C
     - fast 1.32 V −40 C
   * - ``clk_core``
     - 1.74
     - 1.13
     - 0.82
   * - ``clk_cfg``
     - 1.80
     - 1.16
     - 0.79
   * - ``rd_clk0`` to ``rd_clk3``
     - 0.45 to 0.55
     - 0.30 to 0.36
     - 0.20 to 0.25

Clock your registers that face ``axi_*``, ``cfg_*``, ``phy_*`` and ``cam_*`` as late as the
block's registers, that is with ``clk_core`` and ``clk_cfg`` arriving about one insertion delay
after the block's clock pins. The port budgets below count from that arrival. Early chip
registers see large hold requirements at the block's inputs (in run ``full5``, ``cfg_wstrb``
must hold for up to 1.16 ns after the clock pin, by the slow model).

Port budgets
============

The block closed its share of each budget at the slow corner with 0.22 ns of setup uncertainty,
50 ps of hold uncertainty and a 5% early and late derate on cells and nets. The outside share,
which is yours, is:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Input delay
     - Output delay
     - Counted from
   * - ``axi_*``
     - 2.9 ns
     - 2.9 ns
     - ``clk_core`` at the block's registers
   * - ``cfg_*``
     - 8.0 ns
     - 8.0 ns
     - ``clk_cfg`` at the block's registers
   * - ``phy_*``
     -
     - 3.3 ns
     - ``clk_core`` at the block's registers
   * - ``cam_in_*``, ``cam_out_*``
     - 3.6 ns
     - 3.6 ns
     - ``clk_core`` at the block's registers
   * - ``lane*_data``, ``lane*_valid``
     - 0.6 ns min, 2.6 ns max
     -
     - the lane's own ``rd_clkN`` pin

The SDC states these budgets as plain delays and leaves the clocks ideal, for the Liberty
models. The timer then takes each model's clock tree path off its arcs, so the budgets count from
the clock at the block's registers, as in the block's sign-off. For flat timing with the netlist
and SPEFs, propagate the clocks, because the block's own paths depend on its trees (the SRAM
clocks are early on purpose, for example). The budgets then count from the clock pins, one
insertion delay early, so the inputs read better for setup and worse for hold than at the
sign-off, and the outputs the other way round. Run so on the ``full1`` netlist with the slow SPEF
and a 5% derate, the SDC gives the sign-off's setup slack of −1.058 ns inside the block, and hold
misses of up to 1.39 ns at inputs that only this shift causes. Judge the ports with the models, or
with your own registers in place. The lane budgets are meant from the ``rd_clkN`` pin, so time
them with the lane clocks propagated in either case.

The camera stream takes exactly two ``clk_core`` cycles from the west pins to the east pins.
Every output is driven straight from a register.

Resets
======

The three resets are active low. You may assert them at any time, asynchronously, and release
them at any time, because each is released inside the block through a two-flop synchronizer in
every domain that it reaches. No port accepts a transfer while the logic behind it is in reset.

At power-up, release ``rst_cfg_n`` before or together with ``rst_core_n``, and ``rst_phy_n``
once the PHY's read clocks run. Assert ``rst_core_n`` together with the reset of the AXI master's
port, since requests in flight across a core reset are never answered.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What you see
   * - ``rst_core_n``
     - Every ``clk_core`` register restarts, and held requests, data and responses are dropped.
       Within three edges the PHY pins show a deselect with ``phy_cke`` low, and a write burst in
       progress is cut off with every byte masked. The camera stream is lost while the reset is
       low. The lane write sides are held too. After release the AXI ports accept requests from
       the third cycle, and the requests wait until initialization and training are done. The
       device keeps its data across a core reset only if ``rst_core_n`` is low for less than
       about 2.6 us (one refresh interval less the warm start sequence).
   * - ``rst_phy_n``
     - Only the lane read paths are reset. No READ or MRR is issued, and reads in flight complete
       on R with SLVERR. Writes and refresh go on, so the PHY's command and write path must keep
       forwarding while ``rst_phy_n`` is low. After the last lane is released, training runs
       again before the next READ. If you reset the PHY's command path, assert ``rst_core_n``
       too, because a lost REFpb would put the device's refresh counter out of step with the
       block.
   * - ``rst_cfg_n``
     - The register file returns to its reset values, all at one ``clk_cfg`` edge, the third or
       fourth after the assertion, and an AXI4-Lite transfer in flight is dropped. The AXI4-Lite
       port accepts transfers again from the fifth ``clk_cfg`` edge after the release. The core
       keeps the device timing it holds. ``STATUS.warm_start`` is cleared, so the next core reset
       is a cold start with the device RESET, and the DRAM contents are lost then. AXI4 traffic
       continues.

In ``test_mode`` the reset synchronizers pass their inputs straight through.

Pins
====

Every signal pin sits on the die edge, centred on a track of the block's grid for Metal2 to
Metal5, which runs 0.48 um across and 0.42 um up from the block's origin. The kit's default
tracks differ, so give your top the same grid and place the block with its origin on a multiple
of 0.48 um in x and of 0.42 um in y. The outline is a whole number of both pitches (4,305 × 0.48
um by 3,807 × 0.42 um), so a mirrored block stays on the grid too. Placed so at a top of its own,
``make handoff`` routes a wire from the top's edge to each of the 884 signal pins with no
violation.

The table is generated from the abstract LEF by
``make handoff`` (``scripts/pin_table.py``), so it follows the layout of the run that built the
views. Since run ``full3`` each lane's 16 data pins, its valid and its ``rd_clkN`` sit together
on the south edge, in lane order.

.. include:: integration_pins.rst

Supply
======

The block's supply pins are its TopMetal1 straps, 27 for ``VDD`` and 27 for ``VSS``, each 3 um
wide. They run north to south across the whole core, from about 11 um to about 1,588 um above the
south die edge, at a pitch of 75.6 um for each net with ``VDD`` and ``VSS`` alternating. The first
``VSS`` strap is centred 28.98 um and the first ``VDD`` strap 66.78 um from the west die edge.
Run your TopMetal2 straps east to west over the block and drop TopVia2 arrays onto the TopMetal1
straps where they cross. The abstract LEF blocks Metal1 to TopMetal1 over the whole outline, so
nothing else of yours may enter the block below TopMetal2. With OpenROAD a macro grid over the
block with only ``add_pdn_connect -layers {TopMetal2 TopMetal1}`` does it. ``make handoff`` tries
this on the abstract at a top of its own, with 5 um TopMetal2 straps at a 100 um pitch, and every
one of the 27 straps of each net received its TopVia2 arrays (432 for each net).

The static drop of the two levels adds. The chip's limit is 3% per rail from its supply to every
cell, and the block uses this share of it:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block, from its TopMetal1 straps
     - Left for the chip, down to the straps
     - Limit
   * - ``VDD``
     - 0.11% (1.37 mV)
     - 2.89%
     - 3%
   * - ``VSS``
     - 0.11% (1.30 mV)
     - 2.89%
     - 3%

The block's figures come from the sign-off run of ``full5``, at 146 mW (typical corner, with the
activity of the sustained workload), with every TopMetal1 strap fed along its whole length. Your
share therefore also covers your TopVia2 arrays and the TopMetal1 between your feed points. The
block draws about 122 mA, or about 4.5 mA for each strap.

The block's own decoupling, for your supply design:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Source
     - Capacitance
     - Basis
   * - decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``)
     - 1.0 nF
     - placed by ``flow/decap.tcl`` in runs ``full8`` and ``full9`` (release 1.1), 35.5 and 17.9 fF a cell from ngspice at the
       typical corner
   * - signal and clock nets, wire and pins
     - 1.58 nF
     - extraction of run ``full8`` before the post-route stage, typical corner (full9 routed the same). A net that does not
       switch in a cycle holds its charge against one rail through its driver, so most of this
       acts as decoupling in any one cycle.
   * - SRAMs
     - not known
     - the kit's views give no supply capacitance

At 146 mW the block draws 0.89 nC a core cycle, about half of it (0.44 nC) in the clock network
just after the rising edge of ``clk_core``. Its own 2 to 2.5 nF would give that edge charge a
drop of about 0.2 V if nothing else supplied it, so the edge current must come from your grid,
your decap near the block and the package. No dynamic drop was analysed for the block, so size
your decap and grid for that current with your own analysis.

Views
=====

``make handoff`` builds every view into ``build/handoff/`` from one routed database and the
sign-off run's parasitics, and ``make signoff`` builds them as part of the sign-off. Each view
says in its first line that it is generated and by what. The sign-off run compares the committed
copies with the ones just built, so the committed copies belong to the layout that was signed
off.

The views under ``views/eco1/`` belong to release 1.2 and are used only when that release is
built at its own commit (flow user guide, *ECO 1*).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents and use
   * - ``alstonite_dmc.gds``
     - the routed block with the six kit SRAMs merged, top cell ``alstonite_dmc``. It contains
       the SRAMs' cells under the kit's own names, so keep one copy of each when you merge.
   * - ``alstonite_dmc.lef``
     - abstract: outline, every signal pin with its layer, ``VDD`` and ``VSS`` as the TopMetal1
       straps, and obstructions on Metal1 to TopMetal1 over the whole outline. Read it after the
       kit's technology LEF. Each pin carries the gate area behind it (inputs) or its driver's
       diffusion area (outputs), so your antenna check sees the block's side of every net. The
       metal of the block's own wiring behind the pins is not included.
   * - ``alstonite_dmc_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - timing models, cell ``alstonite_dmc``, one per corner. Each was written in a session with
       only its own corner loaded, from the SDC below, so no driving cell is folded into the arcs
       and the fast model has the fast clock-to-output. Every port's arcs refer to the clock of
       its interface, and those of ``scan_en``, ``test_mode`` and the resets to every clock that
       they reach.
       The models contain no derate, so apply your own on-chip variation to them. ``VDD`` and
       ``VSS`` appear in them as pins without arcs, and the area they give is the summed area of
       the block's cells, not the die area.
   * - ``alstonite_dmc.v``, ``alstonite_dmc_<corner>.spef``
     - the final netlist without fill cells, with its scan chains stitched, and the parasitics
       of each corner for flat timing at the top. The SPEF names match the netlist.
   * - ``alstonite_dmc.sdc``
     - the block's view of the chip: the six clocks with their periods and relation, each lane's
       budget against its ``rd_clkN``, the crossing and reset bounds with their reasons, and the
       port budgets by interface. Read it with the models or with the netlist and SPEFs, and take
       its clock definitions and exceptions into your own constraints.
   * - ``alstonite_dmc_gray_report.txt``
     - path delay and bit-to-bit spread of each of the eight Gray pointer buses at the slow and
       fast corners, against 5.5 ns and 1.0 ns

To build the views from another run, point ``make handoff`` at its database and SPEFs with
``HANDOFF_ODB``, ``HANDOFF_SPEF_SLOW``, ``HANDOFF_SPEF_TYP`` and ``HANDOFF_SPEF_FAST``.
``make handoff-update`` then copies them over the committed ones.

``make handoff`` checks the views and reads the LEF, each model and the SDC back at a top of
their own. It times every port with ideal clocks, then the lanes again with their clocks
propagated. The views of run ``full5`` meet every budget:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst slack against the SDC (ns)
     - slow
     - typical
     - fast
   * - setup, ideal clocks
     - 1.081
     - 2.076
     - 2.591
   * - hold, ideal clocks
     - 0.433
     - 0.251
     - 0.149
   * - lanes from their pins, setup
     - 1.763
     - 2.908
     - 3.505
   * - lanes from their pins, hold
     - 0.831
     - 0.707
     - 0.643

The model's clock-to-output at the smallest load (the larger of rise and fall) shows the three
corners apart:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock-to-output (ns)
     - slow
     - typical
     - fast
   * - ``axi_rvalid`` on ``clk_core``
     - 2.314
     - 1.486
     - 1.018
   * - ``phy_cs_n`` on ``clk_core``
     - 1.882
     - 1.241
     - 0.876
   * - ``cfg_rvalid`` on ``clk_cfg``
     - 2.184
     - 1.373
     - 0.930
   * - all 360 outputs with an arc
     - 1.824 to 3.944
     - 1.150 to 2.483
     - 0.734 to 1.669

Crossings and latency
=====================

Each lane crosses into ``clk_core`` only through its own buffer. The SDC bounds every path
between a ``rd_clkN`` and ``clk_core`` by 5.5 ns with ``set_max_delay -ignore_clock_latency``
and removes hold on them, and you must keep these bounds if you time the netlist flat. Do not
replace them with clock groups. Inside each lane, delay cells keep the entry paths to the merge
register later than the Gray pointer step at its first synchronizer stage, which the block's own
check measures on the routed database (specification, *Read capture and merge*). No constraint
states this relation, so flat timing does not check it.

The Gray-bus report of run ``full5`` (sign-off SPEFs, ``views/alstonite_dmc_gray_report.txt``)
gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Gray pointer buses, worst of eight
     - Slow
     - Fast
     - Limit
   * - path delay
     - 0.459 ns
     - 0.189 ns
     - 5.5 ns
   * - bit-to-bit spread
     - 0.067 ns
     - 0.026 ns
     - 1.0 ns

The read latency from a lane's pins to the read buffer, counted by ``make lane-latency`` on the
database of run ``full5``, is 9 ``clk_core`` cycles on every lane and 10 when a synchronizer
resolves one edge late, against the limit of 10. Training adds the PHY's own delay and sets one
pop time for all four lanes.

What the block expects of the PHY
=================================

* The command path captures ``phy_cke``, ``phy_cs_n`` and ``phy_ca`` on the rising edge of
  ``clk_core`` and drives CA0 to CA9 on the rising and then the falling edge of the DRAM clock
  as ``phy_ca[9:0]`` and ``phy_ca[19:10]``. It runs the DRAM clock in step with ``clk_core``.
* The write path takes the beats of a WRITE issued on the pins in cycle P in cycles P+3 to P+6
  (``phy_wvalid``) and places them on DQ and DM with the device's write latency of WL = 1.
  ``phy_wmask`` bit b high masks byte b.
* The read path returns each byte lane on its own ``rd_clkN``, 16 bits a cycle (byte N on
  ``[7:0]``, byte N+4 on ``[15:8]``), four valid cycles a burst. Its delay from the command on the
  pins to the first beat may be anything up to 31 cycles, must stay within one cycle of the
  trained value, and the four lanes must be within two cycles of each other.
* The PHY returns the MR32 calibration burst on all four lanes like a READ. Training uses only
  the time of its arrival.
* ``rd_clkN`` keeps running while ``laneN_valid`` is low, and is running whenever ``rst_phy_n``
  is released.
* The PHY does its own DQ and DQS calibration. The block issues ZQ calibration only once, during
  the cold start.
