=======================================
Closure of the misses of run full1
=======================================

Run ``full1`` (commit ``033c587``) failed sign-off on setup, hold, the electrical limits
and the pairing of netlist and RTL registers. This record gives the cause found for each
class, the fix that went into the closure run, and the figures before and after.

Netlist against RTL
-------------------

Yosys's ``synth`` merged registers with equal inputs, synchronizer stages of different
crossings among them, and its memory pass widened ``u_sched.open_row_q``, so that 2,617
registers of full1 had no RTL partner. Synthesis now runs its own steps
(``flow/synth.tcl``) with ``-keepdc`` on every ``opt`` and ``memory -nomap -nowiden``, and
keeps every flop that drives a wire marked ``keep``. The stages of ``dmc_sync`` and
``dmc_reset_sync`` carry that mark in the RTL.

.. code-block:: none

   full1:      FAIL  rtl  registers: 2,617 registers unpaired
   trial A:    PASS  rtl  7 of 7 items passed, 450 s
               note: not a full proof: 16 of 35006 compare points rest on 20000 random cycles

The trial synthesized the RTL of ``c7712cc`` (before the lane buffer change) with 131,819
cells before buffer removal, against 131,587 in full1.

Estimated against extracted parasitics
--------------------------------------

The worst setup path of full1 (-1.058 ns) runs from ``u_sched.picked_kind[2]`` into
``u_tracker.ent_cand_other[0]``. Its net ``_074524_`` is driven by a ``sg13g2_nor4_1`` and
loads it with 100.7 fF after extraction, where the global-route estimate had 56.5 fF.

.. list-table::
   :header-rows: 1

   * - Net ``_074524_``
     - Length (um)
     - Layers (um)
     - Capacitance (fF)
     - Driver slew (ns)
   * - pins' bounding box
     - 307
     -
     -
     -
   * - global-route guide
     - 338.4
     - Metal4 129.6, Metal5 208.8
     - 56.5 (estimate)
     - 1.50
   * - same, Metal5 at 0.208 fF/um
     - 338.4
     - Metal4 129.6, Metal5 208.8
     - 82.0 (estimate)
     - 2.15
   * - detailed route
     - 342.3
     - Metal4 130.2, Metal5 211.6
     - 100.7 (extracted, slow)
     - 2.62

The net did not route longer than planned: the route follows its guide on the same two
layers, 1.2% longer, no cell moved after global routing, the nearest SRAM halo is 307 um
away and the pins needed only 0.5 um of Metal3. The estimate was wrong instead. A
least-squares fit of extracted wire capacitance over routed length on 13,833 nets of
full1 gives 0.169, 0.191, 0.167 and 0.208 fF/um on Metal2 to Metal5 and 0.121 fF/um on
TopMetal1. The platform's figures agree on Metal2 to Metal4 but give Metal5 0.086 fF/um,
so every long Metal5 net was estimated at about half its capacitance. The rest of the gap
(82.0 to 100.7 fF) is coupling: the net lies in the most crowded part of the block, where
global routing used 63% of all layers against 34% for the core, with Metal4 at up to
110% in single cells.

``runs/full1_worst_path.png`` shows the path's cells (green) and the net (yellow) over
the routed Metal5, and ``runs/full1_path_congestion.png`` the global-route usage around it
with the net's guides (cyan), its Metal5 (white) and Metal4 (orange) wires. Both were
drawn from the full1 databases.

Timed again on the global-route database of full1 with Metal5 corrected, the path shows
-0.648 ns (worst slack +0.018 to -0.661 ns), so the flow's repair at global routing would
have seen it. ``flow/layer_rc.tcl`` now sets the fitted Metal5 and TopMetal1 figures for
every estimate of the flow.

.. list-table:: extracted / estimated, slow corner, full1
   :header-rows: 1

   * - Nets
     - Count
     - Capacitance median / p90 / max
     - Slew median / p90 / max
   * - signal nets routed longer than 100 um
     - 13,833
     - 1.02 / 1.59 / 3.31
     - 1.02 / 1.51 / 7.29
   * - nets of the 18 slew and 54 capacitance misses
     - 68
     - 1.51 / 2.59 / 3.07
     - 1.45 / 1.96 / 3.05
   * - same, Metal5 corrected
     - 68
     - 1.14 / 1.31 / 1.39
     - 1.11 / 1.24 / 1.36
   * - long nets, Metal5 corrected
     - 13,833
     - 0.97 / 1.14 / 1.79
     - 0.97 / 1.12 / -

With the corrected figures, repair before routing needs margins of 25% on capacitance and
14% on slew to catch every miss of full1, and the 99th percentile of long nets 24% and
22%. The flow repairs with ``CAP_MARGIN`` 25 and ``SLEW_MARGIN`` 20. Without the Metal5
correction about 60% and 40% would have been needed, and even those miss the worst
capacitance nets. Note that the sign-off SPEF of the slow corner carries a capacitance
scale of 1.12 (fast 0.88), so its figures are 12% above the nominal extraction.

SRAM pins
---------

Eleven of the 18 slew misses of full1 were over the limit in the flow's own estimate:
ten write buffer SRAM address pins driven by ``sg13g2_o21ai_1`` cells, which the kit has
in no larger size, and one data pin behind a hold buffer. The write buffer SRAMs sit
against the east edge, so their input nets reach the channel between the pair only round
its west end, up to 1,165 um. On the read side, the ``A_DOUT`` pins drove their capture
registers 150 to 250 um away round the SRAM's end, up to 116.5 fF at the slow corner.

``flow/sram_buffers.tcl`` puts a ``sg13g2_buf_4`` outside the halo under every SRAM
output pin (348) and in front of every write buffer address, data and mask pin (272),
after global placement. Moving the capture registers into the channel instead was tried
on trial A: the registers then sat behind the channel's single mouth, and their clock
arrived at 2.24 ns against a mean of 1.94 ns.

Clock structure
---------------

Lane trees. The tree builder's H-tree collapsed over each lane's tightly placed sinks, so
``clkbuf_0_rd_clkN`` drove all 32 branch buffers. ``clock_balance.tcl`` now splits every
tree net with more than eight loads into groups of at most eight by their angle around the
driver, each behind a buffer at its centre, so that each branch gains one buffer. The lane
pins of each lane sit together in lane order (``flow/pins.tcl``), and check-floorplan
misses on full1's interleaved pins:

.. code-block:: none

   MISS lane 0 pins reach into or past lane 1 (980.6 >= 936.5 um)
   MISS lane 1 pins reach into or past lane 2 (1127.5 >= 829.9 um)
   lane pin spans: lane 0 827.0 to 980.6 um, lane 1 936.5 to 1127.5 um, lane 2 829.9 to 995.0 um, lane 3 1163.0 to 1238.9 um

SRAM clock taps. In full1 each SRAM hung on one buffer at a tree buffer chosen by arrival
alone, 770 um from the write queue's SRAM, whose clock then came late after routing and
caused every hold miss. Each SRAM now takes its clock from the nearest tree buffer early
enough for a branch of its own, with repeaters at most 200 um apart and delay cells at the
pin, 0.3 ns before the clk_core mean at the slow corner.

Far registers. Some registers hang straight on branch nets far from their buffer. Those
more than 150 um away get a local buffer as before. Where the local buffer is more than
400 um from its branch buffer (three camera output registers were 1,200 um away behind
``u_east_gate`` and arrived at 2.47 ns), it is fed instead from the lowest buffer up its
tree that is early enough for repeaters on the way, never past a clock gate, and delayed
to the clk_core mean.

.. list-table:: clk_core sinks after balancing, placement estimate, slow corner
   :header-rows: 1

   * - Database
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - full1 (4_1_cts)
     - 1.679
     - 2.160
     - 0.481
   * - trial A, SRAM capture registers in the channel
     - 1.696
     - 2.468
     - 0.772
   * - trial placement with far groups fed from earlier buffers
     - 1.697
     - 2.162
     - 0.465

Clock routing. The clock nets are routed first, on Metal3 to Metal5, at twice the
spacing on Metal2 to Metal5 (``flow/route_layers.tcl``).

The path picture was drawn by ``scripts/path_picture.tcl`` (OpenROAD's GUI, offscreen)
with the 21 cells of the path, net ``_074524_`` and the window 1230, 440 to 1660, 760 um,
and scaled to 1000 pixels wide. The congestion picture was drawn by ``scripts/guide_congestion.py`` from the route guides
of full1, with Metal2 and Metal3 scaled to the totals that the global router reported.

Run full2
---------

Run ``full2`` is the closure run. It was built in a worktree of its own with 8 to 10
threads, and restarted from the stage that changed whenever a fix went in:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages
     - What was found
   * - ``561f611``
     - synthesis, stopped in placement
     - the estimate figures and SRAM pin buffers of ``92c8ec9`` were still missing
   * - ``92c8ec9``, ``7d9817c``
     - floorplan to clock tree
     - a far group of ``rd_clk0`` was delayed to the clk_core mean (1.93 ns), which broke
       the lane's insertion and skew limits; fixed in ``3c50a01``
   * - ``3c50a01``
     - clock tree, global route (stopped)
     - all 2,294 clock nets at twice the spacing on Metal3 to Metal5 only; vertical overflow
       stayed near 7,600 after 30 passes, round the write buffer SRAMs
   * - ``6f1daf6``
     - global route (stopped)
     - the same overflow with only the inner tree nets at twice the spacing
   * - ``34d8278``
     - placement to global route (stopped)
     - without the write buffer input buffers; overflow 2,487 after 25 passes, then 50,
       11 and 11 over three more rounds of the router, each at the channel mouths
   * - ``06e5988``
     - global route (stopped)
     - global routing allowed to end with overflow, 60 passes; the router still gave up the
       clock rule one net at a time, with a new set of passes for each, all at the mouths
   * - ``a76c508``
     - global route, then on
     - no clock rule on nets within 150 um of an SRAM (205 inner nets keep it); no overflow

The overflow round the write buffer pair came from the 272 buffers in front of its input
pins. With them and the 128 output buffers, the channel between the two SRAMs held 489
buffers, and detailed placement pushed tie cells and gates of the SRAM pins out of it:
132 tie-low cells were left in the channel against 280 in full1. Their nets then crossed
the SRAMs, where only TopMetal1 runs, up to 200 nets a gcell on a capacity of one. Without
the input buffers, 281 tie-low cells stayed in the channel and the vertical overflow
cleared. What is left sits at the channel mouths, partly in gcells next to the SRAM edge
that have no horizontal capacity at all.

The stages of full2 up to the clock tree were built before ``06e5988`` gave TopMetal1 a
resistance in ``flow/layer_rc.tcl``; its global route and later stages read the new file.
The Make target would have redone the run from the floorplan, so the global route of
commit ``06e5988`` was started through the flow's own Makefile on the saved clock-tree
database. Only wires on TopMetal1 are estimated differently.

Clock tree of full2 (``make clock-report`` on ``4_1_cts.odb``, placement estimate):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core with clk_cfg (ns)
     - Spread (ns)
     - Lanes, insertion and skew (ns)
     - SRAM lead (ns)
     - Verdict
   * - slow
     - 1.718 to 2.193
     - 0.475
     - at most 0.884 and 0.156
     - 0.298 to 0.351
     - PASS
   * - typical
     - 1.197 to 1.614
     - 0.417
     - at most 0.596 and 0.107
     - 0.224 to 0.344
     - PASS
   * - fast
     - 0.839 to 1.275
     - 0.436
     - at most 0.427 and 0.080
     - 0.174 to 0.322
     - PASS

After the tree, setup repair reached +0.105 ns at the slow corner on the placement estimate
(margin 0.1 ns), and hold repair inserted 258 buffers.

Global routing of commit ``a76c508`` ended with no overflow on any layer in 12 minutes on
11 threads:

.. code-block:: none

   [INFO GRT-0096] Final congestion report:
   Total          2139010        718073           33.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6837177 um

Repair on the global-route estimate then found 62 slew and 8 capacitance violations
(margins 20% and 25%) and mended them with 63 buffers, repaired setup from 649 violating
endpoints to a worst slack of +0.085 ns (margin 0.1 ns, so 7 endpoints stayed inside the
margin), inserted 170 hold buffers, and cleared 235 antenna violations in six rounds.

The sign-off's logic checks ran on the global-routed database of full2 (commit
``a76c508``, a copy of the configuration with that database as ``odb``):

.. code-block:: none

   PASS  equiv        6 of 6 items passed, 38 s
   PASS  crossings    9 of 9 items passed, 95 s
   PASS  rtl          7 of 7 items passed, 291 s
         note: not a full proof: 16 of 35006 compare points rest on 20000 random cycles
   FAIL  structure    6 of 7 items passed, 26 s
         fail listed: 6 [[allow]] names that match no finding: constant_output axi_bresp[0], ...
   PASS  structure    7 of 7 items passed, 19 s   (after the six names were removed)

So the netlist now pairs with the RTL register for register, and the lane crossing
entries, which name only ``wr_gray``, ``rd_gray``, ``wr_alive`` and ``entry``, match the
netlist after the lane buffer change.

Detailed routing of full2 (commit ``a76c508``, 14 threads) did not converge. The markers
after each pass were 25,214, then 6,752 after the second and 1,558, 1,386, 1,240 and 1,139
after the last four of eight passes (full1: 65 after its fourth pass and none after its
seventh). Every marker lay in the read buffer area (x below 600 um, y below 600 um):

.. code-block:: none

   Viol/Layer      Metal4   Via4 Metal5 To..a1 To..l1
   Cut Spacing          0     28      0      4      0
   Metal Spacing      119      0    130      0     68
   Short              524      0    204      6     52

Most are shorts and spacing with ``VSS`` (432) and ``VDD`` (287), the SRAMs' Metal5 and
TopMetal1 straps, and with the SRAM obstructions on Metal4, on nets of the read buffer's
output buffers and data inputs. The antenna rounds that followed rerouted with 3,069 to
3,297 markers, and the run was stopped there.

The cause is the same as round the write buffer: inserted after global placement, the 128
output buffers of the read buffer pair pushed tie cells of the SRAM pins out of the channel
during legalization. In full2's global-routed database the read buffer channel held 220
tie-low and 150 tie-high cells, against 270 and 191 in full1, and the nets of the moved
ties cross the SRAMs. The buffers are now inserted before global placement and held in
place while the placer runs (``flow/sram_buffers.tcl`` as ``PRE_GLOBAL_PLACE_TCL``), so
that the placer places the tie cells round them.

Run full3
---------

Run ``full3`` is the closure run from the SRAM output buffers placed before global
placement (``6802e59``) on. It was built in a clean worktree with 14 threads from synthesis
on, by the Make targets, and restarted only from the stage that changed.

Tie cells. With the buffers in place before global placement, the placer put the tie cells
of the SRAM pins round them. The count uses the read buffer channel (x 10 to 794 um, y 277 to
336 um) and the write buffer channel (x 1,271 to 2,056 um, y 1,086 to 1,149 um):

.. list-table::
   :header-rows: 1

   * - Database
     - Read buffer channel, tie-low / tie-high
     - Ties of SRAM pins more than 60 um from their pin
   * - full1, global route
     - 270 / 191
     - not counted
   * - full2, global route
     - 220 / 150
     - not counted
   * - full3, detailed placement (``3_5_place_dp``)
     - 279 / 170
     - 0 of 1,022 (farthest 58 um)
   * - full3, global route (``5_1_grt``)
     - 276 / 170
     - 36 of 1,022 (farthest 111 um)

Clock tree, first try (``ced2e25``). The clock report failed at the slow corner: clk_core
sinks from 1.721 to 2.731 ns, spread 1.010 ns. The 256 registers behind the west camera
clock gate arrived at 2.373 to 2.731 ns. The gate's clock pin was a far group on a long
branch, and the balancing had delayed that pin to the clk_core mean, so the gate and the
tree behind it (0.74 ns) came on top:

.. code-block:: none

   clock_local_4339957/X (sg13g2_buf_8)                         1.988 ns
   u_cam_pipe.u_west_gate.u_cell/GCLK (sg13g2_slgcp_1)          2.193 ns
   clkbuf_0_u_cam_pipe.u_west_gate.gclk/X (sg13g2_buf_16)       2.357 ns
   clock_split_1939933/X (sg13g2_buf_8)                         2.561 ns
   clkbuf_5_11__f_u_cam_pipe.u_west_gate.gclk/X (sg13g2_buf_16) 2.730 ns
   u_cam_pipe.west_data[91]$_DFF_P_/CLK                          2.731 ns

A far group is now judged by the registers at the ends of the tree behind it
(``3450952``, ``f6ac6cc``): its source must be early enough for that tree too, and it is
delayed until those registers reach the mean. Both camera gates are now fed from the third
root delay buffer of clk_core:

.. code-block:: none

   clock_local_4239956: clk_core from delaybuf_2_clk_core, 1 pins, 128 registers at 2.005 ns (0.758 ns behind the pins), mean 1.912 ns
   clock_local_4339957: clk_core from delaybuf_2_clk_core, 1 pins, 128 registers at 2.012 ns (0.738 ns behind the pins), mean 1.913 ns
   after balancing: clk_core 1.721 to 2.162 ns, clk_cfg 1.877 to 2.062 ns, 131 delay cells, 6 SRAM buffers

Clock report on the tree of ``f6ac6cc`` (``4_1_cts.odb``, placement estimate):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core (ns)
     - clk_cfg (ns)
     - Spread (ns)
     - Lanes, insertion and skew (ns)
     - Verdict
   * - slow
     - 1.721 to 2.162
     - 1.923 to 2.108
     - 0.441
     - at most 0.767 and 0.167
     - PASS
   * - typical
     - 1.207 to 1.602
     - 1.233 to 1.389
     - 0.395
     - at most 0.515 and 0.118
     - PASS
   * - fast
     - 0.891 to 1.278
     - 0.849 to 0.988
     - 0.429
     - at most 0.374 and 0.089
     - FAIL: clk_cfg's earliest sink 0.042 ns before clk_core's

The fast-corner miss comes from one clk_cfg leaf with a single register, left 0.1 ns early
at the slow corner because no delay cell fitted within 30 ps of its deficit (1.923 ns
against 2.025 to 2.108 ns for every other leaf). The delay cells at clk_cfg's root speed up
more from slow to fast (factor 0.44) than the wire-heavy clk_core tree (0.52 to 0.59), so an
early clk_cfg sink at the slow corner falls out of the clk_core range at the fast one. A
change to the last balancing step (take the shortest cell when it overshoots by less than
the deficit it mends) was tried on full3's placement in a scratch build of the clock tree
stage: clk_cfg then ran 2.022 to 2.108 ns at the slow corner and 0.893 to 0.988 ns at the
fast corner, inside clk_core's 0.891 to 1.278 ns, and the report passed at all three
corners, with 2 ps to spare at the fast corner. It is not in full3, whose tree was built
before it; it went into the flow after the run (``3e73e1d``).

After the tree, repair inserted 9 setup and 279 hold buffers.

Global routing ended with no overflow, in 133 s:

.. code-block:: none

   Total          2139010        725000           33.89%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6907852 um

Repair on the global-route estimate then mended 110 slew and 25 capacitance violations with
111 buffers, took setup from 634 violating endpoints to a worst slack of +0.102 ns (margin
0.1 ns), inserted 100 hold buffers (worst hold +0.030 ns), and left no antenna violation.

Detailed routing (14 threads, ``-droute_end_iter 8``, 41 minutes) converged this time, where
full2 had stayed above 1,100 markers. Markers after each of its nine passes:

.. code-block:: none

   25,434   5,984   5,283   240   76   53   49   49   12

Antenna repair then took five rounds, each followed by detailed routing (29 antenna
violations, then 1, 1, 1 and 0), and the route stage ended after 84 minutes with no
antenna violation and 15 markers, all shorts on five nets:

.. code-block:: none

      9   srcs: net:clknet_8_236__leaf_clk_core_regs net:VSS        Metal4
      4   srcs: net:net40385 net:clknet_8_236__leaf_clk_core_regs   TopMetal1
      1   srcs: net:net40359 net:net40343                           Metal5
      1   srcs: net:net40343 net:_051476_                           TopMetal1

Each of them crosses a write buffer SRAM to reach the channel between the pair (x 1,271 to
2,056 um, y 1,086 to 1,149 um), where only TopMetal1 may run. The clk_core leaf net
``clknet_8_236__leaf_clk_core_regs`` is driven from 886 um and feeds leaf buffers in the
channel and one above the upper SRAM (1,714, 1,306 um); its shorts with ``VSS`` lie on
Metal4 inside the upper SRAM's outline, on its supply pins. ``net40385`` runs from a wire
repair buffer above the upper SRAM to ``A_DIN[37]`` of both SRAMs, and ``net40343`` and
``net40359`` from repair buffers below the lower SRAM into the channel. Each ECO round now
removes the wires of the nets at the markers that the last routing left, so that they are
routed again from scratch (``b78640c``).

Post-route ECO of full3 (``make eco``, 14 threads). Round 0 is the routed database as the
route stage left it, extracted with the kit's rules:

.. code-block:: none

   eco: round 0 antenna nets 0, routing markers 15
   eco: round 0 slow setup  -0.231 ns tns   -1.542 ns   15 endpoints, hold  -0.259 ns  57 endpoints, over: slew 5 cap 0 fanout 1
   eco: round 0 fast setup   2.684 ns tns    0.000 ns    0 endpoints, hold  -0.131 ns  30 endpoints, over: slew 0 cap 0 fanout 1
   eco: round 0 typ  setup   1.873 ns tns    0.000 ns    0 endpoints, hold  -0.169 ns  46 endpoints, over: slew 0 cap 0 fanout 1
   eco: clkbuf_5_31_0_clk_core_regs drove 10 loads, now 2 drivers
   eco: round 1 5 nets at the markers of 5_route_drc.rpt rerouted
   eco: round 1 global route, 526 changed nets, 317 wires removed     5 s (10 min in all)
   eco: round 1 detailed_route                             841 s (25 min in all)
   eco: round 1 antenna nets 3, repair 1
   eco: round 1 detailed_route after antenna repair 1      637 s (35 min in all)
   eco: round 1 fill and write, 0 antenna nets, 0 markers    11 s (36 min in all)
   eco: round 1 slow setup  -0.011 ns tns   -0.023 ns    3 endpoints, hold  -0.024 ns   2 endpoints, over: slew 0 cap 0 fanout 0
   eco: round 1 fast setup   2.670 ns tns    0.000 ns    0 endpoints, hold  -0.030 ns  10 endpoints, over: slew 0 cap 0 fanout 0
   eco: round 1 typ  setup   1.882 ns tns    0.000 ns    0 endpoints, hold  -0.004 ns   3 endpoints, over: slew 0 cap 0 fanout 0

Rerouting the five nets at the route stage's markers from scratch cleared them: the first
round ended with no marker and no antenna violation. Its hold misses at the fast corner lie
on data pins of the write buffer SRAMs (``A_DIN[40]``, ``A_DIN[44]``, ``A_DIN[35]`` and
``A_DIN[61]`` of both, -0.01 to -0.03 ns) and on ``u_axi_front.cb_left[7]``.

The second round repaired on the estimate to +0.211 ns setup and -0.003 ns hold, but its
detailed routing stopped:

.. code-block:: none

   eco: round 2 global route, 114 changed nets, 0 wires removed     4 s (49 min in all)
   Error: net40969 1 pin not visited #guides = 6
   Error: checkConnectivity break, net net40969
   Error: eco.tcl, 645 DRT-0206

Eight nets had pins that the round had changed or moved while their old wires were still
in place, and none of the 114 changed nets still had a wire for the script to remove when
it looked. The stage now runs one round (``ECO_ROUNDS`` 1, ``e44b466``) until the second
round's wire removal is mended.

The stage's result for full3 is the database of that first round, taken from the stopped
run: ``round_1.odb`` was copied to the ECO variant's ``5_route.odb``, and ``5_route.sdc``
written by the stage's own sequence on it (the three corners' parasitics of round 1, then
the constraints, then the parasitics again), with the stage hash that ``make eco`` with
one round computes. That is a hand step. The same stage was run again with one round
from the same routed database in another worktree (``make eco`` at ``e44b466``, 14 threads,
60 minutes beside the sign-off run) to compare its result with the copied one. Its round
table matches the stopped run's first round, and its result is the same file:

.. code-block:: none

   eco: round  setup slow (ns)   tns (ns)  endpoints  hold slow  hold fast  hold typ  slew  cap  fanout  antennas  markers  minutes
   eco:     0           -0.231     -1.542         15     -0.259     -0.131    -0.169     5    0       1         0       15      6.5
   eco:     1           -0.011     -0.023          3     -0.024     -0.030    -0.004     0    0       0         0        0     59.9
   eco: round 1 kept

   54c1f8998cbb82360a3895440b8b51a5ca7933dd4d347d420e38849d1362cead  full3/.../eco/5_route.odb
   54c1f8998cbb82360a3895440b8b51a5ca7933dd4d347d420e38849d1362cead  ecoverify/.../eco/5_route.odb

The two ``5_route.sdc`` files and the two stage hash files are identical too, so the ECO
result of full3 is what the committed flow builds.

Clock report on the first round's database, with the ECO's extracted parasitics
(``make clock-report`` on ``round_1.odb``):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core (ns)
     - clk_cfg (ns)
     - Spread (ns)
     - Lanes, insertion and skew (ns)
     - SRAM lead (ns)
     - Verdict
   * - slow
     - 1.535 to 2.149
     - 1.938 to 2.078
     - 0.614
     - at most 0.789 and 0.158
     - 0.086 to 0.334
     - PASS
   * - typical
     - 0.984 to 1.476
     - 1.202 to 1.300
     - 0.492
     - at most 0.492 and 0.100
     - 0.064 to 0.229
     - PASS
   * - fast
     - 0.676 to 1.094
     - 0.793 to 0.868
     - 0.417
     - at most 0.323 and 0.067
     - 0.050 to 0.166
     - PASS

On the extracted tree clk_core starts earlier than on the placement estimate (1.535 against
1.721 ns at the slow corner), so clk_cfg lies well inside its range at every corner.

Finish, hand-off views and own checks of full3
----------------------------------------------

``make final`` ran the flow's finish stage and the GDS merge on the ECO variant (20 minutes).
The sign-off extraction was then taken on its own (``signoff run --only
parasitics,slack,electrical,clocks``), and ``make handoff-update`` built the views from
``6_final.odb`` and those SPEFs (commit ``8d54092``). ``make handoff`` checked them:

.. code-block:: none

   handoff_antenna: 807 of 884 signal pins carry antenna areas
   check_handoff: VDD 27 TopMetal1 straps
   check_handoff: VSS 27 TopMetal1 straps
   check_handoff: 884 signal pins, outline 2066.4 x 1598.94 um
   corner             outputs     min     max
   slow_1p08V_125C        360   0.854   3.238
   typ_1p20V_25C          360   0.562   2.049
   fast_1p32V_m40C        360   0.399   1.393
   check_handoff: PASS
   handoff_readback slow_1p08V_125C: worst setup slack 0.993 ns, worst hold slack 0.297 ns
   handoff_readback slow_1p08V_125C: lanes from their pins, worst setup slack 1.411 ns, worst hold slack 0.824 ns
   handoff_readback typ_1p20V_25C: worst setup slack 2.324 ns, worst hold slack 0.195 ns
   handoff_readback typ_1p20V_25C: lanes from their pins, worst setup slack 2.700 ns, worst hold slack 0.702 ns
   handoff_readback fast_1p32V_m40C: worst setup slack 2.985 ns, worst hold slack 0.126 ns
   handoff_readback fast_1p32V_m40C: lanes from their pins, worst setup slack 3.368 ns, worst hold slack 0.639 ns
   handoff_hookup: PASS

The own checks ran on ``6_final.odb`` with the same SPEFs (``make own-checks`` with
``SPEF_SLOW``, ``SPEF_TYP`` and ``SPEF_FAST`` set to the hand-off copies, which are the
sign-off run's extraction):

.. code-block:: none

   CLOCK REPORT PASS at the slow corner
   CLOCK REPORT PASS at the fast corner
   CLOCK REPORT PASS at the typ corner
   gray_report slow: PASS         (worst: lane0 wr_gray 0.611 ns, spread 0.238 ns)
   gray_report fast: PASS         (worst: lane0 wr_gray 0.232 ns, spread 0.078 ns)
   lane_latency: PASS             (9 cycles, 10 with a late synchronizer, every lane)
   scan_flush: PASS in 516 s      (13 chains, longest 1,268 flops)
   reset_xcheck: PASS in 32 s
   check_phy_reset: PASS, no phy_* output register has an active asynchronous set or reset

Sign-off run of full3
---------------------

``signoff run signoff/alstonite_dmc.toml --record -j 14`` on the worktree at ``8d54092``
(the steps of ``make signoff`` one at a time, not the target itself):

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  placement    3 of 3 items passed, 101 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  bench        20 of 20 items passed, 159 s
   PASS  antenna      1 of 1 items passed, 237 s
   PASS  grid         7 of 7 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  crossings    9 of 9 items passed, 381 s
   PASS  coverage     3 of 3 items passed, 383 s
   PASS  macros       11 of 11 items passed, 529 s
   PASS  parasitics   3 of 3 items passed, 612 s
   OPEN  electrical   16 of 19 items passed, 613 s
   PASS  corners      12 of 12 items passed, 621 s
   OPEN  slack        29 of 36 items passed, 621 s
   PASS  gatesim      24 of 24 items passed, 1066 s
   PASS  power        8 of 8 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 1408 s
   PASS  ir           2 of 2 items passed, 1705 s
   PASS  exceptions   3 of 3 items passed, 1746 s
   PASS  clocks       40 of 40 items passed, 1746 s
   PASS  constrained  19 of 19 items passed, 1747 s
   PASS  sdc          27 of 27 items passed, 1748 s
   PASS  rtl          7 of 7 items passed, 1762 s
   PASS  routing      6 of 6 items passed, 1764 s
   PASS  lvs          11 of 11 items passed, 2133 s
   PASS  drc          3 of 3 items passed, 6879 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN alstonite_dmc (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, levels, faults, record

Before and after, by class
--------------------------

Both columns are sign-off figures on extracted parasitics (full1: ``runs/signoff_full1.rst``;
full3: the run above), clock figures from the own clock report on the same databases.

.. list-table::
   :header-rows: 1

   * - Class
     - full1 (``033c587``)
     - full3 (``8d54092``)
   * - netlist against RTL (``rtl``)
     - FAIL, 2,617 registers unpaired
     - PASS, 7 of 7
   * - lane buffer crossing (``crossings``)
     - PASS, with ``entry_lap`` reaching ``clk_core`` logic unsynchronized
     - PASS, 9 of 9, entries name only Gray pointers, ``wr_alive`` and ``entry``
   * - lane tree drivers
     - ``clkbuf_0_rd_clkN`` drove 32 sinks
     - none above 8; insertion at most 0.789 ns, skew at most 0.158 ns (slow)
   * - ``clk_core`` with ``clk_cfg`` spread, slow
     - 0.675 ns
     - 0.614 ns (0.492 typical, 0.417 fast)
   * - SRAM clock lead on the ``clk_core`` mean
     - 0.006 to 0.320 ns slow, -0.007 ns at the fast corner (write queue)
     - 0.086 to 0.334 ns slow, 0.050 to 0.166 ns fast
   * - setup, slow corner
     - -1.058 ns, 146 endpoints
     - -0.011 ns, 3 endpoints
   * - hold
     - -0.122 ns slow, -0.035 ns fast
     - -0.024 ns slow, -0.030 ns fast
   * - slew, capacitance, fanout misses (slow)
     - 18, 54, 5
     - 0, 1 (0.2 fF over), 0
   * - ports without a buffer
     - not among full1's failing items
     - 15 scan ports
   * - routing markers, antennas
     - 0, 0
     - 0, 0 (after the ECO)

The run wrote its figures to ``runs/signoff.csv`` (setup -0.011225 ns, hold -0.030054 ns,
146.3 mW, 130,229 synthesized cells, 5,242,140 um of wire). Every failing item lies under
a row of ``signoff/pending``, and no row is left without a failing item, so the verdict is
OPEN, not PASS: the block is not signed off.

ECO rounds in sessions of their own (trial ``eco_rounds`` on full3)
-------------------------------------------------------------------

Full3's second ECO round stopped in detailed routing:

.. code-block:: none

   INSTTERM: (INST/CELL/TERM/NET) hold41053 sg13g2_dlygate4sd3_1 X net41048
   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.

The round had found no old wire to remove on any of the nets it had changed, because it
ran in the session that had routed the round before. From ``b02c295`` on,
``flow/eco.tcl`` runs each round as ``flow/eco_round.tcl`` in an OpenROAD session of its
own, which reads the database the round before wrote and hands its figures back in a
record file. The same commit counts and repairs capacitance 5% under the 0.3 pF limit,
buffers an input port over it, repairs hold to a margin of 0.1 ns (full3's first round had
+0.034 ns on its estimate and -0.030 ns extracted), and leaves the clock gates out of the
cells it holds: with them held, ``repair_design`` stopped on a net into a gate's enable
pin (``RSZ-3006 Failed to insert buffer before loads for net net37833``, after
``ODB-1211 ... Load pin 'u_cam_pipe.u_west_gate.u_cell/SCE' is dont_touch``). A first
try of the port buffering stopped on ``STA-0100 unsupported object type Port``; each of
these stops was fixed and the trial run again.

Trial ``eco_rounds``: the ECO of ``b02c295`` (without the obstruction handling of
``c4b32c9``) on full3's ECO result (``round_1.odb`` of full3, so its round 1 is full3's
second ECO round), in a scratch build at 3 threads:

.. code-block:: none

   eco: round 0 slow setup  -0.011 ns tns   -0.023 ns    3 endpoints, hold  -0.024 ns   2 endpoints, over: slew 0 cap 28 fanout 0
   eco: round 0 fast setup   2.670 ns tns    0.000 ns    0 endpoints, hold  -0.030 ns  10 endpoints, over: slew 0 cap 7 fanout 0
   eco: round 0 typ  setup   1.882 ns tns    0.000 ns    0 endpoints, hold  -0.004 ns   3 endpoints, over: slew 0 cap 18 fanout 0
   eco: round 1 repair_timing -setup pass 1, 0.169 ns      109 s (9 min in this round)
   eco: round 1 repair_timing -hold, 0.062 ns setup, -0.003 ns hold   119 s (11 min in this round)
   eco: round 1 detailed_route                            2885 s (59 min in this round)
   eco: round 1 detailed_route after antenna repair 1     2351 s (99 min in this round)
   eco: round 1 detailed_route after antenna repair 2     1706 s (129 min in this round)
   eco: round 1 fill and write, 0 antenna nets, 0 markers    28 s (130 min in this round)
   eco: round 1 slow setup  -0.010 ns tns   -0.010 ns    1 endpoints, hold   0.016 ns   0 endpoints, over: slew 0 cap 13 fanout 0
   eco: round 1 fast setup   2.670 ns tns    0.000 ns    0 endpoints, hold  -0.016 ns   1 endpoints, over: slew 0 cap 5 fanout 0
   eco: round 1 typ  setup   1.883 ns tns    0.000 ns    0 endpoints, hold   0.001 ns   0 endpoints, over: slew 0 cap 7 fanout 0
   eco: read round 1 parasitics and constraints            206 s (3 min in this round)
   eco: round 2 repair_timing -setup pass 1, 0.195 ns      104 s (6 min in this round)

The round after a routed round now starts from a fresh database and repairs; the trial's
round 1 routed clean and took hold from -0.030 to -0.016 ns at the fast corner (one
endpoint) and from -0.024 to +0.016 ns at the slow corner. Capacitance counts are against
285 fF. Not settled by the trial:

- Hold repair fell short of its margin on the estimate (-0.003 ns after 108 hold buffers),
  and took setup from +0.169 to +0.062 ns there; routed, setup came out at -0.010 ns on one
  endpoint. The hold margin and the setup margin pull against each other on some paths.
- Seven clock tree drivers (``sg13g2_buf_16``) load 285 to 300 fF; no stronger cell
  exists, so they stay in the count against the margin and no round ends with nothing
  missed. They are inside the 300 fF limit.
- Each antenna repair costs a whole detailed route (40 to 48 minutes at 3 threads).

The trial's round 2 was still running when this record was written; its figures are not
here.

Run full4 (not finished)
------------------------

Run ``full4`` was built in a clean worktree with 12 threads from synthesis on, by the Make
targets (``make route NUM_CORES=12``), from ``2998c6d``, and restarted from the stage that
changed: from the clock tree stage at ``f5aefdf``, from global routing at ``c0e68f2`` and
again at ``c4b32c9``. Its route stage ended at 01:20 with 49 markers after the second
antenna repair, and its ECO (``make final NUM_CORES=12`` at ``c4b32c9``) was in its first
round when this record was written, so it has no GDS and no sign-off figures. The ECO's
round 0 took the six obstructions out and read the routed database on its own extraction:

.. code-block:: none

   eco: round 0 antenna nets 0, routing markers 49
   eco: 6 Metal4 obstructions over the SRAMs removed, 0 obstructions left
   eco: round 0 slow setup  -0.222 ns tns   -1.483 ns   17 endpoints, hold  -0.183 ns  67 endpoints, over: slew 3 cap 24 fanout 1
   eco: round 0 fast setup   2.756 ns tns    0.000 ns    0 endpoints, hold  -0.094 ns  66 endpoints, over: slew 0 cap 5 fanout 1
   eco: round 0 typ  setup   1.937 ns tns    0.000 ns    0 endpoints, hold  -0.118 ns  47 endpoints, over: slew 0 cap 8 fanout 1

Full3's round 0 had read -0.231 ns setup and -0.259, -0.131 and -0.169 ns hold. The 41 markers after the first
antenna repair lay on Metal4 (8), Metal5 (12), TopMetal1 (20) and TopVia1 (1), on about
ten nets, most of them read buffer SRAM output nets (``sram_output_79_net9176`` 18).

Clock tree. The tree of ``2998c6d`` (with the last balancing step of ``3e73e1d``) failed
the clock report at the fast corner on the placement estimate, as full3's had:

.. code-block:: none

   corner slow:  clk_core 1.686 to 2.177 ns, clk_cfg 1.959 to 2.149 ns       PASS
   corner fast:  clk_core 0.892 to 1.270 ns, clk_cfg 0.862 to 1.003 ns       FAIL: clk_cfg sinks outside clk_core's
   corner typ:   clk_core 1.185 to 1.603 ns, clk_cfg 1.256 to 1.413 ns       PASS

From slow to fast the clk_cfg mean fell to 0.45 of its value and the clk_core mean to
0.54. With clk_cfg delayed by buffers alone (``f5aefdf``; 121 cells on clk_cfg) the fast
corner gave clk_cfg 0.876 to 1.017 ns, still 0.016 ns early; slow 1.948 to 2.135 ns and
typical 1.257 to 1.414 ns pass. The rest of the difference is wire: clk_core's tree spans
the die with long wires, whose delay scales less with the corner than a cell's, while
clk_cfg's 280 sinks sit close together. Full3's extracted tree put clk_core's earliest
sink 0.117 ns before clk_cfg's at the fast corner, since routed it starts earlier than the
estimate; full4 has no routed report.

Global routing (``5_1_grt``): no overflow on any layer; repair reached the 0.1 ns setup
margin on the estimate (146 cells resized, 74 inserted) and +0.031 ns hold (163 hold
buffers):

.. code-block:: none

   Metal2          246243        153275           62.25%             0 /  0 /  0
   Metal3          433387        243863           56.27%             0 /  0 /  0
   Metal4          595909        157642           26.45%             0 /  0 /  0
   Metal5          743111        147360           19.83%             0 /  0 /  0
   TopMetal1         120360          9970            8.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6798420 um

Detailed routing at ``f5aefdf`` (markers after each pass, then after two antenna repairs):

.. code-block:: none

   24771 6216 5576 339 198 183 178 152 144 | 787 382 342 288 288 288 288 287 287 | 475 433 432 430 430 430 430 430

Every marker lay on 13 nets: six SRAM output buffer nets of the second read buffer SRAM
(``u_rbuf.g_sram[1]``) and the address nets that both read buffer SRAMs share. They run
from the channel between the two SRAMs (y 277 to 336 um) to logic north of the first SRAM
(capture registers at y 481 um, address buffers at y 492 to 500 um), so they must cross
``u_rbuf.g_sram[0]`` (y 336 to 455 um). The detailed router took them through the gaps of
about 3 um that the SRAM's view leaves on Metal4 between its supply pins and blocked
stripes, and shorted them there:

.. code-block:: none

   violation type: Short | srcs: net:net33104 inst:u_rbuf.g_sram\[0\].u_sram.u_macro | bbox = (408.3790, 378.6950) - (408.3810, 382.3450) on Layer Metal4
   violation type: Short | srcs: net:net33104 net:VDD | bbox = (405.4950, 388.3550) - (405.7050, 388.6450) on Layer Metal4

A global routing region adjustment on Metal4 over the SRAMs (``c0e68f2``) changed nothing:
the same resources and the same wirelength, since global routing already gave Metal4 no
room over the SRAMs; the detailed router had left its guides there. ``c4b32c9`` puts a
Metal4 routing obstruction over each SRAM. Detailed routing then went:

.. code-block:: none

   24577 5927 5419 247 124 116 115 82 33 | 550 164 121 65 55 55 42 41 41 | 108 ...

better at every pass than before (the eighth pass ran on one thread for about an hour),
ending the first route at 33 markers and the route after the first antenna repair at 41,
against 144 and 287 without the obstructions, but the nets still cross the same SRAM between x 297 and
410 um, now also on TopMetal1 next to its 3 um supply straps (pitch 75.6 um), and some
still through the obstruction:

.. code-block:: none

   violation type: Short | srcs: net:net33102 net:VDD | bbox = (370.0000, 338.9600) - (370.6800, 422.0800) on Layer TopMetal1
   violation type: Short | srcs: net:net32947 net:sram_output_69_net9166 | bbox = (383.6800, 377.6000) - (385.3200, 383.0200) on Layer TopMetal1
   violation type: Short | srcs: obstruction:  net:sram_output_79_net9176 | bbox = (297.9800, 336.4200) - (298.1800, 362.1850) on Layer Metal4

Nets whose pins all lie within an SRAM's width and on both sides of it, counted on the
global-route databases (``make sram-crossings``, ``scripts/sram_crossings.tcl``):

.. code-block:: none

   full4, 5_1_grt   u_rbuf.g_sram[0] 153   u_rbuf.g_sram[1] 50   u_wbuf.g_sram[0] 120   u_wbuf.g_sram[1] 122   queues 0
   full3, 5_1_grt   u_rbuf.g_sram[0] 152   u_rbuf.g_sram[1] 49   u_wbuf.g_sram[0] 112   u_wbuf.g_sram[1] 113   queues 0

The upper SRAM of each pair faces the channel, so its own 64 output buffer nets cross it
back to the logic on its far side, with the lower SRAM's outputs and the shared address
nets. Full3 routed with 15 markers at the same count, full4 with 82 and more: the crossing
room is used up, and which nets fail depends on the run. The cause lies in the floorplan
and placement: the logic of both SRAMs of a pair sits beyond the upper SRAM. The fix not yet made is to turn the upper SRAM of each pair to face its
logic (the floorplan check now requires the pair to face each other across the channel),
to place the logic on the near side, or to lead the nets round the SRAMs' ends; each is
judged by this count at placement before a route is started. The specification (*Data
buffers*) places each SRAM output flop in the SRAM's own channel, which trial A above
gave up for a late clock. Trial ``capflop`` (``ce2fb1c`` with the 256 capture flops of
the buffer pairs held under their pins during global placement in place of the
buffers; the queue SRAMs kept their 92 buffers; 8 threads, stopped after placement)
made the count worse on ``3_place.odb``:

.. code-block:: none

   capflop  u_rbuf.g_sram[0] 187   u_rbuf.g_sram[1] 86   u_wbuf.g_sram[0] 124   u_wbuf.g_sram[1] 181
   full4    u_rbuf.g_sram[0] 146   u_rbuf.g_sram[1] 45   u_wbuf.g_sram[0] 120   u_wbuf.g_sram[1] 114

The flops' outputs, clock, reset and scan nets then cross in place of the SRAM outputs,
and the read data selection stayed beyond the upper SRAM. The change was not kept.
