Whole make signoff of the RTL of 090c029 from an empty build folder (build of 090c029)
======================================================================================

``make signoff`` ran at 19:15 UTC on a clone of commit 090c029 whose build
folder was empty, and ended at 23:16 UTC (4 h 1 min). Commit 090c029
changes the RTL (the core takes a CTRL request only once the ring side's
view of a core reset has ended, ``runs/ctrl_short_core_reset.rst``), so
every stage ran anew, from synthesis. Stage times (minutes, 8 threads, 14
for detailed routing): synthesis 1.4, floorplan and grid 2.5, global
placement 4.7, scan 0.2, detailed placement 4.1, clock tree 10.4, global
route and repair 31.5, detailed routing 57.8 (0 violations after pass 7:
49,171, 6,609, 5,773, 216, 30, 4, 4, 0; 32.3 GB), ECO 37.8 (31.9 GB),
final 3.7, GDS 0.3; the sign-off run 52.5.

Result: ``SIGNOFF PASS ldc: 28 passed`` (``runs/signoff_090c029.txt``).
Every own script passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - build of 7ec7c7b (RTL of 0c38e29)
   * - setup, func, SS / TT / FF
     - +2.6 / +160.6 / +231.7 ps
     - +1.2 / +150.3 / +211.3 ps
   * - worst setup path at SS
     - ``g_decoder[0].u_decoder.in_err`` to a ``select_fields`` register
     - ``u_fill.owner[1]`` to a lane fill slot register
   * - hold, func, FF / SS / TT
     - +3.2 (``cfg_in_data[5]`` to ``reg_wdata[29]``) / +16.6 / +9.3 ps
     - +5.0 / +16.0 / +9.5 ps
   * - data slew, capacitance
     - 0 pins over; worst 311.5 ps at FF, 18.4 of 23.0 fF
     - 0 pins over; worst 316.8 ps at SS, 17.4 of 23.0 fF
   * - clock-pin slew at TT
     - 41.7 ps, 0 of 35,875 pins over 60
     - 46.9 ps, 0 of 35,873 pins over 60
   * - port registers' clock spread, SS / TT / FF
     - 26.4 / 24.8 / 25.2 ps (limit 41.65)
     - 28.2 / 27.8 / 27.7 ps
   * - static IR drop, VDD / VSS
     - 0.89% (6.24 mV) / 0.88%
     - 1.00% (6.98 mV) / 0.90%
   * - power on the workload, TT
     - 110.3 mW
     - 110.4 mW
   * - wire
     - 1,341,400 um
     - 1,376,068 um
   * - cells at synthesis, cell area at the end
     - 117,455; 24,938 um2
     - 117,440; 25,164.7 um2
   * - hold cells
     - 7,323 (6,635 at the tree stage, 7,233 after global routing)
     - 8,818 (7,080, 8,803)
   * - densest bin at global route
     - 81.3%, 4 bins above 75% (``runs/density_grt_090c029.txt``)
     - 82.1%, 5 bins above 75%

Own scripts
-----------

* four-state reset: pass, 7,715 core cycles.
* scan shift on the final netlist: pass on all 40 chains (35,869 scan
  flops).
* standby ratio: pass, 7.74% at SS and 2.07% at TT.
* SLVT share: pass, 1.9%.
* starting utilization: pass, 51.95% (19,129 um2 of cells, 23,748 um2 of
  macros, core 82,530 um2); the report rounds it to 52.0%.
* clock skew: pass, main tree 71.1 ps at SS (412.4 to 483.4 ps) and
  46.3 ps at FF; mean insertion 452.0 ps at SS.

ECO stage
---------

The clock-pin pass read 0 of 35,885 register clock pins over 50 ps at TT
(worst 41.7 ps) on the route, so no leaf gate was split. The skew trim
took the main tree from 79.3 to 71.1 ps at SS in one round (2 swaps).
Round 0 found 12 setup, 128 hold and 0 slew or capacitance misses and 451
endpoints under the hold margin; its repair added 90 hold cells, and its
router run stopped once on DRT-1231 (a pin without an access point on
``u_walker.u_tags.g_layer[2].end_q[534]``, a register the repair had not
touched), whose net was routed anew. Round 1 found 1 setup miss and 2
endpoints under the margin, mended by Vt swaps alone; round 2 found
nothing.

Not met
-------

* Hold cells (7,323) and the densest bin (81.3%) miss their design goals.
* Setup is met by +2.6 ps at SS and hold by +3.2 ps at FF, on an input
  port's path (``cfg_in_data[5]`` to ``reg_wdata[29]``), while the ECO
  stage's last round read no endpoint under its hold margin of 5 ps. The
  ECO stage times the slow and fast corners in one session and sign-off
  one corner at a time. A timing session in OpenROAD on the final
  database, with the flow's functional constraints and the extracted
  parasitics, read this path at +5.39 ps at FF with both corners loaded
  and +4.68 ps with the fast corner alone (the input delay counts from a
  reference clock pin that arrived 94.43 ps against 93.71); sign-off reads
  +3.19 ps, and the remaining 1.5 ps were not traced. The probe's script
  is not in the tree.
