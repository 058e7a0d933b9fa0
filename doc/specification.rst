=============================
Alstonite-DMC specification
=============================

Alstonite-DMC is the LPDDR2 controller of the domain-controller SoC and its only DRAM channel.
It takes AXI4 requests from the host, chops every request into 32-byte service units, and
schedules the units onto one x32, 8-bank, 2 Gb LPDDR2-S4 device at 275 MT/s, so one BL8 burst
moves one unit. Requests marked critical carry a deadline and are served oldest-critical-first
with a bounded worst case. The block is hardened flat in IHP SG13G2 as ``alstonite_dmc``, with six
SRAMs.

The chopping into fixed service units and the bounded service of critical clients follow
"Memory Controllers for High-Performance and Real-Time MPSoCs", section 3.5 (the atomizer and
predictable arbitration for mixed time-criticality). The bank, turnaround and refresh behaviour
that the scheduler works around is the one described in its section 3.1, and the row-hit
preference of its section 3.4 is used for units that are not urgent.

The ports, registers and every ordering rule that you can observe at the ports are specified in
the interface specification. This document describes how the block works and derives its sizes,
latencies and bounds.

Data flow
=========

A read request is taken from AR once the read buffer has a free slot for each of its units.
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
       contexts that keep each ID's slots in order, the B table of 32 entries, per-ID order of
       B responses, the ring choice for writes, ``drain_rd`` and ``drain_wr``
   * - Request queues
     - ``dmc_req_queue`` (two)
     - one 256x48 SRAM each, a critical ring in rows 0 to 63 and a best-effort ring of 192
       units in rows 64 to 255, with two prefetched head registers for each ring
   * - Tracker
     - ``dmc_tracker``
     - ``TRACKER_DEPTH`` entries in flops (24), each with bank, row, column, deadline, class,
       direction, slot and same-address link, an age matrix, the stage register that refills it,
       the wait count of the best-effort ring heads, and the registered flags
   * - Scheduler
     - ``dmc_sched``
     - pick, pick register, bank state, per-bank and device timing counters, the age counter
       of the oldest entry, the initialization sequencer, the command register
   * - Refresh
     - ``dmc_refresh``
     - per-bank credits, the pointer that mirrors the device's REFpb counter
   * - Write buffer
     - ``dmc_wbuf``
     - two 256x64 SRAMs used as one 256x128 store of 128 units, and 16 byte-mask entries
   * - Read buffer
     - ``dmc_rbuf``
     - two 256x64 SRAMs used as one 256x128 store of 128 units, the fill notice and its hold
   * - PHY transmit
     - ``dmc_phy_tx``
     - command, address, write data and mask registers on the pins
   * - Lane receive
     - ``dmc_lane_rx`` (four)
     - eight-entry elastic buffer with Gray pointers, both synchronizers and the overrun check,
       at the lane's pins
   * - Lane merge
     - ``dmc_lane_merge``
     - drain, training, the common pop time, the 64-bit merge and the 128-bit read-buffer writes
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
       synchronizers with the ``test_mode`` bypass. The stages of both synchronizers are marked
       ``keep``, so that synthesis never merges stages of different crossings.

Every output port is driven straight from a register, except ``cfg_bresp`` and ``cfg_rresp``,
which are tied to OKAY. Every SRAM output goes into a flop in the wrapper with no logic in
between. Only the camera pipe uses ``dmc_clock_gate``. The tracker has no clock gates, because
the simulator races flops on a gated clock against flops on the ungated one.

Host front end
==============

A request waits in a two-entry skid buffer on each of AR, AW and W. The chopper cuts one read
burst at a time, one unit per enqueue cycle of the read queue, and takes a slot for each unit
as it goes. A read request leaves its skid buffer only while the chopper is idle, the read
buffer has a slot for every unit of the burst, and the ID already owns one of the 16 read
contexts or one is free. A context
holds the linked list of its ID's slots, so R returns each ID's units in the order in which their
slots were taken, whatever the order of the commands. A slot is freed when the R engine's last
read-buffer grant for the unit has been given, and a context when its list is empty.

A write request leaves its skid buffer into the 32-entry B table and may run up to two bursts
ahead of W. W follows
its AW in order. The number of beats comes from ``AWLEN``, and ``WLAST`` is not checked. A unit
takes a write-buffer slot at its first beat and, if it does not write all 32 bytes, a mask entry
at its last beat. The write buffer stores even beats in its first SRAM and odd beats in its
second. For a WRITE in the command register in cycle S, the PHY side reads the unit in cycles
S+1 to S+4 and releases the slot and the mask entry in cycle S+5. WRITE commands are at least
tCCD = 4 cycles apart, so the reads of two units never overlap. The read buffer stores bits
63:0 of each 128-bit row (the even beat) in its first SRAM.

Reads go to the ring of their own class. Writes follow two rules that keep every ID's write
units in AW order up to the tracker, and the first unit of a burst fixes the ring of the whole
burst.

* A critical write burst goes to the critical ring, unless its ID still has units in the
  best-effort ring. Then it joins the best-effort ring and keeps its class and deadline.
* A best-effort write burst always goes to the best-effort ring. While its ID has units in the
  critical ring, each of its units carries a barrier, the critical ring's write pointer at
  enqueue. The best-effort head is held while critical units enqueued before the barrier are
  still in the critical ring, its head registers included. The critical ring never waits for
  the best-effort ring.

The write queue keeps the critical ring below 64 units, head registers included, so that the
six-bit barrier pointer is never ambiguous, and it therefore holds at most 63. The barrier holds
the head behind every earlier critical unit, not only those of the same ID, which costs nothing
because the critical ring never waits. A critical unit therefore never sits behind a best-effort
unit in the critical ring, and AW never stalls for a ring choice.

Request queues and tracker
==========================

Each queue SRAM alternates enqueue and dequeue cycles. The chopper and the W path offer at most
one unit per cycle and see ``enq_ready`` only on enqueue cycles, so they emit one unit every other
cycle, twice the rate that one burst every four cycles needs. The head registers are refilled on
dequeue cycles, the critical ring first.

The tracker refills through a stage register, at most one unit per cycle, critical heads first
and reads and writes in turn within a class. Best-effort heads are taken only while more than
eight entries are free, so with ``TRACKER_DEPTH`` 24 at most 16 entries hold best-effort units
and 8 are kept for critical units. An aged best-effort head stops the critical heads until it is
taken (see *Aging*). Read heads are not taken while reads are not allowed (see *Training and
timing update*), so new reads stay in their rings and take no entries from writes.

Reads that entered before reads were stopped keep their entries until training is done, so the
tracker limits the reads it holds. Counting the stage, reads take at most ``TRACKER_DEPTH`` - 9
entries and best-effort reads at most ``TRACKER_DEPTH`` - 17, 15 and 7 at depth 24. Waiting
reads therefore leave nine entries to writes, which is what a best-effort write needs to enter
when no other write is in the tracker. A read head at its limit does not take its turn, so the
write head of its class goes on. The read limit stops a critical read only while at least
``TRACKER_DEPTH`` - 9 - (``TRACKER_DEPTH`` - 17) = 8 critical reads are in the tracker, the
case that the critical bound already counts in K, so the bound keeps its terms. With the limits
the ``workload`` run still measures 4.15 cycles a burst for the sustained row-hit stream. Refill stops while a timing update is pending and before ``init_done``. The staged
unit is inserted into the lowest free entry, except in a cycle in which an ACT is in the command
register, because that ACT uses the same row comparators, or in which an entry is being freed. At
most three cycles in any four are lost this way, so a staged unit is inserted within four cycles.

At insertion the new unit compares its bank, row and column with every valid entry and links to
the youngest entry at the same address, whatever the two directions. It is not eligible until
that entry has issued its column command. The link is a pointer and a valid bit that is cleared
in the cycle in which the linked entry issues, because the freed entry can be reused at once and
a stale pointer would then name an unrelated unit. The chain gives every pair of units at one
address the order in which they entered the tracker. Linking only units of which one is a write
is not enough: with two reads and then a write at one address, the write would wait only for the
younger read and could pass the older one (case M5 below).

While reads are stopped for training, a write linked behind a read that has no write ahead of it
in its chain does not wait for that read. It waits only for the writes at its address that
entered before it, is issued during the training, and the read returns its data afterwards,
which the interface allows for a read and a write before the write's B. Otherwise such writes
would keep their entries for the whole training beside up to 15 waiting reads, and with eight or
fewer entries free no best-effort write would enter, so the units waiting on W would keep the
mask entries and stop W for every write. Each read entry keeps a flag that no write is ahead of
it in its chain, which passes along a chain of reads one link per cycle, and each write entry a
flag that the entry it is linked to is such a read.

A critical unit stores its deadline as an absolute time, the insertion time plus the deadline
register that its ``AxQOS[2:0]`` selected, on a 13-bit time base that counts every cycle. Its
``urgent`` flag is set once the time reaches the deadline less ``URGENT``, and its ``due`` flag
once it reaches the deadline less ``REFRESH.ref_window``. Both flags are sticky. Even cycles
compare the urgency threshold and odd cycles the due threshold, so either flag can be set up to
one cycle early. A write that changes ``URGENT`` or ``ref_window`` sets the flag on every critical
entry, because the comparison for the new value may already have passed. A best-effort unit has
no deadline, and its entry keeps its order count (see *Aging*) in the deadline field.

Pick and bank-state update
==========================

The pick and the bank-state update are the critical path, so the scheduler registers every pick
in the pick register and moves it into the command register one cycle later. The bank state and
counters are updated from the pick register, and the open rows that the tracker compares against
from the command register. At the end of each cycle every entry registers its flags from the
state of that cycle, for the pick in the next cycle.

* hit: the bank is open at the entry's row, so its next command is READ or WRITE.
* ready: the bank's and the device's counters allow the entry's next command in the cycle after
  the next.
* linked: the entry still waits for the entry at its address that it is linked to.
* urgent: a critical entry whose urgent flag is set or an entry that has inherited urgency from
  one (critical urgency), or an entry marked by ``drain_rd`` or ``drain_wr`` or one that has
  inherited urgency only from such an entry (drain urgency). Drain urgency counts only as
  described under *Drain*.

The refresh unit registers the same kind of flags for its candidate (forced, due, pull-in,
ready). In each cycle the scheduler selects one command in this order of rank.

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
     - the oldest entry once it has been the oldest for ``AGE_LIMIT`` cycles (512, a parameter
       of ``dmc_sched``), or at once after an aged best-effort head (see *Aging*), held only by
       a forced refresh
   * - 4
     - urgent critical entries
     - critical urgency, or a drain mark on a critical entry, then oldest by the age matrix
   * - 5
     - urgent best-effort entries
     - a drain mark, or urgency inherited only from drain urgency
   * - 6
     - due refresh
     - credit above 0 and no critical unit due on the pointer bank
   * - 7
     - hits, critical before best effort
     - then oldest
   * - 8
     - other commands, critical before best effort
     - PRE or ACT of a row miss, then oldest
   * - 9
     - pull-in refresh
     - only when the tracker and the stage hold no unit but reads that wait for training and
       the entries linked behind them

A linked entry is never a candidate. The initialization sequencer owns the command bus until
``init_done`` and picks nothing else meanwhile.

Mask
----

Because the flags did not see the pick of the last cycle, the pick ignores:

* every candidate for the bank of that pick,
* every column command if that pick was a column command or the MRR,
* every activate and refresh if that pick was an activate or a refresh,
* every command after an MRR, an MRW, PREab or REFab.

The tracker marks no entry of the bank of an ACT or REFpb in the pick register as a candidate,
because its row reaches the entries' comparators only from the command register. The refresh
candidate is masked in the same way for the bank of an ACT or REFpb two picks back. tCCD, tRRD
and the spacing from a refresh to an activate are all at least two cycles, so the mask costs no
bandwidth. After a REFpb the refresh candidate needs no mask of its own, because the pointer moves
one cycle after the pick register and the candidate of the old pointer is registered not ready
in between (the pick-pipeline model checks this, case M1).

Hold rule
---------

An entry is waiting when it is urgent or aged, not linked, and its counters do not allow its
next command. Each waiting entry, registered for the next cycle, holds back every command that
would restart its wait.

* Entries that are not urgent are held off its bank, and urgent entries too if it is the aged
  entry.
* While its next command is a column command, so its row is open, the PRE and ACT of every
  other entry of its bank are held, urgent ones included. Without this an urgent unit to another
  row closes the row after tRAS (6 cycles), before a turnaround of 8 cycles ends, and two urgent
  units of one bank reopen their rows in turn until one of them ages.
* Column commands of the other direction are held, urgent ones included.
* A forced refresh that is not ready holds every entry of its bank, urgent ones included, and a
  refresh that is wanted at all holds the entries of its bank that are not urgent.
* A due or pull-in refresh is not registered while a waiting entry holds its bank.

The aged entry is held only by a forced refresh that is not ready, and never by its own hold
(case M4), so it may close the open row of an urgent waiting entry, which the bound counts. The hold applies whatever the waiting entry's registered ready flag says, because an
entry in the cycle after its own command still shows the ready flag of that command (case M2).

A link never calls the hold. A linked entry holds nothing, and the entry it waits for inherits
its urgency instead, one link per cycle. If a link called the
hold, a critical read linked to an older best-effort write at its address would hold that write
back for good (review case C1). Without inheritance the write is a best-effort row miss that
hits of other rows can pass without bound, and the critical read waits with it. A read that is
not allowed because training is running is not eligible for any of its commands and holds
nothing, so it neither opens its row nor keeps it open.

No other stall or bypass exists.

Drain
-----

While AR waits because the read buffer has too few slots or no read context is free,
``drain_rd`` is high. While W waits for a write-buffer slot or a mask entry, or AW waits because
every entry of the B table is taken, ``drain_wr`` is high. When the signal rises and no entry of its direction is marked, every read (write) in the
tracker at that moment is marked and ranks as urgent. Marks stay until the entry issues or the
signal falls, and a new snapshot is taken once the marked entries have all issued.

Drain urgency counts only in a cycle after one in which no entry with critical urgency could
issue. An entry with critical urgency can issue when it is not linked and is a write, or a read
while reads are allowed. While drain urgency does not count, marked entries rank and are held as
entries that are not urgent and hold nothing, so they are kept off the bank of a waiting critical
entry and never hold it. Otherwise marked row hits would keep the bank of an urgent critical row miss
open and restart its counters for as long as the drain lasts. A marked column command of the
other direction picked before the critical entry's hold acts costs it one turnaround, which the
critical bound counts. Marked entries get no precedence while critical units are urgent, so the
drain takes longer by the service of those units, which K counts.

Aging
-----

A counter in ``dmc_sched`` counts the cycles for which an entry has been the oldest in the
tracker, and restarts when the oldest entry leaves, which happens only when its column command is
picked or the tracker empties. The tracker finds the oldest entry from its registered valid bits
and age matrix and registers the mark, so the mark is present exactly ``AGE_LIMIT`` cycles after
the count started and the counter compares with ``AGE_LIMIT`` less 3. Reads that wait for
training and the entries linked behind them are left out of the search, so they keep no other
entry from aging. While reads are not allowed the search leaves out every linked entry, which
costs nothing, because a linked entry is never the oldest of its chain. A read that rejoins the
search older than the oldest entry takes over the count without a restart, because it has been in
the block at least as long. The aged entry takes the rank key of an urgent critical row hit,
which no other entry can show, so it ranks above every urgent entry and a due refresh, still
obeys the mask, and is exempt from the holds of urgent entries. Without the rule a best-effort
unit can wait without bound behind hits to other rows of its bank or behind a steady stream of
critical units (case M3), and its ID would never get its R data or B response. Ranked below the
urgent entries, the rule does not help under a steady critical stream, so it ranks above them,
below only a forced refresh and the training MRR.

A best-effort unit can also wait at its ring head for as long as critical heads keep the tracker
filled. Every unit older than it in its own ring has left, so the head is the oldest unit of the
block once the older units in the other rings and the tracker have left, and never before it
reached the head. Each best-effort head therefore has its own counter in ``dmc_tracker``
(parameter ``AGE_LIMIT``, 512), which counts from the cycle the unit reached the head and
restarts only when that head is taken. A write head counts in every cycle, through a PHY reset
and a training too, because writes are issued then. A read head counts only while reads are
allowed and holds its count otherwise. Once a count reaches ``AGE_LIMIT`` the head is aged, and
the critical heads are not taken, so entries free up, and the aged head enters as soon as more
than eight entries are free (and, for a read, the read limits allow). Reads that wait for
training hold at most ``TRACKER_DEPTH`` - 9 entries and keep no write waiting (see *Request
queues and tracker*), so nine entries always come free.

Best-effort units take their turns in the order in which they were queued, a read unit when the
chopper cuts it from its request and a write unit when its data is complete. Only the head that
was queued first ages. The other head's count runs on, and it ages once the first has been taken
and the gap below has run. While reads are stopped the write head ages whatever the read head's
place, because the read head cannot enter.

The head's entry carries a flag that it has served its age, and takes the aged mark as soon as
no critical entry that entered the tracker before it, and no best-effort entry queued before it,
is left. A best-effort unit is therefore issued within ``AGE_LIMIT`` cycles of becoming the
oldest unit of the block, plus the time the tracker takes to free nine entries, to serve those
entries and to serve it. An aged mark stays on its entry until the entry leaves or, for a read,
reads are stopped, so a read that rejoins the search older than an aged entry does not take its
mark.

The order comes from counts. The chopper writes into each best-effort read unit, in its
``aux``, ``btag`` and ``mask`` fields, which a read does not otherwise use, the number of
best-effort write units queued before it, modulo 2\ :sup:`17`. The tracker counts the
best-effort write units it takes, so the write head's count is its own place in the write ring,
and the read head was queued first when the write head's count is not below the read's. The
comparison is registered and holds only while neither head has changed, which can delay an
aged turn by a cycle. A best-effort entry keeps the low 13 bits of its count in its deadline
field. At insertion a best-effort unit is placed in the age matrix ahead of every best-effort
entry of the other ring that was queued after it, and ahead of every entry younger than the
oldest of those, so the best-effort entries stand in the age matrix in the order they were
queued, and the critical entries keep their order of entry among themselves.

Counts are compared modulo 2\ :sup:`13` in the tracker. An entry, or a read head, whose count
lags the tracker's write count by 2,048 or more is marked stale, which a sweep does for one entry
a cycle, so within 24 cycles. A stale unit counts as queued before every unit that is not stale,
and two stale units are compared by their counts, which is exact while they were queued fewer
than 4,096 best-effort write units apart. The sweep's delay can reverse two units queued fewer
than 24 best-effort write units apart while the older waits to be marked. A read head's count is compared on 17 bits, which is
exact while fewer than 65,536 best-effort write units were taken since the read was queued, some
262,000 cycles of writes at one unit every four cycles during a held PHY reset.

Every aged mark follows ``AGE_LIMIT`` cycles in which no aged entry left. The ordinary mark needs
its entry to be the oldest for that long, and only the oldest entry is ever aged. A gap counter
in ``dmc_tracker`` starts when an aged entry leaves, when the aged head's entry leaves before it
took the mark, and when the aged head's read is stopped, because the head has already kept the
critical heads out. A head is aged only after the gap has run ``AGE_LIMIT`` cycles and while no
head that entered aged waits in the tracker. The heads' own counts run on meanwhile. The
departure of an entry with the aged mark restarts the counter in ``dmc_sched`` too, and clears a
head's flag that is not yet used. The departure of a head's entry that never took the mark does
not restart that counter, because the mark did not pass the oldest entry, which would otherwise
wait up to ``AGE_LIMIT`` cycles more. A stop of reads clears the flag of a read. At most one aged
mark and one stop of the critical heads by an aged head can therefore interfere with a critical
unit in any ``AGE_LIMIT`` cycles, which the critical bound counts as one aged unit in S and one
time to free nine entries.

Refresh
=======

An LPDDR2 REFpb carries no bank address. The device refreshes the bank that its own counter
names, in the order 0 to 7, and only REFab returns that counter to 0. The refresh unit keeps a
pointer that mirrors the device's counter and refreshes only that bank.

Every bank holds a credit from -8 to +8, the refreshes it owes, which saturates at both ends.
Every interval of ``REFRESH.t_refi`` cycles adds one to every bank, and a new interval length is
taken at the next tick whatever the traffic. The bank at the pointer is refreshed:

* when its credit is above 0 and no critical unit for it is due within the refresh window
  (a critical read that waits for training does not count),
* ahead of everything when its credit reaches +8, after its row is closed,
* ahead of time down to -8 when the tracker and its stage hold no unit but reads that wait for
  training and the entries linked behind them.

Due and pull-in refreshes also wait while a timing update is pending or the training MRR has not
yet issued. A forced refresh never waits for either.

Consecutive REFpb commands are spaced by tRFCpb, a refresh counts as an activate for tRRD and
tFAW, and a bank under refresh is blocked for tRFCpb by a counter that nothing else clears, so a
refresh once issued always completes. The credit never passes +8, because the bank at the pointer
always holds the largest credit, and a forced sequence of all eight banks takes about
8 × (9 + 9) = 144 cycles, well inside one interval of 536.

A bank that was pulled in to -8 and is then deferred to +8 goes 16 intervals between two of its
refreshes, and the testbench measured up to 11.5 intervals in mixed traffic. The LPDDR2 standard
limits the number of postponed refreshes, not the time between two of them, so the device model
checks each bank's debt against 8 postponed refreshes.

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
unforced refresh starts on its bank. ``ref_window`` is as wide as ``URGENT`` (12 bits), so it can
always be set to match, and the reset values (window 25, ``URGENT`` 16) meet the rule.

Initialization
==============

The sequencer in ``dmc_sched`` runs after every core reset, before the first refresh or
training. The register-file bit ``warm_start`` decides which sequence runs. The register file
sets it when ``init_done`` rises and only a configuration reset clears it, so a configuration
reset together with a core reset, or a configuration reset alone followed by a core reset, is a
cold start. The cold start covers what a core reset alone cannot clear in the device: power-up
state, mode registers and calibration.

Each row gives the cycles from its step to the next on the PHY pins, in the rising ``clk_core``
edges at which the device samples them. The first row counts from the rise of ``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Cold start step
     - Cycles
     - Device rule
   * - ``rst_core_n`` rises, CKE low
     - 19
     - tINIT1, 100 ns
   * - CKE high
     - 27,501
     - tINIT3, 200 us
   * - PREab
     - 4
     - tRPab, RESET needs every bank idle
   * - MRW MR63, op 0x00 (RESET)
     - 1,375
     - tINIT5, 10 us
   * - MRW MR10, op 0xFF (ZQ initialization)
     - 138
     - tZQINIT, 1 us
   * - MRW MR1, op 0x23 (BL8, sequential, wrap, nWR 3)
     - 5
     - tMRW
   * - MRW MR2, op 0x01 (RL 3, WL 1)
     - 5
     - tMRW
   * - MRW MR3, op 0x02 (40 ohm drive), to the PREab of the warm sequence
     - 23
     - tMRW + tRFCab
   * - the warm sequence from its PREab
     - 148
     -

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Warm sequence step
     - Cycles
     - Purpose
   * - ``rst_core_n`` rises, CKE low
     - 6
     -
   * - CKE high
     - 19
     - tRFCab + 1 of the timing copied at the release, so a refresh cut off by the reset
       completes
   * - PREab
     - 4
     - tRPab, closes every row left open
   * - eight REFab, each followed by tRFCab
     - 144
     - pays the largest refresh debt the reset forgot, sets the device counter to bank 0
   * - refresh pointer to 0, credits to 0, ``init_done``
     -
     -

A cold start takes 29,218 cycles (212 us) and a warm start 173 cycles (1.3 us), from the rise of
``rst_core_n`` to the end of the last REFab's tRFCab, the sums of the tables above. Training
follows. The warm sequence does not track commands issued before the reset. Its wait after CKE
high covers every spacing in *LPDDR2 device timing* at the reset values, but a spacing programmed
longer than that wait, such as WRITE to PRE or tRFCpb, is not guaranteed across a core reset. The
10 us wait after RESET is the longest device auto-initialization time, so the sequencer does not
poll MR0.

The PREab before the RESET matters after a configuration reset and a core reset with the device
still powered, which can leave rows open from before.

Training and timing update
==========================

After a core reset the lane buffers are drained for 48 cycles from the cycle their write sides
leave reset, alongside initialization, and training starts once both are done, so the MRR follows
``init_done`` by a few cycles. After a PHY reset is released, after any lane's write side returns
to active, after a lane fault and after ``CTRL.RETRAIN``, they are drained for 48 cycles with no
READ or MRR issued. ``CTRL.RETRAIN`` first stops new reads by lowering ``rd_allowed``. A READ
picked from tracker flags registered before that still reaches the command register within two
cycles, so the merge unit waits those two cycles, then until the reads in flight have returned
and until no fill notice is held (*Fill hold*). Such a READ returns its data with OKAY. Then
``dmc_lane_merge`` raises ``train_req``. From then until the MRR of MR32 has
issued, the scheduler picks no tracker entry and refreshes only when forced, so the MRR goes out
as soon as its turnaround allows. Reads are not eligible until ``train_done``, new reads stay in
their rings meanwhile, and reads already in the tracker keep their entries but hold nothing.
Reads never hold more than ``TRACKER_DEPTH`` - 9 entries (see *Request queues and tracker*), so
writes and refresh go on during the drain and after the MRR in at least nine entries, and
best-effort writes still enter.

The merge unit takes ``CTRL.RETRAIN`` only while trained. The register file therefore holds a
write of 1 that lands while training runs until it sees ``train_done`` high, and only then raises
the request, so that write gets a training whose MRR leaves after it. The request is cleared once
``train_done`` is seen low. Once trained, ``train_done`` stays high until the request is raised
or a lane fault restarts training, so the ``clk_cfg`` sampling cannot miss it.

The 48 cycles cover a READ issued just before the reset, which arrives no later than the
longest trained latency that training accepts (36 cycles, see *Read capture and merge*) plus the
burst (4), the lane skew (2) and the synchronizer (3), that is 45 cycles. Both sides of all four
lane buffers stay in reset or drained meanwhile, so no old beat is taken as the first beat of
training.

The scheduler keeps its own copy of the device timing, loaded from ``TIMING0`` to ``TIMING2``
when the core leaves reset. A write of 1 to ``UPDATE`` raises ``upd_pending``, and a second write
while one is pending is queued behind it. The tracker stops refilling, and the units already in
it complete with the old timing, except reads that wait for training, which are issued with the
new timing. Once the tracker holds no other unit and no
counter is running, the scheduler copies ``TIMING0`` to ``TIMING2`` and raises ``upd_ack`` until
``upd_pending`` falls.
The tracker holds at most 24 units and gets no new ones, each needs at most about 20 cycles when
every unit misses in one bank, and the last counters run out within tRFCab, so an update takes
effect within about 24 × 20 + 18 = 498 cycles, even under the sustained workload. ``t_refi``,
``ref_window``, ``URGENT`` and the deadlines are read directly and need no handshake.

Read capture and merge
======================

Each lane writes its 16 bits into an entry on ``rd_clkN`` while ``laneN_valid`` is high. The
write pointer crosses to ``clk_core`` as Gray code through a two-flop synchronizer, and the read
pointer crosses back the same way. The buffer, both pointers and both synchronizers of one lane
sit together at that lane's pins, so its two Gray buses are tens of microns long. Only the popped
16-bit word, already in ``clk_core``, travels to the merge unit. On the routed database of run
``full5`` the Gray-bus report gives at most 0.459 ns of path delay and 0.067 ns of bit-to-bit
spread at the slow corner, and 0.189 ns and 0.026 ns at the fast corner, well inside the budgets
under *Clock budgets*.

The writer does not wait for the returned read pointer, which lags by up to four cycles and would
stall a stream of bursts. The fixed pop time frees every entry before it is written again, and the
writer stops only when 15 beats are outstanding, where the four-bit distance would wrap.

Every decision of the core side is made from ``clk_core`` registers and the two synchronized
signals (``wr_gray`` and ``wr_alive``). The entries are the only data read from the ``rd_clkN``
side, and only at an index that the synchronized write pointer already covers. A write shows at
the synchronizer's output from the second core edge after it at the soonest, so the core finds an
overrun by comparing the synchronized write pointer with its own read pointer of two cycles
before. If the write pointer is more than eight beats ahead of it, the writer reached the head
entry before the core took that entry. The core then sets the lane's ``overflow`` flag, reports the
lane as empty and pops nothing more until the next drain, or until either side of the lane is
reset. The comparison with the read pointer of two cycles before matters under a stream of reads.
Against the current read pointer the distance stays at eight or less while the pops advance. With
that comparison, a lane arriving four cycles early under a read stream returned overwritten beats
with OKAY in the testbench.

The comparison cannot tell a write into the head entry in its pop cycle, whose step the first
synchronizer stage takes one edge late, from a write in the next cycle, which is no overrun. A
timing relation rules the first case out. For each lane and corner, with propagated clocks and
every arrival counted from the launching ``rd_clkN`` edge, the earliest arrival of an entry bit
at ``u_lane_merge.merge_word``, less that register's clock arrival and its hold time, must exceed
the latest arrival of a Gray bit at the first stage of ``u_wr_ptr_sync``, less that stage's clock
arrival and plus its setup time, by at least 0.1 ns. Clock-tree delay that both paths share is
counted once, because both leave on one ``rd_clkN`` edge and are taken on one ``clk_core`` edge.
A new beat then reaches the merge register at a ``clk_core`` edge only if its pointer step was
stable at the first stage before that edge. A step that the first stage resolves late therefore
comes with a pop that takes the old beat, and the new beat is popped in its own turn.

The 0.1 ns covers the first stage's metastability aperture. The aperture lies inside the window
between the flop's setup and hold times, which is 0.11 to 0.13 ns wide for ``sg13g2_sdfrbpq_1`` at
the slow corner and 0.04 ns at the fast corner, and the setup time is already in the relation. The margin
adds a whole window again, for the spread of the aperture between flops and for the difference
between the parasitics that the check reads and the silicon.

No constraint can hold the relation. The sign-off requires every crossing to be bounded by a
maximum delay that leaves out clock latency, with hold false, while the relation compares two
crossing paths with their latencies. The constraints also name each crossing by its clocks only,
because the scan swap replaces the registers, so no constraint can tell a lane's entry paths from
its Gray paths. An entry path is a flop and two gates beside ``merge_word``, only about 0.1 ns
longer than a Gray path, so the flow lengthens the entry paths. After detailed placement it puts
two ``sg13g2_dlygate4sd3_1`` in front of each of the 64 D pins of ``merge_word`` (flow user
guide, *Flow hooks*), and ``make lane-relation`` checks the relation on the routed database at
the slow and fast corners. On a trial database after clock tree synthesis, with parasitics
estimated from placement, two cells per bit gave every lane 0.99 to 1.11 ns of margin at the
slow corner and 0.33 to 0.45 ns at the fast corner, while one cell per bit left lane 3 at 0.09 ns
at the fast corner. There the two cells took 1.29 ns of the setup slack into ``merge_word``, which
kept 1.54 ns at the slow corner.

Training records the cycle, counted from the MRR on the pins, at which the latest lane first
shows a beat, and sets one common pop time for all four lanes one cycle later. That cycle of
margin covers a synchronizer that resolves one edge later than in training and a lane that drifts
after training. The trained latency is the PHY's delay plus 4 cycles, or 5 if training saw the
synchronizer resolve late, so the longest PHY delay of 31 cycles trains to 36 at most. Training
accepts up to 36 cycles and starts again if a lane has shown no beat by then. At one READ every
four cycles, up to nine reads wait between their READ and their pops, and the merge unit keeps
their slots in a list of ten. For every READ the four lanes are popped together at the pop time
and the three cycles after it, merged into 64-bit words, paired into 128-bit rows, and written to
the unit's slot. A lane that is empty at a pop, or whose buffer is overrun, marks the unit with an error
(SLVERR on R), sets the sticky ``STATUS.lane_underflow``, and sends the lanes back to the drain
and training by themselves. Every read in flight at that moment returns SLVERR, and reads issued
after the new training are exact. An overrun during training, or a lane that is empty at a pop
of the calibration burst, only restarts the training and is not reported in ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage, one beat, from its launch at the lane pins
     - Core cycles
   * - capture into the lane buffer on ``rd_clkN``
     - 1
   * - Gray write pointer through the synchronizer with the unknown phase, and the trained
       margin
     - 3, or 4 if training saw the late resolution
   * - pop and merge register
     - 1
   * - wait for the second beat of a 128-bit row
     - 0 to 1
   * - read-buffer write
     - 1
   * - wait for the latest lane, up to two cycles of lane skew
     - 0 to 2
   * - pin to read buffer, worst lane
     - 9, or 10 if training saw the late resolution

All four lanes of a beat are written in the same cycle, at a latency fixed by training, so the
latency is the same for every lane's bytes of a beat. The limit of 10 is met with one cycle to
spare unless training happened to see the synchronizer resolve late. On the routed database of
run ``full5``, ``make lane-latency`` counts 9 cycles on every lane, and 10 with a late
synchronizer. Writing the two read-buffer SRAMs one beat apart would remove the pairing wait, but
the released design does not need that cycle and keeps the paired write.

This latency ends at the row write, and the fill hold (see below) comes after it. The time from a
READ on the pins to its first R beat counts the hold as a term of its own. For an isolated read,
one with nothing ahead of it on R and no READ 7 or 9 cycles after it, it is exactly as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage, one read, from its READ on the PHY pins
     - Core cycles
   * - trained latency L\ :sub:`t` (``STATUS.trained_latency``), to the first pop
     - L\ :sub:`t`
   * - four pops, pairing and the second row write
     - 4
   * - fill notice register
     - 1
   * - fill hold
     - 3
   * - R engine from the notice: head marked filled, context pick, read task, read-buffer grant,
       SRAM output flop, beat queue, R register
     - 7
   * - READ on the pins to the first R beat
     - L\ :sub:`t` + 15

At a trained latency of 12 that is 27 cycles, which the ``lanes`` run measures on isolated reads.
A READ 7 or 9 cycles after the read writes one of its rows into the read buffer in the cycle in
which the R engine's read would be granted. The capture write takes the port (*Data buffers*), so
the R engine reads one cycle later and the first beat comes L\ :sub:`t` + 16 cycles after the
READ.

A lane buffer holds a beat from its capture to its pop, at most 4 + 1 + 2 = 7 cycles, plus the
beat being written, so at most 8 entries are in use under back-to-back bursts. An overrun
therefore needs beats that no READ asked for, or a lane that arrives more than the trained margin
early.

Fill hold
---------

An overrun is found from the synchronized write pointer, so it is flagged only after the pop of
the overwritten entry. The entry and the write pointer are written on the same ``rd_clkN`` edge.
If that edge falls in the pop cycle p of the entry, the pop already takes the new beat, and the
lane fault (``read_hit`` of the merge unit) follows in p + 3. If the edge falls in the cycle
before, the fault follows in p + 2, or in p + 3 if the first synchronizer stage resolves the
pointer step one edge late. A late step of an edge in cycle p would leave the pointer distance at
eight and the fault unflagged, but the lane timing relation of *Read capture and merge*, which the
delay cells in front of ``merge_word`` hold, rules it out. With the step late, the pop in p takes
the old beat and nothing is lost. The latest fault therefore comes in p + 3.

Count the cycles of a unit from the cycle s in which its pop sequencer starts. The latest fault
that one of its beats can cause comes in s + 7, three cycles after the pop of beat 3. The fill
notice is ready in s + 6, and the R engine reads the slot as soon as the notice arrives, so the
read buffer holds the notice of every unit for three cycles (``notice_delay`` in ``dmc_rbuf``)
and sends it in s + 9. A lane fault in any cycle from the second row write to the last held cycle
sets the unit's error, the write cycle included, because the row write does not take the fault of
its own cycle.

Two cycles of hold cover every fault up to s + 7, so no lane fault sizes the third cycle. The hold
is three cycles because the return time of an isolated read, L\ :sub:`t` + 15, and the
``FillHold`` term of the bound formulas are derived with it, and three is the longest hold that
needs no second register. Every notice is held for the same three cycles and units fill at most
one every four cycles, so the hold costs no throughput.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event in the read of one unit
   * - s
     - the pop sequencer starts (``pop_start``)
   * - s + 1 to s + 4
     - beats 0 to 3 are popped, and a fault marks the row writes
   * - s + 3
     - first row written
   * - s + 5
     - second row written, ``fill_pending`` rises
   * - s + 5 to s + 8
     - a lane fault sets ``fill_err`` of the unit
   * - s + 9
     - fill notice to the host front end
   * - s + 16
     - first R beat of an isolated read

The notice carries the slot and error that the read buffer registers at the second row write.
The next unit's second row is written in s + 9 at the soonest, in the cycle in which the notice
leaves, so three cycles is the longest hold that needs no second register. With a hold of four
in a copy of the RTL, eleven of the twelve testbench runs failed on lost slots.

A retraining must wait for the hold as well. ``CTRL.RETRAIN`` puts the merge unit into its quiesce
state, which waits until no read is in flight, the sequencer is idle and ``fill_pending`` is low.
The drain that follows clears ``overflow``, so a fault due in s + 6 to s + 8 of the last read would
otherwise never come, and that read would return OKAY with a wrong beat while
``STATUS.lane_underflow`` stayed clear.

The testbench cannot make a synchronizer resolve late, because ``dmc_sync`` takes every step on
the first edge in a simulation without delays. Its late-step model moves a whole write edge, data
and pointer together, so it makes faults in p + 2 and p + 3 only. In its cases the latest fault of
a unit's own beat comes in s + 7 (beat 3 overwritten in its pop cycle). The fault in s + 8 that it
makes belongs to beat 0 of the next unit, which is marked in any case. A hold of two cycles would
therefore pass every overrun case. The testbench holds the three cycles in place by checking the
exact return time of a read (*Testbench*). ``make lane-late`` simulates a late first stage on
``dmc_lane_rx`` alone (*Testbench*, *Late first stage*).

Stray beats from the PHY are taken as data until the buffer overruns, because no pointer check
can tell them from a burst. An overrun during training only restarts the training. Both need a
PHY that breaks its timing.

Data buffers
============

Both buffers pair their two SRAMs as one 128-bit word, so a unit is two rows (row = slot × 2 +
half) and every access moves two beats. The read buffer gives its port to capture writes
whenever they come and lets the R engine read in the other cycles, with the data two cycles after
the grant. At one burst every four cycles that is exactly half each. A unit's two rows are written
two cycles apart and READs are at least four cycles apart, so capture writes never come in two
cycles in a row, and a read of the R engine waits one cycle at most. The R engine also reads two
cycles apart, so after such a wait the other row write of the same READ falls between its reads.
A READ therefore delays a stream of R engine reads once at most, and two READs that delay it in
turn are an odd number of cycles apart, so at least five. The write buffer gives its
port to PHY reads first and to W writes in the other cycles. A W beat that cannot be written
holds ``axi_wready`` low. The 16 byte-mask entries of 32 bits each are flops in ``dmc_wbuf``.

The SRAMs' clock-to-output at the slow corner is 5.2 to 5.35 ns, about 5.62 ns with the 5%
derate. With 0.22 ns of uncertainty and the flop's setup of about 0.31 ns, the read path has
7.27 - 5.62 - 0.22 - 0.31 = 1.12 ns left, so nothing but a buffer may sit between the SRAM pin
and its flop. A buffer is placed under each SRAM output pin, just outside the halo, and drives the
wire to the flop, which the placer puts beside its neighbours on the clock tree. The flop itself
is not placed in the channel, because the channel is open at one end only and a flop there gets
its clock late. The SRAM clock pins may be clocked up to 0.5 ns early to widen the path, at the
cost of the same time on the SRAM's input side. In run ``full5`` they lead the ``clk_core`` mean
by 0.141 to 0.283 ns at the slow corner.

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
``clk_core`` and to each other. A lane crosses only through its two Gray pointers, the level that
shows its write side out of reset (``wr_alive``), each through a two-flop synchronizer, and the
buffer entries that the synchronized write pointer qualifies.

Resets are active low, asserted asynchronously and released through a two-flop synchronizer in
each domain. The registers that drive ``phy_*`` and the scheduler's pick and command registers
take the core reset through two more flops as a synchronous reset, so every output changes only
on a clock edge and the PHY always captures a whole command. The register values that the core
reads take the configuration reset the same way, so they all change at one ``clk_cfg`` edge and
the core never copies a word that is partly reset. The flops that decide when a register write
loads (the held AW and W and the pending response) take the configuration reset
the same way, so a write cut by the reset loads whole or not at all. AWREADY, WREADY, BVALID,
ARREADY and RVALID clear at once, and the readies stay low until the held flags leave reset, so
no transfer is accepted in reset. A lane's write side is also held in reset while the core is in reset, and the core
side of a lane is held while that lane's write side is in reset, so the two pointers of one
buffer always start together. While the logic behind a port is in reset, that port accepts
nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect on traffic in flight
   * - ``rst_core_n``
     - Every ``clk_core`` register restarts. Requests, data and responses held in the block are
       dropped and never answered, so the host must reset its side of the AXI port with it.
       Within three edges the PHY pins show a deselect with ``phy_cke`` low, a write burst in
       progress is cut off with every byte masked, and the unit it was writing is left undefined.
       The camera stages are cleared, so the camera stream is lost for the length of the reset.
       Lane write sides are held. After release the timing copy is reloaded from the register
       file, the sequencer runs the warm or the cold sequence, and training follows. The AXI
       ports accept requests from the third cycle after release, and the requests wait in the
       queues until initialization and training are done. Because the refresh debt can already be
       +8, the device keeps its data across a warm core reset only if the reset is shorter than
       one refresh interval (3.9 us) less the 1.3 us of the warm sequence.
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
       handshake or at the next core reset. ``t_refi``, ``ref_window``, ``URGENT`` and the
       deadlines take their reset values together at the third or fourth ``clk_cfg`` edge after
       the assertion, the deadlines apply to units inserted afterwards, and a changed ``URGENT``
       or ``ref_window`` makes every critical unit in the tracker urgent or due. A timing update
       in progress is abandoned and the tracker refills again. ``warm_start`` is cleared, so the
       next core reset is a cold start and the device contents are lost then. Traffic on the AXI4
       port continues.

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

The plan estimated 0.66 mm² of standard cells (about 6,500 scan flops and 24,500 other cells)
and 0.514 mm² of SRAMs, a core of 2.26 mm² at 52% utilization. The first synthesis came out
larger, mostly in the host front end (see the size record below), so the outline was set again
from the netlist at ``TRACKER_DEPTH`` 24 by ``make outline``, at 52% utilization counted as
standard cells with their scan twins and tie cells, without the buffers that the floorplan step
removes, plus the SRAMs, over the core.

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
   * - core, 2,046.24 × 1,576.26 um on the placement grid (1.298:1)
     -
     - 3,225,390 um²
   * - cells and SRAMs at the 51.9% that the outline reached
     -
     - 1,674,000 um²
   * - standard cells with scan twins and tie cells, by difference
     -
     - about 1,160,000 um²

The die is 2,066.40 × 1,598.94 um, with the core 10.08 um (21 sites) in from the west and east
edges and 11.34 um (3 rows) in from the south and north. The outline is fixed at RTL freeze.

Each tie cell serves up to eight loads, grouped by place after global placement so that no
tie net spans more than 100 um. Most tied pins are ``RESET_B`` of the flops without a reset,
and with a cell for each pin the ties took 2.1% of the core. The RTL of release 1.5 starts
at 53.8% (``make check-floorplan`` on run full18's floorplan, RTL of ``0ab860f``), against 52.2%
for release 1.4, because the tracker's order counts and pass flags add about 51,000 um² of
cells.

Macros, halos and channels
--------------------------

The kit SRAMs have their signal pins on Metal2 along one long edge (south in R0) and their supply
pins on Metal4. The placement script finds each unit's SRAMs by name and places them relative to
the core edges, snapped down onto the site grid.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Instance
     - Orientation
     - Placement
   * - read queue SRAM
     - R0
     - north-west corner, flush with the north edge, pins south into the queue control
   * - write queue SRAM
     - R0
     - north-east corner, flush with the north edge, pins south
   * - write buffer, upper
     - R0
     - flush with the east edge, its top 200 um below the request SRAMs, pins south into the
       common channel
   * - write buffer, lower
     - MX
     - 60 um below the upper one, mirrored, pins north into the same channel
   * - read buffer, lower
     - MX
     - flush with the west edge, 150 um above the south edge, pins north into the common channel
   * - read buffer, upper
     - R0
     - 60 um above the lower one, pins south into the same channel

Each buffer pair is stacked face to face, so both SRAMs of a pair face one channel of 60 um,
which holds the buffers under their output pins and the buffer control. In core coordinates the
read stack spans 150 to 448 um in height and the write stack 960 to 1,257 um, so no horizontal
line crosses both stacks, and the tracker and scheduler sit in the middle with routes to both.
Every macro keeps a halo of 20 um. The band of 150 um below the read stack holds the command side
of ``dmc_phy_tx`` on the west flank, the four lane receivers and lane merge in the centre, and the
data side of ``dmc_phy_tx`` on the east flank. The macro script leaves these bands free, and no
region holds a unit to its band, so the placer puts each unit where its connections to the pins
and SRAMs draw it.

The camera bus runs west to east on Metal5 in the band of 200 um between the write stack and the
request SRAMs. The SRAMs block Metal1 to Metal4, and the standard-cell grid leaves Metal5 free
outside the SRAMs, so the bus crosses over standard cells only. The two camera stages sit at
their own pins, and every bus that crosses more than half the die is registered at both ends.
The flow does not hold the bus to Metal5, so the router chooses its layers.

``make unit-bands`` reads out where each unit's registers and the camera bus ended up. On the
routed database of run ``full7`` (release 1.0) it gives, in core coordinates:

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Unit
     - Registers
     - Median x, y
     - Inside its band
   * - lane receivers 0, 1 and 2
     - 304 each
     - 427 to 944 um, 47 to 74 um
     - 98.7% to 100%
   * - lane receiver 3
     - 304
     - 944 um, 198 um
     - 9.9%
   * - lane merge
     - 472
     - 813 um, 223 um
     - 46.6%
   * - ``dmc_phy_tx`` command side
     - 44
     - 1,082 um, 30 um
     - 95.5%
   * - ``dmc_phy_tx`` data side
     - 146
     - 1,348 um, 25 um
     - 98.6%
   * - camera pipe
     - 516
     - 1,065 um, 1,333 um
     - 100%

The fourth lane receiver and half of the lane merge sit just above the band, beside the read
stack's east end. The command side of ``dmc_phy_tx`` lies east of the read stack rather than
under it, because the PHY pins begin east of the stack (*Pins*). Of the camera bus's 273,898 um of wire (1,208
nets), 77.3% is on Metal5, 16.8% on Metal3 and 99.4% inside its band.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Edge
     - Ports
     - Count
     - Placed in run ``full5``
   * - north
     - ``axi_*`` (274), ``cfg_*`` (152), ``clk_core``, ``clk_cfg``, three resets, ``scan_en``,
       ``test_mode``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - 459
     - 627.36 to 1,439.52 um on Metal2
   * - south
     - ``phy_*`` (95) on the flanks, ``lane*`` (68) and ``rd_clk0`` to ``rd_clk3`` in the centre
     - 167
     - ``phy_*`` 805.92 to 2,046.24 um, lanes 900.96 to 1,227.36 um, on Metal2
   * - west
     - ``cam_in_data``, ``cam_in_valid``
     - 129
     - 1,288.14 to 1,395.66 um on Metal3
   * - east
     - ``cam_out_data``, ``cam_out_valid``
     - 129
     - 1,288.14 to 1,395.66 um on Metal3

Positions are pin centres, along the north and south edges from the west die edge and along the
side edges from the south die edge, as the pin table of the integration notes (*Pins*) gives them.
The request SRAMs cover the north edge up to the edge itself, so every north pin goes into the
central gap between their halos, 2,046.24 - 2 × 596.48 - 2 × 20 = 813 um wide. The pins are
spread over the whole gap, with ``cfg_*`` at its east end (1,170.72 to 1,439.52 um) beside the
register file. Pins sit on the block's own Metal2 to Metal5 tracks, 0.48 um across and 0.42 um
up, which differ from the kit's default tracks. The camera pins sit on both side edges, level with
their band.

Power grid
----------

The grid has Metal1 rails, TopMetal1 straps across the whole core as the block's supply pins,
and Metal5 straps only over the SRAMs, where they cross the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). TopMetal2 is left free for the chip, which joins the TopMetal1 straps
from it. Signals route on Metal2 to TopMetal1. The block is one level, so the whole static drop
limit of 3% per rail is its own, measured from the TopMetal1 straps.

Decoupling
----------

Decap cells go in ahead of detailed routing (``flow/decap.tcl``). A power-grid analysis ranks the
free sites by static drop, and ``insert_decap`` fills them from the worst drop down with
``sg13g2_decap_8`` and ``sg13g2_decap_4`` until 1.0 nF is placed. The cell capacitances, 35.5 fF
and 17.9 fF at the typical corner, come from an ngspice run on the kit's cell netlists
(``make decap-cap``). The router then works around the decap, which keeps the kit's rule M1.b
clean. Decap placed after routing, as the filler is, breaks it.

The target follows from the free sites after placement, not from a droop budget. In the placed
database of run ``full8``, the free sites hold about 2.7 nF of ``sg13g2_decap_8``, so 1.0 nF takes
a little more than a third of them. The rest stays free for the hold and setup buffers, resized
cells and antenna diodes that the post-route stage adds, and is filled with fill cells at the
end. The decap cells are locked, because the post-route stage removes every unlocked cell of the
fill class at the start of each round, and the kit's decap cells are of that class. The
integration notes (*Supply*) give the block's own decoupling and what it needs from the chip.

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
       most 0.7 ns, checked after the tree is built and on the routed design at every corner.
       The tree stage sets the root delay on the placement estimate; each round of the
       post-route stage measures both ranges on its extraction and takes out the root delay
       buffers that leave ``clk_cfg`` furthest inside ``clk_core``'s range at all three corners,
       since the extracted ``clk_core`` tree ends earlier and ``clk_cfg``'s later than estimated.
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
   * - lane entries to ``u_lane_merge.merge_word``
     - at most 5.5 ns like the Gray buses, and at least 0.1 ns beyond the lane's latest Gray step
       at its first synchronizer stage, clocks, setup and hold counted (*Read capture and merge*).
       Two delay cells in front of each ``merge_word`` bit hold the lower bound, and
       ``make lane-relation`` checks it on the routed database at both corners.
   * - AXI4 ports
     - 2.9 ns outside leaves 7.27 - 2.9 - 0.22 = 4.15 ns inside, counted from the mean clock
       arrival
   * - AXI4-Lite ports
     - 8.0 ns outside leaves 14.55 - 8.0 - 0.22 = 6.33 ns inside
   * - PHY command and write outputs
     - 3.3 ns outside leaves 3.75 ns from the clock to the pin
   * - camera ports
     - 3.6 ns outside leaves 3.45 ns to stage 1 and from stage 2. The stage-to-stage path crosses
       the whole die width of 2.07 mm in one cycle of 7.27 ns.
   * - SRAM read path
     - 1.12 ns after clock-to-output, derate, uncertainty and setup. The SRAM clock pins may be up
       to 0.5 ns early.
   * - pick path
     - 7.27 ns less 0.22 ns uncertainty, the scan multiplexer and 5% OCV, about 6.6 ns of logic
       and wire from the flag registers through the tracker-wide select to the pick register

The north clock pins reach the centre of the die, where the ``clk_core`` tree is rooted. Each
``rd_clkN`` enters at its lane's pins and drives only that lane's write side.

Spare cells
-----------

The block carries 70 clusters of spare cells for metal-only changes. Every cluster holds the
same 19 cells, 261.27 um² in all, laid out in a patch about 24 um wide and five rows high.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - plain gates
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND, inverting (the kit has no non-inverting OR-AND)
   * - ``sg13g2_mux2_1``
     - 1
     - two-input multiplexer
   * - ``sg13g2_buf_2``
     - 2
     - buffers
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - scan flops with reset, on ``clk_core``
   * - ``sg13g2_tiehi``
     - 1
     - a spare constant 1, output open
   * - ``sg13g2_tielo``
     - 3
     - hold the 21 gate inputs and the two flop D pins low, at most 8 pins each
   * - ``sg13g2_antennanp``
     - 2
     - antenna diodes, unconnected

The clusters are spread over the core on a grid and added around the units that a late fix is
most likely to touch. Each named unit's flops, as global placement leaves them, are split west to
east into equal groups, and a cluster goes to the median point of each group. Detailed placement
then legalizes the cells near that point.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Where
     - Clusters
     - Names
   * - grid of 10 × 7 points over the core, less the points within 120 um of an SRAM
     - 42
     - ``spare_gridCR`` (column C west to east, row R south to north)
   * - each lane receiver, ``g_lane[0]`` to ``g_lane[3].u_lane_rx``
     - 3 each
     - ``spare_laneLG`` (lane L, group G west to east)
   * - lane merge, ``u_lane_merge``
     - 4
     - ``spare_merge0`` to ``spare_merge3``
   * - read buffer, ``u_rbuf``
     - 4
     - ``spare_rbuf0`` to ``spare_rbuf3``
   * - host front end, ``u_axi_front``
     - 8
     - ``spare_front0`` to ``spare_front7``

Every cluster stays 120 um clear of every SRAM, because the mouths of the buffer channels carry
the most crowded routing of the block. A unit cluster whose point falls inside that margin is
moved out of it by the shortest way. Clusters 70 um from the read channel's mouth made global
routing overflow there in a trial (run record *Production base of release 1.1*).

A cell is named after its cluster, kind and index (``spare_lane21_mux_0``, ``spare_merge0_flop_1``).
The 1,330 spare cells take 18,289 um², 1.40% of the 1,310,361 um² of standard cells after global
placement in runs ``full8`` and ``full9``. The lane receivers, the lane merge and the
read buffer, which a change of the lane read path (*Read capture and merge*) would touch, hold 20
clusters between them, with 40 flops and 220 gates.

``flow/spares.tcl`` creates the clusters after global placement, just before the chains are
stitched. Gate outputs stay open. The gates, the tie cells, the diodes and the tie nets are
marked ``dont_touch``, so that no repair resizes, buffers or removes them. Their supplies are
joined before the mark is set, because ``global_connect`` skips a cell marked ``dont_touch``.

The spare flops are ordinary sinks of ``clk_core``. Each has CLK on the ``clk_core`` net of the
other flops and RESET_B on the core reset behind ``u_rst_core``, the net that the other
``clk_core`` flops share, so the raw reset still reaches only synchronizers. They are stitched
like any other ``clk_core`` flop, with Q feeding only the next scan input, and the eight
``clk_core`` chains hold 1,285 or 1,286 flops each in runs ``full8`` and ``full9``, against 1,267 or 1,268
without spares. A
spare flop's D is tied, so the stitcher takes it for the first stage of a synchronizer and never
ends a chain on one. The flops are not marked ``dont_touch``, because the tree builder stops on
a marked sink.

.. figure:: ../runs/spares.png

   Spare clusters on the detailed placement of this revision (``make place``, ``3_place.odb``),
   drawn by ``make spare-picture``. Grid clusters are white, unit clusters red. Tiles that hold flops of
   the lane receivers (yellow), lane merge (green), read buffer (purple) or host front end (blue)
   are tinted.

To use spares in a metal-only change, take them from the nearest cluster and leave every other
cell where it is.

1. Clear ``dont_touch`` on each spare cell and tie net that the change rewires, because the
   database refuses to disconnect a pin of a marked cell (ODB-0370) or to connect a pin to a
   marked net (ODB-0373).
2. Move each gate input that the change needs from its tie net to the signal, and connect the
   output to its loads. Unused inputs stay tied.
3. For a spare flop, move D from its tie net and add the loads to Q. CLK, RESET_B, SCD, SCE and
   the scan connection from Q to the next flop stay as they are, so the chain still shifts.
4. Join a spare diode to a net that fails the antenna check. A metal-only change cannot place a
   new diode, and rerouted nets often need antenna repair.
5. Remove the wires of every touched net, route them again incrementally, and set
   ``dont_touch`` on the used cells again.

Spare flops exist only on ``clk_core``. A change on a lane's write side (``rd_clkN``) can use the
spare gates but no spare flop.

Transition limits
-----------------

The functional constraints hold every data net to a transition of 1.0 ns and every clock net to
0.45 ns, at each corner. The library's own default of 2.507 ns is the end of its delay tables, and
under it single stages of the worst path of release 1.0 ran at 1.85 ns. The data limit is about a
seventh of the period. Above it a stage falls into the last interval of the delay tables (1.263 to
2.507 ns of input transition), where its delay and its load's setup time grow fastest and the
tables are sparsest. The SRAM data and address inputs keep their own 0.595 ns from their Liberty
models, which stays the binding limit there.

The clock limit is set at the slow corner. The tree's trunk, with buffers up to 300 um apart,
reaches 0.38 ns there on the placement estimate, while the register clock pins reach about
0.18 ns. A limit at the clock-pin bar of the typical corner (0.15 ns) would bind the trunk at
every corner to a figure that it cannot meet without a second tree design, and the tree's last
cells have no stronger size. OpenSTA leaves a ``-clock_path`` limit out of its slew check, so the
clock report (``make clock-report``) checks every pin of every clock net against it at the slow,
typical and fast corners.

Placement, the clock tree stage and global routing repair to these limits with a margin of 20%,
and the post-route stage repairs to them again on the extracted parasitics.

Critical worst-case bound
=========================

This section bounds the time that a request of an ID that carries only critical requests can
spend in the block. The bound holds under these conditions.

* The host holds ``axi_rready`` and ``axi_bready`` high, and sends the W beats of every accepted
  burst without gaps. A stalled R or B channel stalls every ID.
* At most K critical units of other requests are in the block ahead of it or become urgent
  while it waits. The system must limit its critical traffic, which the block cannot do.
* ``REFRESH.ref_window`` is at least ``URGENT``, so an urgent unit is also due.
* Every deadline register is at most ``AGE_LIMIT`` (512), so at most one aged unit interferes
  (see *Aging*).
* The read request ahead of it on AR has at most 65 units (the AXI port is in order). A write
  also waits on W for the data of the bursts accepted before it, which its bound counts.

Service of one urgent unit
--------------------------

Take the cycle u in which a unit's urgent flag is first registered. Its hold acts on the flags
registered at the end of cycle u + 1, so the picks of cycles u and u + 1 are not yet held. The
following are the worst cases of everything that can stand between u and the unit's column
command, for a read that needs another row in a bank that has just received a write.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Term
     - Cycles
     - Derivation
   * - close the bank after a WRITE picked in cycle u + 1, before the hold acts
     - 10
     - WR to PRE 9, plus one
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
     - 20
     -
   * - one refresh of its own bank, just after its ACT, and the next bank's forced REFpb on its
       second ACT
     - 20
     - tRAS 6 + tRP 3 + tRFCpb 9 + tRRD 2
   * - a drain-marked unit of the other direction picked before the drain stops counting
     - 8
     - one turnaround, WR to RD or RD to WR
   * - one aged write to its own bank in another row
     - 25
     - tRAS 6 + tRP 3 + tRCD 3 + WR to PRE 9 + tRP 3 + 1
   * - S\ :sub:`0`, one urgent unit alone
     - 73
     -
   * - each other urgent critical unit in conflict with it, older or younger
     - 19
     - WR to PRE 9 + tRP 3 + 1 + tRCD 3 + tCCD - 1
   * - each link of a same-address chain ahead of it
     - 9
     - one cycle of inherited urgency + the turnaround of 8

Only one refresh of the unit's own bank fits, because the pointer needs eight more REFpb, at
least 72 cycles, to return to the bank, and a due unit holds an unforced refresh back. Units that
are not urgent are held off its bank and off the other direction once the hold acts. Marks count
as no urgency from the cycle after it becomes urgent, so a drain costs it at most one turnaround,
and only one aged unit fits in its wait. The entry at the head of its chain ranks and holds with
its critical urgency, so each link costs one cycle of inheritance and one turnaround. A younger
urgent critical unit whose
counters allow it earlier can still go first, so K\ :sub:`u` counts every other urgent critical
unit in conflict, not only the older ones. An urgent unit is therefore served within
S = 73 + 19 K\ :sub:`u` + 9 K\ :sub:`c` cycles, where K\ :sub:`u` ≤ K and K\ :sub:`c` counts the
chain links ahead of it. The pick-pipeline model checks that the hold and inheritance leave every
urgent unit a bound, but it does not measure S, which rests on this derivation and on
``+test=deadline``.

A critical unit can legally wait in the tracker until its slack reaches ``URGENT``, then its flag
acts one cycle later. Its column command is therefore issued within max(D, D - ``URGENT`` + 1 + S)
cycles of its insertion, where D is its deadline. The deadline is always met when ``URGENT`` is at
least S + 1, which is 74 for a unit alone. With the reset values (``URGENT`` 16, window 25) a
deadline can be missed by up to S + 1 - 16 = 58 cycles, and ``STAT_MISS`` counts such misses.
DEADLINE0 (40) and DEADLINE1 (60) are shorter than S\ :sub:`0` + 1 and are met only when no
refresh, aged unit, drain or bank conflict coincides. For guaranteed deadlines, program
``URGENT`` and ``ref_window`` to S + 1 or more for the K that the system allows (93 for one other
urgent unit), and use deadline registers of at least that value.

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
   * - slot drain (review case C6), only if fewer than n slots or no read context are free
     - L\ :sub:`free` + 10 (m - 1)
     - m ≤ 65 + n slots for the request ahead and this one, freed one unit at a time by the
       ``drain_rd`` marks, 10 cycles a unit when every drained unit misses in one bank
       (RD to PRE 4 + tRP 3 + tRCD 3). The chopper of the request ahead runs meanwhile.
   * - chop into the critical ring
     - 2
     - wait for an enqueue cycle, SRAM write
   * - ring wait and head refill
     - 2 + 2 K\ :sub:`r`
     - K\ :sub:`r` ≤ K critical units ahead in the ring leave one per dequeue cycle
   * - stage and insertion
     - 1 to 4
     - plus, at most once in any ``AGE_LIMIT`` cycles, the time for the tracker to free nine
       entries while an aged best-effort head stops the critical heads (see *Aging*);
       a critical unit always finds one of the 8 entries that best-effort units cannot take,
       unless 8 critical units are already in the tracker, which K counts. The 16 other entries
       may all hold best-effort units. The read limit stops a critical read only with 8
       critical reads in the tracker, which K counts too.
   * - tracker to column command
     - max(D, D - ``URGENT`` + 1 + S)
     - as above, with S including the hold rule, the drain and a forced refresh
   * - command to read buffer
     - 1 + L\ :sub:`t` + 5
     - command register to pins, trained latency L\ :sub:`t` (``STATUS.trained_latency``), merge,
       pairing, both row writes and the notice register
   * - fill hold
     - 3
     - from the row write to the notice (*Fill hold*)
   * - R arbitration
     - 5 I
     - round robin per unit over the I other IDs whose oldest slot is filled, 4 cycles a unit and
       one for capture writes
   * - R engine from the notice to the first beat
     - 8
     - 7 as in *Read capture and merge*, and one for a capture write at the grant
   * - the other three beats of the unit
     - 4
     - 3, and one for a capture write at the read of the second row

Capture writes take the read buffer's port first, so by the rule of *Data buffers* they add at
most one cycle to the R terms for each unit ahead of the read on R and one for each of the read's
own two rows.

L\ :sub:`free`, the time from a READ in the command register to its slot being free again, is at
most 1 + L\ :sub:`t` + 5 + 3 + 3 + 1 + 4 + 2 = L\ :sub:`t` + 19 cycles, where the last two cycles
are capture writes at the reads of its two rows. The fill hold therefore counts twice in review
case C6, once in the slot drain and once in the read's own return.

As a worked example take a one-unit critical read with K = 0, ``URGENT`` at 64 so the unit is
urgent at once, L\ :sub:`t` = 12 cycles and one other ID with data waiting. With free slots the
read takes at most 1 + 2 + 2 + 4 + 74 + 18 + 3 + 5 + 8 + 4 = 121 cycles (880 ns) from AR to the
last R beat. In review case C6, with all 128 slots taken and a best-effort request of 65 units
waiting ahead of it, the drain adds 31 + 10 × 65 = 681 cycles, 802 cycles (5.8 us) in all. Each
further critical unit ahead adds up to 19 + 2 cycles. The testbench compares the first R beat with
the bound less the last three beats, in ``+test=deadline`` (M3 and C6) and ``+test=refresh``.

W carries no ID and is in order, so the beats of a write follow those of every burst accepted on
AW before it, whatever their ID and class. The front end holds at most five such bursts (two in
the AW skid buffer, two queued for W and the one being written), each of up to 256 beats. Let
N\ :sub:`w` be the beats of these bursts still to be sent when the write's AW is presented, and
B\ :sub:`w` their number. W takes one beat a cycle, except that the write buffer gives an SRAM to
the reads of a WRITE command first. Those reads alternate between the two SRAMs as the beats do,
so after one lost cycle W runs opposite to them, and only a gap in the WRITE stream brings the two
into step again. The worst case is a WRITE every 5 cycles, which takes one cycle in five. A burst
whose first beat falls into the same SRAM as the last beat before it can lose one more cycle. The
W data of a one-unit write therefore takes at most

W = ⌈5 (N\ :sub:`w` + 4) / 4⌉ + B\ :sub:`w`

cycles from its AW, while write-buffer slots and mask entries are free.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Stage of a one-unit write
     - Cycles
     - Notes
   * - AW skid buffer and acceptance
     - 1
     -
   * - W data, its own four beats and those of the bursts ahead
     - W
     - N\ :sub:`w` ≤ 5 × 256 = 1,280 beats, B\ :sub:`w` ≤ 5
   * - chop into the critical ring
     - 2
     -
   * - ring wait and head refill
     - 2 + 2 K\ :sub:`r`
     -
   * - stage and insertion
     - 1 to 4
     -
   * - tracker to column command
     - max(D, D - ``URGENT`` + 1 + S)
     -
   * - WRITE command to ``axi_bvalid``
     - 2
     -

In the same example a write with nothing ahead of it on W takes 1 + 5 + 2 + 2 + 4 + 74 + 2 = 90
cycles. Behind four whole-row bursts of another ID (N\ :sub:`w` = 1,024, B\ :sub:`w` = 4), W is
1,289 cycles, and with the reset values of ``URGENT`` (16) and ``DEADLINE1`` (60) the bound is
1 + 1,289 + 2 + 2 + 4 + 118 + 2 = 1,418 cycles. ``+test=deadline`` measures 1,051 cycles there,
1,033 of them on W, against 133 for the bound without W. The W wait comes before the tracker, so
neither ``URGENT`` nor the deadline can cover it. A system that needs a bound on a write from its
AW must limit the bursts that share W with it, since with 16 beats a burst N\ :sub:`w` is at most
80 and W at most 110 cycles.

A write also waits for write-buffer slots or mask entries when W has none, and for a B table
entry when AW has none. Each of these waits raises ``drain_wr``, which marks the writes in the
tracker the same way as ``drain_rd`` marks reads. A B entry is freed two cycles after the WRITE
of its burst's last unit, so the first marked write that ends a burst frees one. Like the slot
drain, the marks reach only units in the tracker. A critical-only ID never has best-effort
writes, so its writes always use the critical ring and no barrier ever holds them.

Sustained throughput
====================

The peak is one burst every tCCD = 4 cycles. A row-hit read stream moves to the next bank every
64 units, and the ACT for the next bank is issued in the free command cycles between reads, so
the bank changes cost nothing. The read buffer is split exactly between capture and R, the
chopper offers twice the needed rate, and 128 slots cover the round trip of a unit many times
over, so none of them limits the stream.

Because the chopper runs ahead, the read buffer stays full and AR waits for slots. ``drain_rd``
is therefore high for most of a sustained stream, and the stream's reads carry drain marks and
rank above a due refresh. Refreshes of the other banks then take only free command cycles. The
marks drop each time the request at the head of AR fits into the free slots, for one cycle when
the chopper takes the request at once and for up to 64 cycles while the chopper still cuts the
request ahead. Three losses follow, each counted in one refresh interval of 536 cycles, which
holds 134 bursts.

* Once per interval the streamed bank itself is refreshed. Its refresh waits until the marks
  drop and then stops the stream for 22 cycles, as the table below shows.
* While the marks are off, a due refresh ranks above the stream's hits. A REFpb that becomes
  ready in the cycle of a READ takes that cycle, and the READ follows one cycle later. tRFCpb is
  one cycle longer than two READs, so every later REFpb of the sequence lands on a READ again.
* The wait flags of the hold rule are registered. In the cycle after the marks drop, the entries
  of the streamed bank are no longer urgent but are still held off their bank by the flags that
  they registered while marked. When that cycle belongs to a READ, the READ follows one cycle
  later.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Refresh of the streamed bank
     - Cycles
   * - last READ to PRE (BL/2 + tRTP - 2, and the held cycle after the marks drop)
     - 5
   * - PRE to REFpb (tRP)
     - 3
   * - REFpb to the next bank's REFpb (tRFCpb), which ranks above the ACT
     - 9
   * - that REFpb to ACT (tRRD)
     - 2
   * - ACT to READ (tRCD)
     - 3
   * - gap between two READs
     - 22
   * - loss against the normal 4
     - 18

When the streamed bank is bank 7, bank 0 has no credit left in that interval, so the ACT follows
the REFpb after tRFCpb and the loss is 16. The other two losses depend on the bank at which the
pointer meets the stream and on where the marks drop, so the table gives their mean in the
workload run beside their bound.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Loss in one interval
     - Bound
     - Mean in the workload run
   * - refresh of the streamed bank
     - 18
     - 17.3
   * - REFpb and PRE of the other banks while the marks are off, seven REFpb and at most two
       banks that the stream left open
     - 9
     - 2.4
   * - held cycles after the marks drop, at most one for each AR request taken
     - 5
     - 2.0
   * - total L
     - 32
     - 21.7

An interval that loses L cycles carries (536 - L) / 4 bursts, so the stream moves one burst every
4 × 536 / (536 - L) cycles. The bound gives 4.25 cycles a burst against the limit of 5.0, and the
means of the table give 4.17. The bound on held cycles holds for the request sizes of the
workload run (64, 16, 32 and 16 units), of which at most five start in 134 units.

``+test=workload`` measures the figure and prints it as ``FIGURE burst_interval_cycles``, which
the bench check of the sign-off reports as ``bench_burst_interval_cycles``: 4.15 cycles a burst.
The means of the table come from the run record *Sustained throughput trace*, which counts every
lost cycle of the run's window of 6,000 cycles at commit ``3968e21`` (1,439 bursts, 4.17 cycles a
burst) from the command trace and the waveform.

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

The scheduler derives the spacings between commands from these fields. ACT to ACT of one bank
needs no counter of its own, because a PRE lies between them, and tRAS + tRP covers tRC.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Spacing
     - Formula
     - Cycles
   * - READ to READ, WRITE to WRITE, READ and MRR either way
     - BL/2
     - 4
   * - READ or MRR to WRITE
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

Two Murphi models under ``model/`` are checked with rumur at the smallest sizes at which requests
collide. ``make model`` builds and runs them outside CI with three threads and the verifier
compiled with ``-O2 -mcx16``, and fails on any error, on a run past 300 seconds, or on a missing
verdict. Fields of empty entries and of commands that do not use them are undefined, so that they
do not multiply the states. No single size of the pick model fits in five minutes, so it runs
six times at different sizes and timings, derived from the checked-in file by ``sed``.
``make model`` took 9.1 minutes in all. The models follow ``dmc_axi_front``, ``dmc_req_queue``, ``dmc_tracker``,
``dmc_sched`` and ``dmc_refresh`` as they stand in this revision, the hold of an open row (the
second rule of the hold) included. Only ``pick_pipeline_rows`` reaches the case that this rule
answers, which needs two urgent entries in one bank and a column command to another bank, so
three entries in two banks. Three entries in two banks with refresh passed 11 million states
without finishing in five minutes, so that run leaves refresh out. The times below were measured
on a machine shared with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 12 12

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - ``axi_order``
     - 2 IDs, 2 unit addresses, 3 requests of 1 or 2 units, 3 read slots, 2 write slots,
       2 B entries, rings of 2, 3 tracker entries with 1 reserved
     - 3,245,984
     - 9,539,316
     - 64 s
   * - ``pick_pipeline``
     - 2 banks, 2 rows, 2 tracker entries with 1 reserved, no drain
     - 10,113,485
     - 20,237,725
     - 119 s
   * - ``pick_pipeline_deep``
     - 1 bank, 2 rows, 3 tracker entries with 1 reserved, no drain
     - 8,163,906
     - 17,992,292
     - 104 s
   * - ``pick_pipeline_drain``
     - 1 bank, 2 rows, 2 tracker entries with 1 reserved, drain marks
     - 7,800,697
     - 29,897,063
     - 68 s
   * - ``pick_pipeline_drain_wr``
     - as ``pick_pipeline_drain``, with WRITE to PRE 5
     - 9,556,841
     - 36,592,931
     - 86 s
   * - ``pick_pipeline_aging``
     - 1 bank, 2 rows, 2 tracker entries with 1 reserved, aging
     - 2,752,956
     - 5,633,114
     - 24 s
   * - ``pick_pipeline_rows``
     - 2 banks, 2 rows, 3 tracker entries with 1 reserved, no drain, no refresh, tRAS 5
     - 2,147,829
     - 4,793,277
     - 31 s

Every run ends with no error found.

``axi_order.m`` models AXI ordering through acceptance, chopping, both rings of both queues with
the ring rules, the ring fixed per burst and the barrier, tracker insertion with the same-address
link, the read-buffer slots, R per ID and the B table. Any unlinked entry may issue in any order,
and any ring head may refill the tracker, which covers every choice the scheduler and the refill
can make. Messages that a state does not expect are assertion failures. It checks that:

* no two units at one address leave the tracker out of insertion order,
* an ID's writes to one address reach the device in AW order,
* an ID's write units enter the tracker in AW order and the critical ring holds only critical
  units,
* R returns each ID's reads in AR order and each burst's units in order,
* B is sent only after every unit's WRITE command, in AW order per ID,
* a slot is held only by a live read unit,
* from every state all requests can still complete (rumur's liveness check, which finds
  deadlocks).

It leaves out timing and the scheduler's ranks, bank state, the alternate-cycle SRAM access,
beats (R moves whole units), errors and resets, the mask entries, the read contexts,
``drain_rd`` and ``drain_wr``, the time a write-buffer slot is held after its WRITE, and the
barrier's pointer arithmetic (a count of critical units ahead stands in for it). Four requests ran
past ten minutes (88 million states and rising), so the model is cut to three, which still lets
two reads and a write meet at one address and three writes exercise the barrier.

``pick_pipeline.m`` models the pick cycle by cycle as the RTL registers it: the registered flags,
the pick register and the command register, the mask and the tracker's skip of an activated bank,
the ranks, the hold rule, urgency inheritance along same-address links with the level it passes,
drain marks that count only after a cycle without an unlinked entry of critical urgency, aging, bank
state, every timing counter with its load one cycle after the pick, the open rows as the command
register shows them, insertion blocked by an ACT in the command register or a freed entry, the
refresh pointer and credits with the registered candidate, and a unit able to arrive in any cycle.
Critical units become urgent at any time, a drain snapshot can be taken or dropped at any time,
and the oldest entry ages after any number of cycles, which covers every value of ``AGE_LIMIT``.
The device's rules are checked against the counters in the pick cycle, and the device refreshes
the bank its own counter names. It checks that:

* no command breaks a device spacing, no ACT goes to an open bank, no PRE to a closed one, and
  no column command to another row,
* no refresh goes to an open bank, to a bank other than the device counter's, or past the credit
  limits,
* units at one address issue their column commands in insertion order,
* entries never go 18 cycles without a command while the tracker holds units, which rules out
  deadlock,
* while an urgent unit waits, at most 3 column commands that serve no urgent unit go first, where
  serving includes the command of the entry an urgent unit is linked to, which rules out
  starvation of urgent units (a column command of the aged entry is not counted),
* in the runs with drain marks, the same holds for units of critical urgency, so that marked
  units cannot starve them by counting as urgent,
* once the oldest entry has aged, it issues its column command within 22 cycles, which rules
  out starvation of any unit.

The three limits are set one above the longest case that the runs reach, so that a change that
lengthens one is reported. The longest stalls reached are 11 cycles with two banks, 13 with three
entries and 17 with drain marks (18 with WRITE to PRE at 5, whose run checks 19), each a due or
forced refresh of the waiting units' bank, twice in a row when there is one bank. The most column commands that go first are 3, same-direction
hits to another bank while a forced refresh closes and refreshes the urgent unit's bank just
after its ACT. The longest wait of an aged entry is 21 cycles, an urgent write to its bank and
then a forced refresh that closes its row just after its ACT.

It leaves out tFAW (it cannot bind, as shown above), MRR, MRW and initialization, training, the
timing update, the rings (arrivals are free within the reserved entry), columns (an address is a
bank and a row), the data bus and a critical unit's lateness, which would need a slack counter per
entry. It passes urgency from the oldest waiting entry first, where the RTL takes the lowest entry
index, which only changes which of two passes comes a cycle later. Timing is scaled down in the
order of the device's values, with every gap that the mask relies on at 2 or more: tRCD 3, tRP 3,
tRAS 4, tRRD 2, tCCD 4, READ to WRITE 4, WRITE to READ 4, READ to PRE 3, WRITE to PRE 4, tRFCpb 4,
a refresh tick every 24 cycles and credits of -1 to +2. Counter values 0 to 2 are stored as 0,
because no signal tells them apart. The model raises a unit's due and urgent flags together, so
the window in which only the refresh is held back is left out. Only two runs have drain marks and
one has aging, at one bank, because with either of them the two-bank run passed 60 million states
without finishing in five minutes. ``pick_pipeline_drain_wr`` runs with WRITE to PRE at 5.
Marked hits delay an urgent row miss of their bank only while WRITE to PRE is longer than tCCD,
as on the device (9 against 4). At 4 the miss's PRE turns ready with the next hit and wins. A tick every 20 cycles made two forced refreshes back to back
miss the next tick, which the scaled timing does not allow, so the tick is every 24 cycles.

``pick_pipeline_rows`` runs with tRAS at 5 instead of 4. At 4, which is tRCD + 1, it found a gap
of one cycle in the hold: an urgent unit whose row has just opened turns ready in the cycle in
which a column command to the other bank is picked, is masked in the next cycle, and registers as
waiting one cycle too late, so a best-effort PRE picked in between closes its row. With a column
command to the other bank after each of its ACTs the unit never issues until another entry ages.
The gap needs tRAS of at most tRCD + 1. The device's tRAS of 6 against a tRCD of 3 closes it, as
tRAS of 5 does in the model, so ``TIMING0`` must keep ``t_ras`` at least ``t_rcd`` + 2.

Seeded faults
-------------

``make model-faults`` seeds one fault at a time into a copy of a model and passes only if the
verifier reports the expected error. Each was seen to fail as listed, in 2.3 minutes for all
nine.
The state counts of a failing run vary from run to run, because the threads reach the error in
different orders.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Model and fault
     - Error reported
     - States, time
   * - ``axi_order``: a best-effort write follows its ID into the critical ring (the rule that
       review case C5 replaced)
     - best-effort unit in the critical ring
     - 5,773 states, under 1 s
   * - ``axi_order``: no barrier
     - write order of one ID split between the rings
     - 32,386 states, under 1 s
   * - ``axi_order``: links only between a read and a write
     - same-address order broken in the tracker (case M5)
     - 28,315 states, under 1 s
   * - ``pick_pipeline``: a link calls the hold (review case C1)
     - tracker entries stalled: a best-effort read that inherited urgency and an urgent critical
       write linked to it at one open row, the write's hold stops the read's column command, and
       nothing issues again
     - 2,920,702 states, 35 s
   * - ``pick_pipeline_deep``: no urgency inheritance
     - urgent unit overtaken without bound: a best-effort read waits to close its bank, an urgent
       critical unit at its address is linked to it, and critical units that hit the open row
       arrive every four cycles and go first for ever (case M6)
     - 377,022 states, 4 s
   * - ``pick_pipeline``: no refresh mask after an activate
     - REFpb too early: an ACT to one bank and a REFpb to the other in consecutive picks, inside
       tRRD
     - 965,692 states, 10 s
   * - ``pick_pipeline_aging``: the aged entry gets no rank and no exemption
     - oldest unit past its bound: the oldest unit, a critical write that is not urgent, has its
       row closed by a younger urgent unit to another row of its bank, and waits on (case M3)
     - 215,598 states, 2 s
   * - ``pick_pipeline_rows``: no hold of a waiting entry's open row
     - urgent unit overtaken without bound: an urgent critical read waits for tCCD after a read
       to the other bank with its row open, a younger urgent read to another row of its bank
       closes that row, the two reopen their rows in turn, and reads to the other bank go first
       every time
     - 2,286,955 states, 45 s
   * - ``pick_pipeline_drain_wr``: drain marks count beside critical urgency
     - critical unit overtaken without bound: an urgent critical read waits to close its bank, and
       marked write hits to the open row arrive one at a time, are not held off the bank, and
       restart its WRITE to PRE every time
     - 783,383 states, 6 s

Counterexamples
---------------

Each counterexample found while the models were built changed the design or the model, and each
is a directed case of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Case
     - Counterexample
     - Change
     - Test
   * - M1
     - The pointer is at bank k and bank k has no queued unit. A lone WRITE goes to open bank
       k+1. A pull-in REFpb then goes to bank k and moves the pointer to k+1. If the refresh
       candidate in the next cycle still carried the flags of bank k, it would precharge bank
       k+1 seven cycles before WRITE to PRE allows.
     - the candidate of the old pointer is registered not ready until the pointer has moved
     - ``+test=refresh``
   * - M2
     - A critical read to bank b becomes urgent and its ACT issues. In the next cycle it is
       masked but shows the ready flag of that ACT, so it holds nothing, and a best-effort WRITE
       to open bank c issues. The read's READ then waits WRITE to READ (8) instead of tRCD (3),
       and a forced refresh can follow and close its row again.
     - hold while an urgent entry waits, whatever its ready flag
     - ``+test=deadline``
   * - M3
     - A best-effort read to bank b, row r2, waits while critical reads to bank b, row r1,
       arrive one after another and become urgent or hit the open row. The best-effort read never
       issues, with or without an aging rule ranked below the urgent entries.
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
   * - M6
     - An urgent critical unit is linked to an older best-effort read at its address that needs
       to close its bank, and critical units that hit the open row keep arriving. Without
       inheritance the older read ranks below every hit and never issues (seeded fault above).
     - urgency inheritance, one link per cycle
     - ``+test=hazard``
   * - M7
     - An urgent critical write is linked to a best-effort read at one open row, and the read
       has inherited its urgency. If the link called the hold, the write would hold every read
       column command and the read would never issue (seeded fault above, review case C1).
     - only counter waits call the hold
     - ``+test=hazard``

For M5 the testbench keeps the bank busy with an older row-miss stream, issues R1 and R2, waits
until both are in the tracker, then issues W, and expects R1 and R2 to return the old data. For
M6 it holds an urgent critical read behind an older best-effort write to the same address under a
row-hit stream. For M3 it streams urgent critical row hits to one row of a bank and expects a
best-effort read to another row of that bank to complete within ``AGE_LIMIT`` and the service
time of one aged unit. For M7 it opens a row under a critical row-hit stream to another bank,
issues a best-effort read and then an urgent critical write to the same address, and expects the
read to return the old data within 53 cycles of the write's last beat and the write's B within its
deadline. With the hold called by the link, the read waits until it ages (513 cycles).

The aged entry's hold on a refresh is tested at the end of ``+test=refresh``. Critical write hits
to banks 2 and 5 (deadline 320, so never due) keep best-effort reads to bank 3 waiting until each
ages, because ``TIMING1.t_wtr`` is raised to 20 for the case and a read needs 26 cycles without a
WRITE. The aged read then holds the writes for its turnaround, so its wait shows on the pins as a
bus without WRITE. Nine reads are presented one at a time, each timed from the first one's aging
so that it ages shortly before a refresh tick moves the pointer from bank 2 to bank 3. The test
fails on a PRE or REFpb to bank 3 during such a wait, and when fewer than two of the waits saw the
pointer arrive (six did). With the aged entry left out of ``hold_bank`` in a copy of the RTL, the
due refresh closed the aged read's row 16 cycles into its wait and the test failed.

A forced refresh during aging is tested after that. Either rule makes a difference of only a
cycle or two unless the forced refresh and the aged entry want the bus at the same time, so the
case arranges that. ``TIMING1.t_wr`` and ``t_wtr`` are both set to 20, so WRITE to PRE and WRITE to
READ are both 26 cycles, the window is widened to 400 and ``t_refi`` is set to 240. Critical writes
to row 106 of the bank at the refresh pointer (P) are then due as soon as they enter, so they hold
its refresh back until its credit reaches +8, and from then on P is refreshed, forced, at every
tick. Critical writes to bank P - 1 with a deadline of 2000 keep the bus busy while P is refreshed,
so that a best-effort read starves until it ages. The controller's tick is found from the last
WRITE to P before four forced PREs, because the core reset earlier in the run moved it against the
device model's, and the time a read takes to age (549 cycles) from one read that ages between two
ticks. Fourteen reads are then presented one at a time, in turn of two kinds.

* A read to bank P + 4, aimed to age 12 cycles before a tick. The writes to P - 1 stop 60 cycles
  before the tick, so the aged read's hold stops the writes to P, and the forced PRE and the aged
  READ become ready in the same cycle. The PRE must go first, because the forced refresh ranks
  above the aged entry.
* A read to row 106 of P, aimed to age 12 cycles after a tick, with the writes to P - 1 running.
  The forced refresh stops the writes to P, and the aged read's hold then stops the others, so the
  PRE becomes ready during the aged read's wait. It must go then, because the forced refresh is
  exempt from the aged entry's hold.

An older entry can be held behind the refresh of P or P - 1 for up to about 106 cycles after a
tick and delay the aging of a read presented then, so the interval of 240 is chosen to place both
times of presentation after that. The test fails on an aged READ at the end of its turnaround while
the forced refresh of P is pending and has not issued its PRE, and when fewer than two reads of
either kind saw the forced PRE in their wait (seven and four did). It was seen to fail with each
rule removed in a copy of the RTL. With the forced refresh ranked below an eligible aged entry
(``go_ref_forced`` also requiring that no aged entry is a candidate), four of the seven reads to
bank P + 4 went ahead of the PRE. With the forced candidate held like a due one (``rc_forced_q``
also requiring ``~hold_bank[ref_bank]``), six of the seven reads to P went ahead of it.

Testbench
---------

A Python reference model (``model/dmc_model.py``) gives the expected data of the random run
through the vectors that ``model/gen_vectors.py`` writes into ``tests/cases/``. The self-checking
testbench is written from this specification and the interface specification alone. Its device
model checks every rule of the timing table, refreshes by its own bank counter, checks each
bank's refresh debt against 8 postponed refreshes, flags any illegal command, and checks the
initialization sequence and mode registers. Its lane model gives the lanes distinct phases and up
to two cycles of skew.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Contents
   * - ``workload``
     - sustained row-hit read stream with refresh, prints ``FIGURE burst_interval_cycles``, gives
       the activity for power
   * - ``random``
     - mixed reads and writes, classes, lengths, strobes, errors and IDs against the reference
       model's vectors
   * - ``reset_core``
     - core reset alone in mid-traffic, a read presented during the reset, a write in the first
       cycle after release, a second reset under write-heavy traffic with 16 partial units and a
       full one taken on W during the warm start, and a reset after which a best-effort write
       meets its ID's 34 critical units when a timing update stops the refill
   * - ``reset_cfg``
     - configuration reset alone in mid-traffic, a register read during it, every register back
       at its reset value, the next core reset still warm, and four resets asserted at either
       phase of ``clk_cfg`` and near an edge with a write to ``URGENT`` presented from the next
       edge, every ready and valid 0 from the assertion, the write taken only after the release
       and answered
   * - ``reset_phy``
     - PHY reset alone in mid-traffic, reads in flight return SLVERR, a read in the first cycle
       after release, short pulses right after a READ, a read presented during a held reset or
       up to 11 cycles before it with a write to another row of its bank answered and a timing
       update done, a write to such a read's unit answered during the reset with a timing update
       done and a critical write answered, and the unit holding the write's data afterwards, a
       best-effort write aged beside such a read, and beside a write to its unit that is aged
       first and issued first, writes answered with 40 reads held, each lane's clock stopped from
       before a reset until 300 cycles after it with no READ or MRR meanwhile, 20 writes of
       both classes answered within 235 cycles while 40 best-effort or 40 critical reads admitted
       before the reset wait, with the reset at each step of the READ pattern, writes to the
       units of such reads answered during the reset beside a critical write stream, the aged
       best-effort write head and a critical write each within its bound, with every unit read
       back after the release, 24 writes to other banks answered within 1,000 cycles of their AW
       beside 60 critical reads of which up to 15 wait in the tracker and one or nine writes of
       either class to their units, 24 pairs of writes of one ID to one unit in such a reset,
       each leaving the second write's data, a write to the unit of such a read that passes it
       in the reset and a second write after the release that waits for the read, and a
       best-effort write to a row miss under a critical write stream faster than the device, in
       a held PHY reset, issued within ``AGE_LIMIT`` cycles of becoming the oldest unit plus its
       service
   * - ``short_reset``
     - three-cycle core resets right after a READ and during write data (review cases C2, C4)
   * - ``deadline``
     - critical deadlines under best-effort load, a class switch of one ID, a critical-only ID
       behind another ID's best-effort writes, the slot drain of row misses under a critical write
       stream, a best-effort read behind urgent critical hits (M3) and behind urgent critical
       writes, a critical write behind a full B table, three urgent critical writes to three rows
       of one bank under read hits, a critical write behind 1,024 best-effort beats on W, a
       best-effort read to another row of the bank of a critical stream faster than the device,
       issued within ``AGE_LIMIT`` cycles of reaching its ring head plus its service, two such
       reads, one aged in the tracker and one at its ring head, ``AGE_LIMIT`` cycles apart, such a
       read with a younger best-effort write at the other ring head, issued within
       ``AGE_LIMIT`` cycles of becoming the oldest unit (measured from the READ on the pins of
       the last critical read accepted before it) plus its service, also with the write in the
       stream's bank, which follows within ``AGE_LIMIT`` cycles of the read's READ plus its
       service, and with ``URGENT`` and the window at S + 1 or more, critical row misses under
       drain-marked write hits and critical writes linked behind best-effort writes under
       drain-marked reads, each within its deadline, two best-effort reads and a younger
       best-effort write under a critical stream, the second read issued before the write and
       within 1,000 cycles of the first read's READ, a best-effort read issued before it took
       the aged mark followed by a best-effort write no less than ``AGE_LIMIT`` cycles later, a
       best-effort read that enters the tracker after a younger best-effort write and is issued
       first, within ``AGE_LIMIT`` cycles of the last older unit plus its service, and a
       best-effort read that stays within its aging bound while an aged best-effort write to an
       idle bank enters and issues without the mark
   * - ``refresh``
     - pull-in, deferral to the limit, the device's own counter, a core reset with debts,
       critical units next to refresh, guaranteed deadlines with ``URGENT`` and the window at 74
       and more, row misses under refresh, an aged read's hold on the due refresh of its bank, a
       forced refresh against aged reads to another bank and to its own
   * - ``lanes`` with ``+overrun``
     - lane phases and skew, moved after training, with no lost or repeated beat, the exact time
       from READ to the first R beat of an isolated read, a late lane reported as SLVERR,
       retraining, then an overrun of lane 2 by 12 stray beats while idle, by 16 stray beats under a
       read and by the lane arriving four cycles early under a read stream, each reported in
       ``STATUS`` and by SLVERR, with the next trained read exact at its old latency
       (``+test=overrun`` runs this part alone). The late-step cases follow. Then a lone read with
       ``CTRL.RETRAIN`` written 0 to 23 cycles after its AR, which returns OKAY or waits for the
       training, with its READ on the pins at most 5 cycles after the edge at which the write's
       BVALID rose and 7 cycles after its W handshake, and PHY read delays of 28 to 31 cycles at
       lane phases under half a cycle, which train to 32 to 35 cycles and return exact data.
   * - ``timing_update``
     - a new ``t_refi`` and a timing update under the sustained workload, and ``CTRL.RETRAIN``
       written 2 to 12 cycles after a training's MRR, each write followed by an MRR
   * - ``camera``
     - pass-through latency of exactly two cycles, register reset values and field widths, each
       reset alone
   * - ``hazard``
     - same-address order in the tracker, an urgent critical read behind an older best-effort
       write under a row-hit stream, per-ID write order across classes, a critical write that
       joins its ID's best-effort write held in its ring by a critical write stream, a read racing
       a write, a best-effort write that reaches the rings while its ID's critical units are still
       leaving the critical ring, illegal reads among critical reads that fill the critical ring, each
       answered with SLVERR while every legal read returns exact data

Late pointer steps
~~~~~~~~~~~~~~~~~~

These cases run at the end of ``+test=lanes +overrun``, so the bench keeps its twelve runs. They
model a late pointer step at the pins. Lane 2's rising edges are placed 0.25 ns before the
``clk_core`` edges, and a chosen write edge is moved to 0.25 ns after one, so that write, data and
pointer together, reaches the core one cycle later. The edge after it is back in place. Lane 2
runs four cycles ahead of training (skew 4, 6, 5 and 4 cycles, trained latency 16), so the third
of four back-to-back bursts overwrites the beats of the first unit around their pops. Each case
judges every R beat of that unit and of the next, and ``STATUS``. The beats are written o for
exact, E for SLVERR and W for OKAY with wrong data.

.. list-table::
   :header-rows: 1
   :widths: 12 36 18 34

   * - Case
     - Lane 2 write edges
     - Fault
     - Expected
   * - a
     - beat 0 late, beat 1 in place
     - s + 5
     - EEEE EEEE
   * - b
     - beats 0 to 2 late
     - s + 7
     - EEEE EEEE
   * - c
     - beats 0 to 3 late
     - s + 8, next unit
     - EEEE EEEE
   * - retrain
     - every edge late, 8 stray beats after the last burst, ``CTRL.RETRAIN`` under a 32-unit read
     - in the quiesce state
     - EEEE oooo, ``lane_underflow`` set
   * - training
     - 12 stray beats behind the calibration burst
     - in training
     - 2 MRR, no ``lane_underflow``
   * - return time
     - isolated reads in ``lanes``
     -
     - 27 cycles at L\ :sub:`t` 12, 29 at 14

Without the fill hold, cases a, b and retrain return OKAY with a wrong beat (oWWW, oooW and
oooW), and the retrain case leaves ``lane_underflow`` clear. Case c passes without the hold as
well, because its fault in s + 8 belongs to beat 0 of the next unit, which is marked in any case,
and the late edge moves the overwrite of beat 3 behind its pop (*Fill hold*).

The overrun cases alone pass with a hold of two cycles, so the return time is checked exactly.
Every isolated read of ``test_lanes`` must show its first R beat L\ :sub:`t` + 4 + 1 +
``FillHold`` + 7 cycles after its READ on the pins, the figure of *Read capture and merge*, with
``FillHold`` = 3 in the testbench package. The reference model has no timing, so this constant is
the only place where the bench knows the hold. With a hold of two cycles in a copy of the RTL,
the bench check fails in the ``lanes`` run alone, on this line:

.. code-block:: text

   BENCH FAIL: lanes: READ on the pins to first R beat 26 cycles with trained latency 12, expected 27

A hold of four cycles shows 28 cycles on the same line. The bound formulas of M3, C6 (where the
hold counts twice) and the refresh case take ``FillHold`` as well.

Late first stage
~~~~~~~~~~~~~~~~

``make lane-late`` simulates ``dmc_lane_rx`` alone in Icarus, with the lane's rising edges 1 ns
before the ``clk_core`` edges. Beats 0 to 7 fill entries 0 to 7, and beat 8 overwrites entry 0
around the cycle p of its pop. A late first stage is a force on ``u_wr_ptr_sync.sync_stage1`` over
the one core edge after the write. The entry paths to the merge register are a transport delay of
0.2 ns, so that the new beat is taken at the edge after its write, or 1.5 ns, so that it is not.
A wrong beat must raise ``overflow`` by p + 3.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Case
     - First stage
     - Entry path
     - Result
   * - write in p
     - on time
     - 0.2 ns
     - beat 8 popped, ``overflow`` in p + 3
   * - write in p
     - late
     - 1.5 ns
     - beats 0 to 8 in order, no overrun
   * - write in p
     - on time
     - 1.5 ns
     - beat 0 popped, ``overflow`` in p + 3
   * - write in p - 1
     - late
     - 0.2 ns
     - beat 8 popped, ``overflow`` in p + 3
   * - write in p + 1
     - on time or late
     - 0.2 ns
     - beats 0 to 8 in order, no overrun

``make lane-late-fault`` runs the case that the lane timing relation excludes, a late first stage
with a 0.2 ns entry path and the write in p, and passes only if the bench reports it:

.. code-block:: text

   FAIL lane_late relation broken: the pop of entry 0 took b008 and overflow never rose, a wrong beat passes unflagged

Size record
===========

The tracker depth moves the size most. The counts below come from ``make size``, which maps the
RTL against the slow corner without ABC's buffering, in the run record *Tracker depth and size*
(RTL of commit ``9d5474f``, before the path fixes).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``TRACKER_DEPTH``
     - Cells
     - Flops
     - Standard-cell area (um²)
   * - 24
     - 45,768
     - 10,692
     - 907,287
   * - 32, the first synthesis
     - 51,232
     - 11,520
     - 992,186
   * - 48
     - 62,663
     - 13,417
     - 1,176,492

Every depth in the accepted range is above the planned 31,000 cells, so ``TRACKER_DEPTH`` is 24,
the nearest, with 16 entries open to best-effort units and 8 kept for critical units. The host
front end is 20,930 of the cells at depth 24 (4,799 flops), the tracker 10,612 and the scheduler
5,791. The path fixes and the aging rank took the count to 49,715 cells and 10,935 flops (run
record *Placement with aging*). All cell counts before routing are estimates.
