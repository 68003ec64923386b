Whole make signoff of the mended RTL (build of 3385108)
=======================================================

``make signoff`` ran on a clean clone of the project, whose build folder
started empty at commit
e503a22 (05:12 UTC; second start 07:48 UTC), which changes synthesis (Sklansky adders, a fuller
ABC area recovery) and the clock skew trim. Its ECO stage's skew trim
stopped at 90.2 ps at SS (``runs/skew_trim_route_e503a22.txt``), so the run
was stopped in that stage, the trim was changed (commit 3385108), and
``make signoff`` ran again in the same folder at 3385108. Only the ECO
stage's inputs had changed, so every stage up to detailed routing kept its
database from the first start and the ECO stage, final, views and
picture, the sign-off run and the own scripts ran at 3385108. Stage
times (minutes): synthesis 1.5, floorplan and grid 2.7, global placement
5.7, scan 0.2, detailed placement 3.9, clock tree 11.2, global route and
repair 51.7, detailed routing 51.7 (0 violations after pass 5:
51,326, 6,877, 5,684, 151, 11, 0; 33.8 GB), ECO 59.6 (33.1 GB), final 4.0,
GDS 0.3. Some stages shared the host with trial runs.

Result: ``SIGNOFF FAIL ldc (not signed off): 27 passed; failed: clocks``
(``runs/signoff_3385108.txt``). Every own script passes.

Clock-pin slew, the failed item
-------------------------------

Six of 35,873 register clock pins exceed the 60 ps clock-pin slew limit
at TT, the worst 102.61 ps at
``u_walker.u_tags.g_layer[3].end_q[330]$_DFF_P_/CLK``, in both modes. The
cause is not traced. The new skew trim swapped 28 leaf gates and clock
buffers between flavours, some of them to RVT (among them level-7
buffers of the tree), and the ECO rounds swapped flavours of data cells;
whether one of those swaps or an ECO reroute weakened the drive of that
leaf is the first thing to check. The trim does not check slew.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - build of eeee31e
   * - setup, func, SS / TT / FF
     - +1.2 / +150.4 / +211.7 ps
     - +1.3 / +147.1 / +202.3 ps
   * - worst setup path at SS
     - ``u_fill.owner[1]`` to a lane fill slot register
     - ``u_mesh.fetch_row[0]`` to a leaf clock gate's enable
   * - hold, func, FF / SS / TT
     - +5.0 / +16.0 / +9.5 ps
     - +0.2 / +17.2 / +11.0 ps
   * - data slew, capacitance
     - 0 pins over; worst 316.8 ps at SS, 17.4 of 23.0 fF
     - 0 pins over; 296.8 ps, 19.9 fF
   * - clock-pin slew at TT
     - **102.6 ps on 6 pins (limit 60), fails**
     - 49.6 ps
   * - port registers' clock spread, SS / TT / FF
     - 34.4 / 27.8 / 27.7 ps (limit 41.65)
     - 29.2 / 21.7 / 18.5 ps
   * - static IR drop, VDD / VSS
     - 1.00% (6.98 mV) / 0.90%
     - 1.04% / 0.89%
   * - power on the workload, TT
     - 110.4 mW
     - 110.1 mW
   * - wire
     - 1,376,360 um
     - 1,365,150 um
   * - cells at synthesis, cell area at the end
     - 117,440; 25,162.3 um2
     - 119,703; 25,135.9 um2
   * - hold cells
     - 8,808 (7,080 at the tree stage, 8,803 after global routing)
     - 8,006
   * - densest bin at global route
     - 82.1% (``runs/density_grt_3385108.txt``)
     - 80.9%

Own scripts
-----------

* four-state reset: pass, 7,715 core cycles.
* scan shift on the final netlist: pass on all 40 chains.
* standby ratio: pass, 7.79% at SS and 2.06% at TT.
* SLVT share: pass, 1.9%.
* starting utilization: pass, 51.96% (19,134 um2 of cells, 23,748 um2 of
  macros, core 82,530 um2); the report rounds it to 52.0%.
* clock skew: pass, main tree 78.3 ps at SS (412.9 to 491.2 ps) and
  62.0 ps at FF.

ECO stage
---------

The skew trim took the main tree from 104.2 to 78.0 ps at SS in six
rounds (28 swaps). Round 0 found 4 setup, 10 hold and 30 slew or
capacitance misses and 242 endpoints under the hold margin; 270 Vt swaps
and 8 new or resized cells cleared them, and the router ran five times in
round 1, four of them stopped on DRT-1231 (a pin without access point,
each on a different flop), each net then routed anew. Round 1 took 25
more swaps; round 2 found nothing.

Not met
-------

* Sign-off fails on clock-pin slew (above); the mended RTL is not
  released.
* Hold cells (8,808) and the densest bin (82.1%) miss their design goals.
* Setup is met by +1.2 ps.
