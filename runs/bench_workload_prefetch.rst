Workload underflow from row prefetch
====================================

Run: testbench ``+test=workload`` on Verilator, RTL at commit 1526d49
(before) and 59512cf (after).

The first complete RTL passed every pixel check of the sustained workload
but missed the zero-underflow target:

.. code-block:: text

   FIGURE underflow_cycles 447
   FIGURE offset_underflow_cycles 1389

Logging each underflow cycle with its pixel number showed that all of them
fall on lines 5, 11 and 18, between pixels 1056 and 1170, and that they
bunch at multiples of eight pixels:

.. code-block:: text

   count  line  pixel
       9     5   1056
      42     5   1064
      27     5   1072
      24     5   1080
      18     5   1088

Lines 4, 10 and 17 are where the three quads change tile row together, and
pixels 1020 to 1133 are where all four layers overlap, so the lanes run at
exactly the display's rate there. A stall at every eighth pixel is a layer-0
tile that arrives late. On the line after a row change, the lane releases
the quads' old slot row, and the walker prefetched the next row of all
three quads at once: 72 tiles, 720 beats. Reads return in order on one ID,
so these prefetches sat ahead of layer 0's demand fetches, which then came
back several hundred cycles late.

The fix limits each narrow layer to three tiles in flight before it may
prefetch again. A row of 24 tiles then takes about 2,600 cycles, well
inside the six lines before the quads need it, and a demand fetch waits
behind at most nine prefetched tiles.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - underflow_cycles (target 0)
     - 447
     - 0
   * - offset_underflow_cycles (reported limit)
     - 1389
     - 951
   * - hit_cycles_per_kpixel (target at most 2000)
     - 2000
     - 2000

The other ten runs passed before and after. The misaligned case remains a
limit of the cache geometry, as the plan derives.
