Clock tree: hold repair
=======================

The first tree on the stitched design (8 threads, ``HOLD_MARGIN_PS`` 10)
reported 23,170 endpoints short of hold at FF and stopped inside
``repair_timing -hold``::

    [INFO RSZ-0046] Found 23170 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

The misses are mostly scan shift paths, from one flop's QN straight into
the next flop's SI. The tree balances the registers behind the leaf clock
gates against those hung straight on the main tree at SS, but at FF the
two kinds differ by up to 130 ps: the ungated branch has a chain of delay
buffers and longer leaf wires, whose delay shrinks less from SS to FF than
a clock gate's does. One such path before repair::

    324 ^ u_mesh.g_interpolator[1].position[32]/CLK   (behind a leaf gate)
    357 v u_mesh.g_interpolator[1].position[30]/SI
    454 ^ u_mesh.g_interpolator[1].position[30]/CLK   (ungated branch)
    -94.1 slack (VIOLATED)

With a 5 ps margin and a 40% buffer allowance the stage finished, but
``repair_timing`` left 5,973 endpoints failing, down to -104.5 ps, after
19,549 hold buffers. It buffers the driver's net, and gives up where that
net also feeds a critical functional path, which is the case for most
shift paths. A delay cell in front of the failing pin alone has no such
cost. Tried on the clock-tree database, four rounds of HB1xp67 cells (one
for each 20 ps of the miss) closed every hold path:

.. list-table::
   :header-rows: 1

   * - round
     - failing endpoints
     - delay cells added
     - worst hold slack (ps)
   * - before
     - 5,973
     -
     - -103.6
   * - 1
     - 1,761
     - 8,361
     - -33.6
   * - 2
     - 247
     - 1,833
     - -11.1
   * - 3
     - 3
     - 247
     - -0.5
   * - 4
     - 0
     - 3
     - 0.0

The worst setup slack stayed where it was. The global route stage now
starts with this repair (``flow/hold_fix.tcl``) on placement estimates.
The real cure is a tree whose gated and ungated branches track each other
across corners, or chains reordered after the tree so that each shift path
runs from a later register to an earlier one; neither is done yet.
