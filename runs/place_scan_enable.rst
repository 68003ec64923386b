Placement and the scan-enable net
=================================

Run: ``make place`` at commit de73511, compared with the same scripts
before the scan-enable tree.

The first placement of the whole design spent 23 minutes in
``repair_design`` and ended far from the clock:

.. code-block:: text

   [INFO RSZ-0038] Inserted 7097 buffers in 1772 nets.
   repair_design: 1389 s
   worst slack max -805.97
   tns max -6807961.00

A count of the largest nets showed the cause:

.. code-block:: text

   35238 scan_en
    3761 core_gclk
    1048 _000065_

``scan_en`` reaches the scan-enable pin of all 34,434 scan flip-flops and the
test enable of 804 clock gates. It was left free during placement, so the
1.2 GHz constraints timed it with a 330 ps input budget into 35,000 pins, and
the repair of that one net dominated the run. In functional operation
``scan_en`` is constant, and in shift mode it has 10 ns.

Two changes followed. The scan swap now hangs the scan-enable pins under a
two-level buffer tree (1,110 leaf and 44 trunk buffers), grouped by unit in
netlist order so that a register's bits share a buffer, and placement sets
the paths from ``scan_en`` false, so that the tree is still sized for slew
and capacitance but no longer timed against the 1.2 GHz clock. The global
placer's timing pass also moved late into the spreading (29% overflow),
where its virtual repair takes minutes instead of over forty. Global placement then took about 7 minutes and the whole
placement about 20.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS (ps)
     - -806
     - +6.0
   * - setup TNS at SS (ps)
     - -6,807,961
     - 0
   * - repair_design
     - 1,389 s
     - a few minutes

The worst path after the change runs from the mesh unit's idle flags through
frame control's frame-number increment (``place_worst_path.txt``). Hold was
not checked, and clocks are still ideal: the clock tree comes next.
