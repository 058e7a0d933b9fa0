==================================================================
Release 1.5: writes in a PHY reset, the order of best-effort units
==================================================================

Release 1.5 mends three faults of release 1.4 in the tracker, and three more that a review of
those mends found, and lays the block out again with release 1.4's flow. This record holds each
fault with the case that shows it, the review, the floorplan area of the mends, the two starts of
run full18 that were stopped, and run full18, the release (SIGNOFF PASS at ``c5b8fab``).

Faults and their cases
----------------------

Each case runs inside one of the twelve bench runs. "Before" is the case on release 1.4's RTL
(commit ``617c4e0``) or, for the review's cases, on the RTL reviewed (``8446e0a``), and "after"
on the RTL of the layout (``0ab860f``). Cycles count ``clk_core`` edges of the bench run.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Fault
     - Mend
     - Before
     - After
   * - A write to the unit of a read that waits for training links behind it and keeps its
       entry for the whole training, so beside 15 waiting reads no best-effort write enters,
       their units hold the mask entries, and W stops for every write
     - while reads are stopped, a write linked behind a read with no write ahead of it in its
       chain does not wait for that read; the read returns its data (``dmc_tracker``)
     - ``+test=reset_phy``, ``writes_past_linked_writes`` with one or nine writes of either class
       to waiting reads' units: 17 of 24 writes to other banks with their W data in, 0 WRITE
       commands, 0 answered within 1,000 cycles of their AW
     - 24 of 24 answered, the slowest 138 to 219 cycles after its AW
   * - Of two aged best-effort heads the one that reached its ring head first is taken, and
       the tracker keeps best-effort entries in the order they entered
     - a best-effort read unit carries the count of best-effort write units queued before it;
       only the head queued first ages; a best-effort unit is placed in the age matrix ahead of
       the other ring's entries queued after it; an aged head's mark waits for the best-effort
       entries queued before it (``dmc_axi_front``, ``dmc_tracker``)
     - ``+test=deadline``, ``aged_heads_in_acceptance_order``: R 1,765 cycles after R0's READ
       (bound 1,000), W 885 cycles before R; ``read_placed_before_write``: W 131 cycles before
       R's READ, R 652 cycles after the last older unit (bound 554)
     - R 880 cycles after R0's READ, W after R; R 523 cycles after the last older unit, W 124
       cycles after R
   * - An aged head issued before it takes the mark restarts no gap
     - the gap count restarts when the aged head's entry leaves, marked or not, and when its read
       is stopped (``dmc_tracker``)
     - ``+test=deadline``, ``aging_gap_after_early_issue``: W 151 cycles after R0's READ (at
       least 512)
     - 646 cycles
   * - (review D1) A new entry's pass flags come from its previous unit for one cycle, so the
       later of two writes of one ID to one unit can issue first in a PHY reset
     - both flags start clear in a new entry
     - ``+test=reset_phy``, ``one_id_writes_beside_waiting_reads``: 6 of 24 pairs leave the first
       write's data
     - 0 of 24
   * - (review D2) A write that passes a waiting read takes the tail of its address along, so a
       write after the release is not linked and passes the read
     - the entries linked to a write that passes relink to the read, which takes back the tail
     - ``+test=reset_phy``, ``write_behind_read_after_training``: the second write's WRITE 448 and
       452 cycles before the read's READ, 4 of the read's beats without the first write's data
     - the read's READ 8 cycles before the second write's WRITE, with the first write's data
   * - (review D3) The departure of an aged head's entry without the mark restarts the
       scheduler's count of the oldest entry
     - only a marked entry's departure restarts that count
     - ``+test=deadline``, ``oldest_read_past_early_aged_write``: O 1,006 to 1,021 cycles after it
       became the oldest (bound 578)
     - 526 cycles

Five cases were written for the old rules and changed with them. ``linked_write_update`` now
expects the write to the waiting read's unit to be answered in the reset (54-cycle bound; it was
not at ``617c4e0``). ``aging_beside_waiting_read`` with a linked write expects that write, now
the older best-effort unit, to be aged and issued first, and the measured write within 1,193
cycles. ``critical_write_past_aged_head`` holds its best-effort writes with a critical write
stream, since waiting reads no longer fill the tracker, and checks every write against its bound.
Case R3 of ``+test=hazard`` holds its best-effort write with a critical write stream too. The
aged-refresh watch of ``+test=refresh`` counts a wait only while a read to its bank has been
presented and has not returned; on the mended RTL it had reported a REFpb before any read was
presented.

The review (design review table, cases D1 to D3) ran the bench's tests and its own cases in a copy
of the bench with two monitors, one that flags a column command ahead of an older entry at its
address and one that records how long each entry had been the oldest, and found no other fault.

The function checks on the RTL of the layout and the final bench (``signoff run --only
lock,design,bench,coverage,mutants -j 3`` in the working tree at ``022868e``, whose bench is the
release's) passed: bench 20 of 20 with
``bench_burst_interval_cycles`` 4.15, coverage 99.53% of lines and 99.03% of branches, mutants 29
of 30 and 17 of 20. The survivors are 22 (the site of release 1.4's 20), 97, 98 and 105. At
``8700648``, before ``read_placed_before_write``, mutant 21, which inverts bit 6 of ``~crit_q`` in
the tracker's ``other_ring``, survived as well; that case puts its write into entry 6 and catches
it.

Floorplan area
--------------

The first start of run full18, at ``a002ba4``, put the floorplan at 1,744,645 um², 54.1% of the
core, over the target of 52% ± 2% (release 1.4: 1,684,458 um², 52.2%). Mapped alone with the
kit's typical Liberty, the tracker had grown from 229,271 to 275,018 um². The placement
comparisons took about 21,000 um² of that (24 subtractors of 13 bits with a test for zero) and the
write's pass flag about 12,700. ``8446e0a`` compares 10 bits with one shared reference, so that
each comparison is the sign of a difference, and reads the pass flags and the sweep by index:
264,689 um², and 53.8% at the floorplan. The run was stopped in global placement.

.. code-block:: none

   a002ba4  Design area 1744645 um^2 54% utilization.
   0ab860f  cells 1220748 um2, SRAMs 514422 um2, core 3225406 um2, utilization 53.8%

Run full18
----------

Run ``full18`` is a clean clone with an empty ``build/`` folder and an empty ``HOME``, built with
``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record``. Its second start, at ``8446e0a``, was
stopped in global routing once the review had shown D1 to D3. Its global routing had not
converged after 54 extra passes; on a copy of its tree database the router ended after 60 with
87 overflows, at the east end of the read buffer SRAMs (x 748 to 792 um, y 237 to 446 um) and in
the gcells along the west edge beside them, with 8.54 m of wire. Metal3 adjustments of 0.2 and
0.25 in place of 0.3 left 90 and 89.

The third start, at ``0ab860f``, took the stages from synthesis to the end of the post-route stage
in 2 hours 13 minutes. Its global routing ended with no overflow after six extra passes and
7.62 m of wire (Metal2 65.5%, Metal3 54.6% of the resources). Detailed routing with antenna
repair took 38 minutes and ended with no marker. The post-route stage kept round 2:

.. code-block:: none

   eco: round  setup slow (ns)   tns (ns)  endpoints  hold slow  hold fast  hold typ  slew  cap  fanout  clock  antennas  markers  minutes
   eco:     0           -0.113     -0.376         10     -0.234     -0.051    -0.103     6    0       1      2         0        0      5.1
   eco:     1            0.138      0.000          0      0.099      0.067     0.089     2    0       0      0         0        0     34.9
   eco:     2            0.201      0.000          0      0.106      0.069     0.113     0    0       0      0         0        0     52.3
   eco: round 2 kept
   eco: clock slow clk_core 1.601 to 2.108 ns, clk_cfg 1.868 to 2.055 ns, clk_cfg 0.053 ns inside
   eco_hold_trim: no endpoint under 0.03 ns at the slow corner, database unchanged
   eco_sram_clock: no SRAM clock pin less than 0.10 ns before the mean, database unchanged

Round 1 took two of the eleven ``clk_cfg`` root buffers out and split one clock driver. The tie
grouping added 132 tie cells; two tie-high nets ended at 101.0 um, just over the grouping's
100 um. The spare clusters took 1,330 cells, 1.36% of the standard cell area.

The sign-off's extraction, the hand-off views and the whole sign-off run followed. The whole run
gave SIGNOFF FAIL with 29 checks passed and ``rebuilt`` failed, because the committed views were
still release 1.4's; DRC, with the kit's extra rules, passed in 2,247 s. Its ``--record`` wrote
``runs/signoff.csv``:

.. code-block:: none

   setup/func/slow_1p08V_125C   0.20139 ns   u_sched.last_bank_q[2]$_SDFF_PN0_/Q to u_sched.c_bank[0]$_SDFF_PN1_/D
   hold/func/slow_1p08V_125C    0.10608 ns   u_axi_front.wq_enq_unit[31]$_DFFE_PP_/Q to u_wr_queue.u_sram.u_macro/A_DIN[31]
   hold (fast, func and shift)  0.06910 ns   u_lane_merge.merge_word[47]$_SDFF_PP0_/Q to u_rbuf.g_sram[1].u_sram.u_macro/A_DIN[47]
   slew/func/slow_1p08V_125C    0 pins over; nearest its limit u_rbuf.g_sram[1].u_sram.u_macro/A_DIN[3] 0.5848 ns (at most 0.5952)
   mutants                      28 of 30 caught, control 17 of 20
   rtl                          12 of 35901 compare points rest on 20000 random cycles
   figures: logic_cells 67052, placed_cells 88769, cell area 1,502,436 um², utilization 62.5 %,
            power 150.83 mW, IR drop 0.237 % (2.839 mV)

Against release 1.4 the logic cells rose from 62,187 to 67,052 and the cell area from 1,436,167
to 1,502,436 um², for the tracker's order counts and pass flags. The whole run's bench is that of
``0ab860f``, without the cases of the age placement and of the review, so its mutant check caught
28 of 30; with the release's bench the function checks catch 29 of 30 (above). ``make size``
counts 55,266 cells at ``TRACKER_DEPTH`` 24, under the 62,000 of the plan's ceiling.

The own checks passed on the same database, run on the hand-off's copies of the sign-off's
extraction while the whole run went on: clock report at the three corners, Gray buses, lane
latency, lane relation, lane late step, scan flush (13 chains, longest 1,323 flops, 147 s), reset
simulation, PHY reset and configuration reset. ``make signoff`` ran them again after the whole run.

The views built from this database, the pin table, the record figures and the route picture were
committed in ``c5b8fab``. The release run at that commit, ``signoff run
signoff/alstonite_dmc.toml --release -j 14 --out build/signoff/release`` on the same database,
gave SIGNOFF PASS (31 checks passed, ``record`` 16 of 16) in 14 minutes; its DRC left the kit's extra
rules out, as the release run does above 10,000 cells, and took 768 s.

What stays open
---------------

The order counts are exact only within the limits that the specification's *Aging* gives (10 bits
in the tracker with a stale mark at a lag of 256, 17 bits at the read head). The case of the age
placement puts its write into tracker entry 6, where mutant 21 acts, only by the timing of the
cases before it, and the review's cases B and C fail as not exercised rather than pass if their
timing moves. The Murphi models leave training out, so the writes that pass waiting reads are
checked only by the bench. Two tie-high nets of this layout span 101.0 um. No run repeated the
build a second time to show that it repeats exactly.
