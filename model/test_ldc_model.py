"""Self-test of the reference model, runnable with or without pytest."""

import functools
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ldc_model as m  # noqa: E402

TEXTURE = 0x01_0000_0000
MESH = 0x02_0000_0000


class CountingMemory(m.Memory):
    def __init__(self):
        super().__init__()
        self.reads = []

    def read(self, addr, n):
        self.reads.append(addr)
        return super().read(addr, n)


def ramp_texels(tile_x, tile_y):
    # R and G give the texel's own column and row, B the tile, A opaque
    texels = []
    for j in range(8):
        for i in range(8):
            texels.append((8 * tile_x + i, 8 * tile_y + j, 16 * tile_y + tile_x, 255))
    return texels


# Memory

def test_word32_golden():
    assert m.word32(0x0) == 0x00000000
    assert m.word32(0x4) == 0xD97E5ED1
    assert m.word32(0x100) == 0xC983F70D
    assert m.word32(0x12_3456_7890) == 0xAE9397E4
    assert m.word32(0xFF_FFFF_FFFC) == 0xA5518E71
    assert m.word32(0x12_3456_7893) == m.word32(0x12_3456_7890)


def test_memory_bytes_overlay_and_errors():
    memory = m.Memory()
    assert memory.read(0x4, 4) == bytes([0xD1, 0x5E, 0x7E, 0xD9])
    assert memory.read(0x6, 2) == bytes([0x7E, 0xD9])

    memory.write(0x101, b"\xaa\xbb")
    assert memory.read(0x100, 4) == bytes([0x0D, 0xAA, 0xBB, 0xC9])

    memory.error_beats.add(0x100)
    assert memory.read(0xFE, 4) == memory.stored(0xFE, 2) + bytes(2)
    assert memory.read(0x100, 32) == bytes(32)
    assert memory.beat(0x100) & 0xFFFFFFFF == 0xC9BBAA0D
    assert memory.beat_error(0x11F)
    assert not memory.beat_error(0x120)


# Tile decode

def test_decode_width_3_hand_coded():
    # base 0xFE, width 3, residuals 0 to 7 twice
    record = bytes.fromhex("fe8368ac8f68ac0f") + bytes(12)
    assert record == m.encode_record(0xFE, 3, [n % 8 for n in range(16)])
    empty = m.encode_record(0, 0, [])
    texels = m.decode_tile(record + empty * 15)
    for n in range(16):
        i = n % 4
        j = n // 4
        assert texels[8 * j + i] == ((0xFE + n % 8) & 0xFF, 0, 0, 0)
    assert texels[4] == (0, 0, 0, 0)


def test_decode_width_0_ignores_payload():
    record = bytes([0x5A, 0xF0]) + b"\xff" * 18
    texels = m.decode_tile(record * 15 + record[:19] + b"\x7f")
    assert all(t == (0x5A, 0x5A, 0x5A, 0x5A) for t in texels)


def test_decode_width_8_and_12_subblock_order():
    residuals = [17 * n for n in range(16)]
    records = []
    for s in range(4):
        for c in range(4):
            records.append(m.encode_record(0x80 + 4 * s + c, 8, residuals))
    texels_8 = m.decode_tile(m.coded_tile(records))

    # texel (5, 6): subblock 3, residual n = 4 * 2 + 1
    assert texels_8[8 * 6 + 5] == tuple((0x80 + 12 + c + 17 * 9) & 0xFF for c in range(4))
    # texel (0, 0) and (3, 3) of subblock 0
    assert texels_8[0] == (0x80, 0x81, 0x82, 0x83)
    assert texels_8[8 * 3 + 3] == tuple((0x80 + c + 255) & 0xFF for c in range(4))

    # a width above 8 acts as 8 on the same payload
    widened = [r[:1] + bytes([(r[1] & 0xF0) | 12]) + r[2:] for r in records]
    assert m.decode_tile(m.coded_tile(widened)) == texels_8


def test_decode_raw_tile():
    texels = ramp_texels(2, 1)
    data = bytearray(m.raw_tile(texels))
    data[256:319] = b"\x55" * 63
    decoded = m.decode_tile(bytes(data))
    assert decoded == texels
    assert decoded[8 * 7 + 3] == (19, 15, 18, 255)


# Mesh

def mesh_layer(points, width=64, height=64):
    memory = m.Memory()
    layer = m.LayerSet(True, TEXTURE, width, height, MESH)
    m.make_mesh(memory, MESH, points)
    return memory, layer


def test_mesh_wraps_below_zero():
    # u from 4095.5 (that is -0.5) to 1.5 over 32 pixels
    points = [[(0xFFF8, 8), (0x0018, 8)], [(0xFFF8, 8), (0x0018, 8)]]
    memory, layer = mesh_layer(points)
    assert m.mesh_uv(memory, layer, 32, 32, 0, 0) == (0x3FFE0, 32)
    assert m.mesh_uv(memory, layer, 32, 32, 16, 0) == (32, 32)
    assert m.mesh_uv(memory, layer, 32, 32, 31, 0) == (92, 32)


def test_mesh_negative_steps():
    # u falls one texel a pixel, v falls half a texel a line
    points = [[(1600, 512), (1088, 512)], [(1600, 256), (1088, 256)]]
    memory, layer = mesh_layer(points)
    assert m.mesh_uv(memory, layer, 32, 32, 5, 0) == (6080, 2048)
    assert m.mesh_uv(memory, layer, 32, 32, 5, 3) == (6080, 1952)
    assert m.mesh_uv(memory, layer, 32, 32, 31, 31) == (4416, 1056)


def test_mesh_large_step():
    # 2047 texels across 32 pixels needs every bit of the 21-bit difference
    points = [[(0, 0), (0x7FF0, 0)], [(0, 0), (0x7FF0, 0)]]
    memory, layer = mesh_layer(points)
    assert m.mesh_uv(memory, layer, 32, 32, 1, 0)[0] == 4094
    assert m.mesh_uv(memory, layer, 32, 32, 16, 0)[0] == 65504

    layer = m.LayerSet(True, TEXTURE, 2048, 8, MESH)
    off = m.LayerSet()
    pixels = m.render_frame(memory, m.GlobalSet(32, 1), [layer, off, off, off])
    assert pixels == [literal_pixel(memory, m.GlobalSet(32, 1), [layer, off, off, off], x, 0) for x in range(32)]


def test_mesh_truncates_fraction():
    points = [[(0, 0), (1, 0)], [(0, 0), (1, 0)]]
    memory, layer = mesh_layer(points)
    assert m.mesh_uv(memory, layer, 32, 32, 7, 0)[0] == 0
    assert m.mesh_uv(memory, layer, 32, 32, 31, 0)[0] == 3


def test_affine_mesh_identity():
    points = m.affine_mesh(70, 40, 0.5, 0.5, 1, 0, 0, 1)
    assert len(points) == 3
    assert len(points[0]) == 4
    assert points[2][3] == (32 * 3 * 16 + 8, 32 * 2 * 16 + 8)
    shifted = m.affine_mesh(32, 32, -1, 0, 1.25, 0, 0, 1)
    assert shifted[0][0] == (0xFFF0, 0)
    assert shifted[0][1] == (39 * 16, 0)


# Sampling

def sample_layer(width=16, height=8):
    memory = CountingMemory()
    layer = m.LayerSet(True, TEXTURE, width, height, MESH)
    for ty in range((height + 7) // 8):
        for tx in range((width + 7) // 8):
            memory.write(m.tile_address(layer, tx, ty), m.raw_tile(ramp_texels(tx, ty)))
    return memory, layer


def test_tile_address():
    layer = m.LayerSet(True, 0x12_3456_789F, 20, 20, 0)
    assert m.tile_address(layer, 0, 0) == 0x12_3456_7880
    assert m.tile_address(layer, 2, 1) == 0x12_3456_7880 + 5 * 320


def test_sample_outside_and_disabled():
    memory, layer = sample_layer()
    assert m.sample(memory, layer, 16 * 64, 32) == (0, 0, 0, 0)
    assert m.sample(memory, layer, 32, 8 * 64) == (0, 0, 0, 0)
    assert m.sample(memory, layer, 0x3FFE0, 32) == (0, 0, 0, 0)
    off = m.LayerSet(False, TEXTURE, 16, 8, MESH)
    assert m.sample(memory, off, 32, 32) == (0, 0, 0, 0)
    assert memory.reads == []

    # last covered point: x0 = 15, wx = 31, both taps on texel 15
    assert m.sample(memory, layer, 16 * 64 - 1, 32) == (60, 0, 4, 1023)


def test_sample_edges_clamp():
    memory, layer = sample_layer()
    # u of 0.25 texel: x0 = -1 and wx = 48, both taps on texel 0
    assert m.sample(memory, layer, 16, 3 * 64 + 32) == (0, 12, 0, 1023)
    # v of 0.25 texel at texel 1
    assert m.sample(memory, layer, 96, 16) == (4, 0, 0, 1023)


def test_sample_bilinear_and_rounding():
    memory, layer = sample_layer()
    # R of texels 4 and 5 is 16 and 20 (t10); wx = 16: (16 * 48 + 20 * 16) / 64 = 17
    assert m.sample(memory, layer, 4 * 64 + 32 + 16, 32)[0] == 17

    # half-way rounds up: two taps of 257 and two of 0 give 128.5
    memory = m.Memory()
    texels = [(0, 0, 0, 0)] * 64
    texels = [(0x40, 0, 0, 0), (0x40, 0, 0, 0)] + texels[2:]
    memory.write(m.tile_address(layer, 0, 0), m.raw_tile(texels))
    assert m.sample(memory, layer, 64, 64) == (129, 0, 0, 0)

    # 0 and 1023 with wx = 16 give 255.75, rounded to 256
    texels = [(0, 0, 0, 0), (255, 0, 0, 0)] + [(0, 0, 0, 0)] * 62
    memory.write(m.tile_address(layer, 0, 0), m.raw_tile(texels))
    assert m.sample(memory, layer, 48, 32) == (256, 0, 0, 0)


def test_zero_weight_taps_not_read():
    memory, layer = sample_layer()
    # texel 7 exactly: the right tap is texel 8 in tile 1 with weight zero
    assert m.sample(memory, layer, 7 * 64 + 32, 5 * 64 + 32) == (28, 20, 0, 1023)
    assert memory.reads == [m.tile_address(layer, 0, 0)]

    memory.reads.clear()
    assert m.sample(memory, layer, 7 * 64 + 40, 5 * 64 + 32)[0] == 29
    assert memory.reads == [m.tile_address(layer, 0, 0), m.tile_address(layer, 1, 0)]


# Blending

def test_blend_opaque():
    back = (100, 200, 300, 1023)
    front = (500, 0, 1023, 1023)
    assert m.blend([back, (0, 0, 0, 0), (0, 0, 0, 0), front]) == (500, 0, 1023)
    # an opaque layer keeps one LSB of a bright destination
    assert m.blend([(600, 511, 512, 1023), (1, 1, 1, 1023), (0,) * 4, (0,) * 4]) == (2, 1, 2)


def test_blend_transparent_and_partial():
    assert m.blend([(700, 20, 3, 900), (0,) * 4, (0,) * 4, (0,) * 4]) == (700, 20, 3)
    # (1000 * 512 + 512) >> 10 = 500
    assert m.blend([(1000, 1000, 1000, 0), (300, 0, 0, 512), (0,) * 4, (0,) * 4]) == (800, 500, 500)


def test_blend_clamps():
    assert m.blend([(1000, 1000, 10, 0), (1000, 23, 0, 0), (0,) * 4, (0,) * 4]) == (1023, 1023, 10)


def test_pixel_word():
    assert m.pixel_word((1023, 0, 1)) == 0x3FF00001
    assert m.pixel_word((1, 2, 3)) == (1 << 20) | (2 << 10) | 3


# Frames

def test_render_identity_reproduces_texels():
    width = 70
    height = 40
    memory = m.Memory()
    layer = m.LayerSet(True, TEXTURE, width, height, MESH)
    texels = {}
    for ty in range(5):
        for tx in range(9):
            tile = [((k * 37 + tx) & 0xFF, (k * 11 + ty) & 0xFF, 255 - k, 255) for k in range(64)]
            memory.write(m.tile_address(layer, tx, ty), m.raw_tile(tile))
            for k, texel in enumerate(tile):
                texels[(8 * tx + k % 8, 8 * ty + k // 8)] = texel
    m.make_mesh(memory, MESH, m.affine_mesh(width, height, 0.5, 0.5, 1, 0, 0, 1))

    off = m.LayerSet()
    pixels = m.render_frame(memory, m.GlobalSet(width, height), [layer, off, off, off])
    assert len(pixels) == width * height
    for y in range(height):
        for x in range(width):
            r, g, b, _ = texels[(x, y)]
            assert pixels[y * width + x] == m.pixel_word((m.widen(r), m.widen(g), m.widen(b)))


@functools.lru_cache(maxsize=None)
def literal_tile(memory, address):
    return m.decode_tile(memory.read(address, 320))


def literal_sample(memory, layer, u, v):
    # the sampling formulas as written, one tap at a time
    if not layer.enable or u >> 6 >= layer.tex_width or v >> 6 >= layer.tex_height:
        return (0, 0, 0, 0)
    p = u - 32
    q = v - 32
    x0 = p // 64
    y0 = q // 64
    wx = p % 64
    wy = q % 64
    xa = min(max(x0, 0), layer.tex_width - 1)
    xb = min(max(x0 + 1, 0), layer.tex_width - 1)
    ya = min(max(y0, 0), layer.tex_height - 1)
    yb = min(max(y0 + 1, 0), layer.tex_height - 1)

    def t10(x, y, channel):
        tile = literal_tile(memory, m.tile_address(layer, x // 8, y // 8))
        t8 = tile[8 * (y % 8) + x % 8][channel]
        return t8 * 4 + t8 // 64

    result = []
    for channel in range(4):
        top = t10(xa, ya, channel) * (64 - wx) + t10(xb, ya, channel) * wx
        bottom = t10(xa, yb, channel) * (64 - wx) + t10(xb, yb, channel) * wx
        result.append((top * (64 - wy) + bottom * wy + 2048) >> 12)
    return tuple(result)


def literal_pixel(memory, global_set, layers, x, y):
    d = [0, 0, 0]
    for layer in layers:
        s = (0, 0, 0, 0)
        if layer.enable:
            u, v = m.mesh_uv(memory, layer, global_set.width, global_set.height, x, y)
            s = literal_sample(memory, layer, u, v)
        for k in range(3):
            d[k] = min(1023, s[k] + ((d[k] * (1024 - s[3]) + 512) >> 10))
    return (d[0] << 20) | (d[1] << 10) | d[2]


def test_render_matches_literal_formulas():
    # small textures against warped, wrapped meshes reach every edge and clamp
    rng = random.Random(7)
    width = 75
    height = 40
    memory = m.Memory()
    layers = []
    for k in range(4):
        layer = m.LayerSet(k != 2, TEXTURE + k * 0x10_0000, rng.randint(1, 40), rng.randint(1, 40), MESH + k * 0x1_0000)
        du_dx = rng.choice((-1, 1)) * rng.uniform(0.7, 1.4) * layer.tex_width / width
        dv_dy = rng.choice((-1, 1)) * rng.uniform(0.7, 1.4) * layer.tex_height / height
        u0 = rng.uniform(-3, 3) + (layer.tex_width if du_dx < 0 else 0)
        v0 = rng.uniform(-3, 3) + (layer.tex_height if dv_dy < 0 else 0)
        points = m.affine_mesh(width, height, u0, v0, du_dx, rng.uniform(-0.1, 0.1), rng.uniform(-0.1, 0.1), dv_dy)
        points = [[((u + rng.randint(-24, 24)) & 0xFFFF, (v + rng.randint(-24, 24)) & 0xFFFF) for u, v in row]
                  for row in points]
        m.make_mesh(memory, layer.mesh_base, points)
        layers.append(layer)
    memory.error_beats.add(m.tile_address(layers[0], 0, 0) + 64)
    memory.error_beats.add(layers[1].mesh_base + 32)

    global_set = m.GlobalSet(width, height)
    pixels = m.render_frame(memory, global_set, layers)
    covered = 0
    for y in range(height):
        for x in range(width):
            assert pixels[y * width + x] == literal_pixel(memory, global_set, layers, x, y), (x, y)
            covered += pixels[y * width + x] != 0
    assert covered > width * height // 4


def workload(offset_v=0):
    """A full-width layer 0 at one texel per pixel under three quads at 1.25 texels per pixel."""
    memory = m.Memory()
    width = 2160
    height = 24
    layers = [m.LayerSet(True, 0x10_0000_0000, width, 2160, 0x20_0000_0000)]
    m.make_mesh(memory, layers[0].mesh_base, m.affine_mesh(width, height, 0.5, 0.5 + offset_v, 1, 0, 0, 1))
    for k in range(3):
        quad = m.LayerSet(True, 0x11_0000_0000 + k * 0x10_0000, 190, 190, 0x21_0000_0000 + k * 0x1_0000)
        left = 300 + 60 * k
        points = m.affine_mesh(width, height, -1.25 * left + 0.3, 5.1 + 0.1 * k, 1.25, 0, 0, 1.25)
        m.make_mesh(memory, quad.mesh_base, points)
        layers.append(quad)
    return memory, m.GlobalSet(width, height), layers


def test_workload_frame():
    memory, global_set, layers = workload()
    start = time.perf_counter()
    pixels = m.render_frame(memory, global_set, layers)
    seconds = time.perf_counter() - start
    print("render 2160 x 24, four layers: %.2f s" % seconds)
    assert len(pixels) == 2160 * 24

    # outside the quads (pixels 300 to 572) only layer 0 shows
    texture = m._Texture(memory, layers[0])
    for y in (0, 11, 23):
        for x in (0, 299, 573, 2159):
            r, g, b, _ = texture.texel(x, y)
            assert pixels[y * 2160 + x] == m.pixel_word((r, g, b))
        assert pixels[y * 2160 + 400] != pixels[y * 2160 + 200]


# Registers

def test_config_pending_and_masks():
    config = m.ConfigModel()
    assert config.write(m.layer_address(1, m.TEX_BASE_LO), 0x1234567F) == 0x1234567F
    assert config.read(m.layer_address(1, m.TEX_BASE_LO)) == 0x12345660
    config.write(m.layer_address(1, m.MESH_BASE_LO), 0xFFFFFFFF)
    assert config.read(m.layer_address(1, m.MESH_BASE_LO)) == 0xFFFFFE00
    config.write(m.layer_address(1, m.TEX_BASE_HI), 0x1AB)
    assert config.read(m.layer_address(1, m.TEX_BASE_HI)) == 0xAB
    config.write(m.ACTIVE_SIZE, 0xF870F870)
    assert config.read(m.ACTIVE_SIZE) == 0x08700870
    config.write(m.COMMIT, 0x1F)
    assert config.read(m.COMMIT) == 0
    assert config.read(0x03) == 0
    assert config.read(0x16) == 0
    assert config.read(0x50) == 0
    config.write(m.STATUS, 0xFFFF)
    assert config.read(m.STATUS) == 0


def test_config_commit_and_frames():
    config = m.ConfigModel()
    config.write(m.ACTIVE_SIZE, (24 << 16) | 2160)
    config.write(m.layer_address(0, m.LAYER_CTRL), 1)
    config.write(m.layer_address(0, m.TEX_SIZE), (2160 << 16) | 2160)
    config.commit(0b00011)
    config.write(m.layer_address(0, m.TEX_SIZE), (8 << 16) | 8)
    config.write(m.CTRL, 1)
    assert config.frame_enable

    # the first copy after core reset takes every set
    frame = config.frame_start()
    assert frame.number == 1
    assert frame.global_set == m.GlobalSet(2160, 24)
    assert frame.layer_sets[0] == m.LayerSet(True, 0, 2160, 2160, 0)
    assert [config.read(m.TAKEN_GLOBAL + k) for k in range(5)] == [1] * 5
    assert config.read(m.STATUS) == 1

    # later copies take fresh sets only
    config.write(m.layer_address(2, m.LAYER_CTRL), 1)
    config.commit(0b01000)
    frame = config.frame_start()
    assert frame.number == 2
    assert frame.layer_sets[2].enable
    assert frame.layer_sets[0].tex_width == 2160
    assert [config.read(m.TAKEN_GLOBAL + k) for k in range(5)] == [1, 1, 1, 2, 1]

    config.frame_number = 0xFFFF
    assert config.frame_start().number == 0
    assert config.frame_start().number == 1

    config.axi_error = True
    assert config.read(m.STATUS) == 0x10001


def test_config_ring_reset():
    config = m.ConfigModel()
    config.write(m.ACTIVE_SIZE, (24 << 16) | 64)
    config.write(m.layer_address(3, m.LAYER_CTRL), 1)
    config.commit(0b10001)
    config.write(m.CTRL, 1)
    config.frame_start()
    config.write(m.layer_address(1, m.LAYER_CTRL), 1)
    config.commit(0b00100)

    # held across frame starts: frames go on with the active sets
    config.ring_reset(hold=True)
    assert config.read(m.STATUS) is None
    assert config.write(m.CTRL, 0) is None
    frame = config.frame_start()
    assert frame.number == 2
    assert frame.global_set == m.GlobalSet(64, 24)
    assert frame.layer_sets[3].enable
    assert not frame.layer_sets[1].enable
    assert config.frame_enable

    # after release only sets committed since then are copied
    config.ring_release()
    assert config.read(m.CTRL) == 0
    assert config.read(m.STATUS) == 0
    config.write(m.layer_address(0, m.LAYER_CTRL), 1)
    config.commit(0b00010)
    frame = config.frame_start()
    assert frame.number == 3
    assert frame.layer_sets[0].enable
    assert not frame.layer_sets[1].enable
    assert frame.layer_sets[3].enable
    assert [config.read(m.TAKEN_GLOBAL + k) for k in range(5)] == [0, 3, 0, 0, 0]


def test_config_core_reset():
    config = m.ConfigModel()
    config.write(m.ACTIVE_SIZE, (24 << 16) | 64)
    config.write(m.layer_address(2, m.LAYER_CTRL), 1)
    config.commit(0b01001)
    config.write(m.CTRL, 1)
    for _ in range(3):
        config.frame_start()

    config.core_reset()
    assert not config.frame_enable
    assert config.active_layers == (m.LayerSet(),) * 4
    assert config.read(m.CTRL) == 1
    assert config.read(m.STATUS) == 3
    assert config.read(m.TAKEN_GLOBAL + 3) == 1

    # frames restart at 1 on the next CTRL write and take every committed set
    config.write(m.CTRL, 1)
    frame = config.frame_start()
    assert frame.number == 1
    assert frame.global_set == m.GlobalSet(64, 24)
    assert frame.layer_sets[2].enable
    assert [config.read(m.TAKEN_GLOBAL + k) for k in range(5)] == [1] * 5


def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
