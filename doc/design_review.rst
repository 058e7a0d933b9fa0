===============================
Alstonite-DMC design review
===============================

The plan was reviewed twice against the requirements, by reading and arithmetic. The first
review gave findings R1 to R14 and the second gave cases C1 to C6. Every one held against the
plan and changed it. Testbench runs are named by their ``+test=`` argument. The checks on the
routed design ran on run ``full1``, whose record is in the runs folder. The production base of
release 1.1 (spare cells, decap, transition limits) was reviewed against release 1.0 and gave
cases P1 to P5, each shown handled in run ``full9``, the database of release 1.1. The plan of
release 1.2, a metal-only fix of the late overrun report, was reviewed against the released RTL
of the lane receivers, the lane merge, the read buffer and the host front end, and gave cases E1
to E5. Their cycles count from the cycle s in which a unit's pop sequencer starts (specification,
*Fill hold*). Their bench cases run in ``+test=lanes +overrun`` of the sign-off bench of
``alstonite_dmc_eco1``, and ``make eco1-bench-on-base`` runs them on release 1.1.

The architecture changes of release 1.3 (error units in the host front end, the tracker's rank,
hold, drain, admission and aging rules, the register file's reset and ``CTRL.RETRAIN``
handshake, and the training range of the lane merge) were reviewed against the specification and
the RTL at ``42ff169`` and gave cases A1 to A5. The lane drain (45 of its 48 cycles needed at a
trained latency of 36), the list of reads in flight (9 of its 10 entries needed), the trained
latency of at most 36 for a PHY delay of up to 31 cycles and S\ :sub:`0` = 73 were computed
again and hold. A1 to A3 are fixed in the RTL and A4 in the interface specification, each with a
test that fails on the RTL at ``42ff169`` or measures the corrected bound. A5 is handled by the
lane timing relation.

The changes of release 1.4 to the tracker (the read limits, one age count per best-effort head
with a gap count, and the configuration port's readies) were reviewed against the specification
and the RTL at ``62c3cac`` and gave cases B1 to B4. The counts of reads in the tracker were
compared with its entries in every cycle of ten bench runs, with no difference. B1 and B2 are
fixed in the RTL, each with a test that fails at ``62c3cac``, and B3 and B4 in the interface
specification.

The changes of release 1.5 to the tracker (writes that pass reads waiting for training, the
best-effort units ordered by the cycle they were queued, and the gap's restarts) were reviewed
against the specification and the RTL at ``8446e0a`` in a copy of the bench with two monitors,
one that flags a column command ahead of an older entry at its address and one that records how
long each entry had been the oldest, and gave cases D1 to D3. The monitors found no other fault
in the bench's runs. D1 to D3 are fixed in the RTL at ``0ab860f``, each with a test that fails at
``8446e0a``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The device refreshes the bank its own counter names, but the plan sent REFpb for bank 3
       while bank 0, at the counter, was open with a due critical unit. Bank 0 was refreshed
       open and then read inside tRFCpb. Idle pull-in could send two REFpb a cycle apart.
     - high
     - A pointer mirrors the device counter and only that bank is refreshed. A due critical unit
       there holds the sequence up to +8. REFpb are spaced by tRFCpb.
     - ``pick_pipeline`` model, ``+test=refresh`` (device model refreshes by its own counter)
   * - R2
     - An ACT to another bank went out one cycle after a REFpb, inside tRRD, because the flags
       had not seen the refresh. The reverse order was not masked either.
     - high
     - A refresh counts as an activate in the mask both ways, and the refresh candidate obeys
       the same-bank term.
     - ``pick_pipeline`` model and its seeded fault 3, ``+test=refresh`` (row misses under
       refresh)
   * - R3
     - ID 5's critical AR behind its own best-effort read held ARREADY low for 16 units, so
       ID 7's critical AR waited about 540 cycles.
     - high
     - Reads use their own class's ring. A critical write joins the best-effort ring while its
       ID has units there, so AW never stalls.
     - ``axi_order`` model, ``+test=deadline`` (ID 7 behind ID 5's class switch)
   * - R4
     - Best-effort row-hit writes every 4 cycles restarted the 8-cycle wait of an urgent
       critical read for the whole stream, about 131,000 cycles for 1 MB. A forced refresh's
       PRE starved the same way.
     - high
     - The hold rule, applied in every cycle in which an urgent unit waits on its counters. A
       forced refresh ranks above every entry and is exempt from every hold.
     - ``pick_pipeline`` model (overtake bound), ``+test=deadline`` (read under a write stream
       and the reverse), ``+test=refresh`` (forced refresh against aged reads, which fails with
       either forced-refresh rule removed)
   * - R5
     - A critical row hit with 14 cycles of slack was passed by PRE, REFpb and ACT and issued at
       cycle 15, because the window was only tRP + tRFCpb.
     - medium
     - The window covers row close, tRP, tRFCpb, tRCD and one cycle, 25 cycles.
     - ``+test=refresh`` (critical reads on the next refresh bank, no ``STAT_MISS``)
   * - R6
     - Training saw a lane resolve in 2 cycles. After a small drift it took 3, and every later
       read repeated or shifted a beat.
     - high
     - The common pop time is one cycle after the latest lane.
     - ``+test=lanes`` (lanes moved after training, every beat counted at the lane pins and on
       R, record *Lane skew and beat counts*)
   * - R7
     - With the pairing wait and R6's margin the pipeline took 11 cycles from pin to read
       buffer, over the limit of 10.
     - high
     - The transport register between lanes and merge was removed, giving 9, or 10 if training
       saw a late synchronizer.
     - ``+test=lanes`` (equal latency on every lane); read-latency check on the routed design
       (9 cycles, 10 with a late synchronizer, on every lane)
   * - R8
     - A READ just before ``rst_phy_n`` never filled its slot and its ID stalled for good. A
       READ during the reset straddled the lanes' releases and misaligned every later word.
     - high
     - No READ or MRR while a lane side is in reset, reads in flight return SLVERR and free
       their slots, training before the next READ.
     - ``+test=reset_phy`` (read in the first cycle after release, each lane's clock stopped
       until 300 cycles after the release)
   * - R9
     - Bank 5 owed 6 refreshes at a core reset, restarted at 0 and could be deferred 14 in all.
       The first request to a bank left open sent an ACT to an open bank.
     - high
     - After tRFCab, PREab and eight REFab come first and the pointer restarts at 0.
     - ``+test=refresh`` (core reset with debts), ``+test=reset_core``
   * - R10
     - Under the sustained workload the tracker never emptied, so a tREFI of a quarter of the
       old value was never taken.
     - medium
     - tREFI is taken at the next tick. Refill stops while a timing update is pending.
     - ``+test=timing_update``
   * - R11
     - A 4-unit AR chopped in cycles 0 to 3 met enqueue cycles only at 0 and 2, and two units
       were lost.
     - low
     - The chopper emits one unit per enqueue cycle.
     - ``+test=workload``, ``+test=random``
   * - R12
     - With ``clk_core`` sinks from 2.0 to 2.6 ns, balancing ``clk_cfg`` to within 0.7 ns of the
       mean allowed sinks at 3.0 ns and 1.6 ns.
     - medium
     - Every ``clk_cfg`` sink lies inside the ``clk_core`` sink range, the combined spread is at
       most 0.7 ns, and every sink is at most 2.7 ns.
     - clock report after the tree is built and on the routed design (slow corner: ``clk_core``
       1.522 to 2.198 ns, ``clk_cfg`` 1.938 to 2.010 ns, spread 0.675 ns). Run ``full8`` missed it
       on the routed design (``clk_cfg`` to 2.129 ns against ``clk_core``'s 2.043 ns, slow), since
       the tree stage balances on the placement estimate; the post-route stage now takes delay
       buffers out of the ``clk_cfg`` root on its extraction, and run ``full9`` passes at all
       three corners (slow: ``clk_core`` 1.493 to 2.043 ns, ``clk_cfg`` 1.779 to 1.922 ns,
       spread 0.550 ns)
   * - R13
     - The request SRAMs reach the north edge, and ``cfg_*`` was planned over one of them. The
       about 465 north pins had no room.
     - medium
     - Every north pin sits in the gap between the request SRAMs' halos, ``cfg_*`` at its east
       end.
     - floorplan check in CI (pin sides, halos)
   * - R14
     - Clock-to-output with derate, uncertainty and setup leaves 1.12 ns on the SRAM read
       path, not 1.3 ns.
     - low
     - The budget says 1.1 ns, the output flop sits in the SRAM's channel, and the SRAM clock
       may be early.
     - timing of the SRAM read paths after placement and routing; on the routed design the
       write queue's SRAM clock is no longer early at the fast corner, which is open
   * - C1
     - A critical read turned urgent while linked to an older best-effort write at its address.
       If the link called the hold, the write was held for good. If the link were dropped, the
       read returned stale data.
     - high
     - Only a wait on counters calls the hold, and the unit an urgent unit waits for inherits
       its urgency.
     - pick-pipeline runs with seeded faults 1 and 2, ``+test=hazard``
   * - C2
     - A READ and then a core reset of 3 cycles left three old beats in lane 0 and four in
       lane 3. Training took them as first beats, and later reads joined bytes of different
       beats with OKAY.
     - high
     - After any reset both sides of all four lane buffers stay in reset or drained for 48
       cycles with no READ or MRR, then training runs.
     - ``+test=short_reset``, ``+test=reset_phy``
   * - C3
     - After power-up the plan went straight to PREab and REFab. The device was never reset,
       calibrated or set to BL8, and returned half of each unit.
     - high
     - An initialization sequencer drives CKE, RESET, ZQ and MR1 to MR3 before the first
       refresh. ``warm_start`` separates a cold start from a warm core reset.
     - ``+test=reset_core`` (warm), ``+test=reset_cfg`` (cold start after a configuration
       reset), device model checks the sequence and BL8
   * - C4
     - An asynchronous core reset just before the PHY's capture edge could show chip select
       low with half of the command changed, and the mask had no reset value, so a cut-off
       write wrote zeros.
     - high
     - The ``phy_*`` registers take the core reset synchronously after two synchronizing edges,
       so the pins carry only whole commands and show deselect, CKE low and every byte masked
       from the third edge.
     - ``+test=short_reset`` (reset during write data), ``+test=reset_core``,
       ``scripts/check_phy_reset.py`` on the synthesized netlist (every ``phy_*`` bit traced to its
       flops, none with an active asynchronous set or reset)
   * - C5
     - ID 1's critical write pulled its later best-effort writes into the critical ring, and a
       critical-only ID 2 then waited behind up to 64 best-effort units. Its bound also left out
       the wait on W, which carries no ID, behind another ID's best-effort data (1,033 cycles
       behind four whole-row bursts).
     - high
     - Best-effort writes always use the best-effort ring, held at its head until the earlier
       critical-ring writes have entered the tracker. The critical ring never waits. The write
       bound counts the W data of up to five bursts ahead, and a system that needs a short bound
       limits the bursts that share W.
     - ``axi_order`` model and its seeded faults 1 and 2, ``+test=deadline`` (critical-only ID
       behind another ID's best-effort writes, and a critical write behind 1,024 best-effort W
       beats, 1,051 cycles against the bound of 1,418), ``+test=hazard`` (a best-effort write
       while its ID's critical units leave the ring)
   * - C6
     - Best-effort reads took all 128 read-buffer slots, a further read waited on AR with a
       critical read behind it, and a critical write stream kept restarting the reads'
       turnaround.
     - high
     - While AR or W waits for slots, contexts or mask entries, the reads or writes in the
       tracker are marked urgent, and the drain is part of the critical bound.
     - ``+test=deadline`` (critical read behind a full read buffer of one-unit row misses, which
       misses its bound with the drain removed), ``pick_pipeline_drain`` model
   * - P1
     - Spare flops created after the chains were stitched, or left off them, would be the only
       flops of the block outside scan, untestable and unseen by the scan flush.
     - medium
     - ``flow/spares.tcl`` runs inside the post-global-placement hook ahead of the stitcher, so
       every spare flop is a ``clk_core`` scan flop on one of the eight ``clk_core`` chains, with
       its reset from ``u_rst_core`` and its D tied low. A tied D marks it as a synchronizer's
       first stage to the stitcher, so no chain ends on one.
     - ``make check-floorplan`` (every flop on a chain) and ``make scan-flush`` on ``full9``'s
       routed netlist
   * - P2
     - Decap placed after detailed routing, as the filler is, breaks the kit's rule M1.b, and
       decap of any kind is taken out again by ``remove_fillers`` at the start of every
       post-route round, since the kit's decap cells are of the fill class.
     - high
     - Decap goes in by ``insert_decap`` in the hook ahead of the detailed route and is locked
       there and again before each round's ``remove_fillers``, which keeps locked cells.
       ``FILL_CELLS`` holds fill cells only.
     - ``drc`` and ``routing`` of ``full9``'s sign-off run on the final GDS, the decap count of
       ``flow/decap.tcl`` against the final database (run record *Production base of release 1.1*, *Run full9*)
   * - P3
     - A clock transition limit copied from the ``clocks`` check's 0.15 ns bar, which holds at the
       typical corner only, would bind the trunk at the slow corner, where it reaches 0.38 ns, and
       the tree's last cells have no stronger size.
     - medium
     - The clock limit is argued at the slow corner (0.45 ns, specification, *Transition limits*).
       OpenSTA leaves ``-clock_path`` limits out of its slew check, so the clock report holds
       every clock net pin to it at each corner.
     - ``make clock-report`` on ``full9`` (slow, typical, fast), and its failure on a database
       with a weakened clock driver (run record *Production base of release 1.1*, *Run full9*)
   * - P4
     - No antenna diode among the spares: every post-route round so far needed an antenna repair,
       and a metal-only change cannot add a diode.
     - medium
     - Each spare cluster holds two ``sg13g2_antennanp``, kept by ``dont_touch`` and left
       unconnected, for a metal-only change to join to a net.
     - ``make spare-picture`` and the spare count of ``flow/spares.tcl`` on ``full9``; ``lvs`` of
       its sign-off run with the diodes in place
   * - P5
     - An exclusive fence around an SRAM's data logic would shut out the spares, the buffers under
       the SRAM outputs and the tree and repair buffers of the fenced logic, which join no group.
     - medium
     - No fence is kept. Regions at the channel mouths were tried at placement only and removed
       right after global placement, and the spare clusters stay 120 um clear of every SRAM.
     - run record *SRAM crossings at placement* (trials A to N), ``make sram-crossings`` on
       ``full9``

   * - E1
     - Beat 0 overwritten with a late pointer step and beat 1 in place: the fault comes in s + 5
       only, where ``fill_err`` loads the row write's error without ``read_hit``, so a hold that
       watched s + 6 to s + 8 alone returned OKAY with a wrong beat.
     - high
     - The window starts at the second row write, its cycle included, and ends in s + 8. The
       notice leaves in s + 9.
     - case a: oWWW EEEE on release 1.1, EEEE EEEE on release 1.2
   * - E2
     - ``dmc_sync`` takes every step on the first edge in simulation, and an overwrite of beat 3
       also overwrote beat 0, whose fault in s + 4 release 1.1 already took. The planned case
       returned SLVERR on release 1.1 and proved nothing.
     - high
     - The bench models a late step at the pins (lane 2's edges 0.25 ns before ``clk_core``, a
       chosen write edge 0.25 ns after), and the hold is sized from the derivation.
     - cases a and b, which return OKAY with a wrong beat on release 1.1 (oWWW, oooW) and SLVERR
       on release 1.2. Case c cannot fail on release 1.1, because its fault in s + 8 belongs to
       the next unit's beat 0, which release 1.1 already marks, so ``make eco1-bench-on-base``
       fails on it and it stays a listed miss. The third hold cycle is held by the exact return
       time in ``+test=lanes`` (specification, *Testbench*).
   * - E3
     - ``CTRL.RETRAIN`` during a stream: the quiesce state saw no read in flight in s + 5, and
       the drain from s + 6 cleared ``overflow`` before the faults of the last read came.
     - medium
     - The quiesce state counts as quiet only while no fill notice is held.
     - case retrain: oooW and ``lane_underflow`` clear on release 1.1, EEEE and
       ``lane_underflow`` set on release 1.2
   * - E4
     - The detailed router also moves neighbouring wires and clock trunks and can stop on
       untouched nets, so a bound on rerouted nets taken from the patch alone fails, and a loose
       one hides moved clock wires while ``clk_cfg`` sits 0.063 ns inside ``clk_core``'s range at
       the typical corner.
     - medium
     - The bound is set from a trial route with its reason. If the trial moves clock tree wires,
       every other net is held as special wiring while the changed nets are routed.
     - A trial without the hold moved 237 other nets, 108 of them clock nets, so the ECO holds
       every other net as special wiring, patches included. In run ``full10`` at ``718a4a3`` it
       rerouted 49 nets and no other (``make eco1-wires``: 0 other nets, 0 clock nets), the
       ``frozen`` check passed with ``nets_rerouted`` 49 against the bound of 49, ``routing``
       passed with 0 markers, and ``make clock-report`` on the ``eco1`` database gave release
       1.1's figures, ``clk_cfg`` 0.063 ns inside ``clk_core``'s range at the typical corner
       (run record *Release 1.2: metal-only ECO 1 on release 1.1*)
   * - E5
     - Counting the hold in the lane pin to read buffer latency gives 12 or 13 cycles against
       the limit of 10, and the bench's bounds of the critical and refresh cases were three
       cycles short, six where the slot drain also counts the hold.
     - low
     - The limit's latency ends at the row write and stays 9 or 10 cycles. The hold is a term of
       its own from the row write to R, and the bench's formulas take ``FillHold``.
     - ``make lane-latency`` on the ``eco1`` database in run ``full10``: 9 cycles, 10 with a late
       synchronizer, on all four lanes; ``+test=deadline`` (M3, and C6 with the hold twice) and
       ``+test=refresh`` with ``FillHold`` = 3 pass in the bench check of ``alstonite_dmc_eco1``

   * - A1
     - A read to bank 1 is in the tracker when ``rst_phy_n`` falls, before its READ, and a write
       to the same unit links behind it. The tracker counts as empty only without that write, so
       a write of 1 to ``UPDATE`` stays pending for the whole PHY reset, and refill stops
       meanwhile. A critical write to bank 5 waits with it. In a reset of 3,000 cycles
       ``UPDATE`` still read 1 at the end and no WRITE reached the pins, against an update within
       about 500 cycles and writes that go on during a PHY reset. Without the ``UPDATE`` write the
       critical write is answered after 23 cycles.
     - medium
     - Fixed in ``72543ae``. While reads are not allowed, the tracker counts every linked entry
       with the reads that wait for training in the empty test and the oldest-entry search. A
       linked entry is never the oldest of its chain, so only the entries behind a waiting read
       change anything.
     - ``+test=reset_phy``, case ``linked_write_update``: ``UPDATE`` done and the critical write
       answered within 600 cycles (30 cycles on the fixed RTL, neither at ``42ff169``). The
       ``ring_barrier`` case of ``+test=hazard`` now stops the refill with an update behind 24
       row misses.
   * - A2
     - Critical write hits keep bank 2 busy. A best-effort read to row 72 waits in the tracker
       when ``rst_phy_n`` falls, a best-effort write to the same unit links behind it, and a
       best-effort write to row 73 follows. The linked write is now the oldest entry that may
       age. It takes the aged mark after 512 cycles, cannot issue, and keeps the mark for the
       whole reset, so no other entry ages and the write to row 73 was not answered in 3,000
       cycles. Without the linked write it is answered after 574 cycles, within the bound of 656.
     - medium
     - Fixed in ``72543ae``, with A1.
     - ``+test=reset_phy``, case ``aging_beside_waiting_read`` with the linked write: answered
       after 572 cycles against the bound of 656 (still waiting at 656 at ``42ff169``).
   * - A3
     - A register write whose value loads at the ``clk_cfg`` edge at which ``rst_cfg_n`` is
       asserted. The values take the reset two edges later, but their write enable
       (``do_write``) comes from the handshake flops, which the reset clears at once. Across the
       spread of the reset net some bits of the word can take the new value and others keep the
       old one. For two ``clk_cfg`` cycles the core can then read ``TIMING0`` with t_rcd 0 (4
       programmed, 3 written) and copy it if an update is pending and the scheduler is idle, or
       take at a refresh tick a ``t_refi`` of any bitwise mix from 0 to 1,206 (134 programmed,
       1,072 written).
     - low
     - Fixed in ``98c3d74``. ``aw_held``, ``w_held`` and the pending response take the reset
       through the register file's synchronizer, like the values, so a write cut by the reset
       loads whole or not at all. Every ready and valid of the port clears at once (AWREADY and
       WREADY from ``62c3cac``).
     - ``make cfg-reset-check``, cut-write case for ``TIMING0`` and ``REFRESH``: both copies load
       0090a083 and 00300430 (at ``42ff169`` the early copy keeps 0090a084 and 00300086).
       ``make cfg-reset-check-fault`` still fails.
   * - A4
     - ``CTRL.RETRAIN`` written while the response of an earlier register write waits for
       BREADY, or with W ahead of AW. The register file performs a write only when both have
       arrived and no response is pending, so reads stop only then. With BREADY held low for 20
       ``clk_cfg`` cycles, ``retrain`` rose 23 ``clk_cfg`` edges (46 core cycles) after the W
       handshake, and READs reached the pins meanwhile, against the interface's bound of 7
       cycles after the W handshake.
     - low
     - Fixed in the interface specification (``CTRL``, ``aa915ee``). The bound counts 5
       ``clk_core`` cycles from the ``clk_cfg`` edge at which the write's BVALID rises, the edge
       that performs the write and sets ``retrain``. With AW and W together and BREADY high
       that edge comes two core cycles after the W handshake, which keeps the 7 cycles.
     - ``+test=lanes``, ``retrain_read_case``: the latest READ of 48 tries comes 5 cycles after
       BVALID rose and 7 after the W handshake, each checked against its bound. Its master sends
       AW and W together with BREADY high, so BREADY low is not run.
   * - A5
     - Entry 0 of a lane buffer is popped in core cycle p while the ``rd_clkN`` edge of that
       cycle writes the lane's ninth beat into it, and the first synchronizer stage takes the
       pointer step one edge late. The comparison with the read pointer of two cycles before
       sees a distance of 8, so if that beat is the last before a pause ``overflow`` never rises.
       The pops return beats 8, 1 to 7 and 8 again, and the unit would return OKAY with a wrong
       beat, against the interface's promise that no R beat returns OKAY with overwritten data.
     - medium
     - Handled by the lane timing relation (specification, *Read capture and merge*): a new
       beat reaches ``merge_word`` only once its Gray step has resolved, so a pop in the cycle
       of a late step takes the old beat, and the *Fill hold* is derived with it.
     - ``make lane-relation`` on the routed database and ``make lane-late``
   * - B1
     - 40 critical four-unit reads, ``rst_phy_n`` asserted 91 cycles after the first AR and
       held, then a best-effort write to the unit of a read that waits, 20 best-effort writes to
       bank 7 and a critical write to bank 5. The linked write makes 16 entries wait for
       training, so no best-effort write finds the 9 free entries it needs. The write head ages
       and stops the critical heads, and the critical write was not answered in 3,000 cycles.
     - high
     - Fixed in ``13f7021`` by not aging a write head while more than ``TRACKER_DEPTH`` - 9
       entries wait for training. Since release 1.5 a write to the unit of a waiting read
       passes it, so nine entries always come free and that rule is gone.
     - ``+test=reset_phy``, case ``critical_write_past_aged_head`` beside critical and beside
       best-effort reads, with the writes to the waiting reads' units answered in the reset
   * - B2
     - A best-effort read R waits at its ring head behind the read limits under a critical
       read stream, and a younger best-effort write Y to the same bank enters. R's head ages and
       R enters, but Y, older in the tracker, takes the head's mark and leaves, which uses the
       mark up. R is issued 803 cycles after it became the oldest unit, against 654.
     - medium
     - Fixed in ``13f7021``. The aged head's own entry carries the mark, and takes it once no
       critical entry that entered before it is left.
     - ``+test=deadline``, case ``aged_read_before_write`` with the write in the stream's bank:
       R 265 cycles after it became the oldest (bound 654, 798 at ``62c3cac``), the write 521
       cycles after R's READ (bound 554)
   * - B3
     - The interface row on the rings said both that an aged best-effort head stops the
       critical heads and that the critical ring never waits for the best-effort ring.
     - low
     - Fixed in the interface specification (*Where requests meet*): a critical unit never
       waits behind a best-effort unit in its ring, and an aged head stops the critical heads
       until it is taken.
     - reading
   * - B4
     - The interface row on aging stated the 512-cycle rule without the exception of two
       best-effort units of different rings, which the specification's *Aging* gives.
     - low
     - Fixed in the interface specification (*Where requests meet*, aged unit and critical
       units). Since release 1.5 best-effort units take their turns in the order they were
       queued, and the exception is gone.
     - reading
   * - D1
     - 40 critical four-unit reads, ``rst_phy_n`` asserted 91 cycles after the first AR, then
       two writes of one ID to one unit of bank 7, the first critical with ``DEADLINE7`` 4095 and
       the second with QoS 8 and ``DEADLINE0`` 4, 3 to 8 cycles apart. The second write issued
       first in 3 of 12 trials, and the device kept the first write's data. The pass flags of a
       new entry were registered from the fields of its previous unit in the cycle of insertion.
     - high
     - Fixed in ``0ab860f``: both flags start clear in a new entry.
     - ``+test=reset_phy``, case ``one_id_writes_beside_waiting_reads``: 0 of 24 pairs leave the
       first write's data (6 of 24 at ``8446e0a``)
   * - D2
     - A write to the unit of a read that waits for training passes it and leaves, which takes
       the address's tail along. A second write to the unit, presented once reads are allowed
       again, is not linked and goes ahead of the read, which returns its data.
     - medium
     - Fixed in ``0ab860f``: the entries linked to a write that passes relink to the read it
       passed, which takes back the tail.
     - ``+test=reset_phy``, case ``write_behind_read_after_training`` at two leads of the reset:
       the read returns the first write's data before the second write's WRITE (the second
       write passed it at ``8446e0a``)
   * - D3
     - A best-effort read O is the oldest entry under a critical write stream, and a best-effort
       write W to an idle bank ages at its ring head, enters and issues at once without the mark.
       Its departure restarted the scheduler's count, so O was issued 1,004 cycles after it
       became the oldest.
     - medium
     - Fixed in ``0ab860f``: only a marked entry's departure restarts the scheduler's count; the
       head's departure restarts the gap count.
     - ``+test=deadline``, case ``oldest_read_past_early_aged_write``: O after 526 cycles (bound
       578; 1,006 to 1,021 at ``8446e0a``)

Mutants that no test at the ports catches
-----------------------------------------

The sign-off mutant check leaves four survivors (both bars are met). Each was read against the RTL,
and none changes what the ports show in a way that a test written from the specification can
tell apart.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Change
     - Why no port test catches it
   * - 22
     - ``dmc_sched``: ``~rc_due_q`` stuck at 1 in ``update_idle``
     - The timing copy can then be taken in the one cycle in which a due refresh is registered
       with the tracker empty and every counter idle, so that refresh is timed by the new values.
       The copy cycle is not visible at the ports (``UPDATE`` clears a few cycles later through
       ``clk_cfg``), and the new values are those that the host has declared valid for the device.
   * - 97
     - ``dmc_sched``: ``prev_activate_q`` held in reset
     - The mask of the refresh candidate for the bank of an ACT or REFpb two picks back is
       redundant for every timing that the specification allows. The candidate is registered
       from the counters that the pick register has already loaded, and tRAS and tRFCpb of 3 or
       more cycles keep it not ready then.
   * - 98
     - ``dmc_tracker``: ``cmd_pre`` stuck at 0
     - An entry's open-row flag is then not cleared by a PRE, but the flag is read only while
       its bank is open, and the next ACT of the bank sets it again. In the one cycle between the
       ACT in the pick register and in the command register, the entry is masked as a candidate,
       and the stale flag can only add one cycle of hold to column commands of the other
       direction when that entry is urgent or aged. That delays one command by one cycle within
       every bound of the specification, so only a model of the pick exact to the cycle could
       see it.
   * - 105
     - ``dmc_rbuf``: ``wr_valid`` stuck at 0 in the enable of ``half0_err``, which is then never
       written
     - The first row's error always reaches the second row as well. A lane that is empty at
       beat 0 or 1 raises ``data_fault`` in the same cycle, which sets ``seq_err`` for beats 2
       and 3, and every other cause (a PHY reset, a read issued outside ``READY`` or ``QUIESCE``)
       marks the whole read, so ``half0_err`` never changes ``fill_err``.
