Verification plan
=================

The top-level testbench ``tb/ldc_tb.sv`` (module ``ldc_tb``) checks ``ldc``
through its ports alone, as the interface specification describes them. It
holds one instance ``dut`` with default parameters, a fabric memory on the
AXI port, a display on the pixel port and a ring controller on the
configuration ring. Every pixel that leaves the block is compared with the
reference model (``model/ldc_model.py``), and the port rules are checked on
every cycle. The bench was written from the interface specification and the
requirements, not from the RTL.

Each run is one simulation, chosen with ``+test=NAME``. The sign-off
appends ``+period_ns=0.833``, which sets the ``core_clk`` period. The ring
clock is 10 ns with its own phase. Both resets are asserted from time zero
and released at 200 ns (ring) and 237 ns (core). Scan inputs stay at zero,
except that ``reset_core`` ends in test mode (``scan_mode`` high).

Building and running
--------------------

.. code-block:: text

   python3 tests/gen_cases.py            # rewrites tests/cases from the model
   verilator --binary --timing -Wno-fatal --top-module ldc_tb -Irtl \
       tb/*.sv rtl/*.sv tests/models/*.sv -j 4 -CFLAGS -O2
   obj_dir/Vldc_tb +test=workload +period_ns=0.833

A run passes when its last line is ``BENCH PASS``. The first failed check
prints ``BENCH FAIL`` with the reason and ends the run. Every run has a
watchdog (100 us of simulated time, 200 us for the two workload runs,
300 us for ``hits`` and ``reset_copy`` and 500 us for ``reset_ctrl``).
``+verbose`` prints each ring byte.

Case data
---------

``tests/gen_cases.py`` builds each run's memory, register writes and
expected images with the model and writes them to ``tests/cases/NAME/``.
The bench reads them with ``$readmemh``. The first line of each file names
the generator, and entry 0 holds the number of entries that follow.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - file
     - entry
     - contents
   * - ``memory.hex``
     - 76 hex digits
     - bits 297:296 response (0 OKAY, 2 SLVERR, 3 DECERR), 295:256 beat
       address, 255:0 data. Meshes and directed tiles are written here.
   * - ``ring.hex``
     - 22 hex digits
     - bits 87:80 step, 79:72 operation, 71:64 register, 63:32 data, 31:0
       expected read value
   * - ``images.hex``
     - 16 hex digits
     - bits 63:48 width, 47:32 height, 31:0 offset of the image's first
       pixel in ``pixels.hex``
   * - ``pixels.hex``
     - 8 hex digits
     - one 30-bit pixel per line, in raster order

A ring step is sent as a burst of back-to-back packets. The operations are
a write, a read whose value must match, a *watch* of one TAKEN register,
and a write that is repeated while the bench waits for the step to be taken.
With a watch the bench reads STATUS and the TAKEN register first, sends the
step, and then polls until the TAKEN register changes. The new value is the
frame that took the step.

Every byte that no case writes is the hash of its address that the
reference model defines, so textures are random tiles (about half of them
raw, the others with widths 0 to 15) and cost no file space.

The bench
---------

Fabric memory
~~~~~~~~~~~~~

The fabric accepts addresses with ``m_axi_arready`` high, or low at random
in a set share of cycles. Each burst's first beat is offered a fixed number
of cycles after its address was taken (300 cycles, 250 ns, unless a run says
otherwise), and beats follow in order, one a cycle, with ``m_axi_rvalid``
dropped at random in some runs. An error beat carries the inverted hash, so
data that the block fails to zero shows up in the pixels. While
``core_rst_n`` is low the fabric drops every outstanding read, as the
interface specification requires of integration.

Display
~~~~~~~

The display is either always ready, ready at random, or a raster. The raster
has lines of 4,500 core cycles. The first 4,320 are active video, with
``pix_ready`` high on every second cycle, and the rest is blanking. Two
blank lines (9,000 cycles) come before the first active line, counted from
the CTRL write that starts the frame. This is much shorter than the
display's 62 lines, so the first line is harder to meet than in the real
display. An underflow is a cycle of active video with ``pix_ready`` high and
``pix_valid`` low, counted until the frame's last pixel has been taken.

Ring controller
~~~~~~~~~~~~~~~

One process owns ``cfg_in_valid`` and ``cfg_in_data`` and changes them on
the falling edge of ``ring_clk``, from a queue of bytes and idle cycles. A
monitor frames the output as a node does. In normal operation every request
expects one reply, in order, with header ``0x80`` (write) or ``0xC0``
(read), the same address, and for a write the same data. The delay from a
request's first byte to its reply's first byte must be the same for every
packet. The ring run reads raw output packets instead.

Checks on every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - interface
     - check
   * - pixels
     - Every frame is compared whole with the model's image: pixel count,
       every ``pix_data``, ``pix_sof`` on the first pixel only, ``pix_eol``
       on the last pixel of each line. A frame starts at ``pix_sof``.
       ``pix_valid`` and the pixel are held until ``pix_ready``.
   * - AXI address
     - ``arid`` 0, ``arsize`` 5, ``arburst`` INCR, ``arcache`` 0011,
       ``arprot`` 000, address 32-byte aligned, at most 10 beats, no burst
       across a 4 KB boundary, at most 40 bursts outstanding. ``arvalid`` and
       every ``ar*`` field are held until ``arready``. Every burst is a whole
       tile of a texture that the run configures, one side of a tile split
       at a 4 KB boundary, or a mesh row of ``ceil(points / 8)`` beats.
   * - AXI data
     - Beats are counted against their bursts. A run that still has reads
       open when it waits for the block to go idle fails at its time limit.
   * - resets
     - While ``core_rst_n`` is low, ``m_axi_arvalid``, ``m_axi_rready`` and
       ``pix_valid`` are low, checked at every edge and 1 ps after the reset
       is asserted in the middle of a cycle. While ``ring_rst_n`` is low,
       ``cfg_out_valid`` is low. No handshake output is unknown after reset.
   * - ring
     - One reply per request, in order, with the fixed delay.

Expected images follow *epochs*. An epoch says that from frame *f* on (frames
counted at the pixel port from the start of the run) the block shows image
*i*. A run adds an epoch when it knows where a change takes effect, either
because frames were stopped in between or because a TAKEN register gave the
frame number. After a core reset the frame numbers of the block restart at
one, and the bench drops the frame that the reset cut off.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 16 20

   * - run
     - stimulus and checks
     - review findings
     - figures
   * - ``hits``
     - Seven frames of 48 lines, four layers at 1.25 texels per pixel on
       both axes over 256 by 64 textures, with no tap on a texel centre.
       Widths are 200, 150 and 177, and 161, 194, 163 and 196, whose last
       mesh cell holds 1 to 4 pixels. Six narrow frames of 1, 2, 3, 4, 8 and
       12 by 128 pixels follow (see below). Fabric latency 20 to 300 cycles, display
       always ready. The run fails if any 1,000-pixel window of the seven
       wide frames takes more than 2,000 cycles (see below). The line rate
       of the narrow frames is reported and not judged.
     - R10 (depth 32)
     - ``hit_cycles_per_kpixel`` (the worst window), target at most 2,000;
       ``hit_worst_frame``, ``hit_worst_pixel``, ``hit_windows``;
       ``narrow_cycles_per_100_lines_w1`` to ``_w4``, ``_w8``, ``_w12`` and
       ``narrow_worst_cycles_per_100_lines``, reported
   * - ``workload``
     - The sustained workload: 2,160 by 24 pixels. Layer 0 covers the width
       at one texel per pixel with texel centres on pixel centres. Layers 1
       to 3 are quads 192 by 40 texels at 1.25 texels per pixel, placed 20
       pixels apart, with their tile-row changes on the same lines. Fabric
       latency 300 cycles, raster display.
     - R1
     - ``underflow_cycles``, target 0; ``active_start_ns`` and
       ``active_end_ns`` bound the activity for power
   * - ``workload_offset``
     - As ``workload`` with layer 0 moved down 1/16 texel, so one line in
       eight needs two tile rows of layer 0 across the width. This is a
       limit of the cache geometry, so the run passes on correct pixels
       whatever the underflow count.
     - R2
     - ``offset_underflow_cycles``, reported
   * - ``rotated``
     - 256 by 4 pixels of layer 0 alone, turned by 90 degrees at 1.25 texels
       per pixel over a 640 by 384 texture that is fetched on demand. Along a
       line v climbs 1.25 texels a pixel, and no sample lies on a texel
       centre. Fabric latency 300 cycles, display always ready. The rate is
       measured from the frame's first read to its last pixel. This is a
       limit of the cache geometry, so the run passes on correct pixels
       whatever the rate.
     -
     - ``rotated_cycles_per_pixel`` and ``rotated_frame_cycles``, reported
   * - ``standby``
     - One frame, CTRL written to 0 during it. Once the block is idle, every
       frame that started must have arrived whole and ``m_axi_arvalid``,
       ``m_axi_rready`` and ``pix_valid`` must be low. They must stay low
       through 12,000 cycles of standby with the clock running. A CTRL write
       of 1 alone then starts the next frame, which must arrive whole. A
       layer set committed in a second standby is shown by the frame that
       the next wake starts.
     - R4, R5
     - ``standby_start_ns``, ``standby_end_ns`` bound the idle stretch
   * - ``reset_core``
     - 256 by 24 pixels, four layers at 1.25 texels per pixel over textures
       42 tiles wide, random display. ``core_rst_n`` is asserted in the
       middle of a cycle after 1,500 pixels, with reads outstanding and a
       pixel waiting at the port, and held for 600 cycles or more. The ring
       side must keep STATUS and TAKEN. The release comes in the middle of a
       ring cycle, with a CTRL write of 1 starting in that cycle. The first
       two frames after it must match, every TAKEN register must read 1 (the
       first copy takes every committed set) and STATUS must read frame 2.
       Both resets are then pulsed in test mode (see below), and a 64 by 16
       frame of two layers, with every set written again, must match.
     - R3, R9
     - ``reset_outstanding_reads``, ``first_read_after_reset_cycles``
   * - ``reset_ring``
     - 96 by 16 pixel frames running. ``ring_rst_n`` cuts a read packet in
       half and is held while the pixel port shows three more frames. A
       CTRL write of 0 sent during the reset must be dropped. The longest
       pause at the pixel port in that time must not exceed the longest one
       before the reset by more than a quarter and 100 cycles. The release
       is then checked three times, with two short ring resets in between
       (see below). CTRL and TAKEN then read zero. Layer 1 alone is
       written and committed with a new texture, and the frames from the one
       that took it show it over the old sets of the other layers.
     - R3, D6
     - ``frames_in_ring_reset``, ``pixel_gap_before_ring_reset``,
       ``pixel_gap_in_ring_reset``
   * - ``reset_ctrl``
     - 64 by 8 pixel frames of four layers. From standby, CTRL is written to
       one and ``core_rst_n`` is asserted for 10 cycles, 28 to 34 core cycles
       after the ring edge that samples the write's byte 5. Then, with frames
       running, ``ring_rst_n`` is pulsed, CTRL is written to one and
       ``core_rst_n`` follows 10 to 30 cycles after byte 5, held 10 to 100
       cycles. After each reset no read and no pixel may come for 5,000
       cycles, and STATUS must keep its frame number where no copy can have
       happened. Every set is then committed again, alternating between two
       sets of descriptors, and CTRL written to one. The next two frames must
       show the new sets, every TAKEN register must read 1 and STATUS must
       read 2. Between the two parts, from standby, CTRL is written to one
       104 times with ``core_rst_n`` asserted for 1 to 8 core cycles, 25 to
       37 core cycles after byte 5 (over one ring cycle, once the transfer
       has started); after each no read and no pixel may come for 1,500
       cycles, and STATUS must keep its frame number or read 1, since late
       in that window the core has asked for the copy of frame 1.
     -
     -
   * - ``reset_copy``
     - Five rounds, each a core reset of 10 to 100 cycles, then an 8 by 2
       frame of four layers committed and CTRL written to one. ``ring_rst_n``
       follows 24 to 60 core cycles after that write's byte 5, held 1 to 5
       ring cycles. From the third ring edge after the release every set is
       written again as 16 by 4 pixels with other textures, committed, and
       CTRL written to one. A frame of the new sets must reach the pixel port
       within 30,000 cycles. Frames of the first sets may come before it, if
       their copy ended before the ring reset. TAKEN_GLOBAL must name the
       first frame of the new sets.
     -
     -
   * - ``errors``
     - 64 by 32 pixels at one texel per pixel. Layer 1 holds directed tiles:
       every width 0 to 15 in whole tiles, mixed widths, and raw tiles.
       SLVERR and DECERR beats sit in tiles of layers 2 and 3, on both sides
       of 4 KB boundaries, and on a mesh row of layer 0. Texture bases split
       tiles after 1 and 5 beats, and end one tile exactly on a boundary.
       STATUS bit 16 must be clear before and set after. Every error beat
       must have been read and at least three bursts must end on a 4 KB
       boundary.
     - (formats)
     - ``error_beats_sent``, ``split_bursts``
   * - ``edges``
     - 192 by 96 pixels, four quads at 1, 1.25, 0.75 and 1 texels per pixel
       over textures of 54 to 90 texels, each sheared by 1/64 texel a pixel
       so that samples within two texels of each of its four edges fall on
       all 64 sub-texel phases (the generator checks this). Mesh points
       around the quads lie at negative, wrapped coordinates, and a quarter
       of the pixels are outside every layer.
     - R8
     -
   * - ``frames``
     - 96 by 32 pixels, fabric latency 100. Five steps follow frame after
       frame, each sent as soon as the previous one has been taken: a new
       texture base on a small layer (R6), the active size written as 80 by
       40 in mid-frame (D1), the old base back with layer 0 disabled, a new
       mesh base and texture size, and all five sets together. Each commit is
       followed at once by a write of a different value to the pending set,
       which is repeated while the bench polls, so that some land during a
       copy (R7, D2). Those values must never show. Every step must be taken
       by a later frame than the one before, within three frames of the
       STATUS read before it. At the end every TAKEN register must name the
       frame of the last step that committed its set. Layer 3 is a narrow
       layer whose first covered pixel lies in tile row 2 in every frame.
     - R6, R7, D1, D2, D3
     - ``copy_open_reads``
   * - ``ring``
     - With frames off: every register written with ones, then with a
       pattern, and read back against the model (reserved and ignored bits
       read as zero); unlisted addresses read zero and ignore writes; STATUS
       and TAKEN ignore writes; COMMIT reads zero. Then raw packets: requests
       with hop counts 1, 63 and 5 go on with the count decremented and
       unchanged otherwise; replies with hop counts 0, 63 and 5 go on
       unchanged; packets cut after 3 and 5 bytes by an idle cycle do
       nothing; five packets back to back give five packets back to back.
     - D5
     - ``ring_delay_cycles``, ``ring_fragments``
   * - ``skew``
     - 256 by 32 pixels, ``m_axi_rvalid`` low in 40% of cycles. One lane's
       layers hit small textures at 0.75 texels per pixel (one of them only
       on the left half) while the other lane's layers turn by about 20
       degrees at 1.25 texels per pixel over large textures, one of them
       narrow, and wait for fills. The second frame swaps the lanes. Two
       more frames of 268 by 8 pixels, with the display ready in 20% of
       cycles, hold the walker at the edge of its lead on wide layers (see
       below).
     - R10
     -
   * - ``stalls``
     - ``arready`` and ``rvalid`` low in 30% of cycles, display ready in 50%,
       fabric latency 60. Frames of 1 by 1, 33 by 3 (layer 1 off), 100 by 20
       and 40 by 4 (no layer, all black) pixels, then two quads turned by 45
       degrees either way over 48 by 48 textures, then 96 by 8 pixels of four
       steep layers that turn back, and last 80 by 4 pixels of four fast
       layers that must arrive within 30,000 cycles of their CTRL write (see
       below). While the one-pixel frames run, STATUS is read 150 times. Its
       frame number must never go back, and at least one read must show a
       copy open (bit 17).
     -
     - ``frames``, ``copy_open_reads``, ``fast_frame_cycles``

Every run also prints ``cycles``, ``bursts``, ``beats`` and
``outstanding_peak``.

The sign-off takes at most twelve runs from ``design.json``, so
``rotated``, ``reset_ctrl`` and ``reset_copy`` are listed in
``signoff/ldc.toml`` as extra benches of the same testbench. The
sign-off's coverage and mutant checks run them with the others and need
them to pass, but its bench check and its gate-level runs do not run them,
their figures do not reach the sign-off report, and a release run leaves
them out. Their figures are read from the runs' own output.

Hit rate
~~~~~~~~

The requirement of one pixel every two cycles holds on cache hits, so the
rate is timed only once the tiles that the frame starts with are in. Tile
rows 0 and 1 of every layer are fetched at the start of each frame, and
the walker then fetches each further tile row while the lanes still read
the rows above it. A frame at 1.25 texels per pixel moves to the next tile
row every 6.4 lines, so these later fills fall inside the measured lines.

The bench finds the tile row of each burst from its address, the layer's
texture base and its width in tiles. For each frame it takes the last beat
of any burst of tile rows 0 and 1 that arrives after the previous frame's
last pixel. The measurement starts with the first pixel that leaves more
than 64 cycles after that beat. The 64 cycles cover about 40 of decode and
fill and 11 for a hit to reach the sample file, with the blender and the
output register. From that pixel to the frame's last one, every window of
1,000 consecutive pixels is timed from the acceptance of its first pixel to
that of the pixel 1,000 places later. The figure is the largest such time
over all frames, and the run prints the frame and pixel where it starts
along with each frame's own worst window. Windows do not span two frames,
because each frame starts with misses.

Narrow lines
~~~~~~~~~~~~

Lines of up to twelve pixels fall short of two cycles a pixel (below), so
the last six frames of ``hits``, of widths 1, 2, 3, 4, 8 and 12, are timed
by the line instead and stay out of ``hit_cycles_per_kpixel``. This is a
known miss of the throughput target, listed in ``signoff/pending``. The
frames have 128 lines, with the same four layers at 1.25 texels per pixel, but
turned by 90 degrees. Along a line v climbs 1.25 texels a pixel, and from
line to line u climbs 1.25 texels over even mesh rows and falls as fast over
odd ones. Every frame then stays inside textures of 48 by 16 texels (6 by 2
tiles), which the walker fetches whole as tile rows 0 and 1, so every later
tap hits. Their fabric latencies are 300, 20, 160, 300, 60 and 240 cycles.

For each narrow frame the bench takes the last beat of the latest burst,
tile or mesh row, that ends after the previous frame's last pixel. Each line
is timed from the last pixel of the line before it to its own last pixel,
and timing starts at the first such pixel that leaves more than 64 cycles
after that beat. The figure is the time from there to the frame's last
pixel, in cycles per 100 lines, and at least 16 lines must remain or the run
fails. At two cycles a pixel a line of W pixels takes 2W cycles, which is
200 cycles per 100 lines at width 1 and 2,400 at width 12. The figures are a
known shortfall, so the run passes on correct pixels whatever they are. The
run also prints each frame's longest line, both in the timed lines and over
the whole frame.

On the RTL of a95bc38 the narrow frames gave these figures. A line of up to
twelve pixels takes about 24 cycles, because each line reads its mesh
columns again.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - width
     - latency
     - timed from line
     - cycles per 100 lines
     - longest timed line
     - longest line in the frame
   * - 1
     - 300
     - 97
     - 2,358
     - 33
     - 532
   * - 2
     - 20
     - 70
     - 2,452
     - 33
     - 88
   * - 3
     - 160
     - 92
     - 2,436
     - 34
     - 173
   * - 4
     - 300
     - 97
     - 2,435
     - 34
     - 549
   * - 8
     - 60
     - 75
     - 2,466
     - 26
     - 37
   * - 12
     - 240
     - 97
     - 2,442
     - 26
     - 230

Lines alternate between about 33 and 17 cycles at every width, so a line
takes about 24 cycles, as the interface specification states. At 300 cycles of latency lines 64 and 96, where the
frame enters a new mesh cell, each wait about 500 cycles for a mesh row, so
timing starts only after line 96 in those frames.

Ring reset release
~~~~~~~~~~~~~~~~~~

The interface specification has the node take bytes from the third rising
edge of ``ring_clk`` after ``ring_rst_n`` rises, and drop a packet that
starts earlier whole. ``reset_ring`` raises ``ring_rst_n`` 1 ns after a
rising edge of ``ring_clk``, well clear of the next one, counts edges from
there and requires the following:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - first byte sampled at
     - outcome required
   * - edge 1 (a read of CTRL)
     - no six-byte packet leaves the node
   * - edge 2 (a write of TEX_SIZE of layer 3)
     - no six-byte packet leaves the node, and the register still reads
       zero afterwards
   * - edge 3 (a read of CTRL)
     - exactly one reply, header ``0xC0``, data zero

Every one of these packets is followed by an idle cycle. Because the node
starts framing at edge 3, the rest of a packet that started earlier forms a
packet of its own there, and the idle cycle keeps it short, so it is
discarded.
Between the three releases ``ring_rst_n`` is pulsed low for three ring
cycles, and ``cfg_out_valid`` must stay low during each pulse.

Test mode
~~~~~~~~~

With ``scan_mode`` high and ``scan_en`` low the reset synchronizers are
bypassed, so a domain leaves reset at the first edge of its clock at which
its reset pin is high. At the end of ``reset_core`` both resets are asserted
together, ``scan_mode`` is raised while they are low, and ``core_rst_n`` is
released in the middle of a core cycle. ``ring_rst_n`` then rises 1 ns after
a ring edge with a read of STATUS whose first byte the node samples at the
next edge. Exactly one reply must leave the node, header ``0xC0`` and data
zero. In functional mode the node would drop this packet, as the table
above shows. Every set is then written and committed again, and one frame
started by a CTRL write must match the model. Every TAKEN register and
STATUS must then read frame 1.

Lookups on a slot just taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot tags read a lookup's slot two stages, and check it one stage,
before the stage that allocates slots. A lookup one or two ops behind an
allocation of its own slot must therefore see the new tag and the pending
state, not the old entry. Ordinary layers
seldom get there, because consecutive lookups of one layer lie in
neighbouring tiles and so in different slots.

The steep frame of ``stalls`` makes this happen on every line. Its four
layers are one tile column wide within textures of 320 by 64 texels, with
every sample on a texel centre. Along each line v climbs 16 texels a pixel
(layers 0 and 2) or 8 texels a pixel (layers 1 and 3) up to a mesh column,
and falls as fast after it. Every pixel then needs a new tile that lies in
the slot of the tile one or two pixels earlier. Past the turn the layer asks
again for the tile that the allocation just ahead of it has evicted, so a
stale tag would give a false hit and wrong pixels. The turns lie on mesh
columns, where the mesh unit streams on without a gap. The generator
checks that lookups ask for a tile evicted one op ahead of them, and for
one evicted two ops ahead, each at least as often as the frame has lines.

Last use of every slot
~~~~~~~~~~~~~~~~~~~~~~

The walker takes a slot for a new tile only once the lane has passed the
last use of the old one. When the last use reads too high, the walker waits
for a pixel that the lane cannot reach before the walker itself moves on,
so the frame stops for good. That only happens when the slot comes back
soon after its last use. A last use read with bit k set where it is clear
hangs the walker when the slot is taken again within 2^k pixels.

The last frame of ``stalls`` has four fast layers, each moving one tile
column a pixel along the line and one tile row a line, with every sample on
a texel centre. Each pixel needs a new tile, and each slot takes a new tile
32 pixels after its last use, so the walker waits for the lane at every
pixel. Over 80 by 4 pixels every one of the 64 slots of every layer comes
back this way. The generator checks that for bits 5 to 9 of the last use
each slot of each layer comes back at least once with that bit clear and
within 2^k pixels. Bits above 9 are clear in every pixel number of the
frame.

The frame needs 1,280 tiles, 12,800 beats, and with ``m_axi_rvalid`` high
in 70% of cycles the beats alone take about 18,300 cycles. The frame must
deliver its last pixel within 30,000 cycles of the CTRL write that starts
it. The RTL takes 18,680, so the limit leaves 60% for changes in the
fabric's pattern, while a stopped walker fails it.

Walker at the edge of its lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot of a wide layer is reused along a line, and the walker may reuse it
only once the lane has passed the last pixel that reads its tile. A wrong
last use only shows at the ports when the walker is actually waiting for
the lane, so the last two frames of ``skew`` are built around that wait.
The display is ready in 20% of cycles, so the lanes lag and the walker runs
ahead until a slot stops it.

Two layers of one lane are *paced*: they cross exactly 33 tile columns from
left to right at 1.25 texels per pixel, and each line starts in the column
whose slot holds the tile that ended their previous line 63 pixels earlier.
At every line start the walker has to wait until their lane has finished
with that tile. The two layers of the other lane *trail*: they cross 33
columns from right to left at one texel per pixel, with v rising by half a
tile along the line. Their first reused slot comes on line 4, five pixels
in, right behind the wait for the paced layers, while the lane still reads
the old tile for about 60 more pixels. A slot taken too early there shows as
wrong pixels at the end of line 3. The second frame swaps the lanes, so each
layer is paced once and trails once.

The textures are 4,032 texels tall and up to 3,752 wide, and the tiles lie
near the far corner (tile x 419 to 468, tile y 492 to 496), while the first
two frames of the run read tiles near the origin. The generator checks
that every bit of tile x and tile y is both set and clear among the tiles
that each layer reads over the run.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - finding
     - covered by
   * - R1
     - ``workload``, underflow_cycles against the target of zero
   * - R2
     - ``workload_offset``, reported as a limit
   * - R3
     - ``reset_core`` and ``reset_ring`` (outputs low from the moment of
       assertion, access in the first cycle after release); the four-state
       reset run and the gate-level runs of the sign-off
   * - R4
     - ``standby``, drain point and outputs low
   * - R5
     - ``standby``, wake from a CTRL write alone
   * - R6
     - ``frames``, texture-base change on a small layer
   * - R7
     - ``frames``, commits on every frame and writes during a copy
   * - R8
     - ``edges``
   * - R9
     - ``reset_core``, fabric drops reads with the reset
   * - R10
     - ``hits`` at the default depth, and ``skew``
   * - R11
     - a timing finding, covered by the placed and routed timing of the flow,
       not by the bench

The counterexamples of the slot protocol models (see the slot protocol
page) meet the block in these runs:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - run
   * - a narrow layer whose prefetched row is replaced by demand fetches,
       at long fabric latency
     - ``skew`` (narrow layer turned by 20 degrees, 300 cycles)
   * - a texture-base change between frames with reads in flight
     - ``frames``
   * - a narrow layer whose first covered pixel lies in tile row 2, in the
       frame after one that used the same slots
     - ``frames`` (layer 3)
   * - a narrow layer that steps back a tile row while its next row is
       prefetched
     - ``stalls`` (quads turned by 45 degrees), ``skew``
   * - hits on pending prefetched tiles with short fill latency
     - ``stalls`` (60 cycles)
   * - tile requests held while a layer comes back to a recent tile
     - ``stalls`` (``arready`` low in 30% of cycles)
   * - a wide layer at its lead limit with slow lanes
     - ``workload``, ``skew`` (paced and trailing layers)

Results
-------

The table gives the runs of the RTL of commit 090c029 (``SAMPLE_DEPTH``
28), run at commit 6d38854, whose RTL, bench and cases are the same. The
bench is built as in Building and running, with Verilator 5.046 (one
thread, ``-O2``), and each time is the median wall time of three runs one
after another on a shared machine. On the older RTL of 474edcd ``hits``,
``reset_ctrl`` and ``reset_copy`` failed, and the fixes since then make all
three pass.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - run
     - result
     - seconds
     - figures
   * - ``hits``
     - pass
     - 1.7
     - hit_cycles_per_kpixel 2000 (target at most 2,000), which is the
       worst window of each of the seven wide frames (first in frame 1 at
       pixel 1,312), over 31,624 windows. Narrow frames 2,358 to 2,466
       cycles per 100 lines, the same as in the table of narrow lines
   * - ``reset_ctrl``
     - pass
     - 0.9
     - 35 frames checked, 317 us simulated
   * - ``reset_copy``
     - pass
     - 0.2
     - the new sets taken by frame 1 in all five rounds (ring reset 24 to 60
       cycles after CTRL), 31 us simulated
   * - ``workload``
     - pass
     - 0.9
     - underflow_cycles 0 (target 0), active video from 9,445 to 99,259 ns
   * - ``workload_offset``
     - pass
     - 1.0
     - offset_underflow_cycles 959
   * - ``rotated``
     - pass
     - 0.4
     - rotated_cycles_per_pixel 44 (45,315 cycles for 1,024 pixels)
   * - ``standby``
     - pass
     - 0.1
     - standby from 4,419 to 14,415 ns
   * - ``reset_core``
     - pass
     - 0.5
     - reset_outstanding_reads 17, first_read_after_reset_cycles 141,
       test-mode frame matches
   * - ``reset_ring``
     - pass
     - 0.3
     - pixel gap 411 cycles in the reset, 439 before, three frames in the
       reset
   * - ``errors``
     - pass
     - 0.0
     - error_beats_sent 8, split_bursts 9
   * - ``edges``
     - pass
     - 0.2
     -
   * - ``frames``
     - pass
     - 0.3
     - each step taken by the next frame (frames 2 to 6)
   * - ``ring``
     - pass
     - 0.0
     - ring_delay_cycles 2, ring_fragments 2
   * - ``skew``
     - pass
     - 0.9
     - four frames, 82 us simulated
   * - ``stalls``
     - pass
     - 0.6
     - 56 frames, copy_open_reads 23, fast_frame_cycles 18,680 (limit
       30,000), 77 us simulated
   * - the twelve of ``design.json``
     -
     - 6.2
     - run one after another. The sign-off's bench check
       (``--only design,bench``) passes them with the same figures, 16 of
       16 items

The sign-off's mutant check passes on this bench with no survivor: 30 of
30 caught in the draw over all modules and 20 of 20 in control logic, with
one more mutant proved equivalent (whole sign-off run of the build of
090c029, ``runs/signoff_090c029.txt``). Before the fast frame of ``stalls`` a last use read of layer 1
slot 10 with bit 6 stuck at one survived. The fast frame now stops there
and misses its limit (300 of 320 pixels after 30,000 cycles). ``skew`` catches
a stuck bit of tile y in the tile requests of layer 3, a wrong last-use
read in layer 2 and a wrong last-use write in layer 0, all in its last two
frames, and ``reset_ring`` catches a ring reset synchronizer that releases
one edge early.

With every register and memory of the RTL started at all ones, or at
random with seeds 1 to 3 (Verilator ``--x-initial unique``), all fifteen
runs of the table pass on the same RTL. ``rotated`` gives the same figure
in all four starts.

In the same sign-off run the coverage check reaches 99.8% of the RTL's
lines (1,625 of 1,628) and 99.7% of its branches (737 of 739), by the
bench alone. Two points are not reached, and inputs that reach them exist:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - point
     - what reaches it
   * - ``ldc_frame_ctrl``, a copy without a size that ends after the
       frame enable was written to zero (lines 85 to 87)
     - a global set of size zero committed, CTRL written to one and then
       to zero while the copies repeat. No run of the bench writes CTRL to
       zero in that state.
   * - ``ldc_fill``, the stall guard's count held at its top (the ``else``
       at line 103)
     - a decoder stalled for 63 cycles in a row. No run stalls a decoder
       that long.

The coverage check leaves out three points that cannot be reached from the
ports:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - point
     - why no input reaches it
   * - ``ldc_frame_ctrl``, enable withdrawn in ``WAKE``
     - The frame enable changes only through the CTRL four-phase
       handshake. After it rises, the handshake must complete and a new
       request cross to the core before it can fall, which takes at least
       six core cycles whatever the ring clock. ``WAKE`` lasts four.
   * - ``ldc_frame_ctrl``, ``default`` state
     - State code 7 is never assigned.
   * - ``ldc_walker``, ``pending_count_q`` below zero
     - The count follows the layer's slots in the pending state. A fill only
       completes a pending slot, and a frame starts only once none is
       pending, so fills never outnumber the count and the allocation.

The test-mode part of ``reset_core`` reaches the bypass of the reset
synchronizers, and the steep frame of ``stalls`` the two tag bypasses of the
slot tags. In the whole sign-off run of the build of 090c029 the gate-level
runs (``gatesim``) pass: each of the twelve runs of ``design.json`` passes
on the synthesized netlist and on the final netlist of the routed layout,
from three random starts and from all ones (24 of 24 items). On the same
final netlist the scan shift passes through all 40 chains and the standby
power ratio is 7.74% at SS and 2.07% at TT (``runs/build_090c029.rst``).

Limits of the bench
-------------------

* The bench sees only the ports, so lane skew, slot reuse and the sample-file
  lead are exercised but not measured. The unit tests of the walker cover the
  slot rules directly.
* Test mode runs only for one frame at the end of ``reset_core``. The
  core's own release edge in test mode does not show at the ports and is
  not checked.
* The ring release is checked with ``ring_rst_n`` rising clear of a ring
  clock edge. A release within the synchronizer's setup and hold window may
  move the first edge that counts by one, and is not simulated.
* The edge-of-lead frames test a slot's last use only in the few slots
  where the lines start. The fast frame of ``stalls`` reaches every slot,
  but its slots come back 32 pixels after their last use, so a last use
  read one to 16 too high only delays the walker and is not seen.
* The hit rate counts a frame only from 64 cycles after the last beat of
  its tile rows 0 and 1. A frame wider than twelve pixels with fewer than
  1,000 pixels after that point fails the run. The bench cannot see whether
  a later tap hit or waited for its tile, so a miss inside the measured
  lines counts against the rate.
* Widths of 5 to 7, 9 to 11 and 13 to 149 pixels are not timed at the top
  level, except 33 to 36 and 98, 129 and 193 in the run record of the RTL
  faults.
* The underflow target is judged from the figure. The ``workload`` run
  itself passes on correct pixels, so that a performance shortfall does not
  hide functional results.

Targets measured by our own scripts
-----------------------------------

The sign-off command does not measure the standby power, the Vt mix, the
starting utilization or the clock tree, so we measure them with short
scripts of our own. Each prints its figures and a PASS or FAIL line against
its target, and exits non-zero on a miss. A missing file, tool or report
line is a failure as well. The same make step then runs each script once
more on a bad input from ``tests/cases/power`` or ``tests/cases/physical``,
and that run must fail.

.. list-table::
   :header-rows: 1
   :widths: 24 36 14 26

   * - script
     - figure
     - target
     - bad input
   * - ``tests/power/run.sh``
     - standard-cell power in standby over that of the workload, at SS
       and at TT
     - at most 15%
     - ``workload_as_standby.sh``: the workload's activity taken as standby
   * - ``tests/physical/vt_mix.tcl``
     - SLVT cells over all standard cells, by count, with the LVT and RVT
       shares
     - at most 32%
     - ``slvt_swap.tcl``: LVT cells swapped to their SLVT twins until over
       40% are SLVT
   * - ``tests/physical/utilization.tcl``
     - starting utilization, and the final one for information
     - 50% to 52%
     - ``shrunk_core.tcl``: the core cut by 20 um each way
   * - ``tests/physical/clock_tree.tcl``
     - clock arrival (least, greatest, mean) and skew at register and macro
       clock pins, by clock and branch, at the slow or the fast corner
     - skew at most 10% of the period over the registers of each branch
     - ``missed_clock_sink.tcl``: one main-tree register moved onto the
       clock port's own net, as if the tree had missed it

Standby power
~~~~~~~~~~~~~

The ratio comes from two runs of the testbench on the final netlist. The
``standby`` run is measured from ``standby_start_ns`` to ``standby_end_ns``,
which is 12,000 cycles with the root gate closed. The ``workload`` run is
measured from ``active_start_ns`` for 30 us, which is the first 8 of its 24
lines of active video. Recording the activity slows the simulation about
tenfold, and the whole window would take the script past half an hour. On
the placed database the 30 us window gave 0.2% less workload power than the
whole one (``WORKLOAD_SPAN_NS=0`` measures the whole).

The script works in five steps:

#. ``liberty_cells.py`` writes a zero-delay Verilog model of every cell from
   the functions in the typical libraries. A clock gate is a latch that is
   open while ``CLK`` is low, ANDed with ``CLK``. Taps and other cells
   without pins become empty modules.
#. ``sim_netlist.py`` copies the netlist and renames each net that shares
   its name with an instance, which Verilator rejects. Instance names stay.
#. Verilator builds the bench with that netlist and ``tests/models``, every
   register starting at zero. ``activity.cpp`` takes each run in two
   passes, with the two runs side by side. The first pass must end in
   ``BENCH PASS`` and gives the window from the bench's figures. The second
   records the activity of every net of the netlist in the window (SAIF)
   and stops at its end.
#. ``pin_activity.py`` gives each cell pin and port the activity of its net,
   under the instance names that OpenSTA uses. Verilator counts every bit
   from zero at time zero, so a net that is high when the window opens would
   show one toggle too many. ``activity.cpp`` therefore writes a one-sample
   file at the opening, and those toggles are subtracted.
#. ``power.tcl`` reads the database, the libraries of one corner (typical
   for the ratio, typical and slow for ``make power-report``), the SPEF and
   each activity file in OpenROAD and reports power. Standard-cell power is
   the sequential, combinational and clock groups, without the macros. The
   run fails when fewer than 95% of the connected pins have activity from
   the file.

Glitches are not counted, since the simulation has no delays. The SRAM
power rests on a typical-only model and stays out of the ratio. The model
build takes about 14 minutes and is kept in the work folder until the
netlist or a source changes. Activity and power are kept the same way, so
the bad input, which reuses the workload's activity, takes seconds.

Clock tree
~~~~~~~~~~

The script follows each clock from its port through buffers, inverters and
clock gates down to the register and macro clock pins. Sinks reached
through the root gate ``u_root_gate.u_cell`` form the main tree, and the
other ``core_clk`` sinks the always-on branch. The main tree's registers are
shown again split by whether a clock gate of their own enable lies above
them. The copies of the root gate at the leaves (``u_root_gate_leaf*``)
carry no enable of their own, so their registers count as ungated. Buffers and inverters with an
open output
are dummy loads of the tree builder and are skipped, and any other pin on a
clock net fails the script. The arrival is the late one at the slow corner
and the early one at the fast corner, with propagated clocks under the
functional constraints (derates included). On a database without SPEF the
wires are estimated from placement, clock wires on M5 as the clock-tree
stage estimates them. Skew is the greatest arrival
less the least, and the mean is the insertion delay that the port budgets
count from.

The requirements set no skew target, so we hold the registers of each
branch to 10% of the period (83 ps for ``core_clk``, 1 ns for
``ring_clk``). The SRAMs are clocked a few tree stages ahead of their input
registers on purpose, so their arrival is shown beside the registers but not
judged. The whole ``core_clk`` over both branches is shown too, for
information.

Vt mix and utilization
~~~~~~~~~~~~~~~~~~~~~~

``vt_mix.tcl`` counts every cell that has a signal pin. Macros, taps,
fillers and decaps are left out, and a cell name without a Vt suffix
(``_L``, ``_R``, ``_SL``) fails the script.

``utilization.tcl`` takes the design area as ``initialize_floorplan`` does:
every instance of the synthesized netlist at its LEF size, macros included.
It divides that by the core of the final database. The side is rounded up
to whole 2.16 um steps, which costs up to 1.5 points, so the starting
utilization must lie between 50% and 52%. The final figure counts the
placed cells, taps and macros.

Running the scripts
~~~~~~~~~~~~~~~~~~~

The scripts take their inputs from the environment, as the make steps set
them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - inputs
   * - ``tests/power/run.sh``
     - ``ODB``, ``NETLIST``, ``SPEF`` (or ``PARASITICS=estimate`` on a
       database without extraction), ``WORK``, and ``SLOW_LIBS``,
       ``MACRO_LIBS``, ``PLATFORM_DIR``, ``FUNC_SDC`` from the Makefile. The
       typical libraries are found beside the slow ones.
   * - ``tests/physical/vt_mix.tcl``
     - ``ODB``
   * - ``tests/physical/utilization.tcl``
     - ``SYNTH_NETLIST``, ``ODB``, and ``DESIGN_TOP``, ``TECH_LEF``,
       ``CELL_LEFS``, ``MACRO_LEFS`` from the Makefile
   * - ``tests/physical/clock_tree.tcl``
     - ``ODB``, ``CORNER`` (``slow`` or ``fast``), ``SPEF`` (empty to
       estimate from placement), and ``SLOW_LIBS``, ``FAST_LIBS``,
       ``MACRO_LIBS``, ``FUNC_SDC``, ``PLATFORM_DIR`` from the Makefile

``CASE`` names a bad input, which each script applies after reading its
database.

Measured figures
~~~~~~~~~~~~~~~~

The figures below come from the placed database and the one after the clock
tree, with wire parasitics estimated from placement since neither has been
extracted. They are figures of development, not of sign-off, and the final
database replaces them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``4_place.odb``
     - ``5_cts.odb``
     - target
   * - standard-cell power, standby
     - 0.415 mW
     - 0.987 mW
     -
   * - standard-cell power, workload (30 us)
     - 23.78 mW
     - 44.93 mW
     -
   * - standby power ratio
     - 1.75%
     - 2.20%
     - at most 15%
   * - SLVT, LVT, RVT share
     - 0.0%, 97.4%, 2.6%
     - 0.4%, 85.0%, 14.5%
     - SLVT at most 32%
   * - starting, final utilization
     - 51.5%, 56.0%
     - 51.5%, 59.6%
     - 50% to 52%
   * - ``core_clk`` skew, always-on registers (SS, FF)
     - no tree
     - 34.9 ps, 31.7 ps
     - at most 83.3 ps
   * - ``core_clk`` skew, main-tree registers (SS, FF)
     - no tree
     - 153.2 ps, 105.3 ps
     - at most 83.3 ps
   * - ``core_clk`` mean arrival, main-tree registers (SS, FF)
     - no tree
     - 635.0 ps, 349.2 ps
     -
   * - SRAM clock arrival (SS)
     - no tree
     - 646.7 to 746.3 ps
     -
   * - ``ring_clk`` skew (SS, FF)
     - no tree
     - 38.7 ps, 18.5 ps
     - at most 1,000 ps

Once the tree is built, the clock group takes 0.58 mW of the 0.99 mW in
standby. Of that, 0.40 mW is the ``core_clk`` tree that reaches the root
gate and the 65 always-on registers, which spans the core, and 0.10 mW the
ring clock tree. Leakage is 0.28 mW. In the workload the
clock group grows from 1.4 mW on the placed database to 16.1 mW, so the
ratio stays near 2%, far inside the target. The main tree misses the skew
target by 70 ps at the slow corner. Its earliest registers are in lane 1's
coordinate stage and its latest in the mesh interpolators. The SRAM clocks
arrive 12 to 111 ps after the register mean.

The clock tree script also splits the main tree's registers into those
behind a leaf clock gate and those without one. On a clock-tree database
of the padded build's inputs (commit 13f78cc) with the place and cts stages
run at 2 threads (``make clock-tree-cts NUM_CORES=2``,
``runs/clock_tree_cts_pad.txt``) the main tree spread 200.0 ps at SS and
130.5 ps at FF. The 30,077 gated registers spread 104.0 and 68.3 ps; the
2,957 ungated ones arrived 56 and 38 ps later on average and spread 160.9
and 111.3 ps, so the ungated branch holds the latest registers and most of
the spread. The tree also left 3,027 dummy loads.

Every bad input failed as intended on ``5_cts.odb``: the workload taken as
standby gave 100.0%, the swapped cells 40.4% SLVT, the shrunk core 59.6%,
and the missed register 518.0 ps of skew in the always-on branch.

Run times on this shared machine, at four threads at most:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - minutes
     - of which
   * - standby power, ``5_cts.odb``
     - 28
     - model build 14, both runs side by side 9, power 5
   * - each bad input of the standby power
     - under 0.5
     - activity and power kept from the run before
   * - ``vt_mix.tcl``, ``utilization.tcl``
     - under 0.2 each
     -
   * - ``clock_tree.tcl``, each corner
     - about 1
     -
