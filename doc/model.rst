Reference model
===============

``model/ldc_model.py`` is the interface specification in executable form. It
computes every output pixel of a frame from the fabric memory and the active
descriptor sets, with the exact integer arithmetic of the sections on memory
formats, sampling and blending, and it keeps the ring-visible registers and
descriptor sets of one instance. The testbench's case generator
(``tests/gen_cases.py``) imports it, so every expected pixel and register
value in ``tests/cases`` comes from here. It needs Python 3 and nothing beyond
the standard library.

Pixels
------

``render_frame`` works one line at a time. For each enabled layer it reads the
mesh rows that the block reads, interpolates u and v for the whole line,
samples the texture through a cache of decoded tiles, and then blends the four
samples of each pixel from layer 0 to layer 3. Taps with zero weight are
skipped, as in the block, so a tile that only such taps touch is never read.
A 2160 x 24 frame with the sustained workload's four layers renders in about
one second, and in about three seconds when all four layers cover the whole
frame with four taps each. That is fast enough without numpy.

The fabric memory is the bench's as well. Every byte that no overlay covers
comes from a hash of its 4-byte aligned address ``A`` (40 bits):

.. code-block:: text

   x = (A mod 2^32) xor ((A >> 32) * 0x9E3779B9 mod 2^32)
   x = x xor (x >> 16)
   x = x * 0x7FEB352D mod 2^32
   x = x xor (x >> 15)
   x = x * 0x846CA68B mod 2^32
   x = x xor (x >> 16)

Byte ``B`` is byte ``B mod 4`` of ``word32(B & ~3)``, little-endian. Meshes and
directed tiles are written as overlays. A beat listed in ``error_beats`` reads
as 32 zero bytes to the model, while ``beat()`` still returns the stored bytes,
which is what the bench's slave drives along with the error response.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - call
     - result
   * - ``word32(addr)``
     - the hash word above
   * - ``Memory()``
     - ``write(addr, data)``, ``read(addr, n)`` (as the block sees it),
       ``stored(addr, n)``, ``beat(addr)`` (256-bit integer, byte 0 in bits
       7:0), ``beat_error(addr)``, and the set ``error_beats``
   * - ``decode_tile(data)``
     - 64 texels ``(r, g, b, a)`` of 8 bits, texel (i, j) at index ``8 j + i``
   * - ``encode_record(base, width, residuals)``, ``coded_tile(records)``,
       ``raw_tile(texels)``
     - tile bytes for directed cases
   * - ``LayerSet(enable, tex_base, tex_width, tex_height, mesh_base)``,
       ``GlobalSet(width, height)``
     - descriptor sets, frozen dataclasses
   * - ``tile_address(layer_set, tx, ty)``
     - ``tex_base + (ty * ceil(W / 8) + tx) * 320``, base bits 4:0 dropped
   * - ``mesh_uv(memory, layer_set, width, height, x, y)``
     - ``(u, v)`` of one pixel, unsigned 12.6
   * - ``sample(memory, layer_set, u, v)``
     - ``(r, g, b, a)`` of 10 bits, zero when disabled or outside
   * - ``blend(samples)``
     - ``(R, G, B)`` from the four samples, layer 0 first
   * - ``pixel_word(rgb)``
     - the 30-bit ``pix_data`` value
   * - ``render_frame(memory, global_set, layer_sets)``
     - ``width * height`` pixel words in raster order
   * - ``make_mesh(memory, mesh_base, points)``
     - writes rows of ``(u, v)`` 12.4 points at ``mesh_base + 512 r + 4 c``
   * - ``affine_mesh(width, height, u0, v0, du_dx, dv_dx, du_dy, dv_dy)``
     - the points of ``u = u0 + du_dx x + du_dy y`` (v alike) in texels,
       where ``u0`` is the coordinate at the centre of pixel (0, 0), rounded to
       the nearest 1/16 and wrapped modulo 2^16

For example, ``affine_mesh(2160, 24, 0.5, 0.5, 1, 0, 0, 1)`` gives layer 0 of
the sustained workload. Point (r, c) is ``u = 512 c + 8`` and
``v = 512 r + 8``, so every pixel lands on a texel centre and every second tap
has zero weight.

Registers and frames
--------------------

``ConfigModel`` holds the pending, committed and active sets, the fresh marks,
CTRL, STATUS and the TAKEN registers. ``write(addr, value)`` and
``read(addr)`` are ring accesses at hop count zero, and return the data that
the reply carries. ``commit(mask)`` is a COMMIT write. The bench calls
``frame_start()`` once for each frame that the block starts. It numbers the
frame, copies every fresh committed set (every committed set after a core
reset) into the active sets, records the number in STATUS and TAKEN, and
returns a ``Frame(number, global_set, layer_sets)`` that goes straight into
``render_frame``. ``frame_enable`` is the core's enable, which only a CTRL
write changes.

The model settles the following points that the specification leaves to the
implementation.

* Address bits that the registers ignore (TEX_BASE_LO bits 4:0, MESH_BASE_LO
  bits 8:0) are not stored and read back as zero.
* Frame numbers wrap from 0xFFFF to 0.
* ``ring_reset(hold=True)`` keeps the ring side in reset until
  ``ring_release()``. Meanwhile accesses return ``None`` (no reply) and a
  frame start copies nothing, although the frame number still advances. The
  copy of every committed set that a core reset asks for waits for the first
  copy that completes.
* STATUS bit 17 (copy open) depends on timing that the model does not follow.
  It reads as the attribute ``copy_open``, which is false unless the bench sets
  it.
* ``render_frame`` rejects an active size outside 1 to 2160.

Self-test
---------

``python3 model/test_ldc_model.py`` runs the self-test without pytest, and
``python3 -m pytest model`` runs the same functions. It checks hand-computed
cases for each formula: the hash, tile decoding at widths 0, 3, 8 and 12 and a
raw tile, mesh interpolation with wrap-around, negative and full-range steps,
sampling outside the layer, at clamped edges, at zero weights and at a
half-way rounding, and blending of opaque, transparent, partial and clamped
layers. It also renders a one-texel-per-pixel layer over an opaque texture and
expects the texels widened to 10 bits, compares ``render_frame`` with a
literal transcription of the formulas on a warped four-layer frame with
error beats, and runs the register model through commits, both resets and the
frame-number wrap.
