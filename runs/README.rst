Runs
====

Each row is a run that reached a stage and decided something. Setup
figures are at the slow corner (SS, 0.63 V, 100 C) and hold figures at the
fast one (FF), with the functional constraints and 5% derates; placement
rows have ideal clocks, later rows the built tree with estimated wires.
Bench figures come from Verilator on the RTL. Flow runs use 8 threads from
the clock tree on.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - standard-cell area (um2)
   * - synthesis at SAMPLE_DEPTH 32
     - 1957535 with the depth set to 32
     - synthesis
     -
     -
     -
     -
     -
     - 116,984 (with 10 macros)
     -
   * - synthesis at SAMPLE_DEPTH 28
     - 4dead31 and later
     - synthesis
     -
     -
     -
     -
     -
     - 116,617 (with 10 macros)
     - 18,424
   * - placement, scan_en timed at 1.2 GHz
     - working tree before de73511
     - placement
     - -806 after repair
     - -6,807,961
     - not run
     - not run
     - not run
     -
     -
   * - placement, scan-enable tree, scan_en held at 0
     - de73511
     - detailed placement
     - +6.0
     - 0
     - not run
     - not run
     - not run
     - 125,337 (taps and macros aside)
     - 22,225
   * - bench, workload with unthrottled prefetch
     - 1526d49
     - RTL simulation
     -
     -
     -
     -
     -
     - underflow 447 cycles
     -
   * - bench, prefetch limited to three tiles in flight
     - 59512cf
     - RTL simulation
     -
     -
     -
     -
     -
     - underflow 0 cycles
     -

   * - clock tree, trial before stitching, enable computed behind the reset tree
     - working tree before 474edcd
     - clock tree, before repair
     - -242.9 (root gate enable)
     -
     - -148.2 at FF (SRAM inputs)
     -
     -
     - 134,137
     -
   * - clock tree, stitched, 10 ps hold margin
     - 6fc8357
     - clock tree, stopped in hold repair (RSZ-0060)
     - -168.3 (a scan input, timed against core_clk)
     -
     - 23,170 endpoints failing
     -
     -
     -
     -
   * - clock tree, 5 ps hold margin, 40% buffer allowance
     - f0aa8e2
     - clock tree
     - -62.4 (frame_number), -162.7 on a scan input
     - -380.8
     - -104.8, 5,973 endpoints failing after 19,549 hold buffers
     -
     -
     - 153,847 before hold repair
     -
   * - global route, delay cells at the failing hold pins first
     - 9e5b5f3
     - global route and repair
     - -21.7 after repair and incremental routing
     - -42.6
     - +0.55 after 16,244 delay cells and 1,367 hold buffers
     - 0 (23% of the routing resources used)
     -
     -
     -
   * - global route, rebuilt from an empty build folder on another host
     - 7a33794 (stage inputs as in 9e5b5f3)
     - global route and repair
     - -1.31 after repair and incremental routing
     - -2.89
     - +0.33 after 16,245 delay cells and 1,399 hold buffers
     - 0 (23% of the routing resources used)
     -
     - 171,627 (7,216 taps and 10 macros aside)
     - 50,290 (61% of the core)
   * - global route, ring_clk chains on ports 38 and 39, chain ends off crossing sources
     - 19df3e8
     - global route and repair
     - -34.7 after repair and incremental routing (-111.4 before setup repair, lane 0's fill_bottom_held)
     - -88.4
     - +4.72 after 16,256 delay cells and 1,360 hold buffers
     - 0 (23% of the routing resources used)
     -
     - 171,721 (7,216 taps and 10 macros aside)
     - 50,300 (61% of the core)
   * - detailed routing of that global route, 12 threads
     - 19df3e8
     - detailed routing, first pass, then stopped
     -
     -
     -
     -
     - 60,764 after the first pass (66 minutes, 47.8 GB at its peak)
     -
     -
   * - global route, one free site beside every cell
     - 13f78cc
     - global route and repair
     - -26.0 after repair and incremental routing (-240.8 before setup repair, u_walker's tag state)
     - -215.4
     - -9.14 after 15,509 delay cells and 1,443 hold buffers
     - 0 (23% of the routing resources used)
     -
     - 172,491 (7,216 taps and 10 macros aside)
     - 50,260 (61% of the core)
   * - detailed routing of that global route, 12 threads, CI beside it
     - 13f78cc
     - detailed routing, stopped at 80% of the first pass
     -
     -
     -
     -
     - 30,727 at 80% of the first pass (37,787 without padding), 45.5 GB at most
     -
     -
   * - detailed routing of the padded global route, 12 threads, passes bounded at 8 (``ROUTE_END_ITER``)
     - 00d4a0d (stage inputs up to global route as in 13f78cc)
     - detailed routing, sixth pass (pass 5) at 80% with 14 violations when the machine was replaced; the run ended without a database
     -
     -
     -
     -
     - 55,176 after pass 0 (66 min), 9,187 after pass 1 (94 min), 6,711 after pass 2 (71 min), 508 after pass 3 (57 min), 73 after pass 4 (19 min); 47.8 GB at its peak, with up to 10 GB in swap
     -
     -
   * - global route, rebuilt from an empty build folder on a new host
     - a2fbed2 (stage inputs up to global route as in 13f78cc)
     - global route and repair
     - -23.86 after repair and incremental routing (-240.5 before setup repair, u_walker's tag state)
     - -240.4
     - -6.09 after 15,509 delay cells and 1,452 hold buffers (16,060 endpoints failing after the tree, 13,379 hold buffers there)
     - 0 (22.85% of the routing resources used)
     -
     -
     - 50,260 (61% of the core)
   * - detailed routing of that global route, 12 threads, ``ROUTE_END_ITER`` 1
     - a2fbed2 (stage inputs up to global route as in 13f78cc)
     - detailed routing, pass 0 completed, then stopped in pass 1
     -
     -
     -
     -
     - 55,499 after pass 0 (136 min, 47.8 GB at its peak, up to 4 GB in swap; 13,401 end-of-line keep-outs, 8,143 rechecks and 3,942 shorts on M2), no database written
     - 479,440 components (with filler and decap)
     -
   * - detailed routing pass 0 (``ROUTE_END_ITER`` 0, 12 threads), final, GDS and views, whole sign-off run with ``--record`` (8 cores), own checks
     - a46aef3 (stage inputs up to global route as in 13f78cc); sign-off run with the pending rows of dc22944
     - routed after pass 0, extracted, signed-off figures in ``runs/signoff.csv`` (``runs/signoff_dc22944.txt``, ``runs/route_pass0_a46aef3.txt``, ``runs/measure_final_dc22944.txt``)
     - -18.6 at SS, extracted (22 endpoints; the flow's own extraction -18.62)
     - -167.7
     - -19.9 in both modes, 72 endpoints at FF
     - none at global route (22.85%)
     - 55,499 router violations after pass 0 (121 min, 47.8 GB peak with swap); sign-off: 33,282 rule violations and 5,563 shorts, no open; deck 1,051 markers in 15 rules on 180 of 900 windows; LVS 2,675 shorts
     - 172,491 placed (taps, filler and macros aside); 116,781 at synthesis
     - 26,301 (utilization 60.9% with the macros)
   * - clock tree, chains ordered by clock gate level (stitch not committed), 2 threads beside the router
     - 00d4a0d with flow/scan_stitch.tcl changed
     - clock tree, stopped in hold repair
     - -268.1 before repair
     -
     - 15,379 endpoints failing before repair (16,060 in the build of 13f78cc)
     -
     -
     -
     -
   * - clock tree by structure, first stage run, from an empty build folder (``runs/clock_tree.rst``)
     - working tree of caecd00 before the enable nets were buffered
     - clock tree, stopped in setup repair
     - -2,837.8 before repair (root gate's enable on one INVx1 over 283 gate copies)
     -
     - 394 shift and 2,028 functional endpoints failing before repair, down to -63.8 ps
     -
     -
     -
     -
   * - clock tree by structure, enable nets buffered, SRAMs clocked two cells above the register behind the first address bit
     - working tree of caecd00
     - clock tree with repair
     - +1.37 after repair
     -
     - 404 shift and 2,597 functional failing before repair, down to -81.7 ps at SRAM write data; 7,341 hold buffers
     -
     -
     -
     -
   * - trial of the same with the SRAM clock buffer at the tree node, 6 threads
     - working tree of caecd00
     - clock tree, stopped after the count of hold misses
     -
     -
     - 393 shift and 2,684 functional before repair, down to -137.1 ps (not adopted)
     -
     -
     -
     -
   * - clock tree by structure as committed, SRAMs clocked from the nearest leaf buffer's input
     - caecd00
     - clock tree with repair (16.9 min, 3.1 GB)
     - +0.81 after repair
     - 0
     - +2.16; 362 shift and 1,688 functional failing before repair; 3,260 hold buffers. Main registers spread 68.9 ps at SS and 46.0 at FF, mean insertion 462.6 ps at SS
     -
     -
     -
     -
   * - global route of that tree, hold at pins with the platform's clock wire estimate
     - working tree of caecd00 before the M5 clock estimate at global route
     - global route, stopped after the first repair
     - -90.6 before repair
     -
     - 2,852 endpoints below the 5 ps margin at the pins, 5,538 delay cells (not adopted)
     -
     -
     -
     -
   * - global route of that tree, clock wires on M5 (``runs/density_grt_caecd00.txt``)
     - caecd00
     - global route and repair (18.0 min, 4.5 GB)
     - +0.41 after repair (-28.3 before)
     - 0
     - +4.74; 3,764 hold cells in all (73 delay cells at pins, 431 hold buffers after global routing)
     - 0 (21.8% of the routing resources used)
     -
     - 134,285 (7,216 taps and 10 macros aside)
     - 47,561 (58% with the macros); densest 10 um bin 69.4%
   * - detailed routing of that global route, 10 threads, own schedule, decap and filler before routing (``runs/route_caecd00.rst``)
     - caecd00
     - detailed routing, stopped at 70% of the first pass with 2.7 GB left on the machine (no swap)
     -
     -
     -
     -
     - 21,560 at 70% of the first pass (32 min), 45.8 GB resident at most
     -
     -
   * - the same with two malloc arenas
     - caecd00 with ``MALLOC_ARENA_MAX=2``
     - detailed routing, stopped at 10% of the first pass
     -
     -
     -
     -
     - 15.6 GB at 10%, reached after 7:14 against 2:51
     -
     -
   * - the same with decap and filler after routing
     - bbc981d
     - detailed routing, stopped short of 20% of the first pass
     -
     -
     -
     -
     - 14.2 GB at 10% (4.5 GB before the pass against 5.9), 33.6 GB at 9 minutes
     -
     -
   * - the same again, alone on the machine, 32 GB of swap added and not used (``runs/route_caecd00.rst``)
     - bbc981d
     - detailed routing, stopped early in the third pass (pass 2) when the session had to end; no database
     -
     -
     -
     -
     - 42,776 after pass 0 (51.7 min), 5,742 after pass 1 (54.3 min); 47.3 GB resident at most
     -
     -
   * - the same on 14 threads, to the router's end (``runs/route_5fe2fac.rst``)
     - 5fe2fac
     - detailed routing, all 64 passes (61 to 64 skipped), database written
     -
     -
     -
     -
     - 42,776, 5,742, 3,618, 112 and 4 after passes 0 to 4 (35.6, 41.8, 21.6, 10.5 and 1.2 min), the same 4 through pass 60; 131.7 min in all, 48.5 GB resident at most, no swap; the 4 are M4 spacing between each upper bank's lowest pin and the abutted bank below
     - 136,258 nets, 272,273 decap and filler cells
     -
   * - ECO stage on that database, first try
     - aca3218
     - ECO round 1 stopped in the router's first pass (DRT-1231, a pin without an access point on a scan-enable net that the round did not touch)
     - +3.82 before repair (extracted)
     - 0
     - -15.37 ps before repair, 8 endpoints below 0; 185 hold buffers added (3,949 hold cells in all)
     -
     - 129 pins over 320 ps of slew at SS before repair; repair_design buffered 6 nets with 7 buffers
     -
     -
   * - ECO stage again, the stopped net's wires taken out (``runs/eco_fc7234f.rst``)
     - fc7234f
     - ECO round 1, router run 2: pass 0 over the whole die (27.4 min), stopped at 30% of pass 1 to leave time for the sign-off timing checks; no ECO database
     - as above
     -
     - as above
     -
     - 655 after pass 0, 536 at 30% of pass 1; 48.7 GB resident
     -
     -
   * - sign-off's slack, clocks, electrical and parasitics checks on a final database written outside the flow from the route stage's database (``runs/signoff_route_5fe2fac.txt``)
     - 5fe2fac
     - detailed routing (4 violations), no ECO round
     - +3.8 at SS (TT +149, FF +218), both modes
     - 0
     - -12.8 ps at FF on 7 endpoints (SS -14.6 on 3, TT -11.1 on 2), both modes
     -
     - slew: 112 pins over 320 ps at SS, 75 at TT, 99 at FF; parasitics pass; clocks: every clock item passes (16 of 16), the check failing only on its now empty pending row
     -
     -
   * - build of 67e2bdc from the floorplan on (banks 96 nm apart; margins and scan-input delay cells at global route), route to convergence (``runs/route_67e2bdc.rst``)
     - 67e2bdc
     - detailed routing, stopped by the router at 0 violations after pass 6
     - +5.2 after repair at global route (estimates)
     - 0
     - +2.6 ps at global route; 3,184 hold cells (2,498 at the tree, 112 at failing pins, 536 and 38 after global routing)
     - none at global route (24.1% of resources)
     - 30,568, 5,224, 3,589, 91 and 3 after passes 0 to 4 (37.8, 39.2, 20.1, 9.9 and 0.9 min), then 1 and 0; 112.7 min in all, 48.9 GB resident at most, up to 1.3 GB of swap
     - 271,991 decap and filler cells
     - densest 10 um bin 71.5% at global route
   * - ECO stage on that route, first round (stopped before its router run)
     - b4fcef2 (the stage of 97f33b1 before it)
     - ECO round 0 counted and repaired; stopped before the router to leave the machine to sign-off's checks of the route
     - -4.91 before repair, met after one Vt swap (extracted)
     - -4.91 before repair
     - -3.84 ps, 3 endpoints before repair; met after three Vt swaps
     -
     - 35 pins over 320 ps of slew at SS: 17 on one tie cell's net (to 431 ps), 14 on the scan-enable pins of walker tag registers, 3 on the ring reset synchronizer, 1 other; repair_design buffered 2 nets, and hold repair at its 5 ps margin added 165 hold buffers though no hold miss was left (fixed in b4fcef2)
     -
     -
   * - sign-off's checks in four ``--only`` groups on a final database written outside the flow from that route (``runs/signoff_route_67e2bdc.txt``)
     - 67e2bdc
     - detailed routing (0 violations), no ECO round
     - -4.9 at SS on 1 endpoint, met at TT and FF, both modes
     - -4.9
     - -3.8 ps at FF on 3 endpoints (bank write-data inputs), met at SS and TT
     -
     - routing, drc and lvs pass (failing only on their pending rows, removed since); slew: 32 pins over 320 ps at SS, 17 at TT, 20 at FF; clocks 16 of 16; own clock-tree measurement: main tree 87.4 ps at SS, 62.3 ps at FF (``clock_tree_route_67e2bdc.txt``); scan shift passes on all 40 chains of the final netlist, SLVT 1.6%, standby ratio 2.11% (``measure_route_67e2bdc.txt``)
     -
     -
   * - build of 190d79c (slew margin 30% at global route) on the earlier host: global route and route to convergence
     - 190d79c
     - detailed routing, stopped by the router at 0 violations after pass 6
     - +3.99 after repair at global route (estimates)
     - 0
     - +2.62 ps at global route; 3,232 hold cells
     - none at global route (24.0% of resources)
     - 42,798, 6,199, 4,354, 116 and 1 after passes 0 to 4, then 1 and 0; 138.5 min, 48.9 GB resident at most, up to 1.5 GB of swap
     -
     - densest 10 um bin 73.3% at global route (``density_grt_190d79c.txt``)
   * - ECO stage on that route, with the clock skew trim (commit 2c24ed2)
     - 2c24ed2
     - ECO stage failed after 2 rounds with 7 slew misses
     - met after Vt swaps (extracted)
     - 0
     - met after Vt swaps
     -
     - skew trim 81.5 to 71.8 ps at SS (3 swaps); 7 pins over 320 ps in every round, which repair_design left (logs not kept); 0 routing violations
     -
     -
   * - build of f7fd743 from an empty folder on the current host (synthesis to route at c855abb, same stage inputs; ``build_f7fd743.rst``)
     - f7fd743
     - ECO stage passed: 0 setup, 0 hold, 0 slew or capacitance misses, 0 routing violations
     - +6.59 after the ECO stage (extracted)
     - 0
     - +0.36 ps after the ECO stage; 3,232 hold cells
     - none at global route
     - the same counts as 190d79c's in 57.4 min; ECO stage 46.6 min (one router run of 26.3 min over the whole die: 128, 70, 70, 0); 48.9 GB resident at most in both
     - 136,089 standard cells
     -
   * - ``make signoff`` on that build (``signoff_f7fd743.txt``, ``measure_f7fd743.txt``)
     - f7fd743
     - SIGNOFF PASS ldc, 28 checks passed, pending list empty
     - +6.6 at SS (TT +145.7, FF +208.2), func; shift at least +4.29 ns
     - 0
     - +0.36 ps at FF, +8.3 at SS, +5.9 at TT, both modes
     -
     - slew and capacitance: 0 pins over; clock-pin slew 54.6 ps at TT; port registers within 29.0 ps at SS; IR 0.91% VDD, 0.88% VSS; own scripts pass: scan shift on all 40 chains, four-state reset, standby 2.11%, SLVT 1.6%, utilization 51.5%, main tree 71.1 ps at SS and 50.9 at FF; sign-off run and own scripts 57.1 min
     - 136,089 standard cells
     - 24,173.7
   * - release 1.0: one ``make signoff`` on a clean checkout, from an empty build folder (``release_1.0.rst``)
     - 1870a3a (tag ``v1.0``)
     - SIGNOFF PASS ldc, 28 checks passed, pending list empty; own scripts pass
     - the same figures as the build of f7fd743 (``signoff.csv`` rewritten with the same bytes)
     - 0
     - the same
     - none at global route
     - every logged count the same as f7fd743's; 3 h 17 min 39 s in all (route 45.9 min, ECO 37.1); 48.9 GB resident at most, swap in use up to 892 MB
     - 136,089 standard cells
     - 24,173.7
   * - ``signoff run --release`` on that build (``signoff_release_1.0.txt``)
     - 1870a3a
     - SIGNOFF PASS ldc, 29 checks passed, the record check (38 figures within 2% of ``signoff.csv``) included; 41.1 min
     -
     -
     -
     -
     -
     -
     -
   * - router gcells probe on the release's global route: split in two, and two a side merged, 14 threads (``route_memory_gcells.rst``)
     - 1870a3a's global route
     - route, pass 0 (split: stopped before 20%; merged: 47,481 violations, then stopped in pass 1)
     -
     -
     -
     -
     - first pass 20.6 GB at 10% split; 20.3 GB at 20% and 30.1 GB peak merged, against 34.1 GB and 47.1 GB on the stock gcells
     -
     -
   * - ECO repair to the hold margin, probe on the release's last ECO round (``eco_hold_margin_1.0.rst``)
     - 32ac3a2's ``flow/eco_repair.tcl`` on 1870a3a's build
     - one ECO round's repair, database not routed
     -
     -
     - 235 endpoints under 5 ps; 248 Vt swaps and 4 hold buffers
     -
     -
     -
     -
   * - ``make signoff`` from detailed routing on, the earlier stages kept from the release build, no swap on the host (``build_32ac3a2.rst``, ``signoff_32ac3a2.txt``)
     - 32ac3a2
     - SIGNOFF PASS ldc, 28 checks passed, pending list empty; own scripts pass
     - +2.0 at SS (TT +145.9, FF +214.2), func; shift at least +4.29 ns
     - 0
     - +5.0 ps at FF, +12.5 at SS, +9.2 at TT, both modes; no endpoint under 5 ps; 3,235 hold cells
     - none at global route
     - router 47,481, 6,560, 5,904, 149, 15, 0 in 49.1 min at 33.1 GB; ECO 34.1 min at 32.5 GB (171 endpoints under the margin, 208 Vt swaps and 3 hold buffers); host memory in use at most 32.8 GB, no swap; 2 h 40 min in all
     - 136,091 standard cells
     - 24,173.9
   * - worst-slack line after Vt swaps, ECO round 1 of that build again, 4 threads (``worst_slack_after_swap.rst``)
     - 32ac3a2's build
     - one ECO round's swaps, database not written
     - -5242.79 printed after the swaps, a required time not yet computed; +2.01 after any path search
     -
     -
     -
     -
     -
     -
   * - setup margin by Vt swaps, probe on that build's final database, 4 threads (``setup_margin_swaps.rst``)
     - 32ac3a2's build
     - swaps in one session, database not written
     - +2.01 before, +10.37 after 2 swaps to a 10 ps target
     -
     - 0 endpoints under 5 ps before and after
     -
     -
     -
     -
   * - release 1.1: ``make signoff`` on a clean clone from an empty build folder, no swap on the host (``release_1.1.rst``, ``signoff_875428d.txt``)
     - 875428d
     - SIGNOFF PASS ldc, 28 checks passed, pending list empty; own scripts pass
     - +2.9 at SS (TT +145.6, FF +213.9), func; shift at least +4.29 ns
     - 0
     - +4.6 ps at FF, +12.3 at SS, +9.0 at TT, both modes; one endpoint under 5 ps; 3,236 hold cells
     - none at global route
     - router 47,568, 6,559, 6,020, 164, 16, 0 in 56.0 min at 33.9 GB; ECO 63.1 min at 33.4 GB (177 endpoints under the margin, 211 Vt swaps and 4 hold buffers, three router runs); host memory in use at most 33.9 GB, no swap; 4 h 1 min in all
     - 136,092 standard cells
     - 24,173.9
   * - ``signoff run --release`` on that build, clean clone of 0ce5704 (``signoff_release_1.1.txt``)
     - 0ce5704
     - SIGNOFF PASS ldc, 29 checks passed, the record check (38 figures of ``signoff.csv``) included; 44.1 min
     -
     -
     -
     -
     -
     -
     -
   * - layout of the mended RTL: ``make final views image-route`` on a clean clone from an empty build folder, then ``signoff run --record`` and the own scripts with the checkout at 8164db2 (``build_eeee31e.rst``, ``signoff_eeee31e.txt``)
     - eeee31e
     - SIGNOFF PASS ldc, 28 checks passed; own scripts: clock skew (84.9 ps at SS) and starting utilization (52.2%) fail, the rest pass
     - +1.3 at SS (TT +147.1, FF +202.3), func; shift at least +4.29 ns
     - 0
     - +0.2 ps at FF, +17.2 at SS, +11.0 at TT, both modes; 8,006 hold cells
     - none at global route; densest bin 80.9%
     - router 50,310, 6,653, 5,808, 163, 4, 4, 0 in 47.5 min at 32.6 GB; ECO 50.4 min at 32.2 GB (326 endpoints under the margin, 878 Vt swaps and 154 hold cells, three router runs); layout 2 h 39 min
     - 142,874 standard cells
     - 25,135.9
   * - whole ``make signoff`` on a clean clone, build folder empty at e503a22; ECO stage on from 3385108 (``build_3385108.rst``, ``signoff_3385108.txt``)
     - 3385108
     - SIGNOFF FAIL ldc, 27 passed, clocks failed (clock-pin slew 102.6 ps at TT on 6 pins); every own script passes (skew 78.3 ps, utilization 51.96%)
     - +1.2 at SS (TT +150.4, FF +211.7), func
     - 0
     - +5.0 ps at FF, +16.0 at SS, +9.5 at TT; 8,808 hold cells
     - none at global route; densest bin 82.1%
     - router 51,326, 6,877, 5,684, 151, 11, 0 in 51.7 min at 33.8 GB; ECO 59.6 min (five router runs in round 1, four stopped on DRT-1231)
     - 117,440 at synthesis
     - 25,162.3
   * - whole ``make signoff`` on a clone of 7ec7c7b whose build folder was a copy of that of 3385108: route kept, ECO stage (with the leaf-gate split) and everything after it run anew (``build_7ec7c7b.rst``, ``signoff_7ec7c7b.txt``, ``power_report_7ec7c7b.txt``)
     - 7ec7c7b
     - SIGNOFF PASS ldc, 28 passed; every own script passes (skew 76.2 ps, utilization 51.96%); clock-pin slew 46.9 ps at TT
     - +1.2 at SS (TT +150.3, FF +211.3), func
     - 0
     - +5.0 ps at FF, +16.0 at SS, +9.5 at TT; 8,818 hold cells
     - the global route of 3385108; densest bin 82.1%
     - ECO 64.8 min at 33.4 GB (8 leaf gates split, five router runs for the split, four stopped on DRT-1231; one in round 1)
     - 117,440 at synthesis
     - 25,164.7
   * - whole ``make signoff`` on a clone of 090c029 (CTRL taken only once the ring side's view of a core reset has ended) from an empty build folder (``build_090c029.rst``, ``signoff_090c029.txt``, ``power_report_090c029.txt``)
     - 090c029
     - SIGNOFF PASS ldc, 28 passed; every own script passes (skew 71.1 ps, utilization 51.95%); clock-pin slew 41.7 ps at TT
     - +2.6 at SS (TT +160.6, FF +231.7), func
     - 0
     - +3.2 ps at FF, +16.6 at SS, +9.3 at TT; 7,323 hold cells
     - 0 at global route; densest bin 81.3%
     - router 49,171, 6,609, 5,773, 216, 30, 4, 4, 0 in 57.8 min at 32.3 GB; ECO 37.8 min at 31.9 GB (no leaf gate split, two router runs in round 1, one stopped on DRT-1231)
     - 117,455 at synthesis
     - 24,938
   * - every SRAM clocked two tree levels above the leaf buffer nearest its pin, from the placement of the build of 090c029 (``build_7decf8c.rst``)
     - 6d38854 with the first form of the change
     - global route; stopped early in detailed routing
     - -10.9 at SS at global route (-40.8 before repair, at a mesh SRAM's ``wd_in``)
     -
     - -6.3 ps at FF at global route; 2,189 hold cells at the tree stage
     - 0
     -
     - 117,455 at synthesis
     -
   * - whole ``make signoff`` from the clock tree on, the eight banks clocked two tree levels early and the mesh SRAMs as before, on the placement of the build of 090c029 (``build_7decf8c.rst``, ``signoff_7decf8c.txt``, ``power_report_7decf8c.txt``)
     - 7decf8c
     - SIGNOFF PASS ldc, 28 passed; every own script passes (skew 70.2 ps, utilization 51.95%); clock-pin slew 44.3 ps at TT
     - +2.2 at SS (TT +150.5, FF +211.9), func
     - 0
     - +5.0 ps at FF, +15.7 at SS, +9.1 at TT; 2,964 hold cells
     - 0 at global route; densest bin 71.2%
     - router 48,556, 6,941, 5,772, 186, 32, 1, 1, 0 in 54.0 min at 32.3 GB; ECO 50.8 min at 31.7 GB (two leaf gates split, no router run stopped on DRT-1231)
     - 117,455 at synthesis
     - 24,627

Where the router's markers lie: ``runs/route_padded.txt`` holds the padded
build's first three passes and, from ``flow/drc_map.py``, the markers per
20 um bin after passes 1 to 4. They lie in the logic between the SRAM
columns (x from 90 to 200 um) and along the south edge; the channels
beside the SRAMs hold few. The same bins lead after both passes, and the
worst grew: x 180 to 200 um, y 80 to 100 um (beside the pin edge of a lane-1
bank) held 428 markers after pass 1 and 508 after pass 2; x 120 to 140 um,
y 160 to 180 um held 452 and 378. After pass 3 the same two bins held 133 and
86 of the 508 markers left, and after pass 4 22 and 28 of the 73. In those bins the markers are M2 and M3
spacing and end-of-line keep-outs around the supply rails and around a few
nets each: repair buffers' outputs (``net14060``, ``net13829``), clock-gate
leaf nets (``clknet_0_*``) and the walker's tag broadcast
(``u_walker.u_tags.g_layer[0].slot_alloc[6]``). Passes 1 and 2 took longer
than the first (94 and 71 minutes against 66). In each, the second tenth of
the router's progress took 18 and 15 minutes, and some tenths 2 to 5, so a
few regions set the time; which bins that tenth covers was not determined.

Tree builder options (trial, not adopted): on the placed database of the
build of commit a2fbed2 (stage inputs as in 13f78cc), the tree alone was built with
the stage's settings and with one option added each time, and the clock
arrivals measured with ``tests/physical/clock_tree.tcl`` (slow corner,
estimated wires). The trial script, a copy of ``flow/cts.tcl`` that takes
extra options and stops after the tree, is not committed.

.. list-table::
   :header-rows: 1

   * - option added
     - main-tree skew (ps)
     - gated spread (ps)
     - ungated spread (ps)
     - ungated mean minus gated mean (ps)
     - dummy loads
   * - none
     - 199.4
     - 105.9
     - 159.9
     - 55.6
     - 3,027
   * - ``-balance_levels`` (reported obsolete)
     - 199.4
     - 105.9
     - 159.9
     - 55.6
     - 3,027
   * - ``-delay_buffer_derate`` 0, 0.5 and 0.7
     - 199.4
     - 105.9
     - 159.9
     - 55.6
     - 3,027
   * - ``-dont_use_dummy_load``
     - 199.6
     - 114.1
     - 160.2
     - 55.1
     - 0

The builder splits the main tree into a tree for the 799 clock gates and
one for the 2,957 ungated registers, and balances the two by a chain of
eight BUFx12 delay buffers (about 24 ps each at SS) ahead of the ungated
registers' tree (213 delay buffers on core_clk in all); none of the options
changed that chain. The ungated registers therefore arrive late by about
two of those buffers on average, and their own tree spreads over 160 ps.
Dummy loads cost 3,027 cells and do not narrow the main tree's spread.
With two of the eight delay buffers taken out of that tree database by a
trial script (not committed), the main tree spread 159.9 ps at SS and
110.5 ps at FF (from 199.4 and 129.9), the ungated registers' mean came
within 9 ps of the gated ones' at SS and 13 ps at FF, and the ungated
registers' own tree (159.9 / 110.5 ps) became the whole of the spread;
with three taken out, the means matched at FF and the spread stayed the
same. A fix in the flow therefore needs both: a shorter delay chain and a
tighter tree for the ungated registers. In that tree (2,957 registers
under 429 leaf drivers, SS, estimated wires) the leaf drivers' inputs
already spread from 606 to 746 ps, and the last stage adds 34 to 92 ps:
registers in the north-east corner (x and y above 250 um, the third mesh
interpolator's position registers) arrive latest, and some registers hang
on a level-5 buffer without a leaf buffer (``act_tex_height[1]``, the
earliest at 650 ps), so the tree's depth is not the same to every register. The whole clock-tree
stage run with the same two buffers taken out right after the tree (trial
copy of ``flow/cts.tcl``, not committed; build of a2fbed2's placed database,
8 threads) did not help hold: 16,126 endpoints failed hold before repair
(16,060 without the change), the worst at -100.6 ps (-142.4), and repair
inserted 13,742 hold buffers (13,379); the worst setup slack before repair
stayed at -251.1 ps, on a clock gate's enable. Most hold misses are shift
paths (``cts_hold.rst``), which suggests that the tree's local spread
between neighbouring registers, rather than the ungated branch's mean,
sets them; that was not measured.

Chain order and hold: a stitch that ran each chain's flops by clock gate
level (ungated registers first, then those behind a leaf gate, so that the
one change of level runs from the later clock to the earlier one at FF) cut
the endpoints failing hold after the tree only from 16,060 to 15,379. That
run also placed globally at 2 threads rather than 8, so the two placements
differ. The five worst misses before repair are functional paths
(``u_axi_master.r_skid_data[*]/D``, -111.7 ps); how the 15,379 split
between shift and functional paths was not counted. The level order alone
does not remove the misses, so the stitch stays as it was; the spread of
the tree inside each level is the next thing to measure.

The padded build's folder after its global route: a measurement target run
with another thread count (``make clock-tree-cts NUM_CORES=2``) rebuilt its
place and clock-tree stages at 2 threads, since the measurement targets
depend on the stage files (global placement came out byte-identical at 2
and 8 threads). Rebuilt again at 8 threads, with the router and CI running
beside it, the clock-tree database did not match the one from which the
global route was made (its hash differs from the one in the global-route
stage's key). The routed database follows from the recorded global-route
database, but make now takes the global route as out of date. The clock
arrival figures in ``clock_tree_cts_pad.txt`` are from the 2-thread
rebuild.

RTL freeze: the RTL is frozen at commit 474edcd, the last change to
``rtl/`` (the registered root gate enable). The outline was fixed there at a
287.28 um core and a 291.6 um die.

Records: ``release_1.0.rst`` (release 1.0: one ``make signoff`` on a clean
checkout of commit 1870a3a from an empty build folder, stage times and
memory, counts), ``signoff_release_1.0.txt`` (its sign-off verdict lines and
the release bars), layout picture ``ldc_route_1.0.png``,
``route_memory_1.0.rst`` (the router's memory on the release's global route
at 4 threads and with a fixed allocator threshold);
``build_f7fd743.rst`` (the signed-off build from an empty folder:
stage times and memory, router passes, ECO rounds), ``signoff_f7fd743.txt``,
``measure_f7fd743.txt``, ``power_report_f7fd743.txt`` and
``views_readback_f7fd743.txt`` (its sign-off, own scripts, power report and
views' read-back; ``signoff_release_f7fd743.txt``, the release bars on the
same build; layout picture ``ldc_route_f7fd743.png``),
``cts_root_gate.rst`` (the root gate's enable and the SRAM
clocks), ``cts_hold.rst`` (hold repair after the tree),
``bench_workload_prefetch.rst`` (the underflow fix),
``place_scan_enable.rst`` (the scan-enable net) and ``views_readback.rst``
(the hand-off views in plain SDC and models without the ports' driver, read
back around a wrapper). The placed layout is
``ldc_place.png``, its summary ``place_summary.txt`` and its worst path
``place_worst_path.txt``. ``ldc_grt.png`` shows the database after global
routing and its repair (build of commit 9e5b5f3), ``ldc_grt_pad.png`` the
same stage with one free site beside every cell (build of commit 13f78cc), and
``grt_summary.txt`` holds lines from that stage's log. ``route_first_pass.txt``
holds the detailed router's progress and violation table from the first
pass on the build of 19df3e8, and the progress of the padded build's first
pass up to where it was stopped. At equal progress the padded build had 16
to 21% fewer violations (9,686 against 12,204 at 20%, 21,010 against 25,375
at 50%, 30,727 against 37,787 at 80%), which is less than the drop in bin
density would suggest. ``route_pass0_newhost.txt`` holds the progress and
violation table of pass 0 on the build of a2fbed2, rebuilt from an empty
build folder on a new host: 55,499 violations after 136 minutes, against
55,176 after 66 minutes for the same stage inputs on the earlier host; the
tenths from 60 to 70% and from 80 to 90% took 30 and 28 minutes, while the
router held 43 to 47 GB and the host swapped.
``signoff_grt_a2fbed2.txt`` holds the verdict lines of a whole sign-off run
(not recorded) on a final database, netlist and GDS written from that
build's global-route database, before any detailed routing: it shows which
checks pass without wires (gatesim on both netlists, equiv, structure,
crossings, size, placement, macros, the DRC deck's windows) and where the
rest stop.

The densest 10 um bins of cell area (standard cells only, padding not
counted), from ``flow/density.tcl`` (``make density``) on the global-route
databases:

.. list-table::
   :header-rows: 1

   * - build
     - densest bin
     - bins above 80%
     - bins above 70%
     - most pins in a bin
   * - 19df3e8, no padding
     - 96.3%
     - 40
     - 121
     - 3,950
   * - 13f78cc, one site each side
     - 85.7%
     - 10
     - 49
     - 3,323
   * - eeee31e, one site each side, lanes' fill slots
     - 80.9%
     - 1
     - 10
     - 3,020

In the densest bin without padding, half the area is the walker's tag flops
and a further fifth is clock buffers and clock gates added by the tree; hold
cells are under 7%. After placement, before the tree, the densest bin held
66% (58.5% with padding).
