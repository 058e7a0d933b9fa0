=============================
Alstonite-DMC specification
=============================

Alstonite-DMC is the LPDDR2 controller of the domain-controller SoC and its only DRAM channel.
It takes AXI4 requests from the host, chops every request into 32-byte service units, and
schedules the units onto one x32, 8-bank, 2 Gb LPDDR2-S4 device at 275 MT/s, so one BL8 burst
moves one unit. Requests marked critical carry a deadline and are served oldest-critical-first
with a bounded worst case. The block is hardened flat in IHP SG13G2 as ``alstonite_dmc``, with six
SRAMs and about 31,000 cells.

The chopping into fixed service units and the bounded service of critical clients follow
"Memory Controllers for High-Performance and Real-Time MPSoCs", section 3.5 (the atomizer and
predictable arbitration for mixed time-criticality). The bank, turnaround and refresh behaviour
that the scheduler works around is the one described in its section 3.1, and the row-hit
preference of its section 3.4 is used for best-effort traffic.

The ports, registers and every ordering rule that you can observe at the ports are specified in
the interface specification. This document describes how the block works and derives its sizes,
latencies and bounds.

Data flow
=========

A read request is accepted on AR once the read buffer has a free slot for each of its units.
The chopper splits it into units, gives each unit a read-buffer slot, and writes it into the
critical or the best-effort ring of the read queue. The tracker takes units from the ring heads,
and the scheduler issues ACT, READ and PRE commands for them on the PHY command pins. The four
byte lanes return the burst, each on its own clock. Lane merge joins the lanes into 64-bit words
and writes them into the unit's slot. The R engine sends each ID's slots in the order in which
they were taken.

A write request is accepted on AW into the B table. Its data follows on W and is written into a
write-buffer slot for each unit. A unit that does not write all 32 bytes also takes a byte-mask
entry. Each complete unit is written into a ring of the write queue, travels through the tracker
like a read, and its data is read out of the write buffer for the PHY when the scheduler issues
its WRITE. The B response is sent once the WRITE command of the last unit of the burst has been
issued.

The refresh unit, the initialization sequencer and lane training share the command bus with the
tracker through the same pick. The register file on ``clk_cfg`` holds the device timing,
refresh, deadline and training settings. A camera stream from the neighbouring vision block
crosses the block through two register stages and touches nothing else.

Address map
===========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - AXI address bits
     - Field
     - Use
   * - ``[2:0]``
     - byte in beat
     - taken as 0, every beat is 8 bytes
   * - ``[4:3]``
     - beat in unit
     - four 64-bit beats make one unit
   * - ``[10:5]``
     - column unit
     - device columns C3 to C8, C0 to C2 and C9 to C11 are 0
   * - ``[13:11]``
     - bank
     - BA0 to BA2
   * - ``[27:14]``
     - row
     - R0 to R13 of the 16K rows
   * - ``[31:28]``
     - none
     - ignored, so the 256 MB device appears 16 times

A linear stream stays in one 2 KB row for 64 units and then moves to the next bank, so the next
row is opened while the current one is still streaming. ``AxQOS[3]`` marks a request critical
and ``AxQOS[2:0]`` selects one of the eight deadline registers.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Contents
   * - Host front end
     - ``dmc_axi_front``
     - AXI4 skid buffers, QoS decode, the chopper, slot and mask-entry allocation, 16 read
       contexts (one per ID with reads outstanding) that keep each ID's slots in order, the B
       table of 32 entries, per-ID order of B responses, ``drain_rd`` and ``drain_wr``
   * - Request queues
     - ``dmc_req_queue`` (two)
     - one 256x48 SRAM each, a critical ring of 64 units in rows 0 to 63 and a best-effort
       ring of 192 units in rows 64 to 255, with a prefetched head register for each ring
   * - Tracker
     - ``dmc_tracker``
     - ``TRACKER_DEPTH`` entries in flops (32 planned, 24 to 48 accepted), each with bank,
       row, column, slack counter, class, direction, slot and same-address link, an age
       matrix, and the registered flags
   * - Scheduler
     - ``dmc_sched``
     - pick, bank state, per-bank and device timing counters, the initialization sequencer,
       one command per cycle into the command register
   * - Refresh
     - ``dmc_refresh``
     - per-bank credits, the pointer that mirrors the device's REFpb counter
   * - Write buffer
     - ``dmc_wbuf``
     - two 256x64 SRAMs used as one 256x128 store of 128 units, and 16 byte-mask entries
   * - Read buffer
     - ``dmc_rbuf``
     - two 256x64 SRAMs used as one 256x128 store of 128 units
   * - PHY transmit
     - ``dmc_phy_tx``
     - command, address, write data and mask registers on the pins
   * - Lane receive
     - ``dmc_lane_rx`` (four)
     - eight-entry elastic buffer with Gray pointers and both synchronizers, at the lane's pins
   * - Lane merge
     - ``dmc_lane_merge``
     - training, the common pop time, the 64-bit merge and the 128-bit read-buffer writes
   * - Register file
     - ``dmc_cfg``
     - AXI4-Lite registers on ``clk_cfg``
   * - Camera pipe
     - ``dmc_cam_pipe``
     - two register stages, latency exactly two cycles
   * - Wrappers
     - ``dmc_sram_256x48``, ``dmc_sram_256x64``, ``dmc_clock_gate``, ``dmc_sync``,
       ``dmc_reset_sync``
     - kit SRAMs with their output flop, ``sg13g2_slgcp_1``, two-flop synchronizers, reset
       synchronizers with the ``test_mode`` bypass

Every output port is driven straight from a register, and every SRAM output goes into a flop in
the wrapper with no logic in between.

Request queues and tracker
==========================

Each queue SRAM alternates enqueue and dequeue cycles. The chopper and the W path offer at most
one unit per cycle and see ``enq_ready`` only on enqueue cycles, so they emit one unit every other
cycle, twice the rate that one burst every four cycles needs. The head registers are refilled on
dequeue cycles, the critical head first.

Reads go to the ring of their own class, because the read buffer returns each ID in the order
in which its slots were taken, whatever the order of the commands. Writes follow two rules that
keep every ID's write units in AW order up to the tracker.

* A critical write unit goes to the critical ring, unless its ID still has units in the
  best-effort ring. Then it joins the best-effort ring and keeps its class and deadline.
* A best-effort write unit always goes to the best-effort ring. If its ID has units in the
  critical ring, the unit carries a barrier, which is the critical ring's write position at
  enqueue. The best-effort head is held while critical units enqueued before the barrier are
  still in the critical ring, its head register included. The critical ring never waits for the
  best-effort ring.

A critical unit therefore never sits behind a best-effort unit in the critical ring, and AW
never stalls for a ring choice.

The tracker refills at most one unit per cycle from the four heads, critical heads first.
Best-effort heads are taken only while more than eight entries are free, so eight entries are
kept for critical units. Refill stops while a timing update is pending. A critical unit loads its
slack counter from the deadline register it selected. A best-effort unit has no deadline.

At insertion the new unit compares its bank, row and column with every valid entry and links to
the youngest older entry at the same address, whatever the two directions. It is not eligible
until that entry has issued its column command. The link is a pointer and a valid bit that is
cleared in the cycle in which the linked entry issues, because the freed entry can be reused at
once and a stale pointer would then name an unrelated unit. The chain gives every pair of units
at one address the order in which they entered the tracker. Linking only units of which one is a
write is not enough: with two reads and then a write at one address, the write would wait only
for the younger read and could pass the older one (see the AXI ordering model below).

Pick and bank-state update
==========================

The pick and the bank-state update are the critical path. At the end of cycle N-1 every entry
registers its flags, computed from the state at the start of that cycle.

* row hit: the bank is open at the entry's row, so its next command is READ or WRITE.
* ready: the bank's and the device's counters allow the entry's next command in cycle N.
* linked: the entry still waits for an older entry at its address.
* urgent: a critical entry whose slack is at or below ``URGENT``, or an entry that an urgent
  entry is linked to. The inherited part uses the registered flag of the linked entry, so
  urgency moves one step down a same-address chain per cycle.
* due: a critical entry whose slack is within the refresh window.

The refresh unit registers the same flags for its candidate (forced, due, pull-in, ready), and
the oldest entry registers ``aged`` once it has been the oldest for ``AGE_LIMIT`` cycles
(512, a parameter of ``dmc_sched``).

In cycle N the scheduler selects one command over the whole tracker in this order of rank.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Rank
     - Candidate
     - Notes
   * - 1
     - forced refresh
     - credit at +8, exempt from every hold
   * - 2
     - training MRR
     - while ``train_req`` is high no tracker entry is picked until the MRR has issued
   * - 3
     - aged oldest entry
     - exempt from the holds of urgent entries
   * - 4
     - urgent entries
     - critical before best effort, then oldest; exempt from the holds of other urgent entries
   * - 5
     - best-effort entries ranked urgent by ``drain_rd`` or ``drain_wr``
     - the oldest reads or writes while the host side waits for slots or entries
   * - 6
     - due refresh
     - credit above 0 and no critical unit due on the pointer bank
   * - 7
     - row hits
     - critical before best effort, then oldest
   * - 8
     - oldest remaining command
     - PRE or ACT of a row miss, critical before best effort, then oldest
   * - 9
     - pull-in refresh
     - only when the tracker is empty

A linked entry is never a candidate. The scheduler updates the bank state and the counters and
registers the command in the same cycle.

Mask
----

Because the flags did not see the command of cycle N-1, the pick in cycle N ignores:

* every candidate for the bank of that command,
* every column command if N-1 issued a column command,
* every activate and refresh if N-1 issued an activate or a refresh,
* the refresh candidate if N-1 issued a REFpb, because its flags still describe the bank at the
  old pointer.

tCCD, tRRD and the spacing from a refresh to an activate are all at least two cycles, so the
mask costs no bandwidth. The last term was found by the pick-pipeline model.

Hold rule
---------

While an urgent entry that is not linked has not issued, the pick holds back every lower-ranked
command that would restart its wait: column commands of the other direction and any command to
its bank. The aged entry and the entries ranked by ``drain_rd`` or ``drain_wr`` hold
lower-ranked commands the same way, and a forced refresh holds every command to its bank but its
own. The hold applies whether or not the waiting entry's registered ready flag is set. An entry
that is masked in the cycle after its own command still shows the ready flag of the command it
has just issued, and a hold keyed on "not ready" would let an other-direction column command
through in that cycle (also found by the pick-pipeline model).

A link never calls the hold. A linked entry holds nothing, and the entry it waits for inherits
its urgency instead. If the link called the hold, a critical read waiting for an older
best-effort write at its address would hold that write back forever. A read that is not allowed
because training is running is not eligible and holds nothing.

No other stall or bypass exists.

Aging
-----

The age counter restarts whenever the oldest entry issues its column command, so at most one
aged entry can interfere with a critical unit in any 512 cycles. Without the rule a best-effort
unit can wait without bound behind row hits to its bank or behind a steady stream of critical
units (found by the pick-pipeline model), and its ID would never get its R data or B response.
Ranked below the urgent entries, the rule does not help under a steady critical stream, so it
ranks above them, below only a forced refresh and the training MRR.

Refresh
=======

An LPDDR2 REFpb carries no bank address. The device refreshes the bank that its own counter
names, in the order 0 to 7, and only REFab returns that counter to 0. The refresh unit keeps a
pointer that mirrors the device's counter and refreshes only that bank.

Every bank holds a credit from -8 to +8, the refreshes it owes. Every interval of
``REFRESH.t_refi`` cycles adds one to every bank, and a new interval length is taken at the next
tick whatever the traffic. The bank at the pointer is refreshed:

* when its credit is above 0 and no critical unit for it is due within the refresh window,
* ahead of everything when its credit reaches +8, after its row is closed,
* ahead of time down to -8 when the tracker is empty.

Due and pull-in refreshes also wait while a timing update is pending or the training MRR has not
yet issued. A forced refresh never waits for either.

Consecutive REFpb commands are spaced by tRFCpb, a refresh counts as an activate for tRRD and
tFAW, and a bank under refresh is blocked for tRFCpb by a counter that nothing else clears, so a
refresh once issued always completes. The credit never passes +8, because the bank at the pointer
always holds the largest credit, and a forced sequence of all eight banks takes about
8 × (9 + 9) = 144 cycles, well inside one interval of 536.

The refresh window is the time from the decision to refresh a bank to the earliest column
command of a unit that waits for it.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - close the row, worst after a WRITE (WL + 1 + BL/2 + tWR)
     - 9
   * - PRE to REFpb (tRP)
     - 3
   * - REFpb to ACT (tRFCpb)
     - 9
   * - ACT to column command (tRCD)
     - 3
   * - registered due flag
     - 1
   * - refresh window (``REFRESH.ref_window`` reset value)
     - 25

A critical unit that is due on the pointer bank holds the whole refresh sequence back, because
every later bank waits for the pointer. It can do so until the bank's credit reaches +8. The
window must not be shorter than ``URGENT``, so that an urgent unit is always also due and no
unforced refresh starts on its bank.

Initialization
==============

The sequencer in ``dmc_sched`` runs after every core reset, before the first refresh or
training. The register-file bit ``warm_start`` decides which sequence runs. The register file
sets it when it sees ``init_done``, and only a configuration reset clears it, so a configuration
reset together with a core reset, or a configuration reset alone followed by a core reset, is a
cold start.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Cold start step
     - Cycles
     - Device rule
   * - CKE low
     - 14
     - tINIT1, 100 ns
   * - CKE high, wait
     - 27,500
     - tINIT3, 200 us
   * - MRW MR63, op 0x00 (RESET), wait
     - 1 + 1,375
     - tINIT5, 10 us
   * - MRW MR10, op 0xFF (ZQ initialization), wait
     - 1 + 138
     - tZQINIT, 1 us
   * - MRW MR1, op 0x23 (BL8, sequential, wrap, nWR 3), wait
     - 1 + 5
     - tMRW
   * - MRW MR2, op 0x01 (RL 3, WL 1), wait
     - 1 + 5
     - tMRW
   * - MRW MR3, op 0x02 (40 ohm drive), wait
     - 1 + 5
     - tMRW
   * - then the warm sequence
     - 167
     -

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Warm sequence step
     - Cycles
     - Purpose
   * - CKE high, wait tRFCab
     - 18
     - a refresh cut off by the reset still completes
   * - PREab, wait tRPab
     - 1 + 4
     - closes every row left open
   * - eight REFab, spaced by tRFCab
     - 144
     - pays the largest refresh debt the reset forgot, sets the device counter to bank 0
   * - refresh pointer to 0, credits to 0, ``init_done``
     -
     -

A cold start takes 29,214 cycles (212 us) and a warm start 167 cycles (1.2 us). Training
follows. The 10 us wait after RESET is the longest device auto-initialization time, so the
sequencer does not poll MR0.

Training and timing update
==========================

After ``init_done``, after a PHY reset is released, after any lane's write side returns to active,
and after ``CTRL.RETRAIN``, the lane buffers are drained for 48 cycles with no READ or MRR issued.
Then ``dmc_lane_merge`` raises ``train_req``. From then until the MRR of MR32 has issued, the
scheduler picks no tracker entry and refreshes only when forced, so the MRR goes out as soon as
its turnaround allows. Reads are not eligible until ``train_done``. Writes and refresh go on
during the drain and after the MRR.

The 48 cycles cover a READ issued just before the reset, which arrives no later than the
longest trained latency the status field can hold (31 cycles) plus the burst (4), the lane skew
(2) and the synchronizer (3), that is 40 cycles.

A write of 1 to ``UPDATE`` raises ``upd_pending``. The tracker stops refilling, and the units
already in it complete with the old timing. Once the tracker is empty and no counter is running,
the scheduler copies ``TIMING0`` to ``TIMING2`` into its own registers and raises ``upd_ack``
until ``upd_pending`` falls. The tracker holds at most 32 units and gets no new ones, each needs
at most about 20 cycles when every unit misses in one bank, and the last counters run out within
tRFCab, so an update takes effect within about 32 × 20 + 18 = 658 cycles, even under the
sustained workload. ``t_refi``, ``ref_window``, ``URGENT`` and the deadlines are read directly
and need no handshake.

Read capture and merge
======================

Each lane writes its 16 bits into an entry on ``rd_clkN`` while ``laneN_valid`` is high. The
write pointer crosses to ``clk_core`` as Gray code through a two-flop synchronizer, and the read
pointer crosses back the same way. The buffer, both pointers and both synchronizers of one lane
sit together at that lane's pins, so its two Gray buses are tens of microns long. Only the popped
16-bit word, already in ``clk_core``, travels to the merge unit.

Training records the cycle, counted from the MRR on the pins, at which each lane first shows a
beat, and sets one common pop time for all four lanes one cycle after the latest lane. That cycle
of margin covers a synchronizer that resolves one edge later than in training and a lane that
drifts after training. For every READ the four lanes are popped together at the pop time and the
three cycles after it, merged into 64-bit words, paired into 128-bit rows, and written to the
unit's slot. A lane that is empty at a pop, or that overflows, marks the unit with an error
(SLVERR on R), sets the sticky ``STATUS.lane_underflow``, and sends the lanes back to the drain
and training.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage, one beat, from its launch at the lane pins
     - Core cycles
   * - capture into the lane buffer on ``rd_clkN``
     - 1
   * - Gray write pointer through the synchronizer, with the unknown phase
     - 2 to 3
   * - margin of the trained pop time
     - 1
   * - pop and merge register
     - 1
   * - wait for the second beat of a 128-bit row
     - 0 to 1
   * - read-buffer write
     - 1
   * - wait for the latest lane, up to two cycles of lane skew
     - 0 to 2
   * - pin to read buffer, worst case
     - at most 10

All four lanes of a beat are written in the same cycle, at a latency fixed by training, so the
latency is the same for every lane's bytes of a beat. Counted from the latest lane it is at most
8 cycles, and the earliest lane waits up to 2 cycles more. The limit of 10 is met with no cycle to
spare. Writing the two read-buffer SRAMs one beat apart would remove the pairing wait, and
remains the way to win a cycle back if the routed design needs one.

A lane buffer holds a beat from its capture to its pop, at most 3 + 1 + 2 = 6 cycles, plus the
beat being written, so at most 7 of its 8 entries are in use under back-to-back bursts.

Data buffers
============

Both buffers pair their two SRAMs as one 128-bit word, so a unit is two rows (row = slot × 2 +
half) and every access moves two beats. The read buffer gives its port to capture writes
whenever they come and lets the R engine read in the other cycles, with the data two cycles after
the grant. At one burst every four cycles that is exactly half each. The write buffer gives its
port to PHY reads first and to W writes in the other cycles. A W beat that cannot be written
holds ``axi_wready`` low. The 16 byte-mask entries of 32 bits each are flops in ``dmc_wbuf``.
A write-buffer slot and its mask entry are released once the unit's four beats have been read
out for the PHY.

The SRAMs' clock-to-output at the slow corner is 5.2 to 5.35 ns, about 5.62 ns with the 5%
derate. With 0.22 ns of uncertainty and the flop's setup of about 0.31 ns, the read path has
7.27 - 5.62 - 0.22 - 0.31 = 1.12 ns left, so no logic may sit between the SRAM pin and its flop.
The flop is placed in the SRAM's own channel, and the SRAM clock pins may be clocked up to 0.5 ns
early to widen the path, at the cost of the same time on the SRAM's input side.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 30

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk_core``
     - chip clock unit
     - 7.2727 ns
     - everything but the lane write sides and the register file
   * - ``clk_cfg``
     - chip clock unit, 1:2 with ``clk_core``, rising edges aligned
     - 14.5454 ns
     - the register file
   * - ``rd_clk0`` to ``rd_clk3``
     - PHY, one per byte lane, unknown phase
     - 7.2727 ns
     - the write side of one lane buffer each

Paths between ``clk_cfg`` and ``clk_core`` are timed as synchronous paths, with no exception.
A signal from the core to the register file is a level or a toggle, because a one-cycle
``clk_core`` pulse can fall between two ``clk_cfg`` edges. The lane clocks are asynchronous to
``clk_core`` and to each other, and cross only through the Gray pointers and the data they
qualify.

Resets are active low, asserted asynchronously and released through a two-flop synchronizer in
each domain. The registers that drive ``phy_*`` take the synchronized core reset as a synchronous
reset, so the PHY always captures a whole command. A lane's write side is also held in reset while
the core is in reset, and the core side of a lane is held while that lane's write side is in
reset, so the two pointers of one buffer always start together. While the logic behind a port is
in reset, that port accepts nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect on traffic in flight
   * - ``rst_core_n``
     - Every ``clk_core`` register restarts. Requests, data and responses held in the block are
       dropped and never answered, so the host must reset its side of the AXI port with it. A
       command on the PHY pins is replaced by a deselect at the next edge, a write burst in
       progress is cut off with every byte masked, and the unit it was writing is left undefined.
       ``phy_cke`` falls. The camera stages are cleared, so the camera stream is lost for the
       length of the reset. Lane write sides are held. After release the sequencer runs the warm
       or the cold sequence and training follows. The AXI ports accept requests from the first
       cycles after release, and the requests wait in the queues until initialization and
       training are done. Because the refresh debt can already be +8, the device keeps its data
       across a warm core reset only if the reset is shorter than one refresh interval (3.9 us)
       less the 1.2 us of the warm sequence.
   * - ``rst_phy_n``
     - The lane write sides are reset on their own clocks, and the core stops issuing READ and
       MRR. Reads in flight still write their slots at the trained time, marked with an error, so
       their slots are freed and R returns SLVERR for those units. Reads that arrive later wait.
       Writes and refresh continue, because the PHY's command path runs on ``clk_core`` and is
       not reset by ``rst_phy_n``. After release the lanes are drained for 48 cycles and trained
       again before the next READ.
   * - ``rst_cfg_n``
     - The register file returns to its reset values and an AXI4-Lite transfer in flight is
       dropped. The core keeps the device timing it copied and reloads it only through the update
       handshake. ``t_refi``, ``ref_window``, ``URGENT`` and the deadlines take their reset values
       at once, and the deadlines apply to units inserted afterwards. A timing update in
       progress is abandoned and the tracker refills again. ``warm_start`` is cleared,
       so the next core reset is a cold start and the device contents are lost then. Traffic on
       the AXI4 port continues.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Mode
     - SDC
     - Clocks
   * - ``func``
     - functional
     - as above, ``scan_en`` and ``test_mode`` at 0 by case analysis
   * - ``shift``
     - scan shift
     - all six clock ports driven from the 25 MHz test clock (40 ns), ``scan_en`` and
       ``test_mode`` at 1

Scan chains stay inside one clock domain (chains 0 to 7 on ``clk_core``, 8 on ``clk_cfg``, 9 to
12 on ``rd_clk0`` to ``rd_clk3``), so no chain needs a lockup latch, and no chain ends on the
first stage of a synchronizer. In ``test_mode`` the reset synchronizers pass their input straight
through.

Floorplan and clocking
======================

Core size
---------

The first estimate is 0.66 mm² of standard cells, about 6,500 scan flops and 24,500 other cells,
and 0.514 mm² of SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size
     - Area
   * - two ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (request queues)
     - 596.48 × 118.78 um
     - 2 × 70,850 um²
   * - four ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (buffers)
     - 784.48 × 118.78 um
     - 4 × 93,180 um²
   * - SRAMs
     -
     - 514,422 um²
   * - standard cells with scan flops
     -
     - 660,000 um²
   * - core at 52% utilization, (660,000 + 514,422) / 0.52
     -
     - 2,258,504 um²

At 1.3:1, wider east-west, the core is √(2,258,504 × 1.3) = 1,713.5 um wide and 1,318.1 um
tall. On the placement grid (sites of 0.48 um, rows of 3.78 um) the core is 3,570 sites by 349
rows, 1,713.60 × 1,319.22 um, a ratio of 1.299 and a utilization of 51.95%. The outline is set
again from the first synthesis and fixed at RTL freeze.

Macros, halos and channels
--------------------------

The kit SRAMs have their signal pins on Metal2 along one long edge (south in R0) and their supply
pins on Metal4. Positions are lower-left corners in core coordinates, snapped to the grid.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Instance
     - Orientation
     - Position (um)
     - Placement
   * - read queue SRAM
     - R0
     - 0.00, 1198.26
     - north-west corner, flush with the north edge, pins south into the queue control
   * - write queue SRAM
     - R0
     - 1116.96, 1198.26
     - north-east corner, flush with the north edge, pins south
   * - write buffer, upper
     - R0
     - 909.12, 880.74
     - east, high, pins south into the common channel
   * - write buffer, lower
     - MX
     - 909.12, 699.30
     - mirrored, pins north into the same channel
   * - read buffer, upper
     - R0
     - 20.16, 340.20
     - west, low, pins south into the common channel
   * - read buffer, lower
     - MX
     - 20.16, 158.76
     - mirrored, pins north into the same channel

Each buffer pair is stacked face to face, so both SRAMs of a pair face one channel of
62.66 um, which holds their output flops and the buffer control. The read stack spans 158.76 to
458.98 um in height and the write stack 699.30 to 999.52 um, so no horizontal line crosses both
stacks and the tracker and scheduler sit in the middle with routes to both. Every macro keeps a
halo of at least 20 um toward the core. The band below the read stack (0 to 138.76 um) holds the
command side of ``dmc_phy_tx`` on the west flank, the four lane receivers and lane merge in the
centre, and the data side of ``dmc_phy_tx`` on the east flank.

The camera bus runs west to east on Metal5 in the band between the write stack's halo
(1,019.52 um) and the request SRAMs' halo (1,178.26 um). The SRAMs block Metal1 to Metal4, and
the standard-cell grid leaves Metal5 free outside the SRAMs, so the bus crosses over standard
cells only. The two camera stages sit at their own pins, and every bus that crosses more than half
the die is registered at both ends.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Edge
     - Ports
     - Count
     - Room
   * - north
     - ``axi_*`` (274), ``cfg_*`` (152), ``clk_core``, ``clk_cfg``, three resets, ``scan_en``,
       ``test_mode``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - 459
     - 385.6 um at two Metal2 tracks (0.84 um) a pin
   * - south
     - ``phy_*`` (95) on the flanks, ``lane*`` (68) and ``rd_clk0`` to ``rd_clk3`` in the centre
     - 167
     - 140.3 um of 1,713.6 um
   * - west
     - ``cam_in_data``, ``cam_in_valid``
     - 129
     - 123.8 um at two Metal3 tracks (0.96 um) a pin
   * - east
     - ``cam_out_data``, ``cam_out_valid``
     - 129
     - 123.8 um

The request SRAMs cover the north edge up to the edge itself, so every north pin goes into the
central gap between their halos, 1,116.96 - 596.48 - 2 × 20 = 480.5 um wide. The 459 pins take
385.6 um of it, with ``cfg_*`` (127.7 um) at its east end beside the register file. The camera
pins sit between 1,040 and 1,164 um on both side edges, level with their band.

Power grid
----------

The grid has Metal1 rails, TopMetal1 straps across the whole core as the block's supply pins,
and Metal5 straps only over the SRAMs, where they cross the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). TopMetal2 is left free for the chip, which joins the TopMetal1 straps
from it. Signals route on Metal1 to TopMetal1. The block is one level, so the whole static drop
limit of 3% per rail is its own, measured from the TopMetal1 straps.

Clock budgets
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget and derivation
   * - ``clk_core`` and ``clk_cfg`` insertion
     - at most 2.7 ns at every sink. ``clk_cfg`` is delayed at its root so that every one of its
       sinks lies inside the range of ``clk_core``'s sinks, and the spread of both together is at
       most 0.7 ns, checked after the tree is built.
   * - ``rd_clkN`` insertion and skew
     - at most 1.0 ns and 0.5 ns. Each lane's tree holds about 150 flops (128 entry bits, both
       pointers, the write side of both synchronizers, the reset synchronizer).
   * - lane inputs
     - data arrives 0.6 to 2.6 ns after the clock pin. With the capture flop's clock at most
       1.0 ns late, hold needs 1.0 × 1.05 + 0.05 + t\ :sub:`hold` - 0.6 = 0.5 ns + t\ :sub:`hold`
       of path delay at the fast corner, and setup leaves 7.27 - 2.6 - 0.22 = 4.45 ns plus the
       insertion.
   * - Gray pointer buses
     - at most 5.5 ns by ``set_max_delay`` ignoring clock latency, bit-to-bit spread at most
       1.0 ns at both corners. 5.5 ns is below one period, so a pointer change reaches the first
       synchronizer flop before the next capture edge, and the spread limit keeps every bit of one
       Gray step inside one capture window.
   * - AXI4 ports
     - 2.9 ns outside leaves 7.27 - 2.9 - 0.22 = 4.15 ns inside, counted from the mean clock
       arrival
   * - AXI4-Lite ports
     - 8.0 ns outside leaves 14.55 - 8.0 - 0.22 = 6.33 ns inside
   * - PHY command and write outputs
     - 3.3 ns outside leaves 3.75 ns from the clock to the pin
   * - camera ports
     - 3.6 ns outside leaves 3.45 ns to stage 1 and from stage 2. The stage-to-stage path crosses
       the whole die width of 1.7 mm in one cycle of 7.27 ns.
   * - SRAM read path
     - 1.12 ns after clock-to-output, derate, uncertainty and setup. The SRAM clock pins may be up
       to 0.5 ns early.
   * - pick path
     - 7.27 ns less 0.22 ns uncertainty, the scan multiplexer and 5% OCV, about 6.6 ns of logic
       and wire from the flag registers through the tracker-wide select to the command register

The north clock pins reach the centre of the die, where the ``clk_core`` tree is rooted. Each
``rd_clkN`` enters at its lane's pins and drives only that lane's write side.

Critical worst-case bound
=========================

This section bounds the time that a request of an ID that carries only critical requests can
spend in the block. The bound holds under these conditions.

* The host holds ``axi_rready`` and ``axi_bready`` high. A stalled R or B channel stalls every ID.
* At most K critical units of other requests are in the block ahead of it, in rings and tracker.
  The system must limit its critical traffic, which the block cannot do.
* ``REFRESH.ref_window`` is at least ``URGENT``, so an urgent unit is also due.
* Every deadline register is at most ``AGE_LIMIT`` (512), so at most one aged unit interferes.
* The request ahead of it on the same AXI channel has at most 65 units (the AXI port is in order).

Service of one urgent unit
--------------------------

Take the cycle u in which a unit's urgent flag first acts. The following are the worst cases of
everything that can stand between u and the unit's column command, for a read that needs another
row in a bank that has just received a write.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Term
     - Cycles
     - Derivation
   * - close the bank after a WRITE issued in cycle u-1
     - 8
     - WR to PRE 9, less the cycle before u
   * - PRE to ACT
     - 3
     - tRP
   * - an activate or refresh to another bank in the cycle before the ACT
     - 1
     - tRRD - 1, the mask then costs nothing
   * - ACT to column command
     - 3
     - tRCD
   * - a same-direction column command to another bank in the cycle before
     - 3
     - tCCD - 1
   * - base
     - 18
     -
   * - one refresh of its own bank, just after its ACT, and the next bank's forced REFpb on its
       second ACT
     - 20
     - tRAS 6 + tRP 3 + tRFCpb 9 + tRRD 2
   * - one aged write to its own bank in another row
     - 25
     - tRAS 6 + tRP 3 + tRCD 3 + WR to PRE 9 + tRP 3 + 1
   * - S\ :sub:`0`, one urgent unit alone
     - 63
     -
   * - each older urgent critical unit in conflict with it
     - 19
     - WR to PRE 9 + tRP 3 + 1 + tRCD 3 + tCCD - 1
   * - each link of a same-address chain ahead of it
     - 9
     - one cycle of inherited urgency + the turnaround of 8

Only one refresh of the unit's own bank fits, because the pointer needs eight more REFpb, at
least 72 cycles, to return to the bank, and a due unit holds an unforced refresh back. An urgent
unit is therefore served within S = 63 + 19 K\ :sub:`u` + 9 K\ :sub:`c` cycles, where
K\ :sub:`u` ≤ K counts the older urgent critical units and K\ :sub:`c` the chain links ahead of
it.

A critical unit can legally wait in the tracker until its slack reaches ``URGENT``, then its flag
acts one cycle later. Its column command is therefore issued within max(D, D - ``URGENT`` + 1 + S)
cycles of its insertion, where D is its deadline. The deadline is always met when ``URGENT`` is at
least S + 1, which is 64 for a unit alone. With the reset values (``URGENT`` 16, window 25) a
deadline can be missed by up to S + 1 - 16 = 48 cycles, and ``STAT_MISS`` counts such misses.
DEADLINE0 (40) and DEADLINE1 (60) are shorter than S\ :sub:`0` + 1 and are met only when no
refresh, aged unit or bank conflict coincides. For guaranteed deadlines, program ``URGENT`` and
``ref_window`` to 64 or more and use deadline registers of at least that value.

From the port to the last beat
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Stage of a read of n units
     - Cycles
     - Notes
   * - AR skid buffer and acceptance
     - 1
     -
   * - slot drain (design review case C6), only if fewer than n slots or no read context are
       free
     - L\ :sub:`free` + 10 (m - 1)
     - m ≤ 65 + n slots for the request ahead and this one, freed one unit at a time by the
       ``drain_rd`` urgency, 10 cycles a unit when every drained unit misses in one bank
       (RD to PRE 4 + tRP 3 + tRCD 3). The chopper of the request ahead runs meanwhile.
   * - chop into the critical ring
     - 2
     - wait for an enqueue cycle, SRAM write
   * - ring wait and head refill
     - 2 + 2 K\ :sub:`r`
     - K\ :sub:`r` ≤ K critical units ahead in the ring leave one per dequeue cycle
   * - tracker refill
     - 1
     - a critical unit always finds one of the eight reserved entries unless eight critical
       entries are already in the tracker, which K counts
   * - tracker to column command
     - max(D, D - ``URGENT`` + 1 + S)
     - as above, with S including the hold rule and a forced refresh
   * - command to read buffer
     - 1 + L\ :sub:`t` + 5
     - command register to pins, trained latency L\ :sub:`t` (``STATUS.trained_latency``), merge,
       pairing and both row writes
   * - R arbitration
     - 4 I
     - round robin per unit over the I other IDs whose oldest slot is filled
   * - read buffer read, R register, four beats
     - 3 + 4
     -

L\ :sub:`free`, the time from a READ in the command register to its slot being free again, is
1 + L\ :sub:`t` + 5 + 3 + 1 + 4 = L\ :sub:`t` + 14 cycles.

As a worked example take a one-unit critical read with K = 0, ``URGENT`` at 64 so the unit is
urgent at once, L\ :sub:`t` = 12 cycles and one other ID with data waiting. With free slots the
read takes at most 1 + 2 + 2 + 1 + 63 + 1 + 12 + 5 + 4 + 3 + 4 = 98 cycles (713 ns) from AR to
the last R beat. In case C6 of the design review, with all 128 slots taken and a best-effort request
of 65 units waiting ahead of it, the drain adds 26 + 10 × 65 = 676 cycles, 774 cycles (5.6 us) in
all. Each further critical unit ahead adds up to 19 + 2 cycles.

A one-unit critical write takes the AW skid (1), its four W beats (4), the chop (2), the ring and
refill (3), the tracker (max(D, D - ``URGENT`` + 1 + S)), and two cycles from its WRITE command to
``axi_bvalid``, 75 cycles in the same example. It waits in addition for write-buffer slots or mask
entries when W has none, and for a B table entry when AW has none. Both waits raise ``drain_wr``,
which drains the oldest writes the same way as ``drain_rd`` drains reads. A critical-only ID never
has best-effort writes, so its writes always use the critical ring.

Sustained throughput
====================

The peak is one burst every tCCD = 4 cycles. A row-hit read stream moves to the next bank every
64 units, and the ACT for the next bank is issued in the free command cycles between reads, so
the bank changes cost nothing. Refreshes of the other banks take one command cycle each, which
the stream does not need. Once per refresh interval the streamed bank itself is refreshed.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Refresh of the streamed bank
     - Cycles
   * - last READ to PRE (BL/2 + tRTP - 2)
     - 4
   * - PRE to REFpb (tRP)
     - 3
   * - REFpb to ACT (tRFCpb)
     - 9
   * - ACT to READ (tRCD)
     - 3
   * - gap between two READs
     - 19
   * - loss against the normal 4
     - 15

With the pipeline of the refresh flags this comes to 15 to 20 cycles in every interval of 536
cycles, which holds 134 bursts, so the stream moves one burst every (536 + 20) / 134 = 4.15
cycles at worst, against the limit of 5.0. The read buffer is then split exactly between capture
and R, the chopper offers twice the needed rate, and 128 slots cover the round trip of a unit many
times over, so none of them limits the stream. ``+test=workload`` measures the figure and prints
it as ``FIGURE burst_interval_cycles``.

LPDDR2 device timing
====================

The device is a 2 Gb LPDDR2-S4 at a clock of 7.2727 ns (137.5 MHz, 275 MT/s). Each value is the
minimum in nanoseconds rounded up to whole cycles, and is the reset value of its register field.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 42

   * - Parameter
     - Minimum
     - Cycles
     - Register
   * - tRCD
     - 18 ns
     - 3
     - ``TIMING0.t_rcd``
   * - tRP (per bank)
     - 18 ns
     - 3
     - ``TIMING0.t_rp``; tRPab is taken as tRP + 1
   * - tRAS
     - 42 ns
     - 6
     - ``TIMING0.t_ras``; tRC = tRAS + tRP = 9
   * - tRRD
     - 10 ns
     - 2
     - ``TIMING0.t_rrd``
   * - tFAW
     - 50 ns
     - 7
     - ``TIMING0.t_faw``, REFpb counts as an activate
   * - tWR
     - 15 ns
     - 3
     - ``TIMING1.t_wr``
   * - tWTR
     - 7.5 ns
     - 2
     - ``TIMING1.t_wtr``
   * - tRTP
     - 7.5 ns
     - 2
     - ``TIMING1.t_rtp``
   * - RL, WL
     -
     - 3, 1
     - ``TIMING1.rl``, ``TIMING1.wl``, set in MR2
   * - tRFCpb
     - 60 ns
     - 9
     - ``TIMING2.t_rfcpb``
   * - tRFCab
     - 130 ns
     - 18
     - ``TIMING2.t_rfcab``
   * - tREFI
     - 3.9 us
     - 536
     - ``REFRESH.t_refi``
   * - tCCD (BL8)
     -
     - 4
     - fixed
   * - tMRW, tMRR
     -
     - 5, 2
     - fixed

The scheduler derives the spacings between commands from these fields.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Spacing
     - Formula
     - Cycles
   * - READ to READ, WRITE to WRITE, READ and MRR either way
     - BL/2
     - 4
   * - READ to WRITE
     - RL + BL/2 + 2 - WL
     - 8
   * - WRITE to READ or MRR
     - WL + 1 + BL/2 + tWTR
     - 8
   * - READ to PRE, same bank
     - BL/2 + tRTP - 2
     - 4
   * - WRITE to PRE, same bank
     - WL + 1 + BL/2 + tWR
     - 9
   * - REFpb to any command to its bank, REFpb to REFpb
     - tRFCpb
     - 9
   * - REFab to any command
     - tRFCab
     - 18
   * - PREab to any command
     - tRP + 1
     - 4

With tRRD at 2, four activates span at least 6 cycles and a fifth comes no earlier than cycle 8,
so tFAW binds only if it is programmed above 8. A bank may owe at most eight refresh intervals and
may be refreshed at most eight intervals ahead, which the credits of -8 to +8 enforce.

Verification
============

Models
------

Two Murphi models under ``model/`` were checked with rumur before the RTL, at the smallest size
at which requests collide. ``make model`` builds and runs both outside CI with three threads,
and fails on any error, on a run past 300 seconds, or on a missing verdict. Fields of empty
entries are undefined so that they do not multiply the states.

.. list-table::
   :header-rows: 1
   :widths: 18 38 14 14 16

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ``axi_order.m``
     - 2 IDs, 2 unit addresses, 3 requests of 1 or 2 units, 3 read slots, 2 write slots,
       2 B entries, rings of 2, 3 tracker entries with 1 reserved
     - 3,196,891
     - 9,417,095
     - 83 s
   * - ``pick_pipeline.m``
     - 2 banks, 2 rows, 2 tracker entries with 1 reserved, scaled timing, credits of -2 to +2,
       a tick every 24 cycles, ``AGE_LIMIT`` 4
     - 30,408,785
     - 38,875,617
     - 153 s

Both runs end with no error found.

``axi_order.m`` models AXI ordering through acceptance, chopping, both rings of both queues with
the ring rules and the barrier, tracker insertion with the same-address link, the read-buffer
slots, R per ID and the B table. Any unlinked entry may issue in any order, which covers every
choice the scheduler can make. It checks that:

* no two units at one address leave the tracker out of insertion order,
* an ID's writes to one address reach the device in AW order,
* an ID's write units enter the tracker in AW order and the critical ring holds only critical
  units,
* R returns each ID's reads in AR order and each burst's units in order,
* B is sent only after every unit's WRITE command, in AW order per ID,
* a slot is held only by a live read unit,
* every request completes (a liveness property, with deadlock detection).

It leaves out timing and the scheduler's ranks, bank state, the alternate-cycle SRAM access,
beats (R moves whole units), errors and resets, the mask entries, ``drain_rd`` and ``drain_wr``,
the time a write-buffer slot is held after its WRITE, and the barrier's pointer arithmetic (a
count of critical units ahead stands in for it). Four requests ran past ten minutes (88 million
states and rising), so the model is cut to three, which still lets two reads and a write meet at
one address and three writes exercise the barrier.

``pick_pipeline.m`` models the pick cycle by cycle with the registered flags, the mask, the ranks,
the hold rule, urgency inheritance along same-address links, aging, bank state, all timing
counters and the refresh pointer and credits, with a unit able to arrive in any cycle. The
device's rules are checked against the true counters in the issue cycle, and the device refreshes
the bank its own counter names. It checks that no command breaks a device rule, that no refresh
goes to an open bank or past the credit limits, that units at one address issue in order, and
that the oldest entry issues its column command within 40 cycles of becoming the oldest, which
bounds every unit and rules out deadlock and starvation. It leaves out tFAW (it cannot bind, as
shown above), MRR, MRW and initialization, training, ``drain_rd`` and ``drain_wr``, the rings and
refill (arrivals are free within the reserved entries), columns (an address is a bank and a row),
and the data bus itself. Its timing keeps the order of the device's values with the mask-relevant
spacings at exactly 2: tRCD 2, tRP 2, tRAS 3, tRC 5, tRRD 2, tCCD 2, READ to WRITE 3, WRITE to
READ 3, READ to PRE 2, WRITE to PRE 3, tRFCpb 3, window 11, deadline 12, ``URGENT`` 8. It does not
measure a critical unit's lateness, which would need a slack range of about 50 values per entry,
so the bound S above rests on its derivation and on ``+test=deadline``. A tracker of three entries
ran past five minutes (50 million states in 278 s with the queue still growing), so the model is
cut to two. A tick every 12 cycles made the refresh load more than half of all cycles, far above
the device's 3%, and gave a false livelock of forced refreshes closing a unit's row, so the tick
is every 24 cycles.

Each model was seen to fail on its own faults. With the refresh mask term removed, the pick
model breaks WRITE to PRE at once. With the hold called by a link and aging switched off, it
reports a unit past its bound. With the link limited to pairs that include a write, with the ring
rule that case C5 of the design review replaced, with no barrier, or with a link that is never
released, the ordering model reports, in turn, same-address order broken, a best-effort unit in
the critical ring, an ID's write order split between the rings, and a deadlock.

Counterexamples
---------------

Each counterexample found while the models were built changed the design, and each is a directed
case of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Case
     - Counterexample
     - Change
     - Test
   * - M1
     - The pointer is at bank k and bank k has no queued unit. A lone WRITE goes to open bank
       k+1 in cycle t. In cycle t+1 a pull-in REFpb goes to bank k and moves the pointer to k+1.
       In cycle t+2 the refresh candidate still carries the flags of bank k, so it precharges bank
       k+1 seven cycles before WRITE to PRE allows.
     - mask the refresh candidate in the cycle after a REFpb
     - ``+test=refresh``
   * - M2
     - A critical read to bank b becomes urgent and its ACT issues in cycle N. In cycle N+1 it is
       masked but shows the ready flag of that ACT, so it holds nothing, and a best-effort WRITE
       to open bank c issues. The read's READ then waits WRITE to READ (8) instead of tRCD (3),
       and a forced refresh can follow and close its row again.
     - hold while an urgent entry waits, whatever its ready flag
     - ``+test=deadline``
   * - M3
     - A best-effort read to bank b, row r2, waits while critical reads to bank b, row r1,
       arrive one after another. Each becomes urgent before the best-effort read's column command
       and closes its row. The best-effort read never issues, with or without an aging rule
       ranked below the urgent entries.
     - aged oldest entry ranked above the urgent entries
     - ``+test=deadline``
   * - M4
     - The aged entry's own hold covered its bank, so it blocked itself and no command issued
       again.
     - the aged entry is exempt from its own hold
     - ``+test=deadline``
   * - M5
     - Best-effort reads R1 and R2 and then a write W to one address are in the tracker in that
       order. W links only to R2. R2 issues, W issues, and R1 returns W's data although it entered
       the tracker first.
     - link to the youngest older entry at the address, reads included
     - ``+test=hazard``

For M5 the testbench keeps the bank busy with an older row-miss stream, issues R1 and R2, waits
until both are in the tracker, then issues W, and expects R1 and R2 to return the old data. For M3
it streams row hits to one row of a bank and expects a best-effort unit to another row of that
bank to complete within ``AGE_LIMIT`` plus S\ :sub:`0` after it becomes the oldest.

Testbench
---------

A Python reference model runs beside the self-checking testbench, which is written from this
specification and the interface specification alone. Its device model checks every rule of the
timing table, refreshes by its own bank counter, checks each bank's refresh debt against -8 and
+8 intervals, flags any illegal command, and checks the initialization sequence and mode
registers. Its lane model gives the lanes distinct phases and up to two cycles of skew.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Contents
   * - ``workload``
     - sustained row-hit read stream with refresh, prints ``FIGURE burst_interval_cycles``, gives
       the activity for power
   * - ``random``
     - mixed reads and writes, classes, lengths, strobes and IDs against the reference model
   * - ``reset_core``
     - core reset alone in mid-traffic, including during a WRITE burst, cold and warm start, an
       access in the first cycle after release
   * - ``reset_cfg``
     - configuration reset alone in mid-traffic, the next core reset is a cold start
   * - ``reset_phy``
     - PHY reset alone in mid-traffic, reads in flight return SLVERR, retraining
   * - ``short_reset``
     - core and PHY resets of 1 to 3 cycles with a burst in flight (design review case C2)
   * - ``deadline``
     - critical deadlines under best-effort load, slot drain, urgency inheritance, M2, M3, M4
   * - ``refresh``
     - deferral, pull-in, the eight-interval limit, the device's own counter, M1
   * - ``lanes``
     - lane phases and skew, moved after training, with no lost or repeated beat, the latency on
       every lane
   * - ``timing_update``
     - a timing update and a new ``t_refi`` under the sustained workload
   * - ``camera``
     - pass-through latency of exactly two cycles
   * - ``hazard``
     - same-address order in the tracker, M5, read after B, write ring joining and the barrier

Size record
===========

The tracker depth moves the size most. The counts below are taken from the first synthesis at
``TRACKER_DEPTH`` 32, and the depth is then set within 24 to 48 to come nearest 31,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - First synthesis
     - Chosen depth
   * - ``TRACKER_DEPTH``
     - 32
     - (to be filled in)
   * - cells, total
     - (to be filled in)
     - (to be filled in)
   * - flops, scan flops after insertion
     - (to be filled in)
     - (to be filled in)
   * - standard-cell area
     - (to be filled in)
     - (to be filled in)
   * - utilization at the fixed outline
     - (to be filled in)
     - (to be filled in)
