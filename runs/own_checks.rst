===========================
Own checks and their faults
===========================

Each of the project's own checks exits non-zero with a ``FAIL`` line on a miss, and each was
run once on a bad input made by a script that is kept beside it. This record gives the
commands and the lines they printed. The good-input figures of the routed run are in the
sign-off record.

Clock report
------------

``scripts/clock_report.tcl`` (``make clock-report``) failed on the flow's stock tree, which
is the bad input here: clk_cfg sat 1.4 ns ahead of clk_core and two SRAM clock pins were late.

.. code-block:: none

   FAIL: clk_core/clk_cfg insertion 2.883 ns over 2.7 ns
   FAIL: clk_core/clk_cfg spread 1.836 ns over 0.7 ns
   FAIL: clk_cfg sinks 1.046 to 1.365 ns outside clk_core's 2.393 to 2.883 ns
   FAIL: u_rbuf.g_sram[0].u_sram.u_macro/A_CLK is -0.071 ns before the clk_core mean, outside 0 to 0.5 ns
   CLOCK REPORT FAIL: 5 misses at the slow corner

Its slew item failed at the typical corner on a balanced tree without the far-register
buffers: ``FAIL: 31 clock pins over 0.150 ns of slew, worst 0.378 ns``.

Gray-bus report
---------------

``scripts/bad_gray_detour.py`` reroutes one pointer bit through a chain of buffers in a copy
of the placed database. With lane 1's ``wr_gray`` bit 2 taken through 16 buffers:

.. code-block:: none

   openroad -python -exit scripts/bad_gray_detour.py 3_place.odb build/h1/bad_gray.odb
   scripts/gray_report.sh build/h1/bad_gray.odb build/h1/evidence/gray_bad
   FAIL slow: lane1 wr_gray spread 2.857 ns is over 1.0 ns
   FAIL fast: lane1 wr_gray spread 1.127 ns is over 1.0 ns

With lane 3's ``rd_gray`` bit 0 taken through 40 buffers the delay failed too:
``FAIL slow: lane3 rd_gray delay 7.636 ns is over 5.5 ns``.

Lane read latency
-----------------

``scripts/bad_lane_stage.py --where sync`` adds a register after lane 2's write-pointer
synchronizer in a copy of the placed database, and ``--where input`` registers one lane's
pins. Both failed:

.. code-block:: none

   FAIL lane 2: 11 cycles with a late synchronizer, over the limit of 10
   FAIL lanes differ in latency: lane 0 9 (10), lane 1 9 (10), lane 2 10 (11), lane 3 9 (10)

Lane relation
-------------

``make lane-relation-fault`` detours lane 1's ``wr_gray`` bit 2 through 16 buffers with
``scripts/bad_gray_detour.py`` in a copy of ``CHECK_ODB`` and requires the check to fail on
lane 1. On the database of a trial run after clock tree synthesis, with parasitics estimated
from placement:

.. code-block:: none

   FAIL slow: lane 1 margin -2.927 ns is under 0.1 ns
   FAIL fast: lane 1 margin -1.217 ns is under 0.1 ns

That database has no lane entry delay cells, and it failed on every lane without the detour, by
-0.023 to -0.151 ns. A copy of it with two ``sg13g2_dlygate4sd3_1`` in front of each of the 64
lane bits of ``merge_word`` (128 cells), the cells that the flow places after detailed placement
(flow user guide, *Flow hooks*), passed on every lane, by 0.991 to 1.105 ns at the slow corner and
0.327 to 0.445 ns at the fast corner, and the worst setup slack into ``merge_word`` fell from
2.831 to 1.544 ns at the slow corner. One cell per bit (64 cells) left lane 3 at 0.090 ns at the
fast corner. The detour on the passing copy failed on lane 1 alone:

.. code-block:: none

   make lane-relation-fault CHECK_ODB=build/delayed.odb
   FAIL slow: lane 1 margin -1.797 ns is under 0.1 ns
   FAIL fast: lane 1 margin -0.742 ns is under 0.1 ns

Late first stage
----------------

``make lane-late-fault`` runs ``tests/lane_rx_late_tb.sv`` with ``+broken``, the late first stage
with a new beat that reaches the merge register at the same edge:

.. code-block:: none

   lane_late relation broken: popped b008 b001 b002 b003 b004 b005 b006 b007 b008
   FAIL lane_late relation broken: the pop of entry 0 took b008 and overflow never rose, a wrong beat passes unflagged
   LANE LATE FAIL (1 cases)

Scan flush
----------

``scripts/scan_flush_fault.tcl`` seeds one fault into a copy of a database; ``make
scan-flush-faults`` runs all three and fails if the flush passes on any of them.

.. code-block:: none

   FAULT=skip    FAIL scan_chains: chain 6 has 2 scan sinks after \u_axi_front.cb_first_unit$_DFFE_PN0P_: ...
   FAULT=enable  FAIL scan_chains: chain 6: SCE of \u_axi_front.wq_enq_unit[4]$_DFFE_PP_ comes from sg13g2_tielo ...
   FAULT=reset   FAIL scan_flush: chain 6 cycle 1257: scan_out 0, expected 1 (bit shifted in at cycle 0)
                 FAIL scan_flush: 1 of 13 chains do not shift

The reset fault passes the chain trace, so it shows the simulation failing on its own.
Without a delay on the cell models' Q, the clock-tree netlist lost bits in Icarus (chain 0
had 1,278 misses), so ``scripts/gate_models.sh`` gives Q and Q_N 100 ps.

Four-state reset
----------------

``scripts/reset_xcheck_fault.py`` ties the reset of the register behind one output to
inactive in a copy of the synthesized netlist. With ``--port axi_bvalid``:

.. code-block:: none

   FAIL reset_xcheck: axi_bvalid is 1'bx in cycle 17 (124000 ps), during reset

This fault showed only with ``axi_bready`` held at 0, since a ready of 1 loads a known value
on the first edge, so the testbench holds every ready low.

Configuration reset
-------------------

``make cfg-reset-check-fault`` copies ``dmc_cfg.sv`` with its register values taking the
configuration reset net as a synchronous reset, without the register file's own synchronizer, and
runs ``scripts/cfg_reset_check.sh`` on the copy. The check failed on every register word that the
core reads:

.. code-block:: none

   FAIL: TIMING0 after edge 52 can read as any mix of 00711863 and 0090a084, for example 00100000
   FAIL: TIMING1 after edge 52 can read as any mix of 00118843 and 00118c64, for example 00118840
   FAIL: TIMING2 after edge 52 can read as any mix of 00000249 and 000002ec, for example 00000248
   ...
   FAIL: DEADLINE7 after edge 52 can read as any mix of 000001e0 and 00000800, for example 00000000
   CFG RESET CHECK FAIL: 13 faults

``make cfg-reset-check cfg-reset-check-fault lane-late lane-late-fault``, the unit-check step of CI,
passed in 42 s.

PHY reset
---------

``tests/phy_reset_bad_netlist.py`` swaps one ``phy_*`` register for ``sg13g2_dfrbp_1`` on the
core reset in a copy of the synthesized netlist:

.. code-block:: none

   u_phy_tx.phy_cke$_DFF_P_ (sg13g2_dfrbp_1) drives phy_cke: asynchronous reset pin RESET_B on core_rst_n, not tied inactive

Floorplan and placement
-----------------------

``make check-floorplan`` (starting utilization, outline, keep-outs, pin sides, scan chains
and layers) and ``make check-place`` were seen to fail in the runs of the run record *CI
placement gate*.
