Reset and hit-rate faults of the RTL of 474edcd
===============================================

Four faults of the RTL frozen at 474edcd were found by simulation at the
ports. Two are reset faults that leave the block running frames nobody
asked for, or hung. Two cost cycles on cache hits. The RTL was mended at
commits 67c8986 (resets), 34230cf to 5b01485 (mesh) and f9ab2cb to b0fa586
(fill), and the testbench gained runs that fail on 474edcd and pass on the
mended RTL (0498fe3 and later). This record gives the cause, the mend and
the runs of each. The layout of the mended RTL and its sign-off are in
``runs/build_eeee31e.rst``.

CTRL applied again after a core reset
-------------------------------------

The ring side held its CTRL request until it had seen the core's
acknowledge, about five ring cycles after the core took the value.
``core_rst_n`` cleared only the core side, so a reset that ended before the
ring side dropped its request left the core with a request and no
acknowledge, which it took for a new write. A CTRL write of one that the
core had already applied before the reset then started frames again after
it. The same cause hung the block when a ring reset had cleared the
committed sets just before, because the frame it started had a size of
zero (next fault).

The ring side now sees ``core_rst_n`` through a reset synchronizer of its
own (``u_core_reset_ring_sync``, asserted at once, released after two ring
edges). During a core reset it drops a raised request, which loses that
write, and holds a write made during the reset until the reset has ended.
The interface specification states which writes are lost.

Frame of size zero after a skipped copy
---------------------------------------

A ring reset during the first copy after a core reset makes the core end
the copy without a load, and frame control started frame 1 on the active
sets as they were, all zero after the core reset. Every unit counts from
the size minus one, so the frame never ended. Frame control now starts a
frame only with a non-zero active width and height, and otherwise keeps
its copy request up, so the core copies again for the same frame number
until a copy brings a size.

Fill writes on hits
-------------------

A lane accepted a fill write only in a cycle whose pass read neither bank
of the subblock's column, and wrote both 4 by 2 blocks at once. With four
layers a lane issues a pass in every cycle, so the single subblock buffer
of each decoder stayed full and ``wr_urgent`` took issue cycles, 354 to
467 a lane in a 160 by 48 frame. Each lane now holds one fill slot per
bank column and writes each block in a cycle that leaves its own bank
free. ``wr_urgent`` rises only after a decoder has been stalled for 63
cycles, a guard that the measured frames never raised (longest stall 13
cycles). Removing the urgent request alone, or only splitting the blocks,
left 2,006 cycles per 1,000 pixels on the same frame.

Short last mesh cells
---------------------

Each mesh interpolator had one cell entry, and the column sequencer read
the next line's second column only once the entry was taken. A last cell
of one to four pixels lasts two to eight lane cycles, which did not cover
the nine cycles from the column reads to a full entry. The lane
interpolators now keep two entries. The walker's interpolator keeps one,
since it takes a pixel a cycle against a lane's one in two.

Runs
----

``hits`` now measures the worst 1,000-pixel window over seven frames of
four layers of 256 by 64 texels at 1.25 texels per pixel on both axes,
widths 200, 150, 177, 161, 194, 163 and 196, fabric latency 20 to 300
cycles, counted from the first pixel that leaves more than 64 cycles after
the last beat of tile rows 0 and 1 (doc/verification.rst). ``reset_ctrl``
and ``reset_copy`` are new runs, listed as extra benches beside
``rotated``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 474edcd
     - fill mend alone
     - all mends (2ab6dce)
   * - ``hits``, worst window
     - fail, 5,966 cycles per 1,000 pixels (194 wide, latency 300); the
       other frames 2,069 to 2,151
     - fail, 5,676; the 32 k + j frames 2,006 to 2,049
     - pass, 2,000 in every frame (31,624 windows)
   * - ``reset_ctrl``, 13 reset instants
     - fail, a read after the lost write at 28 cycles
     - fail
     - pass
   * - ``reset_copy``, 5 rounds
     - fail, no frame of the new sets in round 2 (33 cycles)
     - fail
     - pass

The mesh mend alone left the 200, 150 and 177 wide frames at 2,069 to
2,149, and the CTRL mends alone passed both reset runs with ``hits``
failing, so each fault is caught on its own.

Line rate on hits with 256 by 16 texel textures, 1.25 texels per pixel
across and 0.5 down, lines run wholly after the last tile beat, measured
with a line-timing probe on a copy of the testbench that is not part of the
project:

.. list-table::
   :header-rows: 1

   * - width
     - 2 W
     - 474edcd
     - mended
   * - 33, 34, 35, 36
     - 66 to 72
     - 73 each
     - 66, 68, 70, 72
   * - 98, 129, 193
     - 196, 258, 386
     - 201, 265, 393
     - 196, 258, 386

The control unit bench (``tests/unit/ctrl``) gained the first two faults
and a check that no frame starts without a size. It fails on the
configuration and frame control of e25fea4. The lane and the decoder and
fill unit benches check the fill slots, and the mesh unit bench checks the
line rate of paced lanes at widths 20, 33, 34, 36, 97 and 2160.

Not met and not run
-------------------

* Lines of up to twelve pixels still take about 24 cycles, since the mesh
  reads a line's columns again for every line: the narrow frames of
  ``hits`` give 2,358 to 2,466 cycles per 100 lines at widths 1, 2, 3, 4, 8
  and 12, against 200 to 2,400 (commits 41fbd58 and 6e460da). They
  are timed by the line and stay out of the hit figure, and the miss stands
  in ``signoff/pending``. The same probe had shown about nine cycles a line
  at widths 1 to 3 on frames of 28 lines, which the committed frames of 128
  lines do not repeat; the probe's narrow figures are therefore not given.
* ``reset_ctrl`` and ``reset_copy`` are extra benches: coverage and mutants
  run them, the bench check and the gate-level runs do not, since the bench
  check takes twelve runs.
* The 63-cycle guard comes from the longest stall measured (13 cycles), not
  from a proof. A lane bench check that an urgent fill gets its cycle
  within three cycles still passes, although by reasoning a stalled read
  together with the held fourth subblock could make it wait four.
* The hits figure has no margin: at four layers the lanes cannot deliver
  faster than one pixel in two cycles, so 2,000 is the best value.
* A CTRL write whose byte 5 arrives less than one ring cycle before a core
  reset takes effect after it by the specification; no run places a write
  there.
