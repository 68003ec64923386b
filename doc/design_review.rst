Design review
=============

The plan was reviewed against the requirements before design work, by
reading and arithmetic, and once more for the cases D1 to D6. Each row gives
the failing case, its severity, the fix or the reason for none, and the test
or run that covers it. Run names are the testbench's ``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Three quads at 1.25 texels per pixel enter a new tile row on one
       line. With demand fetches only, their 75 tiles and layer 0's 25 need
       about 1,000 beats within 200 pixels, and the lead that layer 0's 32
       slot columns allow cannot hide that.
     - high
     - Layers at most 32 tiles wide keep two tile rows resident, fetch the
       first two rows at frame start and prefetch the next row into the
       released slot row. 40 bursts outstanding.
     - ``workload``: underflow_cycles is zero
   * - R2
     - Layer 0 at one texel per pixel, offset by a fraction of a texel in v.
       One line in eight needs 540 tiles in a 450-tile line.
     - high
     - None within the fixed cache geometry. The sustained workload has
       texel centres on pixel centres, and the plan states the misaligned
       case as a limit.
     - ``workload_offset``: offset_underflow_cycles reported
   * - R3
     - At power-up the root gate is closed, so registers behind it miss their
       synchronous reset, and a late reset release lets a port complete a
       handshake in reset.
     - high
     - Every clock gate is forced open during its domain's reset, and the
       handshake outputs are ANDed with the raw reset.
     - ``reset_core``; gate-level runs from random and all-ones starts
   * - R4
     - Standby entered with pixels in the FIFO or reads outstanding freezes
       ``pix_valid`` or ``m_axi_rready`` high behind a closed gate.
     - high
     - The root gate closes only at the drain point.
     - ``standby``
   * - R5
     - Standby cannot be left, because frame enable would wait for a frame
       start that never comes.
     - high
     - CTRL reaches the always-on frame control at once.
     - ``standby`` resumes from a ring write alone
   * - R6
     - Tags hold tile coordinates only and last use counts from frame start,
       so a texture-base change keeps old tiles and a slot's old last use
       stalls the next frame.
     - high
     - Frame start clears every slot and restarts pixel numbering.
     - ``frames``: texture-base change between two frames
   * - R7
     - A committed set rewritten during a copy gives the core a mix of two
       sets or a torn 40-bit address.
     - high
     - Pending, committed and transfer sets. The copy reads a snapshot that
       stays stable for the whole handshake.
     - ``frames``: commits on every frame and writes during a copy
   * - R8
     - Quad edges need negative coordinates, and an unsigned mesh step runs
       the wrong way. Left taps reach texel -1 and right taps the next tile
       row.
     - high
     - Coordinates wrap modulo 4096 with signed wrapped steps, outside means
       u at least width or v at least height, and taps clamp into the
       texture in model, walker and lanes alike.
     - ``edges``
   * - R9
     - A core reset with reads outstanding lets later reads take earlier
       reads' data when the fabric returns them after the reset.
     - medium
     - None in the design. ``core_rst_n`` is the AXI ARESETn, which the
       protocol shares with the fabric, so the fabric drops outstanding
       reads. The interface specification states it for integration.
     - ``reset_core``, whose fabric drops reads with the reset
   * - R10
     - Sample-file entries claimed at issue hold about 7 pixels in flight,
       so four-layer throughput falls short at a depth of 24.
     - medium
     - Entries are claimed at write, and a lane holds its last stage while
       the entry is occupied.
     - ``hits``; ``skew`` with one lane slowed
   * - R11
     - One blender stage (multiply, round, add, clamp) is too deep for
       833 ps at the slow corner.
     - medium
     - Two stages per layer in the blender, and a stage of its own for the
       lane's vertical interpolation.
     - placed timing at the slow corner
   * - D1
     - An active size written during a frame would change the frame's
       limits at once, so counters pass the new end and the units disagree
       on where lines end.
     - high
     - The active size is part of the global set and, like the layer sets,
       takes effect only at a frame start.
     - ``frames``: size change written mid-frame
   * - D2
     - A commit that waits for an open copy would pick up pending writes
       that arrive after it, giving a mixed descriptor.
     - medium
     - Commits never wait. The copy reads a transfer snapshot, so the
       committed set can change during the handshake.
     - ``frames``: commit then write within 60 ns of a frame start
   * - D3
     - Prefetched tiles that land after the frame-start clear would mark
       slots valid with the old frame's tiles.
     - high
     - A frame ends only when no slot is pending, so no read, decode or
       fill is open at the clear.
     - ``frames`` and the slot protocol models
   * - D4
     - The mesh SRAMs were planned rotated by 90 degrees, which a FinFET
       process cannot build.
     - high
     - The mesh SRAMs stand upright (R0 or MY), and the bank groups moved
       down to leave a north band of about 45 um.
     - floorplan check in CI
   * - D5
     - A read reply with hop count zero would be taken by the second
       instance on the ring.
     - high
     - Replies carry header bit 7, and every node forwards a reply
       unchanged.
     - ``ring``: a reply passes the node at hop count zero
   * - D6
     - A ring reset held across a frame start would stall the copy
       handshake and stop the display.
     - high
     - The core sees the ring reset through a synchronizer, abandons an open
       copy and keeps its active sets; the first copy afterwards takes only
       sets committed after the reset.
     - ``reset_ring``, held across two frame starts
