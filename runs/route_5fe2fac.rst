Detailed routing of the new tree to the router's end
====================================================

Route stage of commit 5fe2fac on the global-route database of the new tree
(stage inputs as in commit caecd00 and bbc981d, the database of attempt 4
in ``runs/route_caecd00.rst``). The only change is the thread count:
``ROUTE_CORES`` 14 in place of 10. The router runs its own schedule
(``ROUTE_END_ITER`` empty) and nothing else of size ran beside it.
Resident memory and swap were sampled every 60 s beside the run.

Passes
------

From ``build/ldc/logs/5_2_route.log`` (``DRT-0199`` and ``DRT-0267``
lines). The violation counts of passes 0 and 1 equal those of attempt 4 on
10 threads, so the thread count changed the time, not the result.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - minutes
     - minutes on 10 threads (attempt 4)
   * - 0
     - 42,776
     - 35.6
     - 51.9
   * - 1
     - 5,742
     - 41.8
     - 54.3
   * - 2
     - 3,618
     - 21.6
     - not reached
   * - 3
     - 112
     - 10.5
     -
   * - 4
     - 4
     - 1.2
     -
   * - 5 to 60 (guide and stubborn-tile passes; 61 to 64 skipped)
     - 4
     - 17.6 in all
     -

The stage took 131.7 minutes from start to end (``/usr/bin/time``), of
which 127.1 in the passes and 17.6 on the last four violations. Peak
resident memory 48.5 GB (48,519,492 kB), no swap used at any sample; the
router's own peak figure was 47.4 GB. Wire length 1,201,567 um (M2
215,479, M3 472,521, M4 261,098, M5 118,713, M6 131,422, M7 2,332),
1,586,970 vias, no antenna violation (``check_antennas``), 272,273 decap
and filler cells placed after routing.

The four violations left
------------------------

``build/ldc/reports/route_drc.rpt``, all four of one kind::

    violation type: Metal Spacing
        srcs: inst:g_lane\[0\].u_lane.g_bank\[3\].u_bank.u_macro net:g_lane\[0\].u_lane.g_bank\[1\].u_bank.rdata\[0\]
        bbox = (55.2960, 160.4160) - (55.3200, 160.4640) on Layer M4

and the same at x = 35.386, 235.834 and 256.176 um for the other three
bank pairs. Each marker lies between the pin ``rd_out[0]`` of an upper
tile-cache bank and the M4 obstruction of the bank below it. The floorplan
stacked the two banks of a column with no gap (lower bank 76.416 to
160.416 um, upper bank from 160.416 um). ``rd_out[0]`` is the lowest pin of
the SRAM, 48 nm above its edge (0.048 to 0.072 um in its LEF), and the
SRAM's M4 obstruction covers its whole outline, a shape far wider than
25 nm, next to which the technology's M4 spacing table asks for 72 nm.
The pin itself is 48 nm from the neighbour's obstruction, so no route can
clear it, which is why the router kept the four through 56 passes.

Fix, for the next build: the upper bank stands two M4 pitches (96 nm)
above the lower one, which keeps every shape of each bank 96 nm from the
other's outline (``flow/floorplan.tcl``, bank gap). Run on the floorplan
stage alone, the lower banks move to 76.320 um and the upper ones stay at
160.416 um. That build has not been routed yet; the routed database of
this record keeps the four violations, and the ECO stage, which fails on
any router violation, fails on them.
