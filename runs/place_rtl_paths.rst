==============================
Placement after the path fixes
==============================

The first placement at the real clock (``place_real_clock``) failed setup by 1.697 ns, almost
all of it inside the host front end and on the pick path. The long paths were then shortened
in the RTL (commit ``b2741ae``), and this run took that commit from a clean checkout through
``.ci/run`` (global placement, 6 threads) and then ``make place`` and ``make place-timing``.

Cause and fix
-------------

The worst paths of the first placement were wide selects and searches, not long arithmetic.

* The picked read slot drove 128-slot lookups through a binary decode (896 loads), so
  ``advance_slot`` to ``task_q`` took 20 cells. It is now also registered one-hot.
* ``axi_bready`` went through the 32-entry B predecessor search before its first flop. The
  predecessor that answers in this cycle is now dropped after the search.
* The pick found the leading rank first and then the oldest entry within it, in series. It
  now ranks every pair of candidates on urgency, row hit, class and age in parallel with the
  mask, and a refresh or the training MRR only gates the winner. The "activate two picks
  back" term moved into the tracker's registered flags.
* The picked bank drove the bank state, the counters and the tracker's mask from one
  register. It is now held in three registers of different contents, so synthesis keeps
  them apart.

The cycle-level behaviour did not change: every output port of the new RTL matched the old one
in every cycle of the twelve bench runs.

Figures
-------

Setup at the slow corner in the functional mode, with scan flops, clock gates, 5 % derates,
0.22 ns uncertainty and ideal clocks (``make place-timing``).

.. code-block:: none

   placed timing, slow corner, functional mode: 3_place.odb
   worst setup slack 0.259 ns
   total negative setup slack 0.0 ns
   worst hold slack (fast) -0.277 ns
   failing setup endpoints 0 of 25593

   pick path into u_sched, worst slack by register group
      0.401    22    14  u_sched.last_bank_q[*]   u_sched.last_bank_q[*]
      0.404    22    14  u_sched.last_bank_q[*]   u_sched.picked_bank[*]

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place_real_clock``
     - this run
   * - worst setup slack
     - -1.697 ns
     - +0.259 ns
   * - total negative slack
     - -931.8 ns
     - 0
   * - pick path slack
     - -0.293 ns, 24 logic cells
     - +0.401 ns, 14 logic cells
   * - cells (``make size`` method, depth 24)
     - 45,768
     - 48,075
   * - placer's overflow estimate
     - 19.0
     - 28.9

Hold at the fast corner is -0.277 ns with ideal clocks. It is left for repair after the clock
tree, where the real skew is known. Nothing has been routed, so there is no DRC count, and the
placer's rising overflow estimate is the first thing to watch at global routing.
