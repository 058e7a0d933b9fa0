===========================
Alstonite-DMC interface
===========================

This document specifies what you can see at the ports and registers of ``alstonite_dmc``,
fully enough to verify the block from it. Every output is driven straight from a register,
except ``cfg_bresp`` and ``cfg_rresp``, which are tied to OKAY. A cycle is a ``clk_core`` cycle
unless a port table names another clock. Where this document gives an order as free, a testbench
must accept every order allowed.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock, 137.5 MHz
   * - ``clk_cfg``
     - in
     - 1
     - register-file clock, 68.75 MHz, 1:2 with ``clk_core``, rising edges aligned
   * - ``rd_clk0`` to ``rd_clk3``
     - in
     - 1
     - lane read clocks from the PHY, 137.5 MHz, of unknown phase, asynchronous to ``clk_core``
       and to each other
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``rst_cfg_n``
     - in
     - 1
     - configuration reset, active low, asynchronous assertion
   * - ``rst_phy_n``
     - in
     - 1
     - reset of the lane read paths, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode, bypasses the reset synchronizers and enables the clock gates, 0 in functional
       mode
   * - ``scan_in[12:0]``
     - in
     - 13
     - scan chain inputs (0 to 7 ``clk_core``, 8 ``clk_cfg``, 9 to 12 ``rd_clk0`` to ``rd_clk3``)
   * - ``scan_out[12:0]``
     - out
     - 13
     - scan chain outputs, 0 in the RTL, stitched after synthesis

AXI4 host port
==============

The host port runs on ``clk_core`` and follows AXI4 with 64-bit data, 32-bit addresses and 6-bit
IDs. Lock, cache, protection, region and user signals are not ported, so exclusive accesses are
not supported and must not be routed to this port.

.. list-table:: Write address (AW)
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_awid``
     - in
     - 6
     - write ID
   * - ``axi_awaddr``
     - in
     - 32
     - byte address of the first beat, ``[2:0]`` taken as 0, ``[31:28]`` ignored
   * - ``axi_awlen``
     - in
     - 8
     - beats less one, up to 255
   * - ``axi_awsize``
     - in
     - 3
     - must be 3 (8 bytes)
   * - ``axi_awburst``
     - in
     - 2
     - must be INCR (1)
   * - ``axi_awqos``
     - in
     - 4
     - ``[3]`` critical, ``[2:0]`` deadline register select
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - handshake

.. list-table:: Write data (W)
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_wdata``
     - in
     - 64
     - write data
   * - ``axi_wstrb``
     - in
     - 8
     - byte strobes, every strobe is honoured
   * - ``axi_wlast``
     - in
     - 1
     - last beat of the burst, not checked
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - handshake

.. list-table:: Write response (B)
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_bid``
     - out
     - 6
     - ID of the write answered
   * - ``axi_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - handshake

.. list-table:: Read address (AR)
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_arid``
     - in
     - 6
     - read ID
   * - ``axi_araddr``
     - in
     - 32
     - byte address of the first beat, ``[2:0]`` taken as 0, ``[31:28]`` ignored
   * - ``axi_arlen``
     - in
     - 8
     - beats less one, up to 255
   * - ``axi_arsize``
     - in
     - 3
     - must be 3 (8 bytes)
   * - ``axi_arburst``
     - in
     - 2
     - must be INCR (1)
   * - ``axi_arqos``
     - in
     - 4
     - ``[3]`` critical, ``[2:0]`` deadline register select
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - handshake

.. list-table:: Read data (R)
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_rid``
     - out
     - 6
     - ID of the read
   * - ``axi_rdata``
     - out
     - 64
     - read data, 0 on an error beat
   * - ``axi_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2), per beat
   * - ``axi_rlast``
     - out
     - 1
     - last beat of the burst
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - handshake

Requests
--------

A request is cut into 32-byte units at unit boundaries (address bits ``[4:0]``). A burst never
crosses 4 KB, so it has at most 65 units. Beats outside the request in its first and last unit
are neither read on R nor written. A read returns exactly ``arlen + 1`` beats.

A request with ``axsize`` other than 3 or ``axburst`` other than INCR is accepted and answered
with SLVERR and does not reach the device. A read returns all its beats with SLVERR and zero
data, in its place in its ID's read order. A write consumes all its W beats and returns SLVERR
on B in its place in its ID's write order.

Each of AR, AW and W has a two-entry skid buffer, and its ready is high while the skid buffer
has room, so up to two requests or beats are taken before the conditions below are checked.

* A read request leaves the AR skid buffer when the chopper is free, the read buffer has a free
  slot for every unit of the request, and either the ID already has reads outstanding or one of
  the 16 read contexts is free. At most 16 IDs can have reads outstanding at once.
* A write request leaves the AW skid buffer when the B table (32 entries) has a free entry and
  fewer than two bursts are queued behind the burst at the head of W, so up to five AW handshakes
  can come before the first W beat. AW never waits for anything else, in particular not for a
  ring.
* W data is taken in AW order. Up to two beats can wait in the W skid buffer before their AW
  has arrived. A beat stays in the skid buffer while its unit has no write-buffer slot, while the
  unit's last beat needs a mask entry and none is free, while the previous unit still waits to
  enter its ring, or while the write buffer's port is taken by a PHY read.

The number of beats of a write comes from ``axi_awlen``, and ``axi_wlast`` is not checked.

Critical requests
-----------------

``axqos[3]`` = 1 marks a request critical, and ``axqos[2:0]`` selects ``DEADLINE0`` to
``DEADLINE7``. A critical unit's column command is issued within its deadline, counted in
``clk_core`` cycles from its entry into the tracker, under the conditions and bound of the
specification's section on the critical worst-case bound. A critical column command issued with
negative slack increments ``STAT_MISS``. The deadline does not cover the time before a unit enters
the tracker. In particular a write's W data follows the data of every burst accepted on AW before
it, whatever their ID and class, and that wait comes on top of the deadline.

AXI4-Lite configuration port
============================

The configuration port runs on ``clk_cfg`` and follows AXI4-Lite with 32-bit data. Address bits
``[7:2]`` are decoded and ``[31:8]`` and ``[1:0]`` are ignored. Every response is OKAY. A read of
an unmapped address returns 0. A write to a read-only or unmapped address is ignored. Write
strobes are honoured per byte. ``cfg_awprot`` and ``cfg_arprot`` are ignored. A write is
performed once both its AW and its W have arrived and the response of any earlier write has been
taken, and its BVALID rises at the ``clk_cfg`` edge at which its register loads. A configuration
reset clears every ready and valid output of the port at once (see *Resets at the ports*).

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_awaddr``, ``cfg_awprot``
     - in
     - 32, 3
     - write address
   * - ``cfg_awvalid``, ``cfg_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``cfg_wdata``, ``cfg_wstrb``
     - in
     - 32, 4
     - write data and strobes
   * - ``cfg_wvalid``, ``cfg_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``cfg_bresp``
     - out
     - 2
     - always OKAY
   * - ``cfg_bvalid``, ``cfg_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``cfg_araddr``, ``cfg_arprot``
     - in
     - 32, 3
     - read address
   * - ``cfg_arvalid``, ``cfg_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``cfg_rdata``, ``cfg_rresp``
     - out
     - 32, 2
     - read data, always OKAY
   * - ``cfg_rvalid``, ``cfg_rready``
     - out, in
     - 1, 1
     - read data handshake

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``CTRL``
     - RW
     - ``[0]`` RETRAIN (0): a write of 1 stops new reads, waits for the reads in flight and
       their fill notices, starts training again and clears
       ``STATUS.lane_underflow``. A READ can still reach the PHY pins up to 5 ``clk_core`` cycles
       after the ``clk_cfg`` edge at which the write's BVALID rises, and it returns its data with
       OKAY. With AW and W in the same cycle and BREADY high, that edge follows the W handshake
       by one ``clk_cfg`` cycle, so the READ comes at most 7 cycles after the W handshake. Later
       reads wait for the training. A write of 1 while training runs is held until that training
       is done and then starts another. The bit reads 1 until ``train_done`` has fallen after the
       write and then clears itself. A write of 0 has no effect.
   * - 0x04
     - ``STATUS``
     - RO
     - ``[0]`` init_done, ``[1]`` train_done, ``[2]`` phy_in_reset, ``[3]`` update_pending
       (a requested or running update), ``[4]`` lane_underflow (see *PHY read lanes*),
       ``[13:8]`` trained_latency, ``[16]``
       warm_start (set when ``init_done`` rises, cleared only by ``rst_cfg_n``). All 0 after
       reset.
   * - 0x10
     - ``TIMING0``
     - RW
     - ``[4:0]`` t_rcd (3), ``[9:5]`` t_rp (3), ``[14:10]`` t_ras (6), ``[19:15]`` t_rrd (2),
       ``[24:20]`` t_faw (7). t_ras must be at least t_rcd + 2, because with less an urgent
       unit whose row has just opened can lose it to a best-effort PRE before its wait is
       registered, again after each ACT.
   * - 0x14
     - ``TIMING1``
     - RW
     - ``[4:0]`` t_wr (3), ``[9:5]`` t_wtr (2), ``[14:10]`` t_rtp (2), ``[19:15]`` rl (3),
       ``[24:20]`` wl (1)
   * - 0x18
     - ``TIMING2``
     - RW
     - ``[4:0]`` t_rfcpb (9), ``[9:5]`` t_rfcab (18)
   * - 0x1C
     - ``UPDATE``
     - RW
     - ``[0]`` a write of 1 requests a timing update, and a write of 1 while one is pending
       queues one more; reads 1 while an update is requested or running
   * - 0x20
     - ``REFRESH``
     - RW
     - ``[15:0]`` t_refi (536), ``[27:16]`` ref_window (25)
   * - 0x24
     - ``URGENT``
     - RW
     - ``[11:0]`` urgency threshold (16)
   * - 0x40 to 0x5C
     - ``DEADLINE0`` to ``DEADLINE7``
     - RW
     - ``[11:0]`` deadline in cycles (40, 60, 80, 120, 160, 240, 320, 480)
   * - 0x60
     - ``STAT_REFRESH``
     - RO
     - ``[15:0]`` REFpb and REFab commands issued, wrapping (0 after a core reset, kept across
       a configuration reset)
   * - 0x64
     - ``STAT_FORCED``
     - RO
     - ``[15:0]`` forced refreshes, wrapping (0 after a core reset, kept across a configuration
       reset)
   * - 0x68
     - ``STAT_MISS``
     - RO
     - ``[15:0]`` critical column commands issued with negative slack, wrapping (0 after a core
       reset, kept across a configuration reset)

Offset 0x08 and every offset not listed are unmapped. Bits outside the listed fields read 0, and
writes to them are ignored. ``TIMING0`` to ``TIMING2`` hold what
software wrote. The core copies them when it leaves a core reset and after an update, and at no
other time: write 1 to ``UPDATE``, then poll until it reads 0. ``REFRESH``, ``URGENT`` and the
deadlines act without an update. A new ``t_refi`` is taken at the next refresh tick, and a new
deadline applies to units that enter the tracker afterwards. A write that changes ``URGENT``
(``ref_window``) makes every critical unit in the tracker urgent (due) at once, and units that
enter afterwards use the new value. A unit becomes urgent when the cycles left to its deadline
reach ``URGENT``, and due when they reach ``ref_window``, either up to one cycle early.
``STATUS.trained_latency`` is the common pop time in cycles from a READ on the PHY pins, at most
36. A read of a register sees core status at most two ``clk_cfg`` cycles old.

PHY command and write side
==========================

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``phy_cke``
     - out
     - 1
     - clock enable to the device
   * - ``phy_cs_n``
     - out
     - 1
     - chip select, low for a command
   * - ``phy_ca``
     - out
     - 20
     - ``[9:0]`` CA0 to CA9 for the rising edge, ``[19:10]`` CA0 to CA9 for the falling edge
   * - ``phy_wdata``
     - out
     - 64
     - one 64-bit beat of write data per cycle
   * - ``phy_wmask``
     - out
     - 8
     - bit b = 1 masks byte b (not written)
   * - ``phy_wvalid``
     - out
     - 1
     - a write beat is on ``phy_wdata`` and ``phy_wmask``

All these outputs are registered on ``clk_core`` and change only on its rising edge. A deselect
is ``phy_cs_n`` high with ``phy_ca`` 0. Between commands the block drives deselect. The registers
take the core reset synchronously, through two flops of their own, so a command is never cut in
half.

Command encoding
----------------

H is 1 and L is 0. R is the row, BA the bank, C the column, MA the mode-register address and OP
its operand. AP is always 0 (no auto-precharge) and AB is 1 for all banks.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Command
     - Rising edge, CA0 to CA9
     - Falling edge, CA0 to CA9
   * - MRW
     - L L L L MA0 MA1 MA2 MA3 MA4 MA5
     - MA6 MA7 OP0 OP1 OP2 OP3 OP4 OP5 OP6 OP7
   * - MRR
     - L L L H MA0 MA1 MA2 MA3 MA4 MA5
     - MA6 MA7 L L L L L L L L
   * - REFpb
     - L L H L L L L L L L
     - L L L L L L L L L L
   * - REFab
     - L L H H L L L L L L
     - L L L L L L L L L L
   * - ACT
     - L H R8 R9 R10 R11 R12 BA0 BA1 BA2
     - R0 R1 R2 R3 R4 R5 R6 R7 R13 L
   * - WRITE
     - H L L L L C1 C2 BA0 BA1 BA2
     - AP C3 C4 C5 C6 C7 C8 C9 C10 C11
   * - READ
     - H L H L L C1 C2 BA0 BA1 BA2
     - AP C3 C4 C5 C6 C7 C8 C9 C10 C11
   * - PRE
     - H H L H AB L L BA0 BA1 BA2
     - L L L L L L L L L L
   * - PREab
     - H H L H H L L L L L
     - L L L L L L L L L L

C1, C2 and C9 to C11 are 0, and C3 to C8 are the unit's column, address bits ``[10:5]``. The
block issues MRW only during initialization and MRR only for training (MA 32). A REFpb always
refreshes the bank that the device's own counter names. The block keeps its refresh pointer equal
to that counter, which only REFab resets.

Write data timing
-----------------

For a WRITE on the pins in cycle P, ``phy_wvalid`` is high in cycles P+3 to P+6, with beats 0 to
3 of the unit on ``phy_wdata`` and ``phy_wmask``. Beat k holds bytes 8k to 8k+7 of the unit,
which is AXI beat k of the unit, with byte 0 in bits ``[7:0]``. A full unit has ``phy_wmask`` 0.
In every cycle without a write beat, and in reset, ``phy_wvalid`` is 0 and ``phy_wmask`` all ones.
WRITE commands are at least four cycles apart, so two bursts of write data never overlap.

PHY read lanes
==============

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``laneN_data``, N = 0 to 3
     - in
     - 16
     - ``[7:0]`` byte N and ``[15:8]`` byte N+4 of one 64-bit beat
   * - ``laneN_valid``
     - in
     - 1
     - a beat is on ``laneN_data``

Each lane is launched on the rising edge of its own ``rd_clkN`` and arrives 0.6 to 2.6 ns after
that clock at the pins. A burst is four consecutive cycles of ``laneN_valid`` carrying beats 0 to
3. The burst of a READ or MRR arrives RL, plus the PHY's own delay, plus the lane's phase, after
the command on the pins, and the four lanes may be up to two cycles apart. The PHY's delay and the
lane offsets must stay within one cycle of what training saw. The lanes have no ready, and
``laneN_valid`` is ignored while the lane's write side is in reset.

A beat reaches the read buffer at most 9 cycles after it was launched on the earliest lane, or
10 if training saw a synchronizer resolve one edge late, and all four lanes of one beat are
written in the same cycle.

The first R beat of a read that has nothing ahead of it on R comes L\ :sub:`t` + 15 cycles after
its READ on the PHY pins, where L\ :sub:`t` is ``STATUS.trained_latency``, or L\ :sub:`t` + 16
cycles if another READ is on the pins 7 or 9 cycles after it. That READ's data then takes the read
buffer in the cycle in which the first read's data would be read out. The figure includes three
cycles for which the block holds each unit in the read buffer until any overrun of its beats has
been found.

Each lane buffer holds eight beats. A lane that sends beats that no READ or MRR asked for, or that
moves early by more than that one cycle while reads stream, can overrun its buffer. The block
then returns SLVERR for every read in flight, sets ``STATUS.lane_underflow``, drains the
lanes and trains them again by itself, and holds new reads until training is done. The first read
after that training returns exact data at the trained latency.

No R beat returns OKAY with data that was overwritten in its lane buffer before its pop. A lane
fault in the cycle in which a unit's second row is written, or in the three cycles after it,
before the unit's fill notice leaves, returns SLVERR on every beat of that unit.

``STATUS.lane_underflow`` is set when a lane is empty at a pop or its buffer is overrun while
reads are allowed, and ``CTRL.RETRAIN`` clears it. This includes an overrun that is found while a
retraining waits for the last reads in flight and their fill notices.

Beats that no READ asked for are taken as data until the buffer overruns, because no pointer
check can tell them from a burst, so a read that completes before the overrun can return those
beats with OKAY. An overrun during training, or a lane that is empty at a pop of the calibration
burst, only restarts the training and does not set ``STATUS.lane_underflow``.

Camera stream
=============

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``cam_in_data``, ``cam_in_valid``
     - in
     - 128, 1
     - stream from the vision block, west edge
   * - ``cam_out_data``, ``cam_out_valid``
     - out
     - 128, 1
     - the same stream two ``clk_core`` cycles later, east edge

The stream passes with a latency of exactly two cycles and no flow control. While the core is in
reset ``cam_out_valid`` is 0. ``cam_out_data`` keeps the last word that was valid until the next valid word
arrives, because each data stage loads only with the valid it carries. It is undefined until the
first valid word after power-up. A core reset may let the word that was in the pipe reach
``cam_out_data`` at the first edge, and from then on the output holds until the next valid word
after the reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Meeting point
     - Outcome
   * - two units at one address in the tracker
     - They are issued in the order in which they entered the tracker, whatever their
       directions, classes and IDs. A read sees every write that entered before it and no write
       that entered after it, except while it waits for training (see training and reads). The
       order in which units of different requests enter the tracker is free, except as the rows
       below state.
   * - a read and a write to one address before the write's B
     - The order is free: the read may return the old or the new data, or for a burst that
       spans several units, a mix per unit. If both are in the tracker at the same time, the
       rule above decides. A read whose AR handshake comes after the write's B handshake always
       sees the write, because B follows the WRITE command of the write's last unit.
   * - two writes of different IDs to one address
     - The order is free until both are in the tracker. After both B responses the later
       content is that of whichever was issued last.
   * - two writes of one ID
     - Their units reach the device in AW order, so the later write wins at every address they
       share.
   * - R order
     - One ID's reads return in AR order, each burst's beats in address order. Reads of
       different IDs are returned in any order and interleave at unit boundaries (four beats),
       round robin between the IDs whose next unit is ready.
   * - B order
     - One ID's writes are answered in AW order. Writes of different IDs are answered in any
       order.
   * - critical and best-effort writes of one ID
     - The first unit of a burst chooses its ring for the whole burst. A critical write of an ID
       that still has best-effort write units queued joins the best-effort ring and keeps its
       deadline once in the tracker. A best-effort write always uses the best-effort ring. While
       its ID has critical write units queued, it waits at the best-effort head until every
       critical write unit queued before it, of any ID, has entered the tracker. An ID's write
       units enter the tracker in AW order.
   * - critical and best-effort rings
     - The tracker takes critical heads first and best-effort heads only while more than 8 of
       its 24 entries are free. Reads take at most 15 entries and best-effort reads at most 7,
       so a read head waits while the tracker holds that many reads, and the heads of the other
       direction go on. An aged best-effort head (see aged unit and critical units) stops the
       critical heads until it is taken, which needs 9 free entries. A critical unit never waits
       behind a best-effort unit in its ring. Units of different IDs enter the tracker in any
       order.
   * - critical and best-effort reads of one ID
     - Each class has its own ring, so a critical read may be issued before an earlier
       best-effort read of its ID. R order is still AR order, so the critical read's data waits
       in the read buffer for the earlier read.
   * - read-buffer slots
     - A slot is taken per unit as the request is chopped and is freed once the unit's last
       beats have been read out of the read buffer for R. A request waits in the AR skid buffer
       while fewer slots are free than it has units, and ``drain_rd`` then marks every read unit
       in the tracker urgent so that slots come back.
   * - read contexts
     - An ID takes a context with its first outstanding read and frees it when its last read has
       returned. A request of a new ID waits while all 16 are taken, with ``drain_rd``.
   * - write-buffer slots
     - A slot is taken by the first beat of a unit and freed five cycles after its WRITE has
       left the command register, once the data has been read out. W waits while none is free,
       and ``drain_wr`` marks every write unit in the tracker urgent.
   * - mask entries
     - A unit that does not write all 32 bytes takes one of 16 entries at its last beat, freed
       with its slot. W waits at that beat while none is free, with ``drain_wr``.
   * - B table entries
     - One per write request from AW to B. A request waits in the AW skid buffer while all 32
       are taken, with ``drain_wr``, so that the write units in the tracker go ahead of units
       that are not urgent and entries come back.
   * - refresh and critical units
     - A refresh of a bank is held back while a critical unit for that bank is due, until the
       bank owes eight intervals. A forced refresh then goes ahead of every unit, including
       urgent critical ones, and a refresh once issued always completes.
   * - best-effort units and critical units
     - An urgent critical unit goes ahead of every unit that is not urgent, and so does a
       best-effort unit that an urgent critical unit at its address waits for. A best-effort
       unit also becomes urgent through a drain mark, but only while no urgent critical unit
       can issue, and then it goes after every urgent critical unit.
   * - aged unit and critical units
     - The oldest unit, once it has been the oldest for 512 cycles, is issued ahead of urgent
       critical units. This happens at most once in any 512 cycles, so every unit is issued
       within 512 cycles of becoming the oldest plus the time to serve it. A best-effort unit
       waiting at the head of its ring ages from the cycle it reached the head, which is no
       later than the cycle it became the oldest unit of the block. A write head keeps aging
       through a PHY reset and a training, and a read head ages while reads are allowed.
       Best-effort units take their turns in the order in which they were queued: a read unit
       when its request is cut into units, a write unit when its data is complete. Of the two
       best-effort heads only the one queued first ages, unless it is a read while reads are
       stopped. An aged head enters the tracker ahead of critical units once 9 entries are
       free, and is then issued ahead of urgent critical units as soon as no critical unit that
       entered the tracker before it, and no best-effort unit queued before it, is left. For a
       unit from a ring head the time to serve it is therefore the time to free 9 entries, to
       serve those units and to serve the unit itself.
   * - training and reads
     - No READ or MRR is issued from a PHY reset, a core reset, ``CTRL.RETRAIN`` or a lane fault
       until the lanes have been drained for 48 cycles and trained. Reads wait in the block
       meanwhile. New reads stay outside the tracker, and reads already in it keep their entries
       but hold no bank. They hold at most 15 entries, so at least 9 stay open to writes. Writes
       and refresh continue, except from the end of the drain until the training MRR has
       issued, when only forced refreshes go out. A write to the address of a waiting read does
       not wait for it, only for the writes to that address that entered before it, and the
       read then returns the write's data. Reads already issued when a lane fault or PHY reset
       hits return SLVERR.
   * - timing update and traffic
     - From the write of 1 to ``UPDATE`` the block takes no new unit into the tracker. Units
       already there complete with the old timing, except reads that wait for training. Units
       entering afterwards see the new
       timing. AXI requests are still accepted while buffer space lasts. The update takes effect
       within about 500 cycles.
   * - threshold and deadline writes and traffic
     - A new deadline applies to units that enter the tracker afterwards. A changed ``URGENT`` or
       ``ref_window`` makes every critical unit already in the tracker urgent or due at once.
       A new ``t_refi`` is taken at the next refresh tick.
   * - camera stream and everything else
     - No interaction.

Resets at the ports
===================

While the logic behind a port is in reset, the port accepts nothing: every ready and valid output
of that port is 0 from the assertion, and the PHY command outputs show a deselect. Each reset is
released through a two-flop synchronizer, so a port's ready can rise at the earliest on the third
rising edge of its clock after the reset input rises. The AXI4-Lite port's ready rises on the
fifth ``clk_cfg`` edge, because the register values leave reset through two more flops. A request
presented in the first cycle after release is accepted as soon as ready rises. At power-up, release ``rst_cfg_n`` before or together with ``rst_core_n``,
and ``rst_phy_n`` once the lane read clocks run.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What you see
   * - ``rst_core_n``
     - AXI4 ready and valid outputs 0 and ``cam_out_valid`` 0 from the assertion. Within three
       ``clk_core`` edges a deselect on the PHY pins, ``phy_cke`` 0, ``phy_wvalid`` 0 and
       ``phy_wmask`` all ones, with every command before that whole. Requests in flight are never
       answered and a write burst on the PHY is cut off. After release the core copies
       ``TIMING0`` to ``TIMING2``, runs the warm start, or the cold start if
       ``STATUS.warm_start`` is 0, and trains. The AXI4 port accepts new requests, which are served
       once initialization and training are done. ``STATUS.init_done`` and ``train_done`` show
       the progress.
   * - ``rst_phy_n``
     - No READ or MRR is issued. Reads already issued return SLVERR for their units. AXI4 traffic
       is still accepted, writes and refresh continue, and reads wait. ``STATUS.phy_in_reset`` is
       1. After release the block trains again before the next READ.
   * - ``rst_cfg_n``
     - AWREADY, WREADY, BVALID, ARREADY and RVALID are 0 from the assertion, so no transfer is
       accepted in reset, and a transfer in flight is never answered. ``CTRL``, ``TIMING0`` to
       ``TIMING2``, ``UPDATE``, ``REFRESH``, ``URGENT`` and ``DEADLINE0`` to ``DEADLINE7`` return
       to their reset values, all at one ``clk_cfg`` edge, the third after the assertion (the
       fourth if the assertion meets the setup window of an edge). A write whose AW and W were
       both accepted before the assertion may load its register, whole, before the reset value,
       but is never answered.
       ``STATUS.warm_start`` is cleared, and the next core reset runs a cold start. The AXI4 port
       is not affected.
