"""Bit-exact reference model of ldc: memory, tiles, meshes, sampling, blending and registers."""

import math
import struct
from dataclasses import dataclass
from fractions import Fraction
from typing import NamedTuple

ADDRESS_MASK = (1 << 40) - 1
MAX_ACTIVE = 2160
MESH_ROW_BYTES = 512
TILE_BYTES = 320
BEAT_BYTES = 32


# Fabric memory

def word32(addr):
    a = addr & ADDRESS_MASK & ~3
    x = (a & 0xFFFFFFFF) ^ (((a >> 32) * 0x9E3779B9) & 0xFFFFFFFF)
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


class Memory:
    """Hash-filled 40-bit byte space with overlays and error beats."""

    _CHUNK_SHIFT = 8

    def __init__(self):
        self._overlay = {}
        self._chunks = set()
        self.error_beats = set()

    def write(self, addr, data):
        for offset, value in enumerate(bytes(data)):
            byte_addr = (addr + offset) & ADDRESS_MASK
            self._overlay[byte_addr] = value
            self._chunks.add(byte_addr >> self._CHUNK_SHIFT)

    def stored(self, addr, n):
        """Bytes as held in memory, without error responses."""
        addr &= ADDRESS_MASK
        first = addr & ~3
        words = (addr + n - first + 3) >> 2
        raw = struct.pack("<%dI" % words, *[word32(first + 4 * k) for k in range(words)])
        out = bytearray(raw[addr - first:addr - first + n])

        # overlays
        chunks = range(addr >> self._CHUNK_SHIFT, ((addr + n - 1) >> self._CHUNK_SHIFT) + 1)
        if any(chunk & (ADDRESS_MASK >> self._CHUNK_SHIFT) in self._chunks for chunk in chunks):
            for offset in range(n):
                byte_addr = (addr + offset) & ADDRESS_MASK
                if byte_addr >> self._CHUNK_SHIFT in self._chunks:
                    value = self._overlay.get(byte_addr)
                    if value is not None:
                        out[offset] = value
        return out

    def read(self, addr, n):
        """Bytes as the block sees them: error beats read as zero."""
        out = self.stored(addr, n)
        if self.error_beats:
            addr &= ADDRESS_MASK
            beat = addr & ~(BEAT_BYTES - 1)
            while beat < addr + n:
                if beat & ADDRESS_MASK in self.error_beats:
                    start = max(beat, addr) - addr
                    end = min(beat + BEAT_BYTES, addr + n) - addr
                    out[start:end] = bytes(end - start)
                beat += BEAT_BYTES
        return bytes(out)

    def beat(self, addr):
        # The slave drives the stored bytes even with an error response.
        return int.from_bytes(self.stored(addr & ~(BEAT_BYTES - 1), BEAT_BYTES), "little")

    def beat_error(self, addr):
        return (addr & ADDRESS_MASK & ~(BEAT_BYTES - 1)) in self.error_beats


# Descriptor sets

@dataclass(frozen=True)
class LayerSet:
    enable: bool = False
    tex_base: int = 0
    tex_width: int = 0
    tex_height: int = 0
    mesh_base: int = 0


@dataclass(frozen=True)
class GlobalSet:
    width: int = 0
    height: int = 0


def tiles_per_row(layer_set):
    return (layer_set.tex_width + 7) // 8


def tile_address(layer_set, tx, ty):
    base = layer_set.tex_base & ADDRESS_MASK & ~0x1F
    return (base + (ty * tiles_per_row(layer_set) + tx) * TILE_BYTES) & ADDRESS_MASK


def mesh_address(layer_set, row, column):
    base = layer_set.mesh_base & ADDRESS_MASK & ~0x1FF
    return (base + MESH_ROW_BYTES * row + 4 * column) & ADDRESS_MASK


def mesh_rows(height):
    return (height - 1) // 32 + 2


def mesh_columns(width):
    return (width - 1) // 32 + 2


# Tile decode

def decode_tile(data320):
    data = bytes(data320)
    if len(data) != TILE_BYTES:
        raise ValueError("a tile is 320 bytes")

    # raw tile
    if data[319] & 0x80:
        return [tuple(data[4 * n:4 * n + 4]) for n in range(64)]

    # coded tile
    texels = [[0, 0, 0, 0] for _ in range(64)]
    for k in range(16):
        subblock, channel = divmod(k, 4)
        record = int.from_bytes(data[20 * k:20 * k + 20], "little")
        base = record & 0xFF
        width = min((record >> 8) & 0xF, 8)
        mask = (1 << width) - 1
        column0 = 4 * (subblock & 1)
        row0 = 4 * (subblock >> 1)
        for n in range(16):
            residual = (record >> (12 + width * n)) & mask
            i = column0 + (n & 3)
            j = row0 + (n >> 2)
            texels[8 * j + i][channel] = (base + residual) & 0xFF
    return [tuple(t) for t in texels]


def encode_record(base, width, residuals):
    """A 20-byte coded record; widths 9 to 15 pack residuals as width 8 does."""
    bits = min(width, 8)
    record = (base & 0xFF) | ((width & 0xF) << 8)
    for n, residual in enumerate(residuals):
        if residual >> bits:
            raise ValueError("residual %d does not fit in %d bits" % (residual, bits))
        record |= residual << (12 + bits * n)
    return record.to_bytes(20, "little")


def coded_tile(records):
    data = b"".join(records)
    if len(data) != TILE_BYTES or data[319] & 0x80:
        raise ValueError("a coded tile is 16 records with the raw flag clear")
    return data


def raw_tile(texels):
    data = bytearray(b"".join(bytes(t) for t in texels))
    data += bytes(TILE_BYTES - len(data))
    data[319] = 0x80
    return bytes(data)


def widen(t8):
    return t8 * 4 + t8 // 64


WIDEN = [widen(t) for t in range(256)]


# Mesh interpolation

def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _edge(top, bottom, fy):
    return ((top << 5) + fy * _signed(bottom - top, 16)) & 0x1FFFFF


def _span(left, right, fx):
    dx = _signed(right - left, 21)
    return (((left << 5) + fx * dx) & 0x3FFFFFF) >> 8


def read_mesh(memory, layer_set, width, height):
    """Points (u, v) of every mesh row and column the block reads."""
    rows = []
    columns = mesh_columns(width)
    for r in range(mesh_rows(height)):
        data = memory.read(mesh_address(layer_set, r, 0), 4 * columns)
        row = []
        for c in range(columns):
            word = int.from_bytes(data[4 * c:4 * c + 4], "little")
            row.append((word & 0xFFFF, word >> 16))
        rows.append(row)
    return rows


def _check_size(width, height):
    if not (1 <= width <= MAX_ACTIVE and 1 <= height <= MAX_ACTIVE):
        raise ValueError("active size %d x %d is outside 1 to %d" % (width, height, MAX_ACTIVE))


def mesh_uv(memory, layer_set, width, height, x, y):
    _check_size(width, height)
    if not (0 <= x < width and 0 <= y < height):
        raise ValueError("pixel outside the active size")
    r, fy = divmod(y, 32)
    c, fx = divmod(x, 32)
    points = read_mesh(memory, layer_set, width, height)
    result = []
    for axis in range(2):
        left = _edge(points[r][c][axis], points[r + 1][c][axis], fy)
        right = _edge(points[r][c + 1][axis], points[r + 1][c + 1][axis], fy)
        result.append(_span(left, right, fx))
    return tuple(result)


def _line_uv(points, width, y):
    r, fy = divmod(y, 32)
    top = points[r]
    bottom = points[r + 1]
    left_u = [_edge(p[0], q[0], fy) for p, q in zip(top, bottom)]
    left_v = [_edge(p[1], q[1], fy) for p, q in zip(top, bottom)]
    us = []
    vs = []
    for c in range((width + 31) // 32):
        start_u = left_u[c] << 5
        start_v = left_v[c] << 5
        step_u = _signed(left_u[c + 1] - left_u[c], 21)
        step_v = _signed(left_v[c + 1] - left_v[c], 21)
        for fx in range(min(32, width - 32 * c)):
            us.append(((start_u + fx * step_u) & 0x3FFFFFF) >> 8)
            vs.append(((start_v + fx * step_v) & 0x3FFFFFF) >> 8)
    return us, vs


# Sampling

ZERO_SAMPLE = (0, 0, 0, 0)


class _Texture:
    """One layer's texture with a cache of decoded, widened tiles."""

    def __init__(self, memory, layer_set):
        self.memory = memory
        self.layer_set = layer_set
        self.width = layer_set.tex_width
        self.height = layer_set.tex_height
        self.tiles = {}
        self.tiles_wide = tiles_per_row(layer_set)

    def load(self, tx, ty):
        data = self.memory.read(tile_address(self.layer_set, tx, ty), TILE_BYTES)
        tile = [(WIDEN[r], WIDEN[g], WIDEN[b], WIDEN[a]) for r, g, b, a in decode_tile(data)]
        self.tiles[ty * self.tiles_wide + tx] = tile
        return tile

    def texel(self, x, y):
        tile = self.tiles.get((y >> 3) * self.tiles_wide + (x >> 3))
        if tile is None:
            tile = self.load(x >> 3, y >> 3)
        return tile[8 * (y & 7) + (x & 7)]

    def sample(self, u, v):
        width = self.width
        height = self.height
        if (u >> 6) >= width or (v >> 6) >= height:
            return ZERO_SAMPLE

        # footprint and weights
        p = u - 32
        q = v - 32
        x0 = p >> 6
        y0 = q >> 6
        wx = p & 63
        wy = q & 63
        # A covered point has x0 from -1 to W - 1, so xa needs only the low clamp and xb the high one.
        xa = 0 if x0 < 0 else x0
        xb = x0 + 1 if x0 + 1 < width else width - 1
        ya = 0 if y0 < 0 else y0
        yb = y0 + 1 if y0 + 1 < height else height - 1

        # Zero-weight taps are skipped because the block never fetches them.
        texel = self.texel
        t = texel(xa, ya)
        weight = (64 - wx) * (64 - wy)
        red = 2048 + t[0] * weight
        green = 2048 + t[1] * weight
        blue = 2048 + t[2] * weight
        alpha = 2048 + t[3] * weight
        if wx:
            t = texel(xb, ya)
            weight = wx * (64 - wy)
            red += t[0] * weight
            green += t[1] * weight
            blue += t[2] * weight
            alpha += t[3] * weight
        if wy:
            t = texel(xa, yb)
            weight = (64 - wx) * wy
            red += t[0] * weight
            green += t[1] * weight
            blue += t[2] * weight
            alpha += t[3] * weight
            if wx:
                t = texel(xb, yb)
                weight = wx * wy
                red += t[0] * weight
                green += t[1] * weight
                blue += t[2] * weight
                alpha += t[3] * weight
        return (red >> 12, green >> 12, blue >> 12, alpha >> 12)


def sample(memory, layer_set, u, v):
    if not layer_set.enable:
        return ZERO_SAMPLE
    return _Texture(memory, layer_set).sample(u, v)


# Blending and output

def blend(samples4):
    d = [0, 0, 0]
    for s in samples4:
        keep = 1024 - s[3]
        for k in range(3):
            d[k] = min(1023, s[k] + ((d[k] * keep + 512) >> 10))
    return tuple(d)


def pixel_word(rgb):
    return (rgb[0] << 20) | (rgb[1] << 10) | rgb[2]


def render_frame(memory, global_set, layer_sets):
    width = global_set.width
    height = global_set.height
    _check_size(width, height)
    if len(layer_sets) != 4:
        raise ValueError("four layer sets are needed")

    layers = []
    for layer_set in layer_sets:
        if layer_set.enable:
            layers.append((read_mesh(memory, layer_set, width, height), _Texture(memory, layer_set)))

    pixels = []
    for y in range(height):
        lines = []
        for points, texture in layers:
            us, vs = _line_uv(points, width, y)
            lines.append(list(map(texture.sample, us, vs)))

        # over, back to front
        for x in range(width):
            red = green = blue = 0
            for line in lines:
                s = line[x]
                if s is ZERO_SAMPLE:
                    continue
                keep = 1024 - s[3]
                red = min(1023, s[0] + ((red * keep + 512) >> 10))
                green = min(1023, s[1] + ((green * keep + 512) >> 10))
                blue = min(1023, s[2] + ((blue * keep + 512) >> 10))
            pixels.append((red << 20) | (green << 10) | blue)
    return pixels


# Mesh builders

def make_mesh(memory, mesh_base, points):
    for r, row in enumerate(points):
        if len(row) > MESH_ROW_BYTES // 4:
            raise ValueError("a mesh row holds at most 128 points")
        data = bytearray()
        for u, v in row:
            data += ((u & 0xFFFF) | ((v & 0xFFFF) << 16)).to_bytes(4, "little")
        memory.write((mesh_base & ADDRESS_MASK & ~0x1FF) + MESH_ROW_BYTES * r, data)


def to_fixed_12_4(value):
    return math.floor(Fraction(value) * 16 + Fraction(1, 2)) & 0xFFFF


def affine_mesh(width, height, u0, v0, du_dx, dv_dx, du_dy, dv_dy):
    """Points for u = u0 + du_dx x + du_dy y (in texels, pixel (0, 0) at u0), v alike."""
    u0, v0, du_dx, dv_dx, du_dy, dv_dy = (Fraction(a) for a in (u0, v0, du_dx, dv_dx, du_dy, dv_dy))
    points = []
    for r in range(mesh_rows(height)):
        row = []
        for c in range(mesh_columns(width)):
            x = 32 * c
            y = 32 * r
            row.append((to_fixed_12_4(u0 + du_dx * x + du_dy * y),
                        to_fixed_12_4(v0 + dv_dx * x + dv_dy * y)))
        points.append(row)
    return points


# Registers

CTRL = 0x00
COMMIT = 0x01
STATUS = 0x02
ACTIVE_SIZE = 0x04
TAKEN_GLOBAL = 0x08
LAYER_BLOCK = 0x10
LAYER_CTRL = 0x0
TEX_BASE_LO = 0x1
TEX_BASE_HI = 0x2
TEX_SIZE = 0x3
MESH_BASE_LO = 0x4
MESH_BASE_HI = 0x5

# Ignored address bits are not stored, so they read back as zero.
LAYER_MASKS = {
    LAYER_CTRL: 0x00000001,
    TEX_BASE_LO: 0xFFFFFFE0,
    TEX_BASE_HI: 0x000000FF,
    TEX_SIZE: 0x0FFF0FFF,
    MESH_BASE_LO: 0xFFFFFE00,
    MESH_BASE_HI: 0x000000FF,
}
SIZE_MASK = 0x0FFF0FFF


def layer_address(layer, offset):
    return LAYER_BLOCK * (layer + 1) + offset


class Frame(NamedTuple):
    number: int
    global_set: GlobalSet
    layer_sets: tuple


def _global_from(size):
    return GlobalSet(size & 0xFFF, (size >> 16) & 0xFFF)


def _layer_from(registers):
    return LayerSet(
        enable=bool(registers[LAYER_CTRL] & 1),
        tex_base=(registers[TEX_BASE_HI] << 32) | registers[TEX_BASE_LO],
        tex_width=registers[TEX_SIZE] & 0xFFF,
        tex_height=(registers[TEX_SIZE] >> 16) & 0xFFF,
        mesh_base=(registers[MESH_BASE_HI] << 32) | registers[MESH_BASE_LO],
    )


class ConfigModel:
    """Registers, descriptor sets and frame sequencing of one instance, as the ring sees them.

    Set 0 is the global set and sets 1 to 4 are layers 0 to 3, in the order of the COMMIT bits.
    """

    def __init__(self):
        self.ring_reset()
        self.core_reset()

    # resets

    def ring_reset(self, hold=False):
        self.ctrl = 0
        self.pending_size = 0
        self.pending_layers = [dict.fromkeys(LAYER_MASKS, 0) for _ in range(4)]
        self.committed = [0] + [dict(p) for p in self.pending_layers]
        self.fresh = [False] * 5
        self.taken = [0] * 5
        self.status_frame = 0
        self.copy_open = False
        self.ring_held = hold

    def ring_release(self):
        self.ring_held = False

    def core_reset(self):
        self.frame_enable = False
        self.frame_number = 0
        self.active_global = GlobalSet()
        self.active_layers = (LayerSet(),) * 4
        self.take_all = True
        self.axi_error = False

    # ring accesses

    def write(self, addr, value):
        """A write at hop count zero; returns the reply data, or None while the ring is in reset."""
        if self.ring_held:
            return None
        addr &= 0xFF
        value &= 0xFFFFFFFF
        if addr == CTRL:
            self.ctrl = value & 1
            self.frame_enable = bool(self.ctrl)
        elif addr == COMMIT:
            self.commit(value)
        elif addr == ACTIVE_SIZE:
            self.pending_size = value & SIZE_MASK
        elif LAYER_BLOCK <= addr < LAYER_BLOCK * 5 and (addr & 0xF) in LAYER_MASKS:
            offset = addr & 0xF
            self.pending_layers[(addr >> 4) - 1][offset] = value & LAYER_MASKS[offset]
        return value

    def read(self, addr):
        """A read at hop count zero; returns the reply data, or None while the ring is in reset."""
        if self.ring_held:
            return None
        addr &= 0xFF
        if addr == CTRL:
            return self.ctrl
        if addr == STATUS:
            return self.status_frame | (int(self.axi_error) << 16) | (int(self.copy_open) << 17)
        if addr == ACTIVE_SIZE:
            return self.pending_size
        if TAKEN_GLOBAL <= addr < TAKEN_GLOBAL + 5:
            return self.taken[addr - TAKEN_GLOBAL]
        if LAYER_BLOCK <= addr < LAYER_BLOCK * 5 and (addr & 0xF) in LAYER_MASKS:
            return self.pending_layers[(addr >> 4) - 1][addr & 0xF]
        return 0

    def commit(self, mask):
        if self.ring_held:
            return
        if mask & 1:
            self.committed[0] = self.pending_size
            self.fresh[0] = True
        for layer in range(4):
            if mask >> (layer + 1) & 1:
                self.committed[layer + 1] = dict(self.pending_layers[layer])
                self.fresh[layer + 1] = True

    # sets as the units see them

    def pending_sets(self):
        return _global_from(self.pending_size), tuple(_layer_from(p) for p in self.pending_layers)

    def committed_sets(self):
        return _global_from(self.committed[0]), tuple(_layer_from(c) for c in self.committed[1:])

    def frame_start(self):
        """Copy at a frame start; the bench calls it once for every frame the block starts."""
        self.frame_number = (self.frame_number + 1) & 0xFFFF

        # A copy during a held ring reset is abandoned and leaves the active sets as they are.
        if not self.ring_held:
            committed_global, committed_layers = self.committed_sets()
            layers = list(self.active_layers)
            for k in range(5):
                if not (self.fresh[k] or self.take_all):
                    continue
                if k == 0:
                    self.active_global = committed_global
                else:
                    layers[k - 1] = committed_layers[k - 1]
                self.fresh[k] = False
                self.taken[k] = self.frame_number
            self.active_layers = tuple(layers)
            self.take_all = False
            self.status_frame = self.frame_number

        return Frame(self.frame_number, self.active_global, self.active_layers)
