===============================
Alstonite-DMC design review
===============================

The plan was reviewed twice against the requirements, by reading and arithmetic, before any
design work. The first review gave findings R1 to R14 and the second gave cases C1 to C6. Every
finding and case held for the plan and changed it. The table gives the failing case, its
severity, the change, and the test or run that covers it. Only the two Murphi models have been
run so far. Every testbench run (``+test=...``) and every check on the routed design is not run
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 29 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With bank 0 at the device's REFpb counter, open and holding a due critical unit, the plan
       refreshed bank 3. The device refreshed open bank 0, which was then read inside tRFCpb.
       Idle pull-in could also send two REFpb a cycle apart.
     - high
     - The pointer mirrors the device's counter and only that bank is refreshed. A due critical
       unit holds the sequence up to +8. REFpb are spaced by tRFCpb.
     - ``pick_pipeline.m``, ``refresh``
     - model passes, run not yet
   * - R2
     - An ACT to another bank issued one cycle after a REFpb, breaking tRRD, because the flags
       had not seen the refresh. The reverse order was not masked either.
     - high
     - A refresh counts as an activate in the mask both ways, and the refresh candidate obeys
       the same-bank term. The model added the term for the cycle after a REFpb.
     - ``pick_pipeline.m``, ``refresh``
     - model passes, run not yet
   * - R3
     - A critical AR of ID 5 behind ID 5's best-effort read held ARREADY low for 16 units, so a
       critical AR of ID 7 waited about 540 cycles.
     - high
     - Reads use their own class's ring. A write joins the ring its ID already uses, so AW
       never stalls.
     - ``axi_order.m``, ``hazard``, ``deadline``
     - model passes, runs not yet
   * - R4
     - Row-hit writes every 4 cycles restarted the 8-cycle wait of an urgent critical read for
       the length of the stream, about 131,000 cycles for 1 MB. A forced refresh's PRE was
       starved the same way.
     - high
     - The hold rule. The model widened it to every cycle in which an urgent entry waits.
     - ``pick_pipeline.m``, ``deadline``, ``refresh``
     - model passes, runs not yet
   * - R5
     - A critical row hit with 14 cycles of slack was overtaken by PRE, REFpb and ACT and issued
       at cycle 15, because the window was tRP + tRFCpb = 12.
     - medium
     - The window is row close + tRP + tRFCpb + tRCD + 1 = 25.
     - ``refresh``, a critical unit due on the next refresh bank
     - not run yet
   * - R6
     - Training saw lane 1 resolve in 2 cycles. After a small drift it took 3, and every later
       read repeated or shifted a beat.
     - high
     - The common pop time is one cycle after the latest lane.
     - ``lanes``, phases moved after training
     - not run yet
   * - R7
     - With the pairing wait and the margin of R6 the pipeline took 11 cycles from pin to read
       buffer, over the limit of 10.
     - high
     - The transport register between the lanes and the merge was removed, giving 10.
     - ``lanes``, latency on every lane; read-latency check on the routed design
     - not run yet
   * - R8
     - A READ issued just before ``rst_phy_n`` never filled its slot, so its ID stalled for good.
       A READ during the reset straddled the lanes' separate releases and misaligned every later
       word.
     - high
     - No READ or MRR while any lane side is in reset. Reads in flight complete with SLVERR and
       free their slots. Training runs again before the next READ.
     - ``reset_phy``, an access in the first cycle after release
     - not run yet
   * - R9
     - Bank 5 at +6 when the core was reset restarted at 0 and could be deferred 14 intervals in
       all. The first request to a bank left open was an ACT to an open bank.
     - high
     - After tRFCab, PREab and eight REFab precede any other command and the pointer restarts
       at 0.
     - ``reset_core``, refresh age and bank state in the device model
     - not run yet
   * - R10
     - Under the sustained workload the tracker never emptied, so a new tREFI of a quarter of
       the old was never taken.
     - medium
     - tREFI is taken at the next tick. For the other values refill stops while an update is
       pending.
     - ``timing_update``
     - not run yet
   * - R11
     - A 4-unit AR chopped in cycles 0 to 3 met enqueue cycles only at 0 and 2, so two units
       were dropped.
     - low
     - The chopper emits one unit per enqueue cycle.
     - ``workload``, ``random``
     - not run yet
   * - R12
     - With ``clk_core`` sinks from 2.0 to 2.6 ns, balancing ``clk_cfg`` to within 0.7 ns of
       the mean allowed sinks at 3.0 ns and 1.6 ns.
     - medium
     - Every ``clk_cfg`` sink lies inside the ``clk_core`` sink range, the combined spread is at
       most 0.7 ns and every sink at most 2.7 ns.
     - clock report after the tree is built and on the routed design
     - not run yet
   * - R13
     - The request SRAMs cover 1,193 um of the north edge up to the edge, and ``cfg_*`` was
       planned over one of them.
     - medium
     - Every north pin goes into the central gap of 480 um, ``cfg_*`` at its east end.
     - floorplan check in CI (pin sides, keep-outs)
     - not run yet
   * - R14
     - Clock-to-output of 5.35 ns with the 5% derate, 0.22 ns of uncertainty and a setup of
       0.31 ns leaves 1.12 ns on the SRAM read path, not 1.3 ns.
     - low
     - The budget states 1.1 ns, the output flop sits in the SRAM's channel and the SRAM clock
       may be early.
     - timing reports of the SRAM read paths, placed and routed
     - not run yet
   * - C1
     - A critical read linked to an older best-effort write at its address turned urgent. With
       the link counted as not ready, its hold stopped the write forever. With the link ignored,
       the read returned stale data.
     - high
     - Only a wait on counters calls the hold. The entry that an urgent entry waits for
       inherits its urgency. Both rules are in the pick model.
     - ``pick_pipeline.m``, ``hazard``, ``deadline``
     - model passes, runs not yet
   * - C2
     - A READ in cycle 0 and a core reset in cycles 1 to 3 left three old beats in lane 0 and
       four in lane 3. Training took them as first beats, and later reads joined bytes of
       different beats with OKAY.
     - high
     - After a core or PHY reset the lanes are drained for 48 cycles with no READ or MRR, then
       trained.
     - ``short_reset``
     - not run yet
   * - C3
     - After power-up the plan went straight to PREab and REFab. The device was never reset,
       calibrated or set to BL8, so it returned half of each unit.
     - high
     - An initialization sequencer for CKE, RESET, ZQ and MR1 to MR3 runs before the first
       refresh. ``warm_start``, kept over a core reset, separates cold start from warm reset.
     - ``reset_core``, cold and warm start, device model checks the sequence and BL8
     - not run yet
   * - C4
     - An asynchronous core reset falling just before the PHY's capturing edge could show chip
       select low with half of the command changed. The mask had no reset value, so a cut-off
       write could write zeros.
     - high
     - The ``phy_*`` registers take the synchronized core reset synchronously, to a deselect and
       all bytes masked.
     - ``reset_core`` with a reset during a WRITE; a netlist check that no ``phy_*`` flop has an
       asynchronous reset
     - not run yet
   * - C5
     - ID 1's critical write pulled its later best-effort writes into the critical ring, and a
       critical-only ID 2 then waited behind up to 64 best-effort units.
     - high
     - Best-effort writes always use the best-effort ring, held at its head by a barrier until
       the ID's earlier critical writes have entered the tracker. The critical ring never waits.
     - ``axi_order.m``, ``hazard``, ``deadline``
     - model passes, runs not yet
   * - C6
     - Two best-effort reads of 64 units took all 128 slots. A third waited on AR with a critical
       read behind it, while a critical write stream kept restarting the reads' turnaround.
     - high
     - While AR, W or AW waits for slots, mask entries or B entries, the oldest reads or writes
       are ranked urgent with the right to hold. The drain is part of the critical bound.
     - ``deadline``, slot drain under a write stream
     - not run yet
