==========================
Tracker depth and size
==========================

The plan puts the block at about 31,000 cells with a 32-entry tracker and accepts a depth of
24 to 48 after the first synthesis. The counts below come from ``scripts/count_cells.sh``, which
maps the RTL of commit ``9d5474f`` against the slow corner with ``abc -D 7272`` and no ABC
buffering, so the count holds only the logic and flops that each depth gives. The flow's own
synthesis adds buffers on top of this, which the floorplan stage removes.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - Cells
     - Flops
     - Standard-cell area (um²)
   * - 24
     - 45,768
     - 10,692
     - 907,287
   * - 32 (first synthesis)
     - 51,232
     - 11,520
     - 992,186
   * - 48
     - 62,663
     - 13,417
     - 1,176,492

Every depth in the accepted range is above the planned 31,000 cells, so the depth is set to 24,
the nearest. Eight tracker entries stay reserved for critical units, so 16 are open to
best-effort units.

The size is above the plan mainly because of the host front end. The per-unit counts below
come from the same script's hierarchical mapping (``--best-effort-hierarchy``), whose total
differs from the flat one by under 1% because logic is not optimized across unit boundaries.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 24
     - Cells at 32
   * - ``dmc_axi_front``
     - 20,930
     - 20,844
   * - ``dmc_tracker``
     - 10,612
     - 14,560
   * - ``dmc_sched``
     - 5,791
     - 6,924
   * - ``dmc_refresh``
     - 444
     - 444
   * - ``dmc_wbuf``
     - 1,631
     - 1,631
   * - ``dmc_req_queue`` (write, read)
     - 1,106 and 927
     - 1,106 and 927
   * - ``dmc_cfg``
     - 1,290
     - 1,290
   * - ``dmc_lane_rx`` (each of four)
     - 554
     - 554
   * - ``dmc_lane_merge``
     - 687
     - 687
   * - others (camera pipe, PHY transmit, read buffer, wrappers, synchronizers)
     - about 1,000
     - about 1,000

At depth 24 the host front end holds 4,799 flops (skid buffers, the 16 read-ID contexts and the
write response order), the tracker 2,169 and the scheduler 631. The locked ceiling is
62,000 cells, twice the plan, so depth 24 stays under it with about 16,000 cells to spare.
Depth 48 would not.
