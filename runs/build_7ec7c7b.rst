Whole make signoff of the mended RTL with the leaf-gate split (build of 7ec7c7b)
==================================================================================

``make signoff`` ran at 15:27 UTC on a clone of commit 7ec7c7b whose build
folder was a copy of that of the build of 3385108
(``runs/build_3385108.rst``). Between those commits only the ECO stage's
inputs changed (the leaf-gate split for slow register clock pins, and
eight router runs an edit instead of five), so every stage up to detailed
routing kept its database, which the build of 3385108 had made from an
empty folder at e503a22. The ECO stage, final, views and picture, the
sign-off run and the own scripts ran at 7ec7c7b and ended at 17:59 UTC
(2 h 31 min). Stage times (minutes): ECO 64.8 (33.4 GB), final 3.9.

Result: ``SIGNOFF PASS ldc: 28 passed`` (``runs/signoff_7ec7c7b.txt``).
Every own script passes.

Clock-pin slew
--------------

The build of 3385108 failed sign-off's clocks check on six register clock
pins over 60 ps at TT, worst 102.61 ps at
``u_walker.u_tags.g_layer[3].end_q[330]$_DFF_P_/CLK``. Its cause: the leaf
gate ``_187129_`` (ICGx4) sat at the centroid of its five registers, 25 um
from that one and 6 to 15 um from the others, since the clock-tree stage
lets a cluster of fewer than eight registers span twice the 20 um of a
larger one. The gate's output read 46.8 ps and the far pin 102.6 ps: the
wire, not the drive, made the slow edge. The gate was placed so at the
clock-tree stage and kept its place to the end; the skew trim's flavour
swaps were not the cause (the route database read 106.2 ps at that pin
before the trim, 102.6 after).

The ECO stage now reads the register clock pins at the typical corner on
the extracted route and splits each leaf gate with a pin over 50 ps
(``flow/clock_slew.tcl``, ``flow/clock_split.tcl``). On this build's
route it found 27 pins over 50 ps under 8 gates, worst 106.2 ps, and put
an ICGx1 beside the far one or two registers of each gate; 37 nets were
routed again, and the router ran five times, four of them stopped on
DRT-1231 (a pin without an access point, each on a different register
that the split had not touched, whose net was then routed anew). The next
extraction read 0 pins over 50 ps, worst 49.5 ps. In sign-off the worst
register clock pin reads 46.9 ps at TT, 0 of 35,873 over 60.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - build of 3385108
   * - setup, func, SS / TT / FF
     - +1.2 / +150.3 / +211.3 ps
     - +1.2 / +150.4 / +211.7 ps
   * - worst setup path at SS
     - ``u_fill.owner[1]`` to a lane fill slot register
     - the same
   * - hold, func, FF / SS / TT
     - +5.0 / +16.0 / +9.5 ps
     - +5.0 / +16.0 / +9.5 ps
   * - data slew, capacitance
     - 0 pins over; worst 316.8 ps at SS, 17.4 of 23.0 fF
     - the same
   * - clock-pin slew at TT
     - 46.9 ps, 0 of 35,873 pins over 60
     - **102.6 ps on 6 pins, fails**
   * - port registers' clock spread, SS / TT / FF
     - 28.2 / 27.8 / 27.7 ps (limit 41.65)
     - 34.4 / 27.8 / 27.7 ps
   * - static IR drop, VDD / VSS
     - 1.00% (6.98 mV) / 0.90%
     - 1.00% / 0.90%
   * - power on the workload, TT
     - 110.4 mW
     - 110.4 mW
   * - wire
     - 1,376,068 um
     - 1,376,360 um
   * - cells at synthesis, cell area at the end
     - 117,440; 25,164.7 um2
     - 117,440; 25,162.3 um2
   * - hold cells
     - 8,818 (8,803 after global routing)
     - 8,808
   * - densest bin at global route
     - 82.1%, the same global route (``runs/density_grt_3385108.txt``)
     - 82.1%

Own scripts
-----------

* four-state reset: pass, 7,715 core cycles.
* scan shift on the final netlist: pass on all 40 chains.
* standby ratio: pass, 7.78% at SS and 2.06% at TT.
* SLVT share: pass, 1.9%.
* starting utilization: pass, 51.96% (19,134 um2 of cells, 23,748 um2 of
  macros, core 82,530 um2); the report rounds it to 52.0%.
* clock skew: pass, main tree 76.2 ps at SS (414.9 to 491.1 ps) and
  61.9 ps at FF.

ECO stage
---------

After the split, the skew trim took the main tree from 104.1 to 76.9 ps
at SS in six rounds (27 swaps). Round 0 found 4 setup, 20 hold and 1
slew or capacitance misses and 288 endpoints under the hold margin; 330
Vt swaps and 17 new or resized cells cleared them, and the router ran
once in round 1. Round 1 found nothing.

Not met
-------

* Hold cells (8,818) and the densest bin (82.1%) miss their design goals.
* Setup is met by +1.2 ps.
* The clock-tree stage still forms the small, wide clusters; the ECO stage
  mends their far pins after routing, so a gate's far register gets its
  own gate only once the route is done.
