=======================================
Release 1.3: RTL mends and a new layout
=======================================

Release 1.3 mends eleven faults of release 1.2 in the RTL and lays the block out again with
the flow of release 1.1. ECO 1 of release 1.2 is now part of the RTL (``rtl/`` and ``tb/`` hold
the patches of ``eco/``), so the layout has no metal-only change of its own. This record holds
each fault with the case that shows it, the run of that case on release 1.2's RTL and after the
mend, the design review of the mends, the global routing trials that changed one flow setting,
and the production run.

Faults and their cases
----------------------

Each case runs inside one of the twelve bench runs, or as an own check where a zero-delay
simulation of the whole block cannot show the fault. "Before" is the case on release 1.2's RTL
(commit ``fbfdcd0``), "after" on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Fault
     - Mend
     - Before
     - After
   * - An illegal read overwrites the legal unit held in the read queue's enqueue register
     - the enqueue register loads on a chop step of a legal unit only (``dmc_axi_front``)
     - ``+test=hazard``, ``illegal_read_case``: 76 reads of ID 52 never answered, watchdog
     - 24 of 240 reads illegal, 988 legal beats exact
   * - Drain-marked best-effort hits starve an urgent critical row miss
     - a drain mark, and urgency inherited from one, count only while no entry of critical
       urgency can issue (``crit_present_q``, ``dmc_tracker``)
     - ``+test=deadline``, ``drain_against_miss``: critical row miss after 632 cycles, bound 135
     - 73 cycles, ``STAT_MISS`` unchanged
   * - A critical unit behind a best-effort unit at its address misses its deadline among marked reads
     - inherited critical urgency keeps its level, and the rank key's class bit is
       ``crit_q | inherit_crit_q``
     - ``drain_against_link``: 135 cycles to B against 122, 3 late column commands
     - slowest 57 cycles, none late
   * - A ``CTRL.RETRAIN`` write fails a READ in the pick pipeline
     - ``quiet`` also waits until ``rd_allowed`` has been low for two cycles (``dmc_lane_merge``)
     - ``+test=lanes``, ``retrain_read_case``: 2 of 48 lone reads SLVERR
     - 48 of 48 OKAY; the latest READ on the pins 7 cycles after the W handshake
   * - A ``CTRL.RETRAIN`` written during a training's measurement is dropped
     - a write while ``train_done`` is low is held until training is done (``dmc_cfg``)
     - ``+test=timing_update``, ``retrain_during_training``: no MRR in 2,000 cycles
     - the next MRR 58 to 68 cycles after each write
   * - A read that waits for training reopens its row and blocks writes to its bank
     - a stopped read is eligible for no command and registers no wait (``dmc_tracker``)
     - ``+test=reset_phy``: the write beside it unanswered in 300 cycles, 31 ACT
     - answered with 1 ACT
   * - Reads that wait for training fill the tracker and stall writes and the timing update
     - read heads are not taken while reads are stopped, and ``empty`` leaves stopped reads
       out
     - ``+test=reset_phy``: 0 of 26 writes answered, ``UPDATE`` 1 after 601 cycles
     - 26 of 26, update in 13 to 24 cycles
   * - Best-effort units starve under a critical stream faster than the device
     - a best-effort ring head that has waited ``AGE_LIMIT`` cycles stops the critical heads,
       and is aged as soon as it is the oldest entry
     - ``+test=deadline``, ``best_effort_aging``: still waiting after 1,360 cycles
     - 653 cycles against the bound of 680, two aged reads 616 cycles apart
   * - A PHY read delay of 28 to 31 cycles never trains
     - 6-bit ``measure_count`` and ``trained_latency``, a 36-tap issue line, ten reads in
       flight, ``STATUS.trained_latency`` ``[13:8]``
     - ``+test=lanes``, ``long_delay_case``: trained latency 1 at a delay of 28 cycles
     - trained to 32 to 35, reads exact
   * - A lane overrun whose pointer step resolves one edge late is not flagged
     - a timing relation between the entry paths and the Gray paths, checked on the routed
       database by ``make lane-relation`` at both corners (no RTL change)
     - ``make lane-late`` with the relation broken: the pop takes the new beat, no flag
     - with the relation held the late step comes with the old beat; the relation's margin is
       under *Production run*
   * - The register file samples the configuration reset's assertion as a synchronous reset
     - the register values and every flop that decides when they load reset through a
       synchronizer in ``dmc_cfg``
     - ``make cfg-reset-check``: ``TIMING0`` can read as any mix of 00711863 and 0090a084
     - ``CFG RESET CHECK PASS``

The review of the mends (design review table, cases A1 to A5) found three more faults of the
same causes, which are mended in the RTL of the layout: a write linked behind a read that waits
for training kept the tracker from counting as empty, so a timing update stopped the refill for
the whole PHY reset (A1), and became the oldest entry and took the aged mark, so no other entry
aged (A2); and a configuration write cut by ``rst_cfg_n`` could load part of a word, because its
write enable came from handshake flops that the reset cleared at once (A3). A4 corrected the
``CTRL.RETRAIN`` bound in the interface specification, and A5 is the lane relation.

.. code-block:: none

   42ff169 tracker, +test=reset_phy:
     miss: PHY reset: critical write not answered in 600 cycles beside a write linked behind a read that waits for training
     cycle 36594: aging beside a read that waits for training and a write linked behind it, best-effort write  waiting after 656 cycles (bound 656)
   42ff169 register file, make cfg-reset-check:
     FAIL: cut write: TIMING0 after edge 75 can read as any mix of 0090a084 and 0090a083, for example 0090a080
   mended:
     cycle 34323: ... UPDATE reads 0, critical write to bank 5 answered, 30 cycles after the update
     cycle 35937: ... and a write linked behind it, best-effort write answered after 572 cycles (bound 656)
     CFG RESET CHECK PASS

The function checks on the mended RTL (``signoff run --only lock,design,bench,coverage,mutants``
at ``ba2fc4a``) passed: bench 20 of 20 with ``bench_burst_interval_cycles`` 4.15, coverage
99.51% of lines and 98.96% of branches, mutants 29 of 30 and 17 of 20. Two mutants that the
first draw on the mended RTL left alive (``mask_free[15]`` stuck at 0 and ``crit_pop_seq[5]``
inverted) are caught by two cases added to ``+test=reset_core``.

Global routing
--------------

The first trial of the mended RTL (``make grt`` at 14 threads) ended global routing with 273
overflows after all 60 extra passes, and a 6-thread trial with 50. The congestion reports put
the overflow in single columns of gcells at the west edges of the write buffer SRAMs (x 1,274
to 1,282 um), of the write queue SRAM (x 1,462 to 1,469 um) and, at 14 threads, along the die's
west edge beside the read buffer SRAMs, all horizontal. There Metal3 is the only horizontal layer
left, because Metal5 carries no signal over an SRAM, and the flow gave Metal3 an adjustment of
0.5. Release 1.2's RTL had routed with 6 extra passes, and release 1.3 adds about 1,000 cells in
the lane merge and the tracker.

.. list-table::
   :header-rows: 1

   * - Metal3 adjustment
     - Database
     - Extra passes
     - Overflow
   * - 0.5
     - trial at 14 threads (``ed18a13``)
     - 60
     - 273 (Metal3 and Metal5 at the SRAM edges)
   * - 0.5
     - trial at 6 threads (``fa517c9``)
     - 60
     - 50
   * - 0.4
     - the same tree database as the 14-thread trial
     - 10
     - 0

``flow/route_layers.tcl`` now sets 0.4 on Metal3, and the production run routed globally with no
overflow.

Lane entry delay
----------------

The lane timing relation (specification, *Read capture and merge*) failed on every lane of the
trial's tree database, by 0.02 to 0.15 ns before its 0.1 ns margin, because an entry path is a
flop and two gates placed beside ``merge_word``. Two ``sg13g2_dlygate4sd3_1`` in front of each of
the 64 ``merge_word`` bits passed every lane on a copy of that database, by 0.99 to 1.11 ns at the
slow corner and 0.33 to 0.45 ns at the fast corner; one cell a bit left lane 3 at 0.09 ns at the
fast corner. ``flow/post_detail_place.tcl`` places the two cells a bit after detailed placement.

Run full13
----------

Run ``full13`` is a clean clone of ``98c3d74`` with an empty ``build/`` and an empty ``HOME``,
moved to ``e199871`` before detailed placement (the lane entry delay), whose ``make final
NUM_CORES=14`` built the layout. Placement, the tree and global routing kept their content
hashes across that move. Global routing had no overflow after 6 extra passes, and the detailed
router left no marker. ``flow/post_detail_place.tcl`` reported
``lane entry delay: 128 sg13g2_dlygate4sd3_1 in front of 64 merge_word bits``.

The post-route stage then showed a case that its rules did not cover. Round 1 met setup and hold
but its routing left four TopMetal1 shorts among nets that cross the lower read buffer SRAM
(x 136 to 157 um, y 367 to 431 um), and the stage stopped and kept round 0, whose hold was
-0.162 ns at the slow corner. The stage now follows such a round with another, takes rounds
whose inputs hash the same from the earlier run, and, when the same markers come back, reroutes
every net whose pins span them in one more round with twice the routing passes:

.. code-block:: none

   eco: round  setup slow (ns)   tns (ns)  endpoints  hold slow  hold fast  hold typ  slew  cap  fanout  clock  antennas  markers
   eco:     0            0.072      0.000          0     -0.162     -0.118    -0.099     0    0       3      1         0        0
   eco:     1            0.165      0.000          0      0.152      0.030     0.092     0    0       0      1         0        4
   eco:     2            0.148      0.000          0      0.200      0.100     0.138     0    0       0      0         0        4

Round 2 took one more ``clk_cfg`` root buffer out, which put ``clk_cfg`` 0.020 ns inside the
``clk_core`` range at the slow corner, 0.071 ns at the fast and 0.094 ns at the typical corner,
and routed the six named nets again, which left four shorts in the same place. A round 3 that
rerouted the 27 nets whose pins span the markers widened by 20 um ended its 16 passes at five
shorts, 15 to 30 um further west among the same crossing nets (``sram_output_33``, ``_41`` and
``_45``, two hold buffer nets and a clock leaf net):

.. code-block:: none

   violation type: Short
   	srcs: net:net44062 net:sram_output_33_net9152
   	bbox = (122.1800, 377.6000) - (123.8200, 392.6800) on Layer TopMetal1
   violation type: Short
   	srcs: net:sram_output_45_net9164 net:sram_output_41_net9160
   	bbox = (128.7400, 387.6800) - (130.3800, 412.4200) on Layer TopMetal1

Round 3 rerouted the 292 nets whose pins span the markers widened by 60 um, with 32 routing
passes, and left no marker and no antenna net. It was kept:

.. code-block:: none

   eco:     3            0.172      0.000          0      0.200      0.091     0.136     0    0       0      0         0        0
   eco: round 3 kept

The whole sign-off run at ``79b58f5`` (``--record -j 14``) failed. Its equivalence checks found
``u_rd_queue.u_sram.u_macro/A_CLK`` different from the RTL: the tree stage had joined the read
queue's SRAM clock to ``clkbuf_0_u_cam_pipe.east_gclk``, the root of the camera's gated clock,
which carries ``clk_core`` as well. The gate-level runs of the bench, and the power and drop
checks that take their activity from the workload on the final netlist, failed with it.
Routing, LVS, antennas, slack, electrical, clocks, crossings, placement, grid, macros, size,
rebuilt, bench, coverage and mutants passed. ``flow/clock_balance.tcl`` now takes an SRAM's tap
only from buffers whose drivers lead back to the ``clk_core`` port without a clock gate; on
full13's tree database that keeps 1,900 clock buffers and leaves out 288, the camera's gated
roots among them. No layout has been built with it yet.

.. code-block:: none

   FAIL  rtl          4 of 6 items passed, 596 s
           fail macros: 1 of 1564 macro inputs differ from the RTL: u_rd_queue.u_sram.u_macro/A_CLK
   FAIL  equiv        5 of 6 items passed, 451 s
   FAIL  gatesim      13 of 24 items passed, 389 s
   ERROR power        0 of 1 items passed, 356 s

The own checks on the same database (``make own-checks``) passed the Gray buses, lane latency
(9 or 10 cycles on every lane), the lane relation (1.02 to 1.19 ns of margin at the slow corner,
0.46 to 0.51 ns at the fast), the scan flush (175 s), the reset simulation, the PHY reset and the
register file reset. The clock report missed two targets: seven clock pins over the 0.45 ns
transition limit, worst 0.540 ns at the slow corner on ``clknet_8_232__leaf_clk_core_regs``,
whose driver sits about 300 um from its seven leaf buffers, and the write queue's SRAM clock
0.004 ns after the ``clk_core`` mean at the slow corner, outside its 0 to 0.5 ns lead. The DRC
of the sign-off run had not ended when this record was written.

Run full14
----------

Run ``full14`` is a clone whose build folder took full13's results up to detailed placement,
whose inputs hash the same at every commit below, with an empty ``HOME``. The tree stage and
everything after it ran in full14 at 14 threads. The clone was reset to each commit below before
the stage that the commit changed.

The tree stage and global routing were built six times on full13's placement:

.. list-table::
   :header-rows: 1

   * - Tree and routing setting
     - Result
   * - a buffer at the loads of each tree net whose loads centre more than 250 um from its
       driver (not committed)
     - 14 such buffers, on 14 branches, two of them first-level nets; the ``clk_core`` sinks
       spread over 0.67 ns on the placement estimate, against 0.47 ns in full13. Stopped
   * - the driver moved onto its load nearest that centre instead, SRAM lead 0.42 ns with
       repeaters 200 um apart (``22ad22d``)
     - 13 buffers moved, sinks 1.715 to 2.164 ns; the write queue's SRAM found no tap early
       enough but the tree's first level, 1,190 um away behind five repeaters, and came
       0.288 ns before the mean. Stopped
   * - SRAM clock repeaters 400 um apart, 0.14 ns a stage (``3624987``)
     - SRAM leads 0.40 to 0.47 ns; global routing was down to one overflowing gcell after 10
       passes and ended after 56 (GRT-0230) with 223 overflows at the read and write buffer
       SRAM channel mouths. Clock nets passed through 118 of the 174 overflowing gcells and
       alone filled 49 of the 95 inside the SRAMs' edges
   * - no moved buffers, clock nets on Metal2 to TopMetal1 (``897e5de``)
     - the tree of full13 but for the SRAM branches; global routing again at one gcell after
       10 passes and at 207 overflows after 40. Stopped
   * - ten passes only (``8d94f31``)
     - 13 overflows, all horizontal at the west mouth of the channel between the write buffer
       SRAMs; the flow's incremental route after the repair stopped with GRT-0232
   * - Metal3 adjustment 0.3 and 60 passes again (``48189b3``)
     - no overflow after 9 passes

Detailed routing of the last tree database ended with no marker after the antenna repair. The
post-route stage's round 0 read setup -0.123 ns (five endpoints) and hold -0.189 ns at the
slow corner, and the ``clk_core`` sinks from 1.592 to 2.412 ns at the slow corner, 0.82 ns
apart against the limit of 0.7 ns. The latest 493 registers sat behind
``clknet_8_232__leaf_clk_core_regs`` again: the tree builder had put its driver in the channel
between the write buffer SRAMs, its seven leaf buffers lie below them, and the routed net went
round the SRAMs' west end, with 0.552 ns of slew at the leaf inputs. Clock nets may take
TopMetal1, but the router did not take this one across the SRAM. A first run of the post-route
stage, which did not move clock drivers, met timing in round 1 (setup +0.081 ns, hold
+0.062 ns fast) with the same clock figures, and was stopped.

The post-route stage now moves a tree driver whose loads see more than the 0.45 ns clock limit
on the last extraction, and centre more than 250 um from it, onto the load nearest that centre,
and routes its nets again. Round 1 moved two drivers:

.. code-block:: none

   eco: clkbuf_5_31_0_clk_core_regs moved onto clkbuf_8_254__f_clk_core_regs: 8 loads at up to 0.519 ns of slew, centred 388 um away
   eco: clkbuf_8_232__f_clk_core_regs moved onto clkbuf_leaf_992_clk_core_regs: 7 loads at up to 0.552 ns of slew, centred 455 um away
   eco: clock slow clk_core 1.591 to 2.109 ns, clk_cfg 1.917 to 2.262 ns, clk_cfg -0.153 ns inside

Its repairs had been made on the old clock arrivals, so it left setup at -0.202 ns and hold at
-0.380 ns, and the stage kept round 0 as a round that gained nothing. A round that moves clock
tree cells is now followed by another; rounds 0 and 1 were taken from that run by their input
hashes.

Round 2 took two root buffers out of ``clk_cfg`` and repaired on the new arrivals, and round 3
buffered the last slew miss, at a write buffer SRAM's data pin (0.80 ns against its 0.60 ns
limit). Round 3 was kept:

.. code-block:: none

   eco: round  setup slow (ns)   tns (ns)  endpoints  hold slow  hold fast  hold typ  slew  cap  fanout  clock  antennas  markers
   eco:     0           -0.123     -0.458          5     -0.189     -0.065    -0.078     1    0       2      1         0        0
   eco:     1           -0.202     -1.373         13     -0.380     -0.241    -0.286     2    0       0      2         0        0
   eco:     2            0.180      0.000          0      0.145      0.073     0.133     1    0       0      0         0        0
   eco:     3            0.202      0.000          0      0.145      0.090     0.133     0    0       0      0         0        0
   eco: round 3 kept

On round 3's database the own clock report passed the spread (``clk_core`` with ``clk_cfg``
1.591 to 2.109 ns, 0.518 ns, at the slow corner) and the clock net transition (0.394 ns worst),
but the write queue's SRAM clock came 0.053 to 0.063 ns after the ``clk_core`` mean at the
three corners. Its branch came from ``clkbuf_2_2_0_clk_core_regs``, south of the write buffer
SRAMs, 975 um from the pin; the tree stage had put its two repeaters on the straight line, in
the channel between those SRAMs and above them, and each routed segment went round their west
end:

.. code-block:: none

   u_wr_queue.u_sram.u_macro/A_CLK          arrival 1.848  from clock_repeater_13142777 (sg13g2_buf_8) at 1752 1440
   clock_repeater_13142777/A  slew 0.333    arrival 1.620  from clock_repeater_13242778 (sg13g2_buf_8) at 1640 1111
   clock_repeater_13242778/A  slew 0.292    arrival 1.173  from sram_clock_13042776 (sg13g2_buf_16) at 1528 722
   sram_clock_13042776/A      slew 0.053    arrival 0.893  from clkbuf_2_2_0_clk_core_regs at 1522 714

The post-route stage now ends with ``flow/eco_sram_clock.tcl`` on the kept round: an SRAM
clock pin less than 0.10 ns before the ``clk_core`` mean gets a new buffer beside the nearest
``clk_core`` tree buffer whose input arrives early enough and has no SRAM between it and the
pin, and the old branch is removed:

.. code-block:: none

   eco_sram_clock: u_wr_queue.u_sram.u_macro/A_CLK now from sram_clock_eco_0 beside clkbuf_5_31_0_clk_core_regs (input at 1.249 ns), 125 um away; removed clock_repeater_13142777, clock_repeater_13242778, sram_clock_13042776

The step ran in a copy of full14's build folder, since the whole sign-off run below was still
reading full14's final files; rounds 0 to 3 were taken there by their input hashes. It routed
the changed nets with no marker and no antenna net. The own checks on the final
database (``make own-checks``) passed at every corner:

.. code-block:: none

   clk_core with clk_cfg: 1.591 to 2.120 ns, spread 0.529 ns          (slow; 0.397 ns typical, 0.323 ns fast)
   clock net slew: worst 0.394 ns at clkbuf_leaf_906_clk_core_regs/A, 0 of 14824 pins over 0.450 ns
   u_wr_queue.u_sram.u_macro/A_CLK             1.426 ns,  0.367 ns before the clk_core mean
   SRAM clock leads 0.137 to 0.367 ns (slow), 0.093 to 0.235 ns (typical), 0.069 to 0.161 ns (fast)
   lane relation margins 0.936 to 1.198 ns (slow), 0.340 to 0.507 ns (fast)
   scan_flush: PASS in 145 s; reset_xcheck: PASS; check_phy_reset: PASS; cfg_reset: PASS; LANE LATE PASS

The whole sign-off run with ``--record`` (at ``29c108a``, ``-j 14``) ran on the kept round 3
before the SRAM clock step, whose database differs from the final one in that branch alone. It
gave SIGNOFF PASS with 30 checks passed, DRC 2,279 s, and wrote ``runs/signoff.csv``: setup
+0.202 ns (slow), hold +0.090 ns (fast), 149.43 mW, no DRC or routing marker. Its own clock
report missed only the write queue's SRAM clock (-0.053 ns at the slow corner), which the step
then mended.

The release run (``signoff run --release -j 14``) at ``0b9621c``, with the views of the final
database committed, ran on the final database and gave SIGNOFF PASS in 15 minutes:

.. code-block:: none

   PASS  rtl          7 of 7 items passed, 620 s
           note: not a full proof: 16 of 35285 compare points rest on 20000 random cycles (u_axi_front.cb_mask[24], u_axi_front.cb_mask[25], u_axi_front.cb_mask[26] and 13 more)
   PASS  drc          3 of 3 items passed, 888 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_burst_interval_cycles=4.15 synth_cells=1.3269e+05 die_area_um2=3.304e+06 core_area_um2=3.2254e+06 cell_area_um2=1.4993e+06 wire_length_um=5.4356e+06 power_mw=149.31 period_ns=7.2727 setup_slack_ns=0.2023 hold_slack_ns=0.090014 timed_endpoints=49631 exceptions=13 excepted_endpoints=436 max_delays_ns=5.5
   SIGNOFF PASS alstonite_dmc: 31 passed; not applicable: frozen, levels, faults

Setup is +0.202 ns at the slow corner (``u_tracker.g_entry[4].bank_r[2]`` to
``u_sched.c_bank[6]``), hold +0.090 ns at the fast corner, +0.137 ns typical and +0.192 ns
slow, and the mutant survivors are 20, 96, 97 and 105, as in the draw on the mended RTL. The
release run's DRC leaves the kit's extra rules out above 10,000 cells; they ran, clean, only in
the whole run on the database before the SRAM clock step, which differs from the final one in
the write queue's SRAM clock branch.
