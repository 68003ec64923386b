Bank SRAMs clocked two tree levels early (build of 7decf8c)
==========================================================

The build of 090c029 ended with 7,323 hold cells against the design goal of
5,000, and with four 10 um bins above 75% cell area at global route, all
beside the banks. Of those hold cells 4,790 sat on the banks' ``wd_in``
pins, whose Liberty asks for 50 ps of hold at every corner. The banks were
clocked from the input of the leaf buffer nearest their clock pin, only 2 ps
ahead of the register mean at FF, so each write-data bit took two or three
delay cells. At SS every path into a bank had at least 321 ps of setup
slack and every path out of one 251 ps (probe on the final database of
that build with the sign-off's SS parasitics).

Change
------

The clock-tree stage now clocks each macro from a node a set number of
buffers above that leaf buffer's input (``CTS_SRAM_TREE_LEVELS``): two for
the eight banks, none for the two mesh SRAMs. Both runs below restarted
from the placement of the build of 090c029 (same inputs up to placement),
on a clone of 6d38854 with the flow change applied, 8 threads and 14 for
detailed routing.

First run, every macro two levels up. The tree stage ended with 2,189 hold
cells (6,635 before). At global route the repair started from a worst
setup slack of -40.8 ps at ``u_mesh.g_macro[1].u_rows.u_macro/wd_in[42]``:
the mesh SRAMs take their write data from the AXI beat through a four-way
select, and that path had no slack to give. The stage ended at -10.9 ps
setup and -6.3 ps hold, and the run was stopped early in detailed routing.

Second run, the banks alone two levels up (the flow of 7decf8c). The tree
stage ended with 2,111 hold cells; global route ended at +2.7 ps setup and
-9.9 ps hold on 8 endpoints (scan and lane-issue paths under slow leaf
buffers), which the ECO stage's first round repaired. ``make signoff`` then
ran from global route at 01:16 UTC and ended at 04:59 UTC. Stage times
(minutes): clock tree 10.9, global route and repair 37.7, detailed routing
54.0 (0 violations after pass 7: 48,556, 6,941, 5,772, 186, 32, 1, 1, 0;
32.3 GB), ECO 50.8 (31.7 GB; 8 register clock pins over 50 ps at TT, two
leaf gates split; no router run stopped on DRT-1231), final 3.6, GDS 0.3;
the sign-off run about 47.

Result: ``SIGNOFF PASS ldc: 28 passed`` (``runs/signoff_7decf8c.txt``).
Every own script passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - build of 090c029
   * - setup, func, SS / TT / FF
     - +2.2 / +150.5 / +211.9 ps
     - +2.6 / +160.6 / +231.7 ps
   * - worst setup path at SS
     - ``g_lane[0].u_lane.foot_pending[1]`` to ``issue_ok``
     - ``g_decoder[0].u_decoder.in_err`` to a ``select_fields`` register
   * - hold, func, FF / SS / TT
     - +5.0 (a walker tag register's scan input) / +15.7 / +9.1 ps
     - +3.2 (``cfg_in_data[5]`` to ``reg_wdata[29]``) / +16.6 / +9.3 ps
   * - hold cells
     - 2,964 (2,111 at the tree stage, 2,888 after global routing)
     - 7,323 (6,635, 7,233)
   * - densest 10 um bin at global route
     - 71.2%, none above 75% (``runs/density_grt_7decf8c.txt``)
     - 81.3%, 4 bins above 75%
   * - bank and mesh clock arrival, mean, SS / FF
     - 397.7 / 228.5 ps, against 451.7 / 254.6 for the main tree's registers
     - 440.5 / 252.4 ps, against 452.0 / 254.6
   * - main tree skew, SS / FF
     - 70.2 / 47.6 ps (goal 83.3)
     - 71.1 / 46.3 ps
   * - clock-pin slew at TT
     - 44.3 ps, 0 of 35,875 pins over 60
     - 41.7 ps
   * - port registers' clock spread, SS / TT / FF
     - 25.0 / 19.0 / 16.7 ps (limit 41.65)
     - 26.4 / 24.8 / 25.2 ps
   * - static IR drop, VDD / VSS
     - 0.89% (6.24 mV) / 0.88%
     - 0.89% (6.24 mV) / 0.88%
   * - power on the workload, TT
     - 110.3 mW in sign-off; 87.7 mW in the power report
       (``runs/power_report_7decf8c.txt``)
     - 110.3 mW; 87.8 mW
   * - standby ratio, SS / TT
     - 7.74% / 2.07%
     - 7.74% / 2.07%
   * - wire
     - 1,330,447 um
     - 1,341,400 um
   * - cells at synthesis, cell area at the end
     - 117,455; 24,626.7 um2
     - 117,455; 24,938 um2
   * - SLVT share
     - 2.0%
     - 1.9%

The hold cells fell by 4,359 and the cell area by 311 um2. The input path
``cfg_in_data[5]`` to ``reg_wdata[29]``, the worst hold path of the build
of 090c029, is no longer the worst; the worst is now exactly the ECO
stage's margin of 5 ps. Setup at SS is 0.4 ps thinner, on a lane path that
does not touch a macro.

Not checked here: the mesh SRAMs at one level up, and the banks at three.
