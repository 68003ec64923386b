Unit interfaces
===============

This page fixes what each unit promises at its ports inside ``ldc``. The port
lists are in the RTL, and ``rtl/ldc.sv`` connects them. Every unit except
``ldc_frame_ctrl``, the reset synchronizers and the handshake side of
``ldc_config`` runs on the gated core clock ``core_gclk``. Registers take a
synchronous reset from the core reset synchronizer (``rst_n``, active low).
Every valid/ready pair follows the AXI rule: a transfer happens in a cycle
with both high, and valid, once raised, is held with its data until taken.

Pixel numbering
---------------

A frame's pixels are numbered in raster order from zero,
``n = y * act_width + x``, in 23 bits. ``walker_progress`` and each
``lane_progress`` are such numbers and return to zero on ``frame_start``.
The sample file's pixel slot is a separate running count, ``m mod
PIXEL_SLOTS`` for the m-th pixel that a lane has handled since core reset. It
is not reset at frame start, so both lanes and the blender stay aligned
across frames of any size.

Frame sequence
--------------

``ldc_frame_ctrl`` (always-on clock) opens the root gate when the frame
enable rises, waits four cycles, raises ``copy_req`` until ``copy_done``,
then pulses ``frame_start`` for one cycle. It does so only when the copy has
left a non-zero ``act_width`` and ``act_height``; otherwise ``copy_req``
stays high and the configuration copies again, so every unit may take the
active size as 1 to 2160. The units load their frame state
from the ``act_*`` registers at that pulse and hold it for the whole frame.
The next frame starts once ``frame_end_ok`` is high: the walker has handled
every pixel and has no slot pending (no tile read, decode or fill open), both
lanes have written the samples of the frame's last pixel, and the mesh unit
is idle. When the enable is low at that point, frame control waits for
``drain_idle`` (every unit idle and the pixel port empty) and closes the root
gate.

Units
-----

``ldc_mesh``
   Fetches mesh rows through its request port (address, ``len`` = beats - 1)
   and receives their beats in order on the beat port (``last`` on the final
   beat of each request, ``err`` for an error response). It keeps rows three
   deep in each lane's ``ldc_sram_256x64``, in thirds of 85 words. A word
   holds two neighbouring columns of one layer, ``{P(2j + 1), P(2j)}``, at
   address ``85 * (row mod 3) + {j, layer bit}``, so a beat of eight points
   is four plain writes and needs no read-modify-write. Rows are fetched one
   burst per row and layer. It runs one interpolator for the walker
   (all four layers) and one for each lane (its two layers), each delivering
   one pixel's coordinates per transfer in pixel order from ``frame_start``,
   exactly as the interface specification's sampling section gives them.
   Disabled layers deliver zero. Coordinates are unsigned 12.6 (18 bits).

``ldc_walker`` (with ``ldc_tile_tags`` inside)
   Takes the walker coordinate stream, finds each tile that a nonzero-weight
   tap touches, allocates slots and requests tiles through
   ``tile_req_*`` (tile byte address, layer, slot). Slot ``s`` of layer ``l``
   is ``{ty[0], tx[4:0]}``. ``slot_valid[l][s]`` is high once the slot's
   current tile is in the banks; it falls when the slot is reallocated and at
   ``frame_start``. ``fill_done_*`` marks a slot valid. ``walker_progress``
   counts the pixels whose tiles are all allocated. The walker never
   reallocates a pending slot, nor one whose last use is not below the
   ``lane_progress`` of the lane that reads the layer (layer l is read by
   lane ``l >> 1``). Row prefetch of a narrow layer keeps at most three of
   the layer's tiles in flight, so that prefetches never queue far ahead of
   demand fetches in the in-order read stream.

``ldc_axi_master``
   Turns tile and mesh requests into AXI bursts (mesh first), splits at 4 KB
   boundaries, keeps at most 40 bursts outstanding, and routes beats in order.
   Tiles go whole and alternately to decoder 0 and 1, ten beats each with
   ``last`` on the tenth. A beat with an error response is delivered as zero
   data with ``err`` high. Mesh beats go to the mesh unit.
   ``axi_error`` is sticky until core reset. ``idle`` means nothing is queued
   or outstanding.

``ldc_decoder``
   Takes a tile's ten beats and delivers its 16 records in order, channel
   fastest (record ``k = 4 subblock + channel``), one per transfer, as 16
   texels of 8 bits (texel n at bits ``8n +: 8``, column ``n mod 4`` and row
   ``n div 4`` of the subblock). A raw tile is delivered in the same form.

``ldc_fill``
   Assembles each subblock from its four channel records and hands it to the
   lane that owns the layer, which writes it as two 4x2 blocks (layers 0 and 1 to lane 0, 2 and
   3 to lane 1): ``wr_top`` (subblock rows 0 and 1) into bank ``column`` and
   ``wr_bottom`` (rows 2 and 3) into bank ``column + 2``, both at address
   ``{layer[0], slot, subblock row}``. ``column`` is the subblock's column.
   A block word holds texel (i, j) at bits ``32 (4 j + i) +: 32`` as
   ``{A, B, G, R}``. ``wr_urgent`` rises when a decoder has been stalled for
   63 cycles and asks the lane to hold back passes that read a bank its fill
   slots still have to write. ``fill_done_*`` pulses for a slot in the cycle
   after the lane reports on ``wr_written`` that the tile's fourth subblock
   is written, which is the cycle of its last block write.

``ldc_lane``
   Owns its four ``ldc_sram_256x256`` banks. Bank ``b = {block y[0], block
   x[0]}`` of the texel's 4x2 block, at address ``{layer[0], slot, block y
   bit 1 within the tile}``. A lane takes one coordinate transfer per pixel,
   works on a pixel only when its number is below ``walker_progress``, and
   spends one pipeline pass per covered layer (one pass for a pixel with
   none). A coordinate taken in cycle t gives its sample-file write in
   cycle t + 10 when nothing stalls. A zero-weight tap is replaced by its
   neighbour, so its slot is never checked and its word never read. It
   stalls while a slot it needs is not valid. The lane holds one subblock
   per bank column and writes each 4x2 block in a cycle whose bank the next
   read leaves free. It writes a tile's fourth subblock only after the third,
   so a read of a slot that the tag stage saw valid follows every block write
   of its tile. ``lane_progress`` counts the pixels whose bank reads are done.
   ``frame_done`` is high from the write of the frame's last pixel until
   ``frame_start``. Lane 0 also sends each pixel's start-of-frame and
   end-of-line flags.

``ldc_sample_file``
   Holds ``PIXEL_SLOTS`` pixels of four 40-bit samples (``{A, B, G, R}``,
   10 bits each) with a done bit each. A write of lane k marks the entries in
   ``wr_mask`` (layers ``2k`` and ``2k + 1``) done, putting ``wr_data`` into
   the one that ``wr_select`` names and zero into the other. ``occupied``
   gives the done bits, and a lane writes only entries that are not done.
   ``rd_valid`` is high when all four entries of the pixel at the read
   pointer are done; a read transfer clears them and advances the pointer.
   ``rd_data`` carries layer l at bits ``40 l +: 40`` from a registered
   pointer.

``ldc_blender``
   An input register, then two stages for each of layers 1 to 3 (product
   and rounding in carry-save form, then add and clamp). Layer 0 is blended
   over zero, which gives the sample itself, so it needs no stage. The flags
   travel alongside. It takes one pixel per cycle when the output side has
   room, and the whole pipeline stalls together.

``ldc_pixel_out``
   The output FIFO and the port register slice. ``pix_valid`` comes from a
   flip-flop. ``idle`` means the FIFO and the slice are empty.

``ldc_config``, ``ldc_ring``
   The ring node hands register reads and writes to ``ldc_config`` as
   strobes with address and data (read data is returned combinationally from
   the registers for the node to insert). ``ldc_config`` keeps the pending
   and committed sets in the ring domain, crosses them to the core at
   ``copy_req``, and holds the active sets. ``frame_enable`` is in the core's
   always-on domain.
