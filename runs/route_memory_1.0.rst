Router memory on the release's global route
===========================================

Two runs of the route stage's script (``flow/detail_route.tcl``) on the
global-route database of the release build (commit 1870a3a,
``release_1.0.rst``), each stopped in the first pass once its memory trend
was clear, beside the router's own run in the release build. Figures are
the router's own memory lines (``Completing N% ... memory``), in MB.

.. list-table::
   :header-rows: 1

   * - progress of pass 0
     - release build: 14 threads
     - 14 threads, ``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=65536``
     - 4 threads
   * - before the pass
     - 4,643
     - 4,799
     - 4,127
   * - 10%
     - 15,134
     - 14,924
     - 13,026
   * - 20%
     - 34,145
     - 30,915
     - 32,572
   * - 30%
     - 34,320
     - 31,385
     - 32,593 (stopped)
   * - 50%
     - 38,119
     - 37,042
     -
   * - 70%
     - 42,567
     - 41,786 (stopped)
     -
   * - peak of the whole route
     - 47,786 (after pass 1)
     -
     -

The violation counts at every tenth were the same in all three (0, 7,769,
8,936 at 10 to 30%; 16,472 and 23,382 at 50 and 70%).

What they show: a fixed allocator threshold, under which every block of
64 KB or more is mapped on its own and given back when freed, saved 3 GB
at 20% of the pass and under 1 GB at 70%, and 4 threads held 5% less than
14 at 20%. The memory is data that the router holds while it sweeps the
die, not memory that the allocator keeps or that grows with the threads,
as the two-arena run on the build of caecd00 found too
(``route_caecd00.rst``). No setting of the installed router brings the peak
under the 40 GB aim, so the stage keeps its settings and the aim stays
open.
