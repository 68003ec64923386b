Design plan
===========

``ldc`` is the late decoder and compositor of one eye panel. It reads up to
four compressed texture layers, warps each through its mesh, filters one
bilinear sample per layer and pixel, and blends the four samples back to front
into an RGB10 pixel stream for the display output pipe. The chip carries two
instances, one per panel, on one configuration ring. The block is one flat
level on ASAP7 at 1.2 GHz with ten SRAM macros and about 117,000 standard
cells.

The ports, registers, memory formats and the exact arithmetic are in the
interface specification (``interface.rst``). This page explains how the block
meets them, and derives the main sizes and margins. ``units.rst`` gives the
promises between units.

Data flow
---------

.. code-block:: text

   AXI R --> axi_master --> decoder 0/1 --> fill --> lane 0 banks (layers 0, 1)
                 |                                \-> lane 1 banks (layers 2, 3)
                 \--> mesh --> walker coordinates --> walker + tags --> tile requests
                          \--> lane coordinates --> lane 0/1 --> sample file --> blender --> pixel_out

The walker and the lanes step the same meshes in the same pixel order, so
no queue of coordinates passes between them. The mesh unit runs three
interpolators over the same mesh rows: one for the walker, ahead, and one
for each lane, behind.

For each pixel the walker finds the tiles that the footprint of every
covering layer touches, allocates a slot for each missing tile and requests
it. A tile is 8 by 8 texels in a fixed 320-byte slot of memory. The AXI
master reads it as ten beats and hands it whole to one of the two decoders,
alternately. A decoder turns one channel of one 4 by 4 subblock per cycle
into texels, so it takes 16 cycles for a tile, and the fill unit assembles
each subblock and writes it as two 4 by 2 blocks into the lane's banks.

Each lane owns four banks of 256 words by 256 bits. A word holds one 4 by 2
block of RGBA8 texels. Blocks are spread over the banks by the low bit of
their x and y block coordinates, so any 2 by 2 footprint reads at most one
word from each bank. A bank address is ``{layer within the lane, slot, block
pair}``. Each layer has 64 slots, 32 tile columns by 2 tile rows, mapped
directly by ``(tx mod 32, ty mod 2)``.

A lane spends one pipeline pass per covering layer and pixel. A hit takes
eleven cycles from coordinate to sample-file write: coordinate, footprint and
weights, tag check, bank address, SRAM read with per-bank texel selection,
cross-bank selection, horizontal interpolation, vertical interpolation,
rounding, and write. Each sample is written into the sample file at the
pixel's entry, and the blender takes a pixel once all four of its entries
are written.

Slot protocol
-------------

The walker records for each slot the tile it holds, its state (free,
pending, valid) and the last pixel that uses it. A slot is reused only once
the lane that reads its layer has passed that pixel. A lane checks a pixel
only after the walker has handled it, and stalls while a slot that it needs
is still pending. Lanes never request tiles. A zero-weight tap reads
nothing, so its tile is not needed.

A layer whose texture is at most 32 tiles wide keeps two whole tile rows
resident. The walker fetches its first two tile rows at frame start and
prefetches the next tile row into the slot row that the lane has released,
so its tiles are read once a frame and not once a line. Wider layers are
fetched on demand, and their lead is bounded by the 32 slot columns.

At each frame end the walker waits until every pixel is handled and no slot
is pending, which means no tile read, decode or fill is open. Both lanes
must also have written the last sample. Only then does frame control start
the next frame, and the frame start clears every slot and restarts pixel
numbering. A fill that lands late can therefore never mark a slot of the
next frame valid.

The slot protocol is checked in two Murphi models before the walker and tag
RTL were written (``slot_protocol.rst``).

Sizes and margins
-----------------

Display rate
~~~~~~~~~~~~

The panel runs 2250 by 2222 pixels in total at 120 Hz, which is a pixel
clock of 600 MHz. The core clock is twice that, so the display takes one
pixel every two core cycles. A line lasts 4,500 core cycles, of which 4,320
carry the 2,160 active pixels.

Bandwidth
~~~~~~~~~

The AXI port returns at most one 256-bit beat per cycle, and a tile is ten
beats, so a line has room for 450 tile fetches. In the sustained workload
layer 0 is 2,160 texels wide, which is 270 tiles. The cache holds 32 tile
columns, so layer 0 is fetched again on every line that enters a new tile
row, and with texel centres on pixel centres each line needs exactly one
tile row: 270 fetches a line, 60% of the port. The three quads are at most
25 tiles wide each and stay resident. At 1.25 texels per pixel a quad moves
to its next tile row every 6.4 lines, so the three quads add about
``3 x 25 / 6.4 = 12`` fetches a line. Mesh rows cost two rows of nine beats
per layer every 32 lines.

Walker lead and outstanding reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile requested by the walker is needed by the lanes about 300 cycles of
fabric latency plus about 40 cycles of decode and fill later, 340 cycles in
all. At the display's rate that is 170 pixels. For layer 0 at one texel per
pixel the walker can lead by at most 31 tile columns, 248 pixels, before it
needs a slot that the lane still uses, which covers the 170 pixels.

To keep the port busy over 300 cycles of latency, 30 tiles of ten beats must
be in flight. A tile that crosses a 4 KB boundary is split into two bursts,
so the AXI master allows 40 bursts outstanding.

Misaligned layer 0
~~~~~~~~~~~~~~~~~~

If layer 0 is offset by a fraction of a texel in v, the vertical taps no
longer have zero weight. On one line in eight the footprint then spans two
tile rows across the whole width, which is 540 fetches, 5,400 beats, in a
line of 4,500 cycles. No lead that 32 tile columns allow can cover this, so
it is a limit of the cache geometry. The sustained workload is defined with
texel centres on pixel centres, and the testbench measures and reports the
misaligned case beside it.

Rotated layer
~~~~~~~~~~~~~

A layer turned by about 90 degrees runs its texture's v axis along the line.
At 1.25 texels per pixel the line enters a new tile row every 6.4 pixels,
and since the cache holds two tile rows of each layer, the walker can only
run about 6 pixels ahead of the lane on such a line. Every tile row then
waits for most of a fabric round trip, and the layer runs about 20 times
slower than the display's two cycles per pixel.
This is a limit of the cache geometry as well, so it is reported and not
held to the throughput target. One such layer over the whole frame, with no
sample on a texel centre and 300 cycles of fabric latency, runs at 44.3
cycles per pixel (45,319 cycles for 1,024 pixels; bench ``rotated``, commit
7285c3b with the run added in the working tree).

Output FIFO
~~~~~~~~~~~

With layer 0 alone a pixel costs the lanes one cycle, against two at the
display, so the FIFO fills between the quads. Where the three quads
overlap layer 0, a pixel costs two cycles, exactly the display's rate. Fill
writes wait in the lane's fill slots for bank cycles that the passes leave
free, so they cost the lanes no cycle unless a decoder has been stalled for
63 cycles. Misses remain: a lane that needs a tile not yet written waits for
it, and the FIFO's 64 pixels cover those waits with the pipeline's own
variation. The workload run measures it.

Sample file
~~~~~~~~~~~

The sample file holds ``SAMPLE_DEPTH / 4`` pixels of four samples each. An
entry is claimed only when its sample is written, so one lane can run that
many pixels ahead of the other beyond its own pipeline. ``SAMPLE_DEPTH`` is
32 in the plan, and 24 to 48 are accepted. Since the first synthesis came
out far above the 48,000-cell estimate, the smallest depth that keeps the
throughput target was taken: 28, or 7 pixels. At 24 the hits run measured
2,003 cycles per 1,000 pixels against the target of 2,000; at 28 and 32 it
measures 2,000.

Throughput
~~~~~~~~~~

Each lane spends one pass per covered layer, so with four layers each lane
handles two layers and a pixel takes two cycles: one pixel per two cycles on
cache hits, the display's rate. Pixels with fewer layers go up to one pixel
per cycle.

Two things could take lane cycles on hits, and both are designed out. A
subblock waits for its bank in a fill slot of its own column, one per column
in each lane, and each of its two 4 by 2 blocks is written in a cycle that
leaves that bank free. Each lane interpolator of the mesh keeps two cells
ready behind the one it steps, so the first cell of the next line is ready
when a line ends in a cell of a few pixels. The hits run measures the worst
1,000-pixel window over seven frames of four layers at 1.25 texels per pixel
with tile rows moving and widths of 150 to 200 pixels, among them last cells
of one to four pixels: 2,000 cycles (commit 7775735). Narrow frames are the
exception: the mesh reads a line's columns again for every line, and a line
of up to twelve pixels takes about 24 cycles (``hits``, widths 1, 2, 3, 4, 8
and 12, 2,358 to 2,466 cycles per 100 lines).

Size by unit
~~~~~~~~~~~~

The block synthesizes to 117,440 standard cells and the ten macros
(``make synth`` of commit e503a22, ``doc/unit_cells.txt``), so its planned
size is about 120,000 cells. With Kogge-Stone adders and ABC's own
mapping script the mended RTL gave 119,703 cells (commit 7775735), and
before the fill slots of the lanes and the second cell entry of the lane
interpolators it was 116,781 (commit 7285c3b).
The first estimate, made from the unit list before the RTL was written, was
about 48,000 cells, and its unit figures add up to 53,000. The difference is
storage and wide datapaths that the function needs, so the design is neither
padded nor cut to either figure. Flip-flops are 35,873 of the cells (30%),
and most of the 19,134 um2 of cell area, because every buffer
outside the tile cache and the mesh rows is built from them.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 50

   * - unit
     - first estimate
     - cells
     - flip-flops
     - main cause of the difference
   * - ``ldc_axi_master``
     - 2,500
     - 3,060
     - 1,133
     - close to the estimate
   * - ``ldc_mesh``
     - 3,500
     - 12,343
     - 3,437
     - Three interpolators step 16 coordinates (eight for the walker's
       four layers, four for each lane), each with a 26-bit position,
       21-bit start, step and column value, and a prefix adder of its own.
       The lane interpolators hold a second cell's start and step.
       The column values come from carry-save products.
   * - ``ldc_walker``
     - 3,000
     - 5,729
     - 1,500
     - Request queues and prefetch state of four layers (624 flip-flops),
       and the footprint and tile address pipeline (876).
   * - ``ldc_tile_tags``
     - 5,000
     - 23,306
     - 10,664
     - The slot table is 256 slots of 37 bits in flip-flops (12-bit tag,
       23-bit last-use pixel, pending, valid), 9,472 in all. Each layer
       reads it through a 64-way select, and the slots' write enables take
       516 of the block's 804 clock gates.
   * - ``ldc_decoder`` (two)
     - 8,000
     - 13,678
     - 5,962
     - Each decoder holds a whole 320-byte tile, 2,480 flip-flops once the
       unused bits are removed, so that a tile can follow ten cycles after
       the last. One of its 16 records is selected each cycle.
   * - ``ldc_fill``
     - 2,000
     - 5,386
     - 1,868
     - Each decoder has its own subblock buffer: three held channel records
       (384 bits) and the assembled pair of blocks (512 bits).
   * - ``ldc_lane`` (two)
     - 16,000
     - 34,721
     - 5,471
     - Most of the cells are logic: texel selection from four 256-bit bank
       words, and the carry-save bilinear arithmetic of four channels. Each
       lane also holds a fill slot of two 256-bit words for each bank
       column.
   * - ``ldc_sample_file``
     - 3,500
     - 2,191
     - 1,099
     - below the estimate, at 28 entries
   * - ``ldc_blender``
     - 4,000
     - 6,389
     - 843
     - Nine attenuations (three layers by three channels), each thirteen
       rows reduced in carry-save form and a 21-bit prefix adder.
   * - ``ldc_pixel_out``
     - 2,500
     - 4,712
     - 2,101
     - The 64-pixel FIFO is 2,048 flip-flops with a 64-way read select.
   * - ``ldc_ring``, ``ldc_config``
     - 2,500
     - 5,668
     - 1,760
     - Four copies of the 388-bit descriptor set (pending, committed and
       transfer on ``ring_clk``, active on ``core_clk``), 1,552 flip-flops.
   * - ``ldc_frame_ctrl``
     - 500
     - 179
     - 28
     - below the estimate
   * - top level
     -
     - 78
     - 7
     - reset synchronizers, root gate, port gating
   * - total
     - 48,000 (units 53,000)
     - 117,440
     - 35,873
     -

Most of the flip-flops sit in a few groups, named here by the register that
each flip-flop implements:

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - function
     - unit
     - flip-flops
   * - slot tags (tag, last-use pixel, pending, valid)
     - ``ldc_tile_tags``
     - 9,472
   * - tile buffers, one tile per decoder
     - ``ldc_decoder``
     - 4,960
   * - mesh interpolators
     - ``ldc_mesh``
     - 3,172
   * - pixel FIFO entries, 64 by 32 bits
     - ``ldc_pixel_out``
     - 2,048
   * - texel selection and bilinear pipeline
     - ``ldc_lane``
     - 1,884
   * - fill subblock buffers
     - ``ldc_fill``
     - 1,792
   * - descriptor sets, four of 388 bits
     - ``ldc_config``
     - 1,552
   * - slot lookup pipelines and row state
     - ``ldc_tile_tags``
     - 1,192
   * - sample file, 28 entries of 40 bits less the back layer's alpha
     - ``ldc_sample_file``
     - 1,050
   * - fill slots held for bank writes
     - ``ldc_lane``
     - 2,096
   * - decoder subblock pipelines and tile state
     - ``ldc_decoder``
     - 1,002
   * - coordinate, footprint and bank pipeline
     - ``ldc_lane``
     - 964
   * - footprint and tile address pipeline
     - ``ldc_walker``
     - 876
   * - blender pipeline
     - ``ldc_blender``
     - 843
   * - request queues and prefetch
     - ``ldc_walker``
     - 624
   * - AR and R skid buffers, beat register
     - ``ldc_axi_master``
     - 562
   * - read queue, 40 bursts
     - ``ldc_axi_master``
     - 458
   * - control, counters and synchronizers of all units
     -
     - 1,326

The figures come from ``flow/unit_stat.py``, which reads the flow's flat
netlist and writes ``doc/unit_cells.txt`` with the area of each unit and
every group of flip-flops::

   make synth
   python3 flow/unit_stat.py build/ldc/1_synth.v > doc/unit_cells.txt

Synthesis flattens the block, and the cells that ABC maps lose their
hierarchical names, so the script counts the cells in three ways. A cell that
carries a register or net name of the RTL (every flip-flop but eight) is
traced to the register or logic that drives that net in the elaborated RTL.
The name alone can mislead, because a flip-flop takes the name of its output
net, which may be a port further down (a lane's ``slot_valid`` bits are
flip-flops of the tags). A clock gate goes with the flip-flops it clocks. The
other 71,365 cells go with the units that their fanout reaches through
combinational logic, each sink weighted equally, so logic on a unit boundary
counts with the unit that it feeds. The eight unnamed flip-flops are counted
the same way and land in the decoders.

As a check of that rule, the flow's synthesis of commit 7285c3b was run once
with the hierarchy kept (``read_slang --keep-hierarchy``, ``synth`` without
``-flatten``, and the scan enable of the inferred gates left unconnected). It
gave 119,359 cells, 2.2% more since nothing is optimized across units. Every
unit above 10,000 cells came within 4% of the table, and the smaller ones
within 860 cells (``ldc_config`` had 6,016 against 5,162), which is logic on
their boundaries.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - clock
     - frequency
     - registers
   * - ``core_clk``
     - 1.2 GHz
     - always-on branch: reset synchronizer, frame control, handshake side
       of the configuration, root clock gate
   * - ``core_gclk``
     - 1.2 GHz
     - behind the root clock gate: every other core register and all ten
       SRAMs, with clock gates inferred on register enables below it
   * - ``ring_clk``
     - 100 MHz
     - ring node and the pending, committed and transfer sets

The clocks are asynchronous to each other. Every crossing goes through a
two-stage synchronizer (``ldc_sync``), or is data held stable and captured
under a synchronized request and acknowledge.

Each domain has its own reset synchronizer, which asserts asynchronously and
releases after two clock edges. Registers use synchronous reset from it. While
a domain's reset is asserted, every clock gate in it is forced open, so every
register sees its reset, and the handshake outputs (``m_axi_arvalid``,
``m_axi_rready``, ``pix_valid``, ``cfg_out_valid``) are ANDed with the raw
reset so that they fall as soon as it is asserted.

Scan uses the ASAP7 scan flip-flop (inverting output), with chains of at most
1,000 flip-flops, one clock domain per chain, and none ending on a
synchronizer's first stage. In shift mode ``scan_en`` opens every clock gate
and ``scan_mode`` bypasses the reset synchronizers.

Standby
-------

Standby is frames disabled with the clock running. Frame control closes the
root clock gate only at the drain point: the last pixel accepted, the output
FIFO empty, no read outstanding, walker and lanes idle, and the port outputs
low. The main clock tree then stops above the leaf gates, and only the small
always-on branch toggles. A CTRL write of one reaches frame control through
the always-on handshake, which reopens the gate, waits four cycles and
starts a frame.

The standby figure is standard-cell power in standby over that of the
four-layer workload, at most 15%. Leaf gates alone cannot meet it, since the
clock tree above them costs more than the allowance.

Floorplan
---------

The floorplan follows the data flow. The tile banks sit at the west and east
edges, their texel selection in the channel between their columns, the
filter lanes beside them, the sample file and blender between the lanes,
and the AXI port at the north, above the decoders.

.. code-block:: text

   +-------------------------------------------------------------+
   |  mesh 0          AXI slice, decoders, fill          mesh 1  |
   |                  walker, tags                               |
   | +----+  +----+                              +----+  +----+  |
   | |bank|  |bank|   lane 0    sample    lane 1  |bank|  |bank|  |
   | | MY |  | R0 |   filter    file      filter  | MY |  | R0 |  |
   | +----+  +----+                              +----+  +----+  |
   | +----+  +----+                              +----+  +----+  |
   | |bank|  |bank|             blender          |bank|  |bank|  |
   | | MY |  | R0 |                              | MY |  | R0 |  |
   | +----+  +----+                              +----+  +----+  |
   |  ring, config, frame ctrl          FIFO, pixel pins (east)  |
   +-------------------------------------------------------------+

Lane 0's four banks stand flush with the west core edge as a 2 by 2 group.
The fakeram has its pins on its left long edge, so the outer column is
mirrored and faces east and the inner column is upright and faces west, with
a channel of about 20 um between them. Lane 1's group is the mirror image at
the east edge. The mesh SRAMs stand upright above their lanes' banks.
ASAP7 is a FinFET process, so no macro is rotated by 90 degrees.

The outline is square and sized for 52% starting utilization, that is,
synthesized standard-cell area plus macro area over core area, as
``initialize_floorplan`` takes it. The ten macros cover 23,748 um2. The
first full synthesis (commit 4dead31, ``make synth``) gave 116,617 cells
and 18,424 um2 of standard cells, so the design area is 42,173 um2 and a
core of 287.28 um square (a whole number of 2.16 um row pairs) gives 51.5%.
The first estimate had been 48,000 cells and 7,000 um2, and `Size by unit`_
above shows where the difference lies. The core size is fixed at RTL freeze
from the measured cell area.

Signals route on M1 to M7. M8 and M9 carry only the power mesh, which joins
the M1 rails through straps on the lower layers and reaches the SRAM supply
pins on M4. The static drop is at most 3% per rail. At most 32% of the cells
are SLVT, and LVT and RVT are free.
