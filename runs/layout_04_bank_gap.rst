Gap between stacked banks
=========================

The bank columns leave 2.16 um between banks. To show why, the flow was run
once more on the same netlist with the four banks of each column abutted,
and all else as in the layout with both corners.

Detailed routing then stopped with six violations after 11 rounds, one at
each joint of the two columns, on the pin side:

.. code-block:: text

   Violations left: 6 Metal Spacing on M4.
     1 at ( 60.71 43.20 ) - ( 60.73 43.25 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 60.71 64.80 ) - ( 60.73 64.85 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 84.78 43.20 ) - ( 84.80 43.25 ): pins or wires hemmed in by obstructions or supply wires

The first signal pin of a bank (``rd_out[0]``) lies on M4 0.048 um above
the bank's bottom edge, where the bank below covers M4 with its
obstruction, and the router found no legal way in. With one grid step
(2.16 um) between banks the same netlist routed with no violations. The
columns then grow from 86.4 um to 92.9 um, which leaves 15 um below them
and 18 um above them up to the north band.
