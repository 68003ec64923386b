Router memory and the router's gcells
=====================================

Three runs of detailed routing on the global-route database of the release
build (commit 1870a3a, ``release_1.0.rst``), 14 threads each, differing
only in the gcell grid that the detailed router reads: the global router's
own (0.57 um, 511 lines an axis), each gcell split in two (0.285 um, 1,021
lines), and two gcells a side merged (1.14 um, 256 lines). The split and
merged runs were probes with the grid rewritten ahead of
``detailed_route``, as ``flow/router_grid.tcl`` now does for the merge.
Figures are the router's own lines (``Completing N% ... memory``, the
``DRT-0267`` peak after a pass), in MB.

.. list-table::
   :header-rows: 1

   * - progress of pass 0
     - global router's gcells (release build)
     - gcells split in two
     - two gcells a side merged
   * - before the pass
     - 4,643
     - 4,050
     - 4,629
   * - 10%
     - 15,134 (0:48)
     - 20,606 (1:32)
     - 12,059 (0:52)
   * - 20%
     - 34,145 (2:41)
     - stopped at about 36 GB in use
     - 20,320 (2:43)
   * - 50%
     - 38,119
     -
     - 24,638
   * - 70%
     - 42,567
     -
     - 25,886
   * - 90%
     - 43,770 (12:40)
     -
     - 28,951 (15:47)
   * - end of the pass: violations, time, peak
     - 42,798; 14:42; 47,059
     -
     - 47,481; 17:56; 30,052
   * - 10% and 20% of pass 1
     - 46,718 and 45,999
     -
     - 30,520 and 29,576 (stopped; the route stage of 32ac3a2 ran on)

The cause. The router cuts the die into workers of 7 gcells a side, ranks
them in a checkerboard of four colours, and routes each colour in batches
of up to 1,024 workers (OpenROAD's default batch size, which no option of
``detailed_route`` sets). Each finished worker keeps its checking data
until its batch is written back, so the memory follows the batch, not the
thread count (4, 10, 12 and 14 threads held alike, ``route_memory_1.0.rst``
and ``route_caecd00.rst``). On the global router's gcells a colour holds
about 1,370 workers of 4 um, so a batch is 1,024 of them, and the memory
rose by about 29 MB for each finished worker of the first batch. With the
gcells split the workers are 2 um and still 1,024 to a batch, and the
memory rose faster (20.6 GB at 10%): a worker's share is mostly fixed, not
its area. With two gcells a side merged, a colour holds about 340 workers
of 8 um, the batch is the whole colour, and the first pass peaked at
30.1 GB.

What the merge costs, on this probe: pass 0 took 18 minutes against 15,
and ended with 47,481 violations against 42,798. The router still sees the
global route's guides on whole gcells of its own, since each guide covers
whole global gcells. The whole route on the merged grid is the route stage
of the build of commit 32ac3a2 (``build_32ac3a2.rst``), on a host with no
swap: 0 violations after pass 5 in 49.1 minutes (the release build: after
pass 6 in 45.9), 33.1 GB resident at its peak, and the ECO stage's router
run 32.5 GB. (That build's pass 0 took 16.3 minutes; the probe above
shared the machine with a 7 GB timing session for part of its pass.)
