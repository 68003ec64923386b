Slot protocol
=============

Every layer has 64 tile slots in the banks of the lane that owns it (layers 0
and 1 belong to lane 0, layers 2 and 3 to lane 1). The walker decides what each
slot holds, the AXI master and the decoders bring the tile in, the fill writes
it, and the lane reads it. None of them talk to each other about a slot except
through the slot state in ``ldc_tile_tags``, ``walker_progress`` and the two
``lane_progress`` counts. This page gives the rules that keep that safe, the
pipeline that applies them, and the Murphi models that check both.

Slot state
----------

Each slot holds a tag, a state and the last pixel that uses it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - field
     - contents
   * - tag
     - ``{tx[8:5], ty[8:1]}`` of the tile; the slot index is ``{ty[0], tx[4:0]}``
   * - state
     - invalid, pending (requested, fill not done) or valid (the tile is in
       the banks); ``slot_valid`` is the valid state
   * - use end
     - the last pixel number that uses the tile, plus one (23 bits); zero for a
       prefetched tile that no pixel has used yet

A slot is *free* when it is invalid, or valid with a use end not above
``lane_progress`` of the lane that owns the layer. A pending slot is never
free. A prefetch treats a slot as busy as well when the last pixel the walker
issued uses it. Only the owning lane counts, not the slower of the two.

Normal operation
----------------

For each pixel the walker finds the tiles under the nonzero-weight taps of
every covered layer. A tile that the previous pixel of the same layer also
used is not looked up again, since it cannot have left its slot. Every other
tile is a lookup:

* *hit*: the slot holds the tile, pending or valid. Nothing changes but the
  use end.
* *miss on a free slot*: the slot is allocated (tag, pending, use end) and the
  tile is requested. ``slot_valid`` falls in the same cycle if the slot was
  valid.
* *miss on a busy slot*: the layer's lookups stop until the slot frees.

When the last lookup of a pixel is done, the use end of every slot the pixel
needs is set to the pixel number plus one, and the pixel counts for that layer.
``walker_progress`` is the number of pixels that every layer has counted. It
follows the pixel's last table write by one cycle, so a lane never sees the
pixel before the slot states that the pixel set.

``fill_done`` turns a pending slot valid, and ``slot_valid`` rises in the next
cycle. A lane checks pixel ``n`` only when ``n < walker_progress``, waits while
a slot it needs is not valid, and raises its ``lane_progress`` past ``n`` only
after its bank reads of ``n`` are done. The walker can reuse the slot only
after that.

Example: layer 0 at one texel per pixel uses tile column ``tx`` for pixels
``8 tx`` to ``8 tx + 7``. Tile column 32 maps onto the slot of column 0, whose
use end is 8. The lookup of tile 32 at pixel 256 therefore waits until lane 0
has passed pixel 7, which bounds the walker's lead on layer 0 to 32 tile
columns.

Row prefetch
~~~~~~~~~~~~

A layer with at most 256 texels of width (32 tile columns or fewer) is narrow.
At frame start the walker fetches its tile rows 0 and 1. Row ``ty + 2`` is
fetched once the latest covered pixel of the layer lies in tile row
``ty + 1`` or below and the owning lane has passed the last use of every slot
in the slot row being replaced. A prefetch allocates with use end zero, so the
tile can be replaced again by demand without waiting. A prefetch that finds
its slot busy is dropped and the walker moves on to the next column, since
waiting could block the walker behind a slot that only the walker can release.
A prefetch waits only for room in the request queue. Prefetches use cycles in
which the layer has no pixel waiting, one at a time, and stop once the last
pixel of the frame has been taken.

Frame end and frame start
~~~~~~~~~~~~~~~~~~~~~~~~~

``frame_done`` of the walker rises when every pixel of the frame has been taken
and handled and no slot is pending. No read, decode or fill for the frame is
then open. It stays high until ``frame_start``, and it is high after reset.
``idle`` is the same signal. ``frame_start`` makes every slot invalid, clears the
row use ends of the prefetch and restarts the pixel count of every layer at
zero. The tags and use ends keep their old values, which is safe because every
allocation writes both before any read can use them.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - allocation and ``fill_done`` on one slot in one cycle
     - cannot occur, since an allocated slot was not pending; the allocation
       would win
   * - ``fill_done`` for a slot that is not pending
     - cannot occur; it is ignored
   * - two fills completing out of request order
     - allowed; each ``fill_done`` names its layer and slot
   * - a lookup of a slot that the op ahead of it writes
     - the op sees the write (bypass), whichever of tag, state or use end it
       changes
   * - a held lookup and ``fill_done`` for its slot
     - the lookup takes the slot as valid from that cycle and can allocate it
       in the next
   * - a prefetch and a demand lookup on one slot
     - in issue order. A demand lookup of the prefetched tile hits, and one
       of another tile waits until the prefetched tile is valid. A prefetch
       never takes a slot of the last pixel issued

Lookup pipeline
---------------

``ldc_walker`` takes one coordinate transfer per cycle, registers it, computes
each layer's tile columns and rows in the next stage, and compares them with
the previous pixel's in the stage after, writing the pixel into a two-entry
queue per layer. Each layer then has a sequencer and a three-stage pipeline in
``ldc_tile_tags``, so the four layers look up in parallel. A pixel costs its
layer one cycle, plus one cycle for each further new tile. With no new tiles the
walker takes one pixel per cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - A
     - read the slot's tag, state and use end, selected by the slot held
       one-hot; merge the write of the op in C and any ``fill_done`` of this
       cycle
   * - B
     - merge C's write again (the op ahead), and ``fill_done``; compare the tag
       and compare the use end with ``lane_progress``; register hit and free
   * - C
     - hit: write the use end. Free miss with request room: allocate and push
       the request. Busy demand miss: hold the layer's pipeline, take
       ``fill_done`` and re-compare the use end every cycle. Last op of a
       pixel: write the use end of every slot the pixel needs and count the
       pixel
   * - progress
     - one cycle after C, ``walker_progress`` steps once every layer has
       counted the pixel

The hold depends only on C's registers and the request queue count, so the
stall reaches the earlier stages from flip-flops. Requests go through a
two-entry queue per layer, a round-robin choice of layer and five address
stages (the products of ``ty`` with the tile columns, two partial sums, the
tile index, times ten, plus the base in 32-byte units). A request leaves seven cycles after the cycle that
allocated it. A pixel reaches ``walker_progress`` eight cycles after its
coordinate transfer when it needs no new tile.

Models
------

``formal/check.sh [build directory]`` runs both models with rumur, compiles
each verifier with ``gcc -O2 -mcx16`` and runs it for at most five minutes. It
prints the state count and verdict of each and fails on any error, deadlock,
failed property, time-out or compile error. Deadlock is checked in rumur's
default mode (no transition, or only transitions back to the same state), and
each model also has the liveness property that every frame can end.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - model
     - scope
     - properties
   * - ``slot_messages.m``
     - walker lookups, any prefetch, AXI reads returning in order on one ID,
       two decoders taking tiles alternately, fill in two writes and
       ``fill_done``, the tags, two lanes coupled by the sample file, frame
       control; 1 layer, 2 slots, 3 tiles, 3 pixels, 2 reads in flight,
       frames repeating with a new texture each time
     - a lane reads only a slot that holds its tile, complete and of this
       frame; a valid slot holds its complete tile; a pending slot has exactly
       one fill in flight and no other slot has one; an unexpected
       ``fill_done`` is an error; the walker never skips a tile that has left
       its slot; every frame ends
   * - ``slot_pipeline.m``
     - one rule per clock cycle: the pixel queue, sequencer, stages A, B and
       C with every bypass, snoop and hold of the RTL, the table, pixel count
       and ``walker_progress``; ``fill_done``, lane steps, request room,
       coordinates and prefetch offers chosen freely each cycle; 2 slots, 3
       tiles, 3 pixels
     - every pixel between the lane and the walker has its tiles allocated;
       a slot is pending exactly while its fill is outstanding; no second
       fill for a slot; no ``fill_done`` for a slot that is not pending; the
       lane never passes the walker; every frame ends

Reading a use end or tag of an invalid slot is left undefined in both models,
so a rule that depended on a stale value would stop the checker.

.. list-table:: Results (rumur v2025.02.02, 4 threads)
   :header-rows: 1
   :widths: 30 25 25 20

   * - model
     - states
     - rules fired
     - time
   * - ``slot_messages.m``
     - 3,722,060
     - 13,970,968
     - 122 s
   * - ``slot_pipeline.m``
     - 200,309
     - 2,240,078
     - 62 s

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Both models use one layer, because layers share no slot. What layers do
share is the request queue arbiter and ``walker_progress``, the minimum over
the layers, and neither model covers them. In the message model lane 1 owns
no layer and only takes part through the sample file and the frame end.
Tiles lie on one axis, so a pixel needs one or two tiles, never four. A read
returns as one message: beats, the 4 KB split and error responses are not
modelled, nor are bank conflicts between fill and lane, which only delay a
fill. Prefetch is any tile at any time between pixels, which covers the row
prefetch. The pipeline model has a pixel queue of one entry where the RTL has
two, leaves out the coordinate stages and the address stages, and lets a lane
pass a pixel in one step once its slots are valid. Core reset is in neither
model. With more pixels or slots the message model runs past five minutes.

Decisions
---------

Writing the models made us settle the following. Each one is a rule of the
RTL.

#. A pending slot is never free, so a slot has at most one fill in flight and
   no fill can land on a slot that was given to another tile.
#. Nothing depends on the order in which fills complete. Two reads on the two
   decoders can finish in either order, because a fill waits for bank cycles
   in its own lane.
#. The walker's ``frame_done`` waits for every pending slot, and prefetch stops
   once the frame's last pixel is taken, so no fill crosses a frame start.
#. A prefetch writes use end zero. Use ends need no clear at frame start
   because every allocation writes one.
#. A prefetch never takes a slot used by the last pixel issued, and it is
   dropped rather than held when its slot is busy.
#. Stage C writes only the fields it changes. A hit writes the use end alone,
   and the state is written only by allocation, ``fill_done`` and the frame
   clear.
#. Only the last op of a pixel writes the pixel's use end into all its slots.
   Earlier ops write their own slot only.
#. C's write is bypassed into B and into the A capture, and ``fill_done`` is
   snooped in A, B and C. A held op re-compares its use end with
   ``lane_progress`` every cycle.

Counterexamples and bench cases
-------------------------------

The final models pass. Each row below is the counterexample that the checker
gives when the rule is taken out of the model. The bench cases are for the
top-level testbench; ``tests/unit/walker`` covers the ones marked.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - rule taken out
     - counterexample
     - bench case
   * - 1, pending slot is busy (message model)
     - tile 2 is prefetched into slot 0, then tile 0 is prefetched into the
       same slot before the first fill returns. The fill_done of tile 2
       arrives at a slot that waits for tile 0, and a lane would read tile 2
       as tile 0
     - long fabric latency with a narrow layer whose prefetched row is
       replaced by demand before it arrives
   * - 3, frame end waits for pending slots (message model)
     - a prefetch is still in flight when the last pixel of the frame has
       been handled; after the clear its fill_done arrives for an invalid
       slot, or marks a slot of the new frame valid with old data
     - texture base change between two frames on a narrow layer, with reads
       in flight at the end of the frame (review finding R6)
   * - 4, prefetch writes use end zero (message model)
     - frame 2 prefetches tile 0 into a slot whose use end from frame 1 is 2.
       Pixel 0 needs tile 2 in that slot and waits for the lane to pass pixel
       2, which waits for the walker: deadlock
     - a narrow layer whose first covered pixel lies in tile row 2 or below,
       in the frame after one that used the same slots
   * - 2, fill order (a global order property added to the message model)
     - the read for decoder 1 completes its fill before the earlier read on
       decoder 0
     - two tiles for different lanes back to back, the first lane reading
       its banks every cycle so that its fill waits
   * - 5, prefetch skips slots of the last pixel (both models)
     - a pixel uses tile 2, the lane passes it, tile 0 is prefetched into the
       same slot, and the next pixel, which also uses tile 2, does not look
       it up; the lane reads tile 0
     - a narrow layer that steps back a tile row while its next row is
       prefetched (rotated quad); unit test mode 2
   * - 5, prefetch dropped, not held (pipeline model)
     - a prefetch waits for a slot of the last pixel, which frees only when
       that pixel counts, which is behind the prefetch: deadlock
     - as above; unit test mode 2
   * - 6, field-wise writes (pipeline model, C written after fill_done)
     - C writes back the pending state it read on a hit in the cycle that the
       slot's fill_done arrives; the slot stays pending for ever
     - hits on pending prefetched tiles with short fill latency
   * - 7, set written by the last op (pipeline model)
     - the first lookup of a two-tile pixel writes the pixel's use end into
       the slot that the second lookup must replace; the second waits for the
       lane to pass the pixel: deadlock
     - a pixel that needs two new tiles where one replaces a tile used just
       before; unit test mode 0
   * - 8, bypass into B (pipeline model)
     - a prefetch of tile 0 is held in C for request room and then
       allocates; the demand lookup of tile 0 right behind it read the slot
       invalid and allocates it a second time
     - request queue full (``tile_req_ready`` low) while a layer reenters a
       tile it used two pixels before; unit test mode 0
   * - 8, bypass into A (pipeline model)
     - a lookup two stages behind an allocation of the same slot reads the
       table in the cycle the write lands, takes the slot as invalid and
       allocates it over the pending tile
     - as above; unit test mode 0
   * - 8, fill_done snoop in A (pipeline model)
     - a demand lookup reads a pending slot in the cycle its fill_done
       arrives and holds in C on a state that has already changed: deadlock
     - fill_done for a prefetched slot in the cycle a demand lookup of a
       colliding tile reads it; unit test mode 0
   * - 8, fill_done snoop and re-compare while held (pipeline model)
     - a held demand lookup never sees its slot turn valid, or never sees
       the lane pass its use end: deadlock
     - a wide layer at its lead limit with slow lanes; unit test mode 0

Unit test
~~~~~~~~~

``tests/unit/walker/run.sh [build directory]`` simulates ``ldc_walker`` with
Verilator against a fake fill (``fill_done`` 60 to 100 cycles after each
request, in request order) and two fake lanes, for three frames of 320 by 24
pixels, in three modes and with four seeds for the random ones. It computes
each pixel's tiles from the sampling rules of the interface specification and
checks the following:

* a lane finds every slot of its pixel holding the right tile once the slot is
  valid;
* no slot is reallocated before its owning lane has passed the last pixel that
  needs it;
* no tile is fetched while it is still in its slot;
* each request address and slot match the tile, and ``tile_req_*`` holds
  while not accepted;
* ``frame_done`` is never high with a fill open, and every frame ends.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - mode
     - stimulus
     - result (seed 1)
   * - 0
     - four layers: 640 texels at one texel per pixel (40 tile columns), a
       quad at 1.25 texels per pixel whose base moves every frame, a rotated
       quad, a magnified 13 by 11 texture; coordinate gaps, request stalls
     - about 12,300 cycles and 900 requests a frame; 10,748 hold cycles, 53
       dropped prefetches, 815 prefetched tiles, 19 bypasses, 92 snoops
   * - 1
     - one resident tile per layer
     - 7,756 cycles for 7,680 pixels, every coordinate accepted when offered
   * - 2
     - a narrow layer in one tile column per line, stepping back a tile row
       every other 4 pixels, sparse coordinates
     - 5 prefetches dropped for a slot in use

The test fails when any one of these rules is taken out of the RTL: the
pending slot is busy (1), the frame end waits for pending slots (3), a
prefetch writes use end zero (4), a prefetch skips slots of the last pixel
and is dropped rather than held (5, two changes), only the last op writes the
set (7), and the bypasses into A and B and the snoop in A (8, three changes).
