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

The size is well above the plan for reasons other than the tracker. The host front end alone
holds about 4,800 flops (skid buffers, 16 read-ID contexts, write response order), and the
engine at depth 32 is about 27,000 cells, of which the tracker is 17,500. The locked ceiling is
62,000 cells, twice the plan, so depth 24 stays under it with about 16,000 cells to spare.
Depth 48 would not.
