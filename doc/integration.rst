=================================
Alstonite-DMC integration notes
=================================

``alstonite_dmc`` is a hard block of 2,066.40 × 1,598.94 um (core 2,046.24 × 1,576.26 um),
hardened flat in IHP SG13G2 with signals on Metal2 to TopMetal1 and its supply on TopMetal1
straps. This note covers what you
need at the chip top. The ports and their behaviour are in the interface specification, and the
design itself in the specification.

Hand-off views
==============

The Makefile builds every view from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the routed block with fill, for the chip's merge and sign-off
   * - abstract LEF
     - outline, pins with their layers, and routing blockages on Metal1 to TopMetal1. TopMetal2
       carries no obstruction.
   * - Liberty
     - one timing model per corner (slow 1.08 V 125 C, fast), each written in a run of its own,
       with the six clocks as clock pins and every port's timing against its own clock
   * - netlist
     - the final Verilog netlist with scan chains stitched
   * - SPEF
     - extracted parasitics per corner, for flat timing at the top
   * - SDC
     - one per mode (``func``, ``shift``), with the lane-clock definitions and the block's
       exceptions, each with its written reason
   * - Gray-bus report
     - each of the eight Gray pointer buses with its path delay and bit-to-bit spread at both
       corners, from the routed database, against 5.5 ns and 1.0 ns

Figures that rest on an abstract or typical-only SRAM model are marked as estimates in the run
records.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - What the block needs
   * - ``clk_core``
     - 7.2727 ns
     - from the chip clock unit, the reference clock
   * - ``clk_cfg``
     - 14.5454 ns
     - from the same clock unit, divided by two, rising edges aligned with ``clk_core``. Paths
       between the two are timed, so define ``clk_cfg`` at the top as a generated clock of
       ``clk_core`` (or with the same source and latency), never as an asynchronous group.
   * - ``rd_clk0`` to ``rd_clk3``
     - 7.2727 ns
     - from the PHY, one per byte lane, each asynchronous to ``clk_core`` and to the others

The block's own trees keep every ``clk_core`` and ``clk_cfg`` sink within 2.7 ns of the clock
pin, and all sinks of both clocks within 0.7 ns of each other. ``clk_cfg`` is delayed at its
root so that its sinks lie inside the range of ``clk_core``'s sinks. Balance the two clocks at
the top to within the skew that your top-level paths to ``axi_*`` and ``cfg_*`` allow. Every
other budget counts from the mean clock arrival at the block's registers, as the Liberty models
show. Each ``rd_clkN`` reaches its sinks within 1.0 ns with at most 0.5 ns of skew, and its lane
budget counts from the clock pin. Route each ``rd_clkN`` with its own lane's data from the PHY.

The SDC defines ``rd_clk0`` to ``rd_clk3`` as four clocks of 7.2727 ns. Their crossings to
``clk_core`` are constrained by ``set_max_delay`` of 5.5 ns ignoring clock latency, with
``set_false_path -hold``, on the Gray pointer buses and on the lane data they qualify. Do not add
a clock group between ``clk_core`` and ``clk_cfg``. In ``shift`` mode all six clock ports are
driven from the 25 MHz test clock.

Resets
======

The three resets are active low, may be asserted asynchronously, and are released inside the
block through two-flop synchronizers, so you may release them at any time.

* Release ``rst_cfg_n`` before or together with ``rst_core_n`` at power-up. A configuration reset
  clears ``STATUS.warm_start``, so the next core reset runs the cold start with the device RESET
  and the DRAM contents are lost.
* Assert ``rst_core_n`` together with the reset of the AXI master's port. Requests in flight
  across a core reset are never answered.
* A core reset keeps the DRAM contents (warm start) only if ``rst_core_n`` is low for less than
  about 2.7 us, one refresh interval less the restart sequence.
* ``rst_phy_n`` resets only the lane read paths. The PHY's command and write path must keep
  forwarding commands while ``rst_phy_n`` is low, because refresh and writes go on. If the chip
  resets the PHY's command path, assert ``rst_core_n`` too, since a dropped REFpb would put the
  device's refresh counter out of step with the block's pointer.
* A core reset clears the camera stages, so the camera stream is interrupted while
  ``rst_core_n`` is low.
* In ``test_mode`` the reset synchronizers pass their inputs straight through.

Power
=====

The block's supply pins are its TopMetal1 straps, running north-south across the whole core.
Connect them from TopMetal2 straps running east-west over the block. TopMetal2 is left free over
the whole block. The block meets a static drop of at most 3% per rail measured from its TopMetal1
straps. The chip's own drop to those straps adds to it, so share the chip's IR limit between the
top grid and the block accordingly.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Ports
     - Placement
   * - north
     - ``axi_*``, ``cfg_*``, ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``,
       ``rst_phy_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - all in the central gap of 813 um between the two request SRAMs' halos (about 627 to
       1,440 um from the west die edge), ``cfg_*`` at its east end, Metal2
   * - south
     - ``phy_*``, ``lane0_*`` to ``lane3_*``, ``rd_clk0`` to ``rd_clk3``
     - ``phy_*`` command pins on the west flank and write-data pins on the east flank, lanes and
       their clocks in the centre, Metal2
   * - west
     - ``cam_in_data``, ``cam_in_valid``
     - in the band between the write buffer and the request SRAMs, about 1,290 to 1,445 um from
       the south die edge, Metal3
   * - east
     - ``cam_out_data``, ``cam_out_valid``
     - in the same band, Metal3

Port budgets, outside the block, are 2.9 ns for ``axi_*``, 8.0 ns for ``cfg_*``, 3.3 ns for the
``phy_*`` outputs and 3.6 ns for ``cam_*``, each against its clock. The lane inputs arrive 0.6 to
2.6 ns after their ``rd_clkN`` at the pins. The camera stream takes exactly two ``clk_core``
cycles from the west pins to the east pins.

What the block expects of the PHY
=================================

* The command path captures ``phy_cke``, ``phy_cs_n`` and ``phy_ca`` on the rising edge of
  ``clk_core``, with 3.3 ns of output delay allowed, and drives CA0 to CA9 on the rising and then
  the falling edge of the DRAM clock as ``phy_ca[9:0]`` and ``phy_ca[19:10]``. It runs the DRAM
  clock in step with ``clk_core``.
* The write path takes the beats of a WRITE issued on the pins in cycle P in cycles P+3 to P+6
  (``phy_wvalid``), and places them on DQ and DM with the device's write latency of WL = 1.
  ``phy_wmask`` bit b high masks byte b.
* The read path returns each byte lane on its own ``rd_clkN``, 16 bits a cycle (byte N on
  ``[7:0]``, byte N+4 on ``[15:8]``), four valid cycles per burst, launched on the rising edge of
  ``rd_clkN``, 0.6 to 2.6 ns before the pins. Its delay from the command on the pins to the first
  beat may be anything up to 31 cycles, must be constant to within one cycle after training, and
  the four lanes must be within two cycles of each other.
* The PHY returns the MR32 calibration burst on all four lanes like a READ. Training uses only
  the time of its arrival.
* ``rd_clkN`` keeps running while ``laneN_valid`` is low, and is running whenever ``rst_phy_n``
  is released.
* The PHY does its own DQ and DQS calibration. The block issues ZQ calibration only once, during
  the cold start.
