Interface specification
=======================

``ldc`` composites up to four texture layers into one RGB10 pixel stream. It
reads tiles and warp meshes from memory over an AXI4 read port, takes its
settings from a byte-wide configuration ring, and delivers pixels over a
valid/ready stream. This page gives everything that can be seen at the ports
and registers. The sizes and the reasons behind them are in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.2 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low; also the AXI interface's ARESETn
   * - ``ring_clk``
     - in
     -
     - ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``m_axi_ar*``
     - out
     - core
     - AXI4 read address channel (``arvalid``, ``araddr[39:0]``, ``arid[3:0]``,
       ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arcache[3:0]``,
       ``arprot[2:0]``), with ``m_axi_arready`` in
   * - ``m_axi_r*``
     - in
     - core
     - AXI4 read data channel (``rvalid``, ``rdata[255:0]``, ``rid[3:0]``,
       ``rresp[1:0]``, ``rlast``), with ``m_axi_rready`` out
   * - ``pix_valid``, ``pix_data[29:0]``, ``pix_sof``, ``pix_eol``
     - out
     - core
     - pixel stream; ``pix_data`` is R in bits 29:20, G in 19:10, B in 9:0
   * - ``pix_ready``
     - in
     - core
     - display accepts the pixel
   * - ``cfg_in_valid``, ``cfg_in_data[7:0]``
     - in
     - ring
     - configuration ring input
   * - ``cfg_out_valid``, ``cfg_out_data[7:0]``
     - out
     - ring
     - configuration ring output
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable, and test mode (reset synchronizers bypassed)
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - core / ring
     - scan chains, 40 of them, stitched after placement (see the flow
       document): chains 0 to 37 shift on ``core_clk``, 38 and 39 on
       ``ring_clk``

Every output except ``scan_out`` comes straight from a flip-flop, gated by the
reset of its clock domain. While ``core_rst_n`` is low, ``m_axi_arvalid``,
``m_axi_rready`` and ``pix_valid`` are low, from the moment the reset is
asserted. While ``ring_rst_n`` is low, ``cfg_out_valid`` is low and ring input
bytes are dropped.

AXI read master
---------------

Every read uses ID 0, ``arsize`` 5 (32 bytes), ``arburst`` INCR,
``arcache`` 0011 (normal, non-cacheable, bufferable) and ``arprot`` 000. Beats
return in order. A tile is 320 bytes, ten beats, read as one burst, or as two
bursts split on the beat where the tile crosses a 4 KB boundary. A mesh row is
read as one burst of ``ceil(points / 8)`` beats. At most 40 bursts are
outstanding. Reads stay within the tile grid of an enabled layer and the mesh
rows of an enabled layer that Warp mesh lists. Which tiles of that grid are
read, and when, prefetch included, is the walker's choice.

``m_axi_rready`` may be low while the decoders are busy. A beat whose
``rresp`` is not OKAY (0) is taken as 32 zero bytes and sets the sticky
``axi_error`` bit in STATUS. A tile or mesh row with such beats is decoded and
used with those bytes at zero, and nothing is retried.

``core_rst_n`` is the interface's ARESETn. The AXI protocol shares it between
master and slave, so the fabric must drop every outstanding read when it is
asserted. The block counts no beat that arrives during reset, and after reset
it takes the first beat that it receives as the first beat of its first read.
Integration must therefore drive the fabric port's ARESETn from the same
reset.

Pixel stream
------------

Pixels leave in raster order, frame after frame, on ``pix_valid`` and
``pix_ready``. ``pix_sof`` marks the first pixel of a frame and ``pix_eol`` the
last pixel of each line. ``pix_valid`` is never withdrawn until the pixel is
taken. ``pix_ready`` may be high in any cycle. The panel's rate is one pixel
every two core cycles. On cache hits the block delivers one pixel every two
cycles or faster, with four layers at up to 1.25 texels per pixel on either
axis, at every active width of more than twelve pixels, and while the
walker's prefetched tiles are written into the cache. A line of up to twelve
pixels takes about 24 cycles, because every line reads its mesh columns
again from the mesh SRAM. An
*underflow* is a cycle of active video in which the display is ready and
``pix_valid`` is low.

Configuration ring
------------------

The ring carries byte packets from a controller through every node and back to
the controller. Each packet is six bytes on consecutive valid cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - byte
     - contents
   * - 0
     - header: bit 7 reply, bit 6 read (1) or write (0), bits 5:0 hop count
   * - 1
     - register address
   * - 2 to 5
     - data bits 7:0, 15:8, 23:16 and 31:24

A node frames a packet from the first valid byte after an idle cycle, or after
the sixth byte of the previous packet. After ``ring_rst_n`` rises, the node
ignores ``cfg_in_valid`` at the first two rising edges of ``ring_clk`` and
frames packets from the third edge on, the first valid byte taken starting
a packet. A rise within the synchronizer's setup and hold window may add one
edge. A controller must therefore leave an idle cycle after a packet that
it started within two edges of the release, or the rest of that packet is
framed as a new one. An idle cycle inside a packet discards
it, and the bytes already forwarded are discarded the same way by the next
node. Each node forwards a packet as follows.

* A reply (header bit 7 set) goes on unchanged, whatever its hop count.
* A request with a hop count above zero goes on with the count decremented.
* A request with a hop count of zero is taken. A write updates the register,
  and a read fetches it. The packet then goes on as a reply with hop count
  zero, carrying the register's value for a read and the written data for a
  write.

The node delays every byte by two ring cycles, so the output is again a
packet of six consecutive bytes. A read takes the register's value when
byte 2 arrives, and a write takes effect when byte 5 arrives. Two instances on one ring
need no strap pins. A controller addresses the second instance with hop count
one, and the first instance's reply passes the second unchanged.

Registers
---------

Registers are 32 bits wide and live in the ring domain. Addresses not listed
read as zero and ignore writes. Reserved bits read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - name
     - access
     - contents
   * - 0x00
     - CTRL
     - rw
     - bit 0 frame enable
   * - 0x01
     - COMMIT
     - w
     - bit 0 commits the global set, bits 1 to 4 the sets of layers 0 to 3;
       reads as zero
   * - 0x02
     - STATUS
     - r
     - bits 15:0 number of the last frame started (as of the last copy), bit 16
       ``axi_error``, bit 17 a copy to the core is open
   * - 0x04
     - ACTIVE_SIZE
     - rw
     - global set: bits 11:0 active width, bits 27:16 active height, in pixels,
       1 to 2160 each
   * - 0x08
     - TAKEN_GLOBAL
     - r
     - bits 15:0 number of the frame that took the global set last
   * - 0x09 to 0x0C
     - TAKEN_LAYER0 to 3
     - r
     - bits 15:0 number of the frame that took that layer's set last
   * - 0x10 + 0x10 l
     - LAYER_CTRL
     - rw
     - layer l set: bit 0 layer enable
   * - 0x11 + 0x10 l
     - TEX_BASE_LO
     - rw
     - texture address bits 31:0; bits 4:0 are ignored (32-byte aligned)
   * - 0x12 + 0x10 l
     - TEX_BASE_HI
     - rw
     - texture address bits 39:32 in bits 7:0
   * - 0x13 + 0x10 l
     - TEX_SIZE
     - rw
     - bits 11:0 texture width, bits 27:16 texture height, in texels, 1 to
       4032 each
   * - 0x14 + 0x10 l
     - MESH_BASE_LO
     - rw
     - mesh address bits 31:0; bits 8:0 are ignored (512-byte aligned)
   * - 0x15 + 0x10 l
     - MESH_BASE_HI
     - rw
     - mesh address bits 39:32 in bits 7:0

Address bits that are ignored (TEX_BASE_LO bits 4:0, MESH_BASE_LO bits
8:0) are not stored and read as zero. All registers reset to zero with
``ring_rst_n``, except STATUS bits 16 and 17, which show core state and
follow it again from the fourth ring cycle after the release. ``core_rst_n``
clears ``axi_error`` and closes any copy, so STATUS bits 16 and 17 read zero
from the fourth ring cycle after it is asserted. STATUS bits 15:0 and the
TAKEN registers keep their values until the next copy. The core's frame number
resets to zero with ``core_rst_n``.

Descriptor sets
~~~~~~~~~~~~~~~

Each of the five sets (global, layers 0 to 3) exists three times:

* the *pending* set, which ring writes change and ring reads return;
* the *committed* set, which a COMMIT write fills from the pending set in the
  same ring cycle, whole, and marks fresh;
* the *active* set in the core, which the units use.

At each frame start the core copies every fresh committed set into its active
set and clears the fresh mark. Sets that are not fresh keep their active
values. A set committed while a copy is open is taken at the next frame start
unless the copy's snapshot was taken after the commit. Writes to a pending set
never reach the core without a commit, so a set always becomes active whole.
TAKEN_GLOBAL and TAKEN_LAYERn then hold the number of the frame that took the
set, so a controller can tell which frame first shows it.

The active size and the layer sets take effect only at a frame start. CTRL is
the exception. The ring side registers a CTRL write one ring cycle after byte
5 and starts its transfer to the core on the next, or once the previous CTRL
transfer has ended (about five ring cycles after that one started). The
core's frame enable follows within four core cycles of the start, whether or
not frames run, which is about 23 ns (28 core cycles) after byte 5.

A copy opens with the core's request and counts in STATUS and TAKEN from the
ring side's snapshot of the committed sets. A copy that a core reset cuts
after the snapshot therefore shows its frame in STATUS and TAKEN, although the
core never loaded it. One cut before the snapshot does not.

Frame enable and standby
~~~~~~~~~~~~~~~~~~~~~~~~

A global set with a non-zero active size must have been committed before
the frame enable is first written to one, and again after a core reset.
When the frame enable is written to one, the core wakes, copies the fresh sets
and starts frame 1. A frame starts only with a non-zero active width and
height. After a copy that leaves either at zero (the first copy after a core
reset while the ring is in reset, or one before any global set was
committed), the core copies again for the same frame number until a copy
brings a size, or until the frame enable is written to zero. A frame whose
copies brought no size before the enable was written to zero is not shown;
the next frame takes the number after it. Frame numbers
count from one after a core reset and wrap from 65535 to 0. Frames follow back to back while the enable stays one. When it is
written to zero, the frame in progress completes and is delivered, and the
core enters standby once the last pixel has been accepted, every read has
returned and every unit is idle. In standby its main clock tree is stopped, and
``m_axi_arvalid``, ``m_axi_rready`` and ``pix_valid`` are low. A
write of one to CTRL is enough to resume.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - ring domain
     - core domain
   * - ``ring_rst_n`` alone
     - all registers, all sets and the fresh marks to zero; input bytes are
       dropped and ``cfg_out_valid`` is low while it is asserted; a CTRL write
       whose reply's byte 5 has not left the node when the reset is asserted is
       lost, and one whose reply has left reaches the core
     - keeps running with its frame enable and active sets; an open copy is
       abandoned and frames start with the active sets as they are, if they
       have a size; after the reset only sets committed since then are copied
   * - ``core_rst_n`` alone
     - keeps its registers and sets; STATUS bits 15:0 and TAKEN keep their last
       values until the next copy; a CTRL write whose transfer has started
       when the reset is asserted is lost, whether or not the core had
       applied it, and one whose transfer has not started, or that is made
       while the reset is asserted, reaches the core once the reset has ended
     - all state to reset: frames stop, the frame enable is zero, active sets
       are zero (every layer disabled); the first copy after it takes every
       committed set, fresh or not; frames start again at the next CTRL write of
       one that reaches the core

Each reset is specified for a pulse that spans at least one rising edge of
its domain's clock. The synchronizer then holds the domain in reset for two
more edges after the release.

In test mode (``scan_mode`` high, ``scan_en`` low) the block works as in
functional mode, except that the reset synchronizers are bypassed. Each
domain's registers then take ``core_rst_n`` or ``ring_rst_n`` directly at their
clock edges, so a domain leaves reset at the first rising edge of its clock at
which its pin is high, and the ring node frames packets from that edge on
instead of the third. The reset pins must then meet setup and hold to their
clock, a pulse of ``core_rst_n`` must also span a rising edge of
``ring_clk``, and ``scan_mode`` may change only while both resets are
asserted. The ring side sees the core reset only at its own clock edges, and
it is there that it drops a CTRL request it has raised; a shorter pulse can
leave that request standing, and the core then applies the CTRL write after
the reset.

Memory formats
--------------

Texture
~~~~~~~

A layer's texture is ``W`` by ``H`` texels of RGBA8 (``W`` and ``H`` from
TEX_SIZE), in tiles of 8 by 8 texels. Tile (tx, ty) occupies a 320-byte slot at
``TEX_BASE + (ty * ceil(W / 8) + tx) * 320``.

A tile is coded unless bit 7 of its byte 319 (the raw flag) is set. A raw tile
holds texel (i, j), column i and row j, in bytes ``4 (8 j + i)`` to
``4 (8 j + i) + 3`` as R, G, B, A; bytes 256 to 318 are ignored.

A coded tile holds 16 records of 20 bytes. Record ``k = 4 s + c`` covers
channel c (0 R, 1 G, 2 B, 3 A) of subblock s, where subblock ``s = 2 sy + sx``
holds the 4 by 4 texels at column ``4 sx`` and row ``4 sy``. The record is read
as a 160-bit little-endian number:

* bits 7:0 are the base,
* bits 11:8 are the width w, and widths 9 to 15 act as 8,
* residual n, for the texel at column ``n mod 4`` and row ``n div 4`` of the
  subblock, is the w bits from bit ``12 + w n``; with w of zero every residual
  is zero.

The texel is ``(base + residual) mod 256``. The bits above the last residual
are ignored, apart from the raw flag, which is bit 159 of record 15 and must
be zero in a coded tile.

Warp mesh
~~~~~~~~~

A layer's mesh holds a point for every 32 output pixels each way. Point (r, c)
is a 32-bit little-endian word at ``MESH_BASE + 512 r + 4 c``, with u in bits
15:0 and v in bits 31:16, each unsigned 12.4 texels. For an active size of
``X`` by ``Y`` pixels, rows 0 to ``(Y - 1) div 32 + 1`` and columns 0 to
``(X - 1) div 32 + 1`` are read.

Sampling
--------

For pixel (x, y), with ``r = y div 32``, ``fy = y mod 32``,
``c = x div 32`` and ``fx = x mod 32``, each of u and v is interpolated from
the points P(r, c), P(r + 1, c), P(r, c + 1) and P(r + 1, c + 1):

.. code-block:: text

   d(a, b) = (b - a) mod 2^16, read as a signed 16-bit number
   L  = (P(r, c)     << 5) + fy * d(P(r, c),     P(r + 1, c))       mod 2^21
   R  = (P(r, c + 1) << 5) + fy * d(P(r, c + 1), P(r + 1, c + 1))   mod 2^21
   dx = (R - L) mod 2^21, read as a signed 21-bit number
   s  = ((L << 5) + fx * dx) mod 2^26
   u  = s >> 8                                        unsigned 12.6, 18 bits

Because differences wrap, mesh points may lie outside the texture, at
negative coordinates too. The sample point is outside the layer when
``u >> 6`` is at least W or ``v >> 6`` is at least H. A layer that is disabled,
or outside at a pixel, does not cover that pixel, and its sample is zero in all
four channels. Textures are therefore at most 4032 texels each way.

Texel centres lie at half-integer coordinates. With ``p = u - 32`` as a signed
number, ``x0 = p >> 6`` (rounding down, so -1 at the left edge) and
``wx = p mod 64``; y0 and wy follow from v alike. The four taps are

* (xa, ya) with weight ``(64 - wx) (64 - wy)``,
* (xb, ya) with weight ``wx (64 - wy)``,
* (xa, yb) with weight ``(64 - wx) wy``,
* (xb, yb) with weight ``wx wy``,

where ``xa = clamp(x0, 0, W - 1)``, ``xb = clamp(x0 + 1, 0, W - 1)`` and ya, yb
alike. A tap whose weight is zero is never read, so its tile need not be
fetched.

Each texel channel widens to 10 bits by repeating its top bits,
``t10 = t8 * 4 + t8 div 64``. Per channel,

.. code-block:: text

   top    = t10(xa, ya) * (64 - wx) + t10(xb, ya) * wx
   bottom = t10(xa, yb) * (64 - wx) + t10(xb, yb) * wx
   sample = (top * (64 - wy) + bottom * wy + 2048) >> 12

which is the bilinear sum rounded half-up to 10 bits.

Blending
--------

Layer 0 is the back and layer 3 the front. Starting from ``d = 0`` for each of
R, G and B, each layer's sample (s, with alpha a) is added over it:

.. code-block:: text

   d = min(1023, s + ((d * (1024 - a) + 512) >> 10))

The samples are taken as premultiplied. A sample of all zeros leaves d
unchanged. The pixel is the final (R, G, B).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - two ring writes to one pending register
     - the later packet wins
   * - COMMIT of a set in the ring cycle of the core's snapshot
     - the snapshot takes the set as it was before that cycle; the commit
       stays fresh and is copied at the next frame start
   * - ring write to a pending set while a copy is open
     - changes the pending set only; the copy is unaffected
   * - CTRL writes less than 100 ns apart
     - the core may skip the first; it always ends with the last value
   * - CTRL write during ``core_rst_n``
     - reaches the core when the reset ends; one still crossing when the reset
       is asserted is lost (Resets)
   * - tile fetch and mesh fetch both waiting
     - the mesh fetch goes first; order among tile fetches is the walker's
   * - a lane read and a fill write on one bank in one cycle
     - the read goes first; the fill waits for a cycle that leaves its bank
       free, and takes a lane cycle only after a decoder has waited 63 cycles
       for it
   * - a lane and the walker on one slot
     - a lane never reads a slot before the walker has passed the pixel, and
       the walker never reuses a slot before the lane that reads its layer
       has passed its last use
   * - a lane and the blender on one sample-file entry
     - the lane holds its sample until the blender has taken the entry's
       previous pixel
