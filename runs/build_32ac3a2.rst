Build of commit 32ac3a2, with no swap on the host
=================================================

What ran. ``make signoff`` on a clean clone of commit 32ac3a2, 8 threads
and 14 for the routers, from 01:15:56 to 03:56:25 UTC on 2026-12-23
(2 h 40 min 28 s, exit 0). The build folder held the release build's
stage outputs and keys up to global routing (commit 1870a3a,
``release_1.0.rst``): commit 32ac3a2 changes no input of those stages, so
their content keys stayed the same and make reran from detailed routing
on. The host's swap file was switched off before the run (``swapoff``), so
the host had no swap at all: every 30 s sample of ``free -m`` (321 of
them) reads a swap total of 0.

What changed against the release: the detailed router works on gcells of
two global gcells a side (``flow/router_grid.tcl``,
``route_memory_gcells.rst``), and the ECO rounds bring endpoints under the
hold margin of 5 ps back to it (``eco_hold_margin_1.0.rst``).

Stage times and memory (``build/ldc/logs/STAGE.time``, ``time -v``; the
host's memory in use from the samples):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak resident (GB)
   * - synthesis to global routing
     - kept from the release build
     - at most 5.0 there
   * - route (to 0 violations after pass 5)
     - 49.1
     - 33.1 (33,065,364 kB)
   * - eco (skew trim, two repair rounds, one router run over the whole die)
     - 34.1
     - 32.5
   * - final and GDS
     - 3.3 and 0.3
     - 4.3 and 0.9
   * - views and the layout picture
     - 5.5
     - not sampled apart
   * - ``signoff run --record -j 14``
     - 43.8
     - the host's samples show 15.5 GB free at worst over the whole run
   * - own scripts (``make -k xstate scan-shift-final measure``)
     - 24.3
     -
   * - whole run
     - 160.5
     - host memory in use at most 32.8 GB (01:45:57, route pass 1), no swap

The router, pass by pass (violations after the pass, minutes, the router's
peak in MB), against the release build's route on the global router's
gcells:

.. list-table::
   :header-rows: 1

   * - pass
     - this build
     - release build
   * - 0
     - 47,481; 16.3; 29,813
     - 42,798; 14.7; 47,059
   * - 1
     - 6,560; 13.8; 32,290
     - 6,199; 16.5; 47,786
   * - 2
     - 5,904; 11.6
     - 4,354; 8.3
   * - 3
     - 149; 4.9
     - 116; 4.0
   * - 4
     - 15; 0.7
     - 1
   * - 5
     - 0 (guide tiles); 0.2
     - 1
   * - 6
     -
     - 0
   * - whole route
     - 47.6 in the router, 49.1 for the stage
     - 45.9 for the stage

ECO stage (``build/ldc/logs/5_3_eco.log``):

::

  Clock skew trim, round 0: 3110 leaf gates, registers 422.3 to 501.1 ps at SS (spread 78.9), 241.3 to 294.0 ps at FF (spread 52.7)
  Clock skew trim, round 1: 3110 leaf gates, registers 428.9 to 500.7 ps at SS (spread 71.8), 244.4 to 294.0 ps at FF (spread 49.6)
  ECO round 0: 7 setup, 4 hold and 6 slew or capacitance misses, 171 endpoints under the hold margin
  ECO round 1, router run 1: no access point on g_lane\[0\].u_lane.coord_main_u\[9\]$_DFF_P_/SE; its net is routed anew
  ECO round 1: 0 setup, 0 hold and 0 slew or capacitance misses, 15 endpoints under the hold margin
  ECO round 2: repaired by Vt swaps alone, no net to route
  ECO round 2: 0 setup, 0 hold and 0 slew or capacitance misses, 0 endpoints under the hold margin
  ECO stage after 2 rounds: 0 setup, 0 hold, 0 slew or capacitance misses and 0 routing violations; 0 endpoints under the hold margin (not a failure)

Round 0 made 192 swaps for hold and 7 for setup, buffered one net over its
slew limit and added 3 hold buffers (4 new cells, 8 nets routed again);
round 1 made 16 swaps for hold and routed nothing. Hold cells: 2,498 at the
tree stage, 3,232 after global routing, 3,235 in all.

Sign-off (``signoff_32ac3a2.txt``): ``SIGNOFF PASS ldc: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and every
own script passed, each broken case rejected.

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - release build
   * - setup, worst, func
     - +2.0 ps at SS (a decoder register to a mesh SRAM's write data),
       +145.9 ps at TT, +214.2 ps at FF
     - +6.6, +145.7, +208.2 ps
   * - hold, worst, both modes
     - +5.0 ps at FF (a tag register to its scan neighbour), +9.2 ps at
       TT, +12.5 ps at SS; 0 endpoints under 5 ps at FF, 2,075 under 10
     - +0.36, +5.9, +8.3 ps; 229 under 5 ps at FF, 2,219 under 10
   * - worst data slew, load
     - 309.9 ps at FF, 17.1 fF (limits 320 ps, 23.0 fF)
     - 311.7 ps, 16.8 fF
   * - port registers' clock spread, clock-pin slew
     - 26.9, 19.3, 16.5 ps at SS, TT, FF; 50.0 ps at TT
     - 29.0, 20.9, 16.6 ps; 54.6 ps
   * - main tree spread, mean insertion (``make clock-tree``)
     - 72.1 ps at SS, 49.5 ps at FF; 464.5 ps at SS
     - 71.1, 50.9; 464.9 ps
   * - static drop VDD, VSS
     - 0.90%, 0.88%
     - 0.91%, 0.88%
   * - wire, power on the workload at TT
     - 1,326,000 um; 108.9 mW
     - 1,330,250 um; 109.0 mW
   * - standby ratio, SLVT share, starting utilization
     - 2.11%, 1.6%, 51.5%
     - the same

The worst setup and hold paths are in ``worst_paths_32ac3a2.txt`` and the
layout picture is ``ldc_route_32ac3a2.png``.

Noticed. In ECO round 1, right after the 16 swaps in the same session,
``report_worst_slack -max`` printed -5242.79 ps while the stage's own count
of setup misses (``find_timing_paths -slack_max``) found none. The round
run again on the same inputs outside the flow showed the same line, and
``report_checks -path_delay max`` at that point showed every path group
met (worst +2.01 ps, the mesh SRAM's write data); the next round, a new
session on the written database, read +2.01 ps, as did sign-off. The
printed figure was not traced further; the stage decides on its counts,
not on that line.

Not shown by this run: the stages up to global routing were not rerun, so
the no-swap figures cover detailed routing onward; the release run of
1870a3a shows those stages from an empty folder, at 5.0 GB at most. The
whole ``make signoff`` from an empty folder on this commit was not run.
