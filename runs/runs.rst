Runs
====

Each run of the flow that decided something is listed here, with its record. Timing is
setup at the slow corner and hold at the fast corner, in the functional mode with ideal
clocks, from ``make place-timing`` on the database of the stage reached. Overflow is the
global placer's routing estimate (``GPL-0041 Total routing overflow``), since no run has
been routed yet, and no DRC count exists. Area is the standard-cell area on that database
and the utilization of the core with the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``place_real_clock.rst``
     - detailed placement
     - -1.697
     - -931.8
     - -0.280
     - 19.0
     - not routed
     - 1,261,320 um², 55.1 %
   * - ``place_real_clock.rst``, trial setup repair on a copy
     - detailed placement
     - -0.316
     - -32.5
     - -0.281
     - 19.0
     - not routed
     - 1,262,120 um², 55.1 %
   * - ``place_repair.rst``
     - detailed placement
     - 0.120
     - 0.0
     - -0.280
     - 30.4
     - not routed
     - 1,261,072 um², 55.0 %
   * - ``ci_place.rst``
     - global placement
     - -0.323
     - -16.9
     - -0.281
     - 27.1
     - not routed
     - 1,246,545 um², 54.6 %
   * - ``place_rtl_paths.rst``, commit ``b2741ae``
     - detailed placement
     - 0.259
     - 0.0
     - -0.277
     - 28.9
     - not routed
     - 1,263,225 um², 55.0 %
   * - ``place_aging.rst``, commit ``8f50b04``
     - detailed placement
     - 0.040
     - 0.0
     - -0.279
     - 28.3
     - not routed
     - 1,287,960 um², 56 %

``runs/place.png`` shows the database of ``place_aging.rst`` and is written by
``make place-picture PLACE_TIMING_ODB=...`` (``flow/place_picture.py``). SRAMs are slate
blue with their halos dotted, and each area of cells takes the colour of the unit owning
most flip-flops there: host front end blue, tracker orange, scheduler red, refresh pink,
request queues green, write buffer teal, read buffer purple, lanes yellow, lane merge
olive, register file brown, camera pipe cyan and PHY transmit magenta. Grey areas hold
logic with no flip-flop nearby. Pins are ticks at the edge in the colour of their
interface.
