=====================
First routing trial
=====================

This run took the stock clock tree of ``cts_balance.rst`` (trunk buffers 100 um apart, commit
``907b8f6``, RTL of ``8f50b04``) through global and detailed routing, to find the router's
time and its trouble spots before the real run. It was stopped in detailed routing and
gave no GDS.

Global routing
--------------

With the layer adjustments of ``flow/route_layers.tcl`` (Metal2 0.65, Metal3 0.5, 0.15 above)
global routing had no overflow, and repair after it left setup at +0.003 ns with 55 hold
buffers. Antenna repair cleared 59 violations in three rounds.

.. code-block:: none

   Metal2          246243        150049           60.94%             0 /  0 /  0
   Metal3          433387        240508           55.49%             0 /  0 /  0
   Metal4          595909        145888           24.48%             0 /  0 /  0
   Metal5          793043        144569           18.23%             0 /  0 /  0
   TopMetal1         120360         13445           11.17%             0 /  0 /  0

Detailed routing
----------------

The first pass took 16 minutes on 8 threads and left 22,916 markers. They fell to 5,432,
506 and 297 in the next passes, then only slowly: 112 after 15 passes and 1 hour 40 minutes,
when the run was stopped.

.. code-block:: none

      3 violation type: Cut Short
      8 violation type: Cut Spacing
     81 violation type: Metal Spacing
    158 violation type: Short
    137 Metal4
     74 Metal5
     28 TopMetal1

The markers of the tenth pass lay in two places: the channel between the two read-buffer
SRAMs and the lower edge of the upper one (x 200 to 400 um, y 300 to 400 um), and the
channel between the two write-buffer SRAMs (x 1,700 um, y 1,100 to 1,200 um). Most were
signal wires on Metal5 over an SRAM against its Metal5 supply straps, and Metal4 wires
against the SRAMs' own supply shapes beside their pins.

Change
------

``flow/route_layers.tcl`` now gives Metal5 no global-routing capacity over the SRAMs, so
signal wires cross them on TopMetal1 and reach their pins from the channels (commit
``0567466``). Whether this clears the channels is judged on the next run.
