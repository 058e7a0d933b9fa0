============================================
Release 1.2: metal-only ECO 1 on release 1.1
============================================

Release 1.2 holds every fill notice three cycles after its second row write, so that a lane
overrun flagged late sets the unit's error before R can return OKAY (specification at ``718a4a3``, *Fill hold*
and *Release 1.2*). The change is made on the final database of release 1.1 with spare cells
only. This record holds the failing run of the new bench cases on release 1.1, the trials that
shaped the ECO script (``flow/eco1.tcl``), and run ``full10``, which built the base again and
signed off both configurations.

New bench cases on release 1.1
------------------------------

``make eco1-bench-on-base`` runs the patched testbench against the released RTL. Its lines from
the ``+test=lanes +overrun`` run are kept in ``eco/bench_on_1_1.txt`` (o exact, E SLVERR, W OKAY
with wrong data):

.. code-block:: none

   late step a: units 0 and 1 on R: oWWW EEEE
   BENCH FAIL: late step a: 3 beats of units 0 and 1 returned OKAY with wrong data
   late step b: units 0 and 1 on R: oooW EEEE
   miss: late step b: 1 beats of units 0 and 1 returned OKAY with wrong data
   late step c: units 0 and 1 on R: oooo EEEE
   late step retrain: units 5 and 6 on R: oooW oooo
   miss: late step retrain: 1 beats of units 5 and 6 returned OKAY with wrong data
   miss: late step retrain: STATUS 00011003, the overrun was not reported in lane_underflow
   BENCH FAIL: lanes: READ on the pins to first R beat 24 cycles with trained latency 12, expected 27

Cases a, b and retrain return OKAY with a wrong beat on release 1.1, as they must. Case c does
not: at the pins a write edge moved past the pop leaves that beat intact, so its flag in s + 8
belongs to the next unit's beat 0, which release 1.1 already marks. The target therefore fails
on case c, which stays a listed miss (README, *Known weaknesses*). On the patched RTL every case
passes (bench check of ``alstonite_dmc_eco1``, 20 of 20 items).

Finding the logic by simulation
-------------------------------

The ECO joins four points of the released netlist: the D pins of ``u_rbuf.fill_valid`` and
``u_rbuf.fill_err``, found by their register names, and the lane merge's ``read_hit`` and
``quiet``, which synthesis left as unnamed nets. ``make eco1-signals`` synthesizes a probe copy
of the RTL that brings them out to ports, simulates it and the base's final netlist together
from 4,096 shared random register states, and lists every net that equals each signal:

.. code-block:: none

   eco_signals: probe_quiet high in 127 of 4096 samples, 2 nets
   eco_signals:   equal    _046344_                 driven by _119392_/Y
   eco_signals:   equal    net32945                 driven by place32946/X
   eco_signals: probe_read_hit high in 4001 of 4096 samples, 3 nets
   eco_signals:   equal    _091767_                 driven by _166792_/Y
   eco_signals:   inverse  _043857_                 driven by _235735_/Y
   eco_signals:   equal    net31741                 driven by place31742/X
   eco_signals: PASS probe_read_hit is the net driven by _166792_/Y (_091767_)
   eco_signals: PASS probe_quiet is the net driven by _119392_/Y (_046344_)

With the two drivers swapped the check fails, as the target requires
(``FAIL probe_read_hit is not the net driven by _119392_/Y``).

Trials
------

Each trial ran the ECO stage (``make eco1``) on a copy of run ``full10``'s base build, at the
stage's own eight threads. The table gives what each changed and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Result
   * - no hold, routed base (``5_route.odb``), 10 spares
     - clean after 16 router passes (516 markers in the first), but 237 nets besides the 20
       touched ones changed wiring, 108 of them clock nets; re-assigning the clock rule had also
       cleared the TAPER flags of 113 more
   * - every other net held as fixed special wiring
     - the router crashed writing access points back (``dbITerm::setAccessPoint``); with the
       saved access points (``-no_pin_access``) it routed clean in 72 s and only the 20 touched
       nets changed, but the unbuffered ``read_hit`` and pending nets ran 0.9 and 1.3 mm from
       spare gates: setup -1.26 ns and slew misses
   * - spare buffers every 300 um
     - 11 markers left at two buffer outputs under held Metal2 and at their clusters' tie nets;
       routing the signal nets at the markers again did not clear them, recomputed pin access
       raised them to 52, and holding clock nets alone gave about 3,600
   * - inverter pairs, outputs under other nets' Metal2 passed over
     - clean in 3 minutes, 42 nets, none else moved; setup -1.50 ns on the quiesce path, because
       the pending notice was built beside the front end and ran through eight inverters
   * - window logic beside the lane merge's quiesce test
     - tie nets of clusters ``merge3`` and ``grid50`` kept Metal2 spacing markers that no pass
       cleared, so both clusters are left out; then clean, but the notice NAND's net ran 1.3 mm
       at 2.4 ns transition
   * - window logic beside the notice NAND at the merge's registers
     - clean, 50 nets, transitions within limits; setup -0.025 ns on ``read_hit``'s inverter
       chain to ``fill_err``
   * - fault NAND beside ``read_hit``'s driver, fed by a pending chain
     - clean, 54 nets; setup -0.998 ns through the two long chains
   * - ``read_hit`` carried to the window by spare buffers
     - a marker at the tie net of cluster ``merge1`` that no pass cleared, so it is left out too;
       then clean, 49 nets, none else moved, and the sign-off's parasitics and timing passed
       (``--only parasitics,timing``)
   * - the same, signed off in run ``full10``
     - the sign-off's ``routing`` check found two Metal2 spacing misses that the held route had
       not reported, each between a rerouted net and a held one: ``clknet_8_43__leaf_clk_core_regs``
       and ``eco1_pending_2``, ``spare_rbuf1_tie_2`` and ``u_axi_front.slot_last[95][1]``
   * - held copies with their patch rectangles (``4e8e6b4``)
     - both misses lay 0.17 um from a held net's Metal2 patch (DEF ``RECT``: the clock net's
       via-stack patch at (904.32, 274.26) and ``slot_last[95][1]``'s pin patch at
       (265.44, 576.66)), and the wire path walker that built the held copies gives segments and
       vias but no patches, so the router never saw them. With the 153,232 patch rectangles of
       55,299 held nets added to the copies, the same 49 nets routed in 3 minutes, and
       ``signoff run signoff/alstonite_dmc_eco1.toml --only routing,frozen`` passed (0 router
       markers, 49 nets rerouted, 554 s). The patch parser had stopped the first try on a line
       with ``TAPER``, a keyword it did not yet read

Before the patches were found, two attempts to mend the misses inside the stage did not serve,
and the script keeps neither. Held segment copies drawn 0.05 um wider left 9 markers that three rounds of routing the
nearby signal nets again did not clear. A final detailed-route pass with no net held, after the
held nets' guides had been cleared, removed the wires of the nets without a guide; with the guides
put back it did the same, and the stage stopped on unrouted nets. The script now puts the guides
back after each held route and has no unheld pass.

Run full10
----------

Run ``full10`` is a fresh clone of ``9d67234`` (release 1.1's record commit) with an empty
``build/`` and an empty ``HOME``, started with ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record``
to build the base. Once the base's final database existed, the clone was fast-forwarded to the
ECO commits and the steps were run one by one, each stage kept by its content hash:

1. ``make signoff-base NUM_CORES=8`` at ``68eddcf``: SIGNOFF PASS, 30 passed. The figures equal
   release 1.1's (setup +0.210848 ns slow, hold +0.072872 ns fast, 147.82 mW, 3.381 mV of IR drop),
   ``--record`` left ``runs/signoff.csv`` unchanged, and ``rebuilt`` passed with release 1.1's
   views. The DRC took 2,628 s.
2. ``make eco1 eco1-synth`` at ``e9c30c5`` and again with the later scripts, the last of the
   trials above.
3. At ``16fe146``, ``make signoff`` kept the base's sign-off (``passed on inputs of equal content,
   kept``) and the ECO stage, and ran the sign-off of ``alstonite_dmc_eco1``. Every check that
   finished passed except ``routing``:

.. code-block:: none

   PASS  rebuilt      7 of 7 items passed
   PASS  bench        20 of 20 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt:
           clknet_8_43__leaf_clk_core_regs and eco1_pending_2 at 904.320 273.605 um,
           spare_rbuf1_tie_2 and u_axi_front.slot_last[95][1] at 265.440 577.315 um

The run was stopped in its DRC to try the fixes above, so DRC, the own checks on the ECO's
database (clock report, Gray buses, lane latency, scan flush, reset simulation, PHY reset),
``make eco1-paths`` and the release run were not run on it. The ``frozen`` figures were 0 cells
added, removed, moved and resized and 49 nets rerouted, and ``make eco1-wires`` found the wiring
of exactly the 49 touched nets changed and no clock net. ``make eco1-paths`` on the same database
with the flow's own extraction (not the sign-off's) passed with 0.868 ns of setup and 0.544 ns of
hold at the slow corner through the joined cells. The picture of the joined spares is
``runs/eco1_spares.png`` (``make eco1-picture``), drawn from this database.

.. figure:: eco1_spares.png

   Spare cells joined by ECO 1 (red) and their nets as lines from driver to loads, with the logic
   they join in green and free spares in brown, on run ``full10``'s ``eco1`` database.

At ``ea447ad`` (the ECO stage now puts the held nets' guides back) the stage was run again on
full10's base and gave the same 49 rerouted nets. ``signoff run signoff/alstonite_dmc_eco1.toml
--only routing,frozen`` on it: ``frozen`` passed, and ``routing`` failed on the same two misses
at the same places (740 s).

4. At ``4e8e6b4`` (held copies with their patches) ``make signoff`` kept the base and ran the ECO
   stage again (3 minutes), the same 27 spares and 49 nets. In its sign-off every check that
   finished passed except ``rebuilt``, whose three Liberty models differed from those committed
   from ``16fe146``'s database by a few ps; the run was stopped in its DRC, the views of this database were committed
   (``718a4a3``), and the run started again.
5. At ``718a4a3``, ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` kept the base's sign-off,
   the ECO stage and the patched copy's synthesis by their content hashes, and took 58 minutes
   with exit code 0:

.. code-block:: none

   signoff-base: build/signoff/alstonite_dmc passed on inputs of equal content, kept
   eco1: build/flow/results/ihp-sg13g2/alstonite_dmc/eco1/6_final.gds is up to date
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  bench        20 of 20 items passed, 42 s
   PASS  slack        36 of 36 items passed, 189 s
   PASS  frozen       4 of 4 items passed, 307 s
   PASS  routing      6 of 6 items passed, 656 s
   PASS  lvs          11 of 11 items passed, 786 s
   PASS  drc          3 of 3 items passed, 2579 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS alstonite_dmc_eco1: 31 passed; not applicable: levels, faults, record
   CLOCK REPORT PASS at the slow corner
   CLOCK REPORT PASS at the fast corner
   CLOCK REPORT PASS at the typ corner
   gray_report: PASS
   lane_latency: PASS
   scan_flush: PASS in 146 s
   reset_xcheck: PASS in 12 s
   check_phy_reset: PASS, no phy_* output register has an active asynchronous set or reset
   eco1_paths: PASS

The sign-off figures of ``alstonite_dmc_eco1``, recorded in ``runs/signoff.csv`` by this run:
setup +0.210848 ns (slow), hold +0.072872 ns (fast), 147.858 mW, 0.28% (3.381 mV) of IR drop,
5,251,929 um of wire and 624,244 vias, 0 DRC markers. The base's rows are release 1.1's, which
the base run at ``68eddcf`` recorded again unchanged.

6. ``signoff run signoff/alstonite_dmc_eco1.toml --release -j 14 --out
   build/signoff/release_eco1`` on the same database, with ``runs/signoff.csv`` holding this
   run's rows: SIGNOFF PASS, 32 passed (``record`` 16 of 16 within its bounds), in 13 minutes
   (DRC 772 s, LVS 726 s, routing 633 s).

``make eco1-wires`` on this database found 49 nets with changed wiring, all of them touched by
the change, no other net and no clock net. ``make eco1-picture`` drew ``runs/eco1_spares.png``
byte for byte as from ``16fe146``'s database, since the cells and their connections are the same.

Spare cells used
~~~~~~~~~~~~~~~~

The 27 spare cells by cluster and kind, from ``spares_used.txt`` of the ECO stage:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Cluster
     - inv
     - buf
     - nand2
     - nor2
     - flop
     - diode
     - total
   * - ``rbuf2``
     - 2
     - 1
     - 2
     - 1
     - 2
     -
     - 8
   * - ``rbuf1``
     - 2
     -
     -
     - 1
     - 1
     -
     - 4
   * - ``grid60``
     - 1
     -
     -
     - 1
     -
     - 1
     - 3
   * - ``rbuf3``, ``grid13``
     - 2 each
     -
     -
     -
     -
     -
     - 4
   * - ``grid41``
     - 1
     - 1
     -
     -
     -
     -
     - 2
   * - ``grid03``
     - 1
     -
     - 1
     -
     -
     -
     - 2
   * - ``merge2``, ``lane31``, ``lane32``
     - 1 each
     -
     -
     -
     -
     -
     - 3
   * - ``lane30``
     -
     - 1
     -
     -
     -
     -
     - 1
   * - all 11 clusters
     - 14
     - 3
     - 3
     - 3
     - 3
     - 1
     - 27

New paths
~~~~~~~~~

``make eco1-paths`` on the sign-off parasitics of ``alstonite_dmc_eco1`` (one corner a
session), worst slack through any joined cell and the whole design's:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - setup, joined cells
     - hold, joined cells
     - worst transition, joined cells
     - whole design setup, hold
   * - slow
     - +0.395 ns
     - +0.550 ns
     - 0.656 ns (``spare_rbuf1_nor2_1``, ``pending_n``)
     - +0.211 ns, +0.172 ns
   * - typical
     - +3.226 ns
     - +0.324 ns
     - 0.381 ns (the same cell)
     - +1.996 ns, +0.133 ns
   * - fast
     - +4.734 ns
     - +0.191 ns
     - 0.219 ns (the same cell)
     - +2.792 ns, +0.073 ns

The clock report on the ECO's database gave release 1.1's figures at every corner: at the slow
corner ``clk_core`` 1.493 to 2.043 ns and ``clk_cfg`` 1.779 to 1.922 ns, spread 0.550 ns; at the
typical corner ``clk_cfg`` ends at 1.223 ns against ``clk_core``'s 1.286 ns, 0.063 ns inside;
spread 0.270 ns at the fast corner and 0.341 ns at the typical. ``make lane-latency`` gave 9
cycles, 10 with a late synchronizer, on every lane.

Run full11
----------

Run ``full11`` is a fresh clone of ``c34e833`` with an empty ``build/`` and an empty ``HOME``,
run with ``make signoff NUM_CORES=14`` (no ``--record``, so that ``record`` compares with the
committed rows). It exited 0 after 3 hours 43 minutes:

.. code-block:: none

   SIGNOFF PASS alstonite_dmc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alstonite_dmc_eco1: 32 passed; not applicable: levels, faults
   eco1: wrote 6_1_fill.odb, 27 spares, 49 nets touched
   eco1_paths: corner slow worst setup 0.395 ns, worst hold 0.550 ns through the joined cells
   eco1_paths: corner fast worst setup 4.734 ns, worst hold 0.191 ns through the joined cells
   eco1_paths: corner typ worst setup 3.226 ns, worst hold 0.324 ns through the joined cells
   lane_latency: PASS
   scan_flush: PASS in 137 s
   reset_xcheck: PASS in 14 s

Both ``record`` checks passed (16 of 16), so the base repeated release 1.1's figures and the ECO
full10's; ``rebuilt`` passed in both, the clock reports passed at all three corners and the
Gray-bus reports at both. The DRC took 2,664 s for the base and 2,802 s for the ECO.

Not checked
-----------

Dynamic drop and glitch power were not analysed, as in release 1.1. A dry run of ``.ci/run`` on
``718a4a3`` (clean clone, empty ``HOME``, ``NUM_CORES=8``) passed its four steps in 14.1
minutes.
