Release 1.1: make signoff from an empty build folder, with no swap on the host
==============================================================================

Release 1.1 is commit 0ce5704, tagged ``v1.1``. Its flow, RTL, constraints
and sign-off configuration are those of commit 875428d: the commits
between them (2021027, 435baab, 0ce5704) change only ``runs/`` and
``doc/flow.rst`` (``git diff --stat 875428d 0ce5704``: doc/flow.rst,
runs/README.rst, runs/setup_margin_swaps.rst, runs/signoff.csv,
runs/worst_slack_after_swap.rst), and no stage reads those files.

What ran
--------

1. ``make signoff`` on a clean clone of commit 875428d, ``build`` a link to
   a new, empty folder, under ``/usr/bin/time -v``, from 04:32:29 to
   08:33:38 UTC on 2026-12-23: exit 0, 4 h 1 min 9 s. Beside it ran a
   memory sampler (``free -m`` every 30 s) and, before detailed routing
   only, OpenROAD sessions of at most 4 threads for two probes
   (``worst_slack_after_swap.rst``, ``setup_margin_swaps.rst``) and a
   comparison of placements. The host's swap file was switched off
   before the run (``swapoff``): all 483 samples read a swap total of 0.
   ``make signoff`` rewrote ``runs/signoff.csv`` with this build's figures,
   which commit 0ce5704 holds.
2. ``signoff run signoff/ldc.toml --release --out build/signoff/ldc.release
   -j 10`` on a clean clone of commit 0ce5704 with ``build`` linked to the
   same build folder, while ``make power-report`` and ``make
   views-readback`` ran on the first clone.

Host: 15 cores, 47 GiB of memory, no swap. Thread counts as pinned in
``flow/config.mk``: 8 for every stage, 14 (``ROUTE_CORES``) for detailed
routing and the ECO stage's router, 14 for the sign-off run.

Verdicts
--------

- ``make signoff``: ``SIGNOFF PASS ldc: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`` (``signoff_875428d.txt``),
  ``signoff/pending`` empty, and every own script passed: the four-state
  reset check, scan shift through all 40 chains on the final netlist,
  standby ratio 2.11%, SLVT share 1.6%, starting utilization 51.5%, clock
  skew within 10% of the period on every branch at SS and FF (main tree
  69.4 ps at SS, 49.5 ps at FF), and the hand-off SDC check of both modes.
  Each own check's broken case failed as it must.
- ``signoff run --release``: ``SIGNOFF PASS ldc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; the record check compared 38 figures with ``runs/signoff.csv`` and passed; exit 0, 44 min 7 s (``signoff_release_1.1.txt``).

Stages
------

From ``build/ldc/logs/STAGE.time`` (``/usr/bin/time -v``); views, sign-off
run and own scripts from the files' times and the make log.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak resident (GB)
   * - synthesis
     - 1.5
     - 0.6
   * - floorplan, power grid, grid checks (VDD and VSS)
     - 0.4, 0.2, 0.9 and 0.9
     - 1.2, 0.9, 2.1 and 2.1
   * - global placement, scan, detailed placement
     - 4.0, 0.2 and 1.8
     - 1.4, 0.7 and 1.5
   * - clock tree
     - 8.7
     - 3.1
   * - global route and repair
     - 30.7
     - 5.0
   * - detailed routing, router's own schedule (0 violations after pass 5)
     - 56.0 (54.2 in the router)
     - 33.9 (33,936,712 kB; the router's own peak 33,141 MB)
   * - ECO stage: skew trim, 2 repair rounds, 3 router runs over the whole die
     - 63.1
     - 33.4 (33,358,640 kB)
   * - final, GDS
     - 3.5 and 0.3
     - 4.3 and 0.9
   * - views and layout picture
     - 6.4
     - not sampled apart
   * - sign-off run (``--record -j 14``)
     - 40.6
     - not sampled apart
   * - own scripts (``make -k xstate scan-shift-final measure``)
     - 21.8
     -
   * - whole run
     - 241.2
     - host memory in use at most 33.9 GB (05:57:01, route pass 1), no swap

Against the build of 32ac3a2 (``build_32ac3a2.rst``), which took the stages
before detailed routing from the release 1.0 build: the route took 56.0
against 49.1 minutes and the ECO stage 63.1 against 34.1, since its round 1
left one endpoint under the hold margin with no cell to swap, added a hold
buffer, and so ran a third router run over the whole die (16.6 minutes for
2 nets, 1.1 of them in detailed routing).

Repeatability. The stages up to detailed placement wrote the same bytes
as the release 1.0 build (``1_synth.v``, ``4_2_scan.v`` and
``4_place.odb`` compared with ``md5sum``). The clock-tree stage did not:
its log differs from the release build's in one line, the half-perimeter
wire length after ``optimize_mirroring`` (1,078,676.2 against
1,078,676.3 um), and of its 141,153 instances two delay buffers of the
tree (``delaybuf_4_`` and ``delaybuf_6_``) stand in swapped orientations
(R0 and MY), all places and masters the same. From there on the
databases differ a little: the global route logs the same counts, the
first router pass left 47,568 violations against 47,481, and the figures
below differ from the build of 32ac3a2's by a few picoseconds. The
installed placer's mirroring did not repeat itself at 8 threads in this build; the
cause was not traced.

Router, pass by pass (violations after the pass, minutes, the router's
peak in MB):

.. list-table::
   :header-rows: 1

   * - pass
     - this build
     - build of 32ac3a2
   * - 0
     - 47,568; 17.3; 29,990
     - 47,481; 16.3; 29,813
   * - 1
     - 6,559; 15.8; 33,141
     - 6,560; 13.8; 32,290
   * - 2
     - 6,020; 13.6
     - 5,904; 11.6
   * - 3
     - 164; 6.2
     - 149; 4.9
   * - 4
     - 16; 1.0
     - 15; 0.7
   * - 5
     - 0; 0.2
     - 0; 0.2

ECO stage (``build/ldc/logs/5_3_eco.log``)::

  Clock skew trim, round 0: 3110 leaf gates, registers 422.2 to 501.2 ps at SS (spread 79.0), 241.3 to 294.0 ps at FF (spread 52.7)
  Clock skew trim, round 1: 3110 leaf gates, registers 428.8 to 498.3 ps at SS (spread 69.4), 244.3 to 294.0 ps at FF (spread 49.7)
  Clock skew trim: 3 leaf gates swapped
  ECO round 0: 7 setup, 4 hold and 5 slew or capacitance misses, 177 endpoints under the hold margin
  ECO round 1, router run 1: no access point on g_lane\[0\].u_lane.coord_main_u\[9\]$_DFF_P_/SE; its net is routed anew
  ECO round 1: 0 setup, 0 hold and 0 slew or capacitance misses, 16 endpoints under the hold margin
  ECO round 2: 0 setup, 0 hold and 0 slew or capacitance misses, 1 endpoints under the hold margin
  ECO stage after 2 rounds: 0 setup, 0 hold, 0 slew or capacitance misses and 0 routing violations; 1 endpoints under the hold margin (not a failure)

Round 0 made 196 swaps for hold and 7 for setup, buffered one net over its
slew limit and added 3 hold buffers (4 new cells, 8 nets routed again);
round 1 made 15 swaps for hold and one hold buffer (2 nets routed again).
The endpoint left under the margin is the worst hold path below, a scan
shift path between neighbours under the two delay chains of the
always-on registers: +4.6 ps at FF, met. Hold cells: 2,498 at the tree
stage (298 shift-path and 1,005 functional hold misses before its repair),
3,232 after global routing, 3,236 in all.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - build of 32ac3a2
   * - setup, worst, func
     - +2.9 ps at SS (``g_decoder[0].u_decoder.in_err`` to the mesh SRAM's
       ``wd_in[18]``), +145.6 ps at TT, +213.9 ps at FF; shift mode at
       least +4.29 ns
     - +2.0, +145.9, +214.2 ps
   * - hold, worst, both modes
     - +4.6 ps at FF (``u_config.request_frame[4]`` to its scan neighbour
       ``u_config.take[1]``), +9.0 ps at TT, +12.3 ps at SS
     - +5.0, +9.2, +12.5 ps
   * - worst data slew, load
     - 309.9 ps at FF, 16.8 fF (limits 320 ps, 23.0 fF)
     - 309.9 ps, 17.1 fF
   * - port registers' clock spread, clock-pin slew
     - 26.6, 19.1, 16.7 ps at SS, TT, FF; 50.0 ps at TT
     - 26.9, 19.3, 16.5 ps; 50.0 ps
   * - main tree spread, mean insertion (``make clock-tree``)
     - 69.4 ps at SS, 49.5 ps at FF; 465.2 ps at SS
     - 72.1, 49.5; 464.5 ps
   * - static drop VDD, VSS
     - 0.90%, 0.88%
     - 0.90%, 0.88%
   * - wire, power on the workload at TT
     - 1,325,968 um; 108.9 mW
     - 1,326,000 um; 108.9 mW
   * - standby ratio, SLVT share, starting utilization
     - 2.11%, 1.6%, 51.5%
     - 2.11%, 1.6%, 51.5%
   * - standard cells on the final block (decap, filler and taps aside)
     - 136,092
     - 136,091

Records of this build: ``signoff_875428d.txt`` (the sign-off lines and the
own scripts' summary), ``worst_paths_875428d.txt`` (the worst setup path at
SS and hold path at FF from sign-off's timing reports),
``power_report_875428d.txt``, ``views_readback_875428d.txt``, and the
layout picture ``ldc_route_875428d.png``.
