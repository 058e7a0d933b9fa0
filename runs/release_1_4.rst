=========================================
Release 1.4: three mends and a new layout
=========================================

Release 1.4 mends three faults of release 1.3 in the RTL, and two more that a review of those
mends found, and lays the block out again with the flow of release 1.3 and three changes: tie
cells shared by place, a hold trim step after the post-route rounds, and two script mends that
the runs showed. This record holds each fault with the case that shows it, the run of that case
before and after the mend, the review, the floorplan area, and runs full15 and full16, which
were not released, and full17, the release (SIGNOFF PASS at ``689222d``).

Faults and their cases
----------------------

Each case runs inside one of the twelve bench runs. "Before" is the case on release 1.3's RTL
(commit ``8aa8b25``) or, for the review's cases, on the first mend (``62c3cac``), and "after" on
the RTL of the layout (``13f7021``). Cycles count ``clk_core`` edges of the bench run.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Fault
     - Mend
     - Before
     - After
   * - A configuration reset leaves AWREADY and WREADY high for two ``clk_cfg`` edges, so a
       register write is taken in reset and never answered
     - AWREADY and WREADY clear at the assertion and stay low until the held flags leave reset
       (``dmc_cfg``)
     - ``+test=reset_cfg``: AWREADY and WREADY 1 0.1 ns after the assertion, AW and W taken at
       the second ``clk_cfg`` edge of the reset, no BVALID, ``URGENT`` 16 after the release, in
       four of four resets
     - every ready and valid 0 from the assertion, AW and W taken at the sixth edge after the
       release, B at the eighth, ``URGENT`` 100
   * - Reads admitted before a PHY reset keep their entries and stop best-effort writes, or
       every write, for the whole reset
     - reads take at most ``TRACKER_DEPTH`` - 9 entries and best-effort reads at most
       ``TRACKER_DEPTH`` - 17 (15 and 7), counted from the pop to the column command
       (``dmc_tracker``)
     - ``+test=reset_phy``: 10 of 20 writes answered within 235 cycles beside 40 best-effort
       or 40 critical reads, the reset at each of the four steps of the READ pattern
     - 20 of 20 answered in 99 to 110 cycles, SLVERR only on units whose READ was issued
   * - One wait count serves both best-effort heads, an expiry takes the head whose turn it
       is, the pop restarts the other head's age, and the count stands still while reads are
       stopped
     - a count per head from the cycle it reached the head, a write head's through a PHY
       reset; the head that came first goes first; a gap count spaces aged entries without
       restarting any head (``dmc_tracker``)
     - ``+test=deadline``: best-effort read R issued 938 cycles after it became the oldest
       unit (bound 654) while a younger write went first; ``+test=reset_phy``: a best-effort
       write under a critical write stream in a held PHY reset not issued after 2,070 cycles
       (bound 1,035)
     - R after 250 cycles; the write after 878 cycles
   * - (review B1) An aged best-effort write head that cannot enter stops the critical heads
       for a whole PHY reset, when writes linked behind waiting reads fill the tracker
     - while more than ``TRACKER_DEPTH`` - 9 entries wait for training, a write head is not
       aged
     - ``+test=reset_phy``, ``critical_write_past_aged_head``: the critical write not answered
       within 399 cycles beside critical reads (114 beside best-effort reads)
     - answered after 22 cycles in both
   * - (review B2) A younger best-effort write, older in the tracker, takes an aged read
       head's mark and uses it up
     - the aged head's own entry carries the mark, and takes it once no critical entry that
       entered before it is left; marks stay on their entries
     - ``+test=deadline``, ``aged_read_before_write`` in the stream's bank: R 798 cycles after
       it became the oldest (bound 654)
     - R after 265 cycles, the write 521 cycles after R's READ (bound 554)

The review (design review table, cases B1 to B4) worked the mends through cycle by cycle in a
copy of the bench with a monitor that compared the tracker's read counts with its entries in
every cycle of ten runs, with no difference. B3 and B4 corrected the interface specification.
B1 leaves one case open: a write to the unit of a read that waits for training links behind it
and keeps its entry, so such writes beside 15 waiting reads stop best-effort writes until the
training (README, *Known weaknesses*).

The function checks on the RTL of the layout and the final bench (``signoff run --only
lock,design,bench,coverage,mutants -j 3`` at ``2a53635``) passed: bench 20 of 20 with
``bench_burst_interval_cycles`` 4.15, coverage 99.52% of lines and 98.99% of branches, mutants
29 of 30 and 17 of 20. The survivors are the four of release 1.3, numbered 20, 97, 98 and 105
in this draw. On the tracker of ``0d6e64b`` (CI's function checks in a clean clone at
``c3223f9``, two threads) coverage is 99.52% of lines and 98.99% of branches and the mutants 28
of 30 and 17 of 20. The new survivor 26 takes the aged head's mark while its entry is out of the
age search, which no test at the ports can show (design review table).

Run full15
----------

Run ``full15`` is a clean clone of ``13f7021`` with an empty ``build/`` and an empty ``HOME``,
built with ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record``. The first start, at ``62c3cac``,
was stopped during global routing once the review had found B1 and B2. From synthesis to the
kept post-route round took 2 hours 20 minutes. Global routing ended with no
overflow after 10 extra passes, and detailed routing with no marker.

The post-route stage ran its three rounds. Round 1 took two root buffers out of ``clk_cfg``,
split two clock drivers and moved two, which put ``clk_core`` with ``clk_cfg`` at 0.639 ns of
spread at the slow corner, and its repairs, made on the old clock arrivals, left setup and hold
short. Rounds 2 and 3 repaired on the new arrivals:

.. code-block:: none

   eco: round  setup slow (ns)   tns (ns)  endpoints  hold slow  hold fast  hold typ  slew  cap  fanout  clock  antennas  markers
   eco:     0           -0.220     -0.815          7     -0.128     -0.086    -0.095     4    0       2      1         0        0
   eco:     1           -0.128     -0.525         10     -0.211     -0.097    -0.129     0    0       0      0         0        0
   eco:     2           -0.058     -0.058          1      0.190      0.066     0.143     0    0       0      0         0        0
   eco:     3           -0.049     -0.049          1      0.190      0.066     0.143     0    0       0      0         0        0
   eco: round 3 kept

The one endpoint left is ``u_axi_front.w_spare[0]`` from ``axi_wstrb[6]``. Hold repair had put
four ``sg13g2_dlygate4sd3_1`` cells on that path, 2.76 ns of the slow corner's 3.7 ns of data
path, because the port's minimum input delay is 0. Setup repair cannot take a hold cell out,
and round 3's three setup passes left the path at -0.083 ns on their estimate.

The post-route stage now ends its rounds with ``flow/eco_hold_trim.tcl`` (``bdff8ba``), which
swaps the delay cells on such a path for smaller ones where hold allows. Run in the same build
folder, the rounds were taken from the earlier run by their input hashes, and the step swapped
three cells:

.. code-block:: none

   eco_hold_trim: hold44139 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1, ... setup -0.049 to -0.031 ns, hold through it 0.638 ns
   eco_hold_trim: hold44103 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1, ... setup -0.031 to 0.022 ns, hold through it 0.901 ns
   eco_hold_trim: hold44104 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1, ... setup 0.022 to 0.327 ns, hold through it 0.777 ns
   eco_hold_trim: slow setup 0.151 ns, hold 0.190 ns
   eco_hold_trim: fast setup 2.461 ns, hold 0.066 ns
   eco_hold_trim: 3 delay cells swapped, 0 markers, 0 antenna nets

The same step with a hold margin of 5 ns, run by hand on round 3, kept every cell and stopped
with ``eco_hold_trim: u_axi_front.w_spare[0]$_DFFE_PP_/D still misses setup by 0.049 ns``. No
SRAM clock pin was late, so the SRAM clock step left the database unchanged.

The whole sign-off run on that database passed ``slack`` (36 of 36), ``rtl``, ``equiv``,
``gatesim``, ``crossings``, ``structure``, ``clocks``, ``electrical``, ``ir``, ``routing`` and
the function checks. ``rebuilt`` failed, because the committed views were still release 1.3's.
The run was stopped in its DRC once the floorplan check below had shown that this RTL could not
be released, so DRC, LVS and the own checks did not run on full15.

Floorplan area
--------------

CI's floorplan check (``make ci-place``, ``check-floorplan``) measures the starting utilization
of the synthesized netlist with its scan flops and tie cells. Release 1.3 started at 53.6%, and
``13f7021`` at 54.21%, over the target of 52% ± 2%. Mapped alone, the tracker had grown from
219,907 um² at ``8aa8b25`` to 234,647 um², most of it in the comparison of every entry with every
older critical entry and in two per-entry flag vectors of the head's mark. ``0d6e64b`` keeps the
head's entry as an index and notes the critical entries ahead of it when it enters, with the
same results in the bench and in the review's cases cycle for cycle: 229,271 um², 54.02%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Floorplan of ``make ci-place``
     - cells (um²)
     - tie cells
     - utilization
   * - ``13f7021``, a tie cell per tied pin
     - 1,234,188
     - 9,117
     - 54.21%
   * - ``0d6e64b``, a tie cell per tied pin
     - 1,227,930
     - 9,117
     - 54.02%
   * - ``6556acc``, tie cells of up to eight loads
     - 1,170,036
     - 1,140
     - 52.22%

Of the 9,117 tie cells, 8,306 held ``RESET_B`` of the flops without a reset high, one cell a pin,
66,168 um² in all. ``6556acc`` skips the flow's tie repair and gives each tie cell up to eight
loads in order of instance name (``flow/ties.tcl``). ``make ci-place`` at six threads on that
commit passed the placement checks and ``check-floorplan``, 1,960 of 1,960.

Run full16
----------

Run ``full16`` is a clean clone of ``6556acc`` with an empty ``build/`` and an empty ``HOME``,
built with ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record``. Synthesis to global routing
took 33 minutes: the tree stage put the SRAM clock pins 0.378 to 0.475 ns before the ``clk_core``
mean on its estimate, global routing ended with no overflow, and the repair after it left
-0.021 ns at one SRAM data pin on the estimate. Detailed routing ended its passes with one
marker and went on to antenna repair. The run was stopped there; ``make signoff`` started again
in the same clone and build folder took every stage up to global routing by its input hashes
and routed again, with the same result: one marker after antenna repair, a Metal5 short
between ``tie_shared_32_net`` and ``tie_shared_30_net`` at (86.3, 274.2) um.

The post-route stage then stopped in round 0, after the extraction: ``count_checks`` looked up
each pin of the fanout report with ``get_pins``, and the report named the port ``scan_en``,
whose net has 12 loads, nine of them antenna diodes. No post-route round, sign-off run or own
check ran on full16. Round 0's report showed five slew misses at the BIST address pins of the
first write buffer SRAM (0.74 ns against 0.60 ns), all on one tie net.

Tie nets of the routed database, by the half-perimeter of their pins:

.. code-block:: none

   tie nets 1,139; over 100 um 721; over 300 um 241
   widest   tie_shared_50_net   2,838 um   u_sched.picked_ma[7:6] D and the BIST address of u_wbuf.g_sram[0]
            tie_shared_760_net  2,147 um   RESET_B of u_sched.c_bank[0] and the D of three reset synchronizers
            tie_shared_165_net  1,885 um   RESET_B of u_axi_front.advance_ctx

``flow/ties.tcl`` takes the loads in order of instance name at the floorplan, so a group of
eight can join bit 0 of one register with bits 10 and 11 of it, or the last bits of one unit
with the first of the next, wherever the placer puts them. ``e6d3fe2`` adds
``flow/ties_by_place.tcl``, which the global placement hook runs first: it splits each tie
kind's loads by place and moves each cell to the median of its loads. Run by hand on full16's
global placement database:

.. code-block:: none

   ties_by_place: sg13g2_tielo, 794 loads on 107 cells (7 new); widest net 97.5 um, was 2838.6; nets over 100 um 0, were 84
   ties_by_place: sg13g2_tiehi, 8306 loads on 1169 cells (130 new); widest net 99.7 um, was 2146.5; nets over 100 um 0, were 617

The 137 new cells add 994 um² after the floorplan, under 0.1% of the core. The same commit
makes ``count_checks`` take a port's net when the name is a port, count only the net's output
ports as loads, and stop with a message on a name that is neither; on round 0's report it
counts five slew misses and no fanout miss once the diodes are left aside, and on a copy of
the report with a made-up name it stops.

Run full17
----------

Run ``full17`` is run full16's clone moved to ``96e275e``, with a copy of full16's build folder
and an empty ``HOME``, built with ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record``. It took
full16's results up to the pin placement by their input hashes and built global placement and
every stage after it again. Two earlier starts stopped in the global placement hook. At
``e6d3fe2`` the platform's tie cell settings were not in that stage's environment, and
``e3797ae`` takes the shared cells by name and each cell's port from its master. At
``e3797ae`` ``flow/spares.tcl`` took a tie net for the core reset: it picks the ``RESET_B``
net that most ``clk_core`` scan flops share, and the buffered reset's nets and the tie nets
both hold eight. ``96e275e`` leaves tie nets out of that count.

From global placement to the end of the post-route stage took 2 hours 7 minutes. The grouping
by place gave the same figures as by hand (1,169 ``tiehi`` and 107 ``tielo`` cells, no tie net
over 100 um), and the spare clusters took the same core reset net as in full16. The tree stage
put the SRAM clock pins 0.375 to 0.474 ns before the ``clk_core`` mean on its estimate. Global
routing ended with no overflow (Metal2 62.8%, Metal3 51.3% of the resources), and the repair
after it left one endpoint under its 0.25 ns setup margin and a hold margin of 0.020 ns at one
SRAM data pin, on the estimate. Detailed routing took 29 minutes: its passes ended with no
marker, and two rounds of antenna repair (66 and 8 diodes) each ended with no marker.

The post-route stage:

.. code-block:: none

   eco: round  setup slow (ns)   tns (ns)  endpoints  hold slow  hold fast  hold typ  slew  cap  fanout  clock  antennas  markers  minutes
   eco:     0           -0.242     -2.515         20     -0.194     -0.064    -0.095     2    0       2      0         0        0      4.4
   eco:     1            0.098      0.000          0      0.015     -0.005     0.012     0    0       0      0         0        0     27.3
   eco:     2            0.183      0.000          0      0.125      0.055     0.107     1    0       0      0         0        0     49.2
   eco:     3            0.103      0.000          0      0.125      0.056     0.109     0    0       0      0         0        0     71.9
   eco: round 3 kept
   eco: clock slow clk_core 1.566 to 2.107 ns, clk_cfg 1.836 to 1.979 ns, clk_cfg 0.129 ns inside
   eco_hold_trim: no endpoint under 0.03 ns at the slow corner, database unchanged
   eco_sram_clock: no SRAM clock pin less than 0.10 ns before the mean, database unchanged

Round 0's misses at the slow corner (two slews of 1.08 ns against 1.0 ns at ``_200940_``, two
fanouts over eight without the antenna diodes) were gone after round 1. The hold trim and the
SRAM clock step left round 3's database as it was: at the slow corner the SRAM clock pins came
0.156 ns (the write queue's) to 0.455 ns (the read queue's) before the ``clk_core`` mean.

The sign-off's extraction, the hand-off views and the whole sign-off run followed. The views'
read-back at a top of their own passed at each corner (worst setup and hold slack 1.361 and
0.532 ns slow, 3.035 and 0.186 ns fast). The whole run gave SIGNOFF FAIL with 29 checks passed
and ``rebuilt`` failed, because the committed views were still release 1.3's; DRC, with the
kit's extra rules, passed in 2,207 s. Its ``--record`` wrote ``runs/signoff.csv``:

.. code-block:: none

   setup/func/slow_1p08V_125C   0.10314 ns   u_sched.issue_onehot[15]$_SDFF_PN0_/Q to u_tracker.ent_cand_urgent[10]$_DFF_PN0_/D
   hold/func/slow_1p08V_125C    0.12544 ns   u_axi_front.wq_enq_unit[24]$_DFFE_PP_/Q to u_wr_queue.u_sram.u_macro/A_DIN[24]
   hold (fast, func and shift)  0.05638 ns
   slew/func/slow_1p08V_125C    0 pins over; worst _237430_/A2 0.9418 ns (at most 1)
   mutants                      28 of 30 caught, control 17 of 20
   rtl                          16 of 35483 compare points rest on 20000 random cycles
   figures: logic_cells 62187, placed_cells 82439, cell area 1,436,167 um², utilization 60.5 %,
            power 148.95 mW, IR drop 0.148 % (1.772 mV)

Against release 1.3 the placed cells fell from 90,587 to 82,439 and the cell area from
1,499,290 to 1,436,167 um², most of it the tie cells. The own checks then passed on the same
database: clock report at the three corners, Gray buses, lane latency, lane relation, lane
late step, scan flush (13 chains, longest 1,305 flops, 137 s), reset simulation, PHY reset and
configuration reset.

The views built from this database and the record figures were committed in ``689222d``. The
release run at that commit, ``signoff run signoff/alstonite_dmc.toml --release -j 14 --out
build/signoff/release`` on the same database, gave SIGNOFF PASS (31 checks passed,
``record`` 16 of 16) in 11 minutes; its DRC left the kit's extra rules out, as the
release run does above 10,000 cells, and took 676 s.
