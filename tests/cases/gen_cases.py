#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py  Testbench runs and their expected results
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import kmb_model as km  # noqa: E402

# ----------------------------------------------------------------------
# File layout
# ----------------------------------------------------------------------
# Every run is one file of 304-bit words, read by the testbench with
# $readmemh. Word 0 is the directory, then come the ingress program, the
# core program, the tile table and the expected pair beats.
#
#   directory    [15:0] ingress base     [31:16] ingress length
#                [47:32] core base       [63:48] core length
#                [79:64] tile base       [95:80] tile count
#                [111:96] beat base      [127:112] beat count
#                [128+16j +: 16] least and most pulses of COUNTED_BITS[j]
#                [239:208] watchdog in clk_core cycles
#                [240] the run prints sites_per_cycle
#   operation    [255:0] tdata  [256] tlast  [257] tuser
#                [258] first beat of a packet dropped for no configuration
#                [271:264] code  [287:272] a  [303:288] b
#   tile         [15:0] first beat  [31:16] beats  [35:32] slice (15 any)
#                [38:36] tile_error bits 0 to 2  [41] measured for throughput
#                [63:48] sites  [79:64] in_base  [95:80] out_base
#   pair beat    [303:296] valid  [295:256] kernel  [255:128] in_row
#                [127:0] out_row

WORD_BITS   = 304
WORD_DIGITS = WORD_BITS // 4
MEMORY_WORDS = 65536

# ingress program
FE_END    = 0
FE_BEAT   = 1
FE_TILE   = 2
FE_IDLE   = 3
FE_RESET  = 4     # a: width, b: phase after a clk_fe edge, both in thousandths of a cycle
FE_SIGNAL = 5
FE_WAIT   = 6
FE_DRAIN  = 7

# core program
CORE_END      = 0
CORE_CREDIT   = 1
CORE_IDLE     = 2
CORE_RESET    = 3     # as FE_RESET, in clk_core cycles
CORE_STALL    = 4
CORE_TILE     = 5
CORE_BEATS    = 6
CORE_SIGNAL   = 7
CORE_WAIT     = 8
CORE_RELEASE  = 9
CORE_EXTRA    = 10
CORE_QUIET    = 11

# credit modes
AT_ONCE  = 0
WITHHOLD = 1
RANDOM   = 2

# tile table
ANY_SLICE = 15
TILE_RATE = 1 << 1

COUNTED_BITS = (0, 1, 2, 3, 7)
SLICES       = km.SLICES

# slots per column, set from the command line
DEPTH = km.COLUMN_DEPTH


def op_word(op, a=0, b=0, data=0, user=0, last=0, mark=0):
    return ((b & 0xFFFF) << 288 | (a & 0xFFFF) << 272 | (op & 0xFF) << 264
            | mark << 258 | user << 257 | last << 256 | data)


# ----------------------------------------------------------------------
# Run builder
# ----------------------------------------------------------------------

class Run:
    def __init__(self, name, seed, watchdog):
        self.name = name
        self.rng = random.Random(seed)
        self.model = km.KernelMap(DEPTH)
        self.fe = []
        self.core = []
        self.tiles = []
        self.beats = []
        self.watchdog = watchdog
        self.rate = False
        self.slice_known = True
        self.flag = 0
        self.event_min = {bit: 0 for bit in COUNTED_BITS}
        self.event_max = {bit: 0 for bit in COUNTED_BITS}
        self.used_bases = set()
        self.first_beats = []

    # bases
    def bases(self):
        while True:
            in_base = self.rng.randrange(0x10000)
            out_base = self.rng.randrange(0x10000)
            if in_base not in self.used_bases and out_base not in self.used_bases:
                self.used_bases.update((in_base, out_base))
                return in_base, out_base

    def new_flag(self):
        self.flag += 1
        return self.flag

    def expect(self, bit, low, high=None):
        self.event_min[bit] += low
        self.event_max[bit] += low if high is None else high

    # ingress
    def beat(self, data, user, last, tile=0, gap=0, mark=0):
        self.fe.append(op_word(FE_BEAT, tile, gap, data, user, last, mark))

    def idle_fe(self, cycles):
        self.fe.append(op_word(FE_IDLE, cycles))

    def signal_fe(self, flag):
        self.fe.append(op_word(FE_SIGNAL, flag))

    def wait_fe(self, flag):
        self.fe.append(op_word(FE_WAIT, flag))

    def drain(self, quiet=40):
        self.fe.append(op_word(FE_DRAIN, quiet))

    def config(self, header, key=km.CONFIG_KEY, gap=0, style="good"):
        words = km.config_words(header.extent_x, header.extent_y, header.extent_z,
                                header.origin_x, header.origin_y,
                                header.in_base, header.out_base, key)
        if style == "truncated":
            beats = [km.Beat(words[0], 1, 1)]
        elif style == "long":
            beats = [km.Beat(words[0], 1, 0), km.Beat(words[1], 0, 0), km.Beat(0, 1, 1)]
        else:
            beats = [km.Beat(words[0], 1, 0), km.Beat(words[1], 0, 1)]
        for i, beat in enumerate(beats):
            self.beat(beat.data, beat.user, beat.last, gap=gap if i == 0 else 0)
        self.model.packet(beats)

    def header(self, extent=None, origin=(0, 0), bases=None):
        extent = extent or (4095, 4095, DEPTH)
        in_base, out_base = bases if bases else self.bases()
        return km.Header(extent[0], extent[1], extent[2], origin[0], origin[1], in_base, out_base)

    def tile(self, voxels, pattern=None, throttle=True, measure=False, gap=0,
             later_user=0, cut_after=None, signal=None, mark=0):
        """A data packet. Returns its tile number, or None if the model drops it."""
        words = km.voxels_to_beats(voxels, pattern)
        beats = km.packet_beats(words, 0)
        for beat in beats[1:]:
            beat.user = later_user
        tile = self.model.packet(beats)
        number = None
        if tile is not None:
            number = len(self.tiles)
            self.add_tile(tile, measure)
            if throttle and self.slice_known:
                self.fe.append(op_word(FE_TILE, number))
        sent = beats if cut_after is None else beats[:cut_after]
        for i, beat in enumerate(sent):
            self.beat(beat.data, beat.user, beat.last,
                      tile=0 if number is None else number + 1,
                      gap=gap if i == 0 else 0, mark=mark if i == 0 else 0)
            if signal is not None and i == signal[0]:
                self.signal_fe(signal[1])
        return number

    def add_tile(self, tile, measure):
        start = len(self.beats)
        self.beats.extend(tile.map.beats)
        slice_field = tile.slice if (self.slice_known and tile.slice is not None) else ANY_SLICE
        flags = TILE_RATE if measure else 0
        record = (start
                  | len(tile.map.beats) << 16
                  | slice_field << 32
                  | (tile.map.errors & 0x7) << 36
                  | flags << 40
                  | len(tile.map.sites) << 48
                  | tile.header.in_base << 64
                  | tile.header.out_base << 80)
        self.tiles.append(record)
        if tile.map.beats:
            first = tile.map.beats[0]
            for other in self.first_beats:
                assert other != first, "two tiles share a first beat"
            self.first_beats.append(first)

    def dropped_packet(self, voxels):
        """Data packet sent while the configuration is not valid."""
        assert not self.model.config_valid
        self.tile(voxels, throttle=False, mark=1)

    def settle(self):
        """Forgets the completed tiles after a drain, where the last slice assigned is certain."""
        for queue in self.model.distributor.outstanding:
            queue.clear()
        self.slice_known = True

    def reset_fe(self, width, phase):
        self.fe.append(op_word(FE_RESET, round(1000 * width), phase))
        self.model.reset_fe()
        self.slice_known = False

    # core side
    def credit(self, mask, mode):
        self.core.append(op_word(CORE_CREDIT, mask, mode))

    def idle_core(self, cycles):
        self.core.append(op_word(CORE_IDLE, cycles))

    def reset_core(self, width, phase):
        self.core.append(op_word(CORE_RESET, round(1000 * width), phase))
        self.expect(km.EVT_CREDIT, 0, 1)

    def model_reset_core(self):
        self.model.reset_core()
        self.slice_known = True

    def wait_stall(self, cycles):
        self.core.append(op_word(CORE_STALL, cycles))

    def wait_tile(self, number):
        self.core.append(op_word(CORE_TILE, number))

    def wait_beats(self, number, count):
        self.core.append(op_word(CORE_BEATS, number, count))

    def signal_core(self, flag):
        self.core.append(op_word(CORE_SIGNAL, flag))

    def wait_core(self, flag):
        self.core.append(op_word(CORE_WAIT, flag))

    def sync_core(self):
        """The core program goes on only once the ingress program gets here."""
        flag = self.new_flag()
        self.signal_fe(flag)
        self.wait_core(flag)

    def release(self, mask, count):
        self.core.append(op_word(CORE_RELEASE, mask, count))

    def extra_credit(self, slice_index):
        self.core.append(op_word(CORE_EXTRA, slice_index))
        self.expect(km.EVT_CREDIT, 1)

    def quiet(self, mask, cycles):
        self.core.append(op_word(CORE_QUIET, mask, cycles))

    # output
    def write(self, folder):
        self.fe.append(op_word(FE_END))
        self.core.append(op_word(CORE_END))
        fe_base = 1
        core_base = fe_base + len(self.fe)
        tile_base = core_base + len(self.core)
        beat_base = tile_base + len(self.tiles)
        total = beat_base + len(self.beats)
        assert total <= MEMORY_WORDS, f"{self.name}: {total} words"
        assert len(self.beats) < 0x10000
        directory = (fe_base
                     | len(self.fe) << 16
                     | core_base << 32
                     | len(self.core) << 48
                     | tile_base << 64
                     | len(self.tiles) << 80
                     | beat_base << 96
                     | len(self.beats) << 112)
        for j, bit in enumerate(COUNTED_BITS):
            low = min(self.event_min[bit] + self.model.events[bit], 255)
            high = min(self.event_max[bit] + self.model.events[bit], 255)
            directory |= (low | high << 8) << (128 + 16 * j)
        directory |= (self.watchdog & 0xFFFFFFFF) << 208
        directory |= int(self.rate) << 240
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as out:
            out.write(f"// {self.name}.hex  generated by gen_cases.py --depth {DEPTH},"
                      " do not edit\n")
            for word in [directory] + self.fe + self.core + self.tiles + self.beats:
                out.write(f"{word:0{WORD_DIGITS}x}\n")
        return total


# ----------------------------------------------------------------------
# Voxel sets
# ----------------------------------------------------------------------

def neighbour_count(occupied, voxel, depth):
    x, y, z = voxel
    count = 0
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for dz in (-1, 0, 1):
                if 0 <= z + dz < depth and (x + dx, y + dy, z + dz) in occupied:
                    count += 1
    return count


def sparse_grid(rng, size_x, size_y, density, limit=8, depth=None):
    """Grid voxels, each with at most `limit` active neighbours itself included."""
    depth = depth or DEPTH
    occupied = set()
    for x in range(size_x):
        for y in range(size_y):
            if rng.random() < density:
                z = rng.randrange(depth)
                occupied.add((x, y, z))
                if rng.random() < 0.3:
                    occupied.add((x, y, (z + 2 + rng.randrange(max(depth - 3, 1))) % depth))
    return sparse_prune(occupied, limit, depth)


def tall_columns(rng, occupied, rows, size, count):
    """Columns of five slots up to the depth, with no neighbour column occupied."""
    columns = {(x, y) for (x, y, z) in occupied}
    for height in range(5, DEPTH + 1):
        placed = 0
        while placed < count:
            x = rng.randrange(1, size - 1)
            y = rng.randrange(1, size - 1)
            if any((x + dx, y + dy) in columns for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
                continue
            z0 = rng.randrange(DEPTH - height + 1)
            for z in range(z0, z0 + height):
                occupied.add((x, y, z))
                rows[(x, y, z)] = rng.randrange(0x8000)
            columns.add((x, y))
            placed += 1


def window(occupied, origin_x, origin_y, rows):
    voxels = []
    for (x, y, z) in sorted(occupied):
        if origin_x <= x < origin_x + km.TILE_SIZE and origin_y <= y < origin_y + km.TILE_SIZE:
            voxels.append((x, y, z, rows[(x, y, z)]))
    return voxels


def random_rows(rng, occupied):
    return {voxel: rng.randrange(0x8000) for voxel in occupied}


def block(rng, origin, x0, y0, width, height, depth=None, z0=0):
    """Columns filled from slot z0 over a local rectangle, full by default."""
    depth = depth or DEPTH
    voxels = []
    for lx in range(x0, x0 + width):
        for ly in range(y0, y0 + height):
            for z in range(z0, z0 + depth):
                voxels.append((origin[0] + lx, origin[1] + ly, z, rng.randrange(0x8000)))
    return voxels


def scattered(rng, origin, count, margin=0, depth=None, limit=8):
    depth = depth or DEPTH
    occupied = set()
    while len(occupied) < count:
        voxel = (rng.randrange(margin, km.TILE_SIZE - margin),
                 rng.randrange(margin, km.TILE_SIZE - margin), rng.randrange(depth))
        occupied.add(voxel)
    pruned = sparse_prune(occupied, limit, depth)
    return [(origin[0] + x, origin[1] + y, z, rng.randrange(0x8000)) for (x, y, z) in sorted(pruned)]


def sparse_prune(occupied, limit, depth):
    occupied = set(occupied)
    changed = True
    while changed:
        changed = False
        for voxel in sorted(occupied):
            if voxel in occupied and neighbour_count(occupied, voxel, depth) > limit:
                occupied.discard(voxel)
                changed = True
    return occupied


def beats_of(run, number):
    record = run.tiles[number]
    return (record >> 16) & 0xFFFF


def random_lanes(rng):
    return lambda beat: rng.choice((0xF, 0xF, 0x5, 0xA, 0x1, 0x8, 0x6, 0xE, 0x3))


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_workload():
    run = Run("workload", 11, 60000)
    run.rate = True
    rng = run.rng
    tiles_x, tiles_y = 4, 4
    size = 46 * tiles_x
    occupied = sparse_grid(rng, size, size, 0.2)
    rows = random_rows(rng, occupied)
    tall_columns(rng, occupied, rows, size, 6)
    run.credit(0xFF, AT_ONCE)
    for j in range(tiles_y):
        for i in range(tiles_x):
            origin = (46 * i - 1, 46 * j - 1)
            header = run.header(extent=(size, size, DEPTH), origin=origin)
            run.config(header)
            voxels = window(occupied, origin[0], origin[1], rows)
            run.tile(voxels, measure=True)
            assert km.TileMap(header, voxels, DEPTH).max_active() <= 8
    run.drain()
    return run


def run_dense():
    run = Run("dense", 12, 40000)
    rng = run.rng
    run.credit(0xFF, AT_ONCE)

    # every column occupied, in both buffers of every slice
    for index in range(2 * SLICES):
        origin = (3000 + 48 * index, 1000)
        header = run.header(origin=origin)
        run.config(header)
        voxels = [(origin[0] + lx, origin[1] + ly, (lx + 2 * ly + index) % DEPTH,
                   rng.randrange(0x8000))
                  for lx in range(km.TILE_SIZE) for ly in range(km.TILE_SIZE)]
        run.tile(voxels)

    # blocks of full columns
    for index in range(8):
        origin = (200 + 40 * index, 300 - 7 * index)
        header = run.header(extent=(4095, 4095, 8), origin=origin)
        run.config(header)
        x0 = 1 + 5 * index
        voxels = block(rng, origin, x0, 20, 5, 5)
        voxels += block(rng, origin, 40 - index, 3 + index, 1, 1)
        voxels += block(rng, origin, 46, 40, 2, 3)
        voxels.sort()
        number = run.tile(voxels, pattern=random_lanes(rng) if index % 2 else None)
        kept = run.model.tiles[number].map
        assert kept.max_active() == 27
        assert any(None not in column for column in kept.columns.values())

    # columns of five slots up to the depth, at the bottom, middle and top
    for height in range(5, DEPTH + 1):
        origin = (600 + 48 * height, 700)
        header = run.header(origin=origin)
        run.config(header)
        voxels = block(rng, origin, 4, 4, 4, 4, depth=height)
        voxels += block(rng, origin, 20, 30, 3, 3, depth=height, z0=(DEPTH - height) // 2)
        voxels += block(rng, origin, 40, 40, 4, 4, depth=height, z0=DEPTH - height)
        number = run.tile(sorted(voxels))
        kept = run.model.tiles[number].map
        assert kept.max_active() == 27
        heights = {sum(slot is not None for slot in column) for column in kept.columns.values()}
        assert heights == {height}
    run.drain()
    return run


def run_stall():
    run = Run("stall", 13, 60000)
    rng = run.rng
    run.credit(0xFF, RANDOM)
    for index in range(8):
        origin = (1000 + 46 * index, 2000)
        header = run.header(origin=origin)
        run.config(header)
        voxels = block(rng, origin, 3 + 4 * index, 10, 4, 3)
        voxels = dedupe(voxels + scattered(rng, origin, 40, margin=1))
        run.tile(voxels)

    # Withhold everything, then return credits in a burst.
    run.sync_core()
    run.credit(0xFF, WITHHOLD)
    for index in range(8):
        origin = (1000 + 46 * index, 2100)
        header = run.header(origin=origin)
        run.config(header)
        voxels = block(rng, origin, 20, 3 + 5 * index, 3, 3, depth=DEPTH - 2, z0=1)
        voxels += [(origin[0] + 48, origin[1] + 4, 0, 1), voxels[0]]
        number = run.tile(voxels)
        assert run.model.tiles[number].map.errors == 3

    # Each slice takes a third tile while its second one waits in the other buffer.
    for index in range(SLICES):
        origin = (1000 + 46 * index, 2200)
        header = run.header(origin=origin)
        run.config(header)
        run.tile(scattered(rng, origin, 24, margin=1), throttle=False)
    run.idle_core(400)
    run.credit(0xFF, AT_ONCE)
    run.drain()
    return run


def dedupe(voxels):
    seen = set()
    result = []
    for voxel in sorted(voxels):
        if voxel[:3] in seen:
            continue
        seen.add(voxel[:3])
        result.append(voxel)
    return result


def run_credits():
    run = Run("credits", 14, 30000)
    rng = run.rng
    run.credit(0xFF, AT_ONCE)
    run.credit(0x04, WITHHOLD)
    numbers = []
    for index in range(8):
        origin = (50 * index, 60)
        header = run.header(origin=origin)
        run.config(header)
        count = 90 if index == 2 else 12
        numbers.append(run.tile(scattered(rng, origin, count, margin=1)))
    held = numbers[2]
    assert beats_of(run, held) > 24

    # exactly LINK_DEPTH beats, then single credits
    run.wait_beats(held, km.LINK_DEPTH)
    run.quiet(0x04, 60)
    run.release(0x04, 6)
    run.quiet(0x04, 30)
    run.credit(0x04, AT_ONCE)
    run.wait_tile(held)

    # credit above LINK_DEPTH on an idle slice
    run.idle_core(40)
    run.extra_credit(5)
    run.idle_core(20)
    run.credit(0x20, WITHHOLD)
    flag = run.new_flag()
    run.signal_core(flag)
    run.wait_fe(flag)
    for index in range(5):
        origin = (700 + 50 * index, 160)
        header = run.header(origin=origin)
        run.config(header)
        run.tile(scattered(rng, origin, 8, margin=1))
    header = run.header(origin=(1000, 160))
    run.config(header)
    big = run.tile(scattered(rng, (1000, 160), 80, margin=1))
    assert run.model.tiles[-1].slice == 5
    run.wait_beats(big, km.LINK_DEPTH)
    run.quiet(0x20, 60)
    run.release(0x20, 3)
    run.credit(0x20, AT_ONCE)
    run.drain()
    flag = run.new_flag()
    run.signal_fe(flag)
    run.wait_core(flag)
    run.extra_credit(1)
    run.idle_core(30)
    return run


def run_backpressure():
    run = Run("backpressure", 15, 60000)
    rng = run.rng
    run.credit(0xFF, WITHHOLD)
    for index in range(16):
        origin = (60 * index, 500)
        header = run.header(origin=origin)
        run.config(header)
        run.tile(scattered(rng, origin, 30, margin=1), throttle=False)
    late = []
    for index in range(4):
        origin = (60 * index, 700)
        header = run.header(origin=origin)
        run.config(header)
        late.append(run.tile(scattered(rng, origin, 40, margin=1, limit=27), throttle=False))

    # Only slice 0 is released, so it takes every late tile.
    while run.model.waiting:
        run.model.complete(0)
    for number in late:
        assert run.model.tiles[number].slice == 0
    run.tiles = [fix_slice(run, number, record) for number, record in enumerate(run.tiles)]
    run.wait_stall(30)
    run.credit(0x01, AT_ONCE)
    run.wait_tile(late[-1])
    run.credit(0xFE, AT_ONCE)
    run.drain()
    return run


def fix_slice(run, number, record):
    tile = run.model.tiles[number]
    return (record & ~(0xF << 32)) | tile.slice << 32


def run_config():
    run = Run("config", 16, 30000)
    rng = run.rng
    run.credit(0xFF, AT_ONCE)
    origin = (10, 10)

    run.dropped_packet(scattered(rng, origin, 5))
    header = run.header(origin=origin)
    run.config(header, style="truncated", gap=4)
    run.dropped_packet(scattered(rng, origin, 5))
    run.idle_fe(6)

    for bad in ({"key": 0xC0}, {"extent": (0, 100, 8)}, {"extent": (100, 0, 8)},
                {"extent": (100, 100, 0)}, {"style": "long"}, {"key": 0xC3, "style": "long"}):
        header = run.header(extent=bad.get("extent", (100, 100, 8)), origin=origin)
        run.config(header, key=bad.get("key", km.CONFIG_KEY), style=bad.get("style", "good"), gap=3)
        run.dropped_packet(scattered(rng, origin, 6))
        run.idle_fe(6)

    # each malformed kind also clears a valid configuration
    for bad in ({"style": "truncated"}, {"key": 0x41}, {"extent": (0, 100, 8)},
                {"extent": (100, 0, 8)}, {"extent": (100, 100, 0)}, {"style": "long"}):
        header = run.header(extent=(100, 100, 8), origin=origin)
        run.config(header)
        run.tile(scattered(rng, origin, 6))
        header = run.header(extent=bad.get("extent", (100, 100, 8)), origin=origin)
        run.config(header, key=bad.get("key", km.CONFIG_KEY), style=bad.get("style", "good"))
        run.dropped_packet(scattered(rng, origin, 6))

    # a good configuration after a malformed one
    header = run.header(extent=(100, 100, 8), origin=origin)
    run.config(header, key=0x3E)
    header = run.header(extent=(100, 100, 8), origin=origin)
    run.config(header)
    run.tile(scattered(rng, origin, 20), later_user=1)
    run.tile([])
    run.tile(scattered(rng, origin, 12))

    # configuration between tiles while the older tile waits for credits
    run.drain()
    flag = run.new_flag()
    run.signal_fe(flag)
    run.wait_core(flag)
    run.credit(0xFF, WITHHOLD)
    for index in range(4):
        place = (30 + 40 * index, 90)
        header = run.header(origin=place)
        run.config(header)
        run.tile(scattered(rng, place, 40, margin=1))
    run.idle_core(300)
    run.credit(0xFF, AT_ONCE)
    run.drain()
    return run


def run_voxels():
    run = Run("voxels", 17, 30000)
    rng = run.rng
    run.credit(0xFF, AT_ONCE)

    # each out-of-range condition, and an in-range neighbour column 0
    top = DEPTH - 1
    origin = (100, 200)
    header = run.header(extent=(140, 230, top), origin=origin)
    run.config(header)
    voxels = [(100, 210, 1, 11), (101, 210, 2, 12), (101, 211, 2, 13), (102, 210, 1, 14),
              (99, 210, 1, 900), (148, 210, 1, 901), (120, 199, 1, 902), (120, 248, 1, 903),
              (120, 230, 1, 904), (140, 212, 1, 905), (120, 212, top, 906),
              (120, 213, DEPTH + 1, 907), (121, 214, top - 1, 15), (121, 215, 0, 16)]
    run.tile(voxels, pattern=lambda beat: 0xF)

    # x = 48 after column 0 of the same y, which must not overwrite it
    origin = (300, 200)
    header = run.header(extent=(4095, 4095, 8), origin=origin)
    run.config(header)
    voxels = [(300, 205, top, 101), (301, 205, top, 102), (301, 206, top - 1, 103),
              (348, 205, top, 999), (349, 205, top, 998)]
    run.tile(voxels)

    # out of order: repeated key, smaller z, smaller column
    origin = (400, 200)
    header = run.header(origin=origin)
    run.config(header)
    voxels = [(410, 210, 2, 21), (410, 210, 2, 7777), (410, 210, 1, 7778), (410, 210, top, 22),
              (411, 209, top, 23), (410, 211, top, 7779), (411, 210, top, 24), (412, 211, 0, 25)]
    run.tile(voxels)

    # both flags, and a tile whose every voxel is dropped
    origin = (500, 200)
    header = run.header(extent=(4095, 4095, DEPTH + 1), origin=origin)
    run.config(header)
    voxels = [(510, 210, 2, 31), (511, 210, 2, 32), (510, 210, 3, 7780),
              (511, 211, DEPTH + 3, 7781), (511, 212, DEPTH, 7782)]
    run.tile(voxels)
    voxels = [(600, 300, 1, 40), (530, 210, DEPTH + 1, 41)]
    run.tile(voxels)

    # extent_z above the column depth, and slots that alias a kept one in their low bits
    origin = (600, 200)
    header = run.header(extent=(4095, 4095, 15), origin=origin)
    run.config(header)
    voxels = [(605, 205, z, 50 + z) for z in range(DEPTH + 3)]
    voxels += [(605, 206, top, 61), (605, 206, DEPTH, 62)]
    voxels += [(605, 207, 1, 63), (605, 207, DEPTH, 64), (605, 207, 8, 65), (605, 207, 13, 66),
               (605, 207, 15, 67)]
    run.tile(voxels)

    # The slot above a full column is the tile's only error. Depth 4 leaves
    # this tile out to keep its released files as they are.
    if DEPTH > 4:
        origin = (650, 250)
        header = run.header(extent=(4095, 4095, 15), origin=origin)
        run.config(header)
        voxels = [(655, 255, z, 70 + z) for z in range(DEPTH + 1)]
        voxels += [(656, 255, 0, 80), (656, 256, DEPTH, 81), (657, 256, 0, 82)]
        number = run.tile(voxels)
        assert run.model.tiles[number].map.errors == 1 << km.TILE_RANGE

    # random mixtures, with slots up to twice the depth and extents inside the tile
    for index in range(10):
        origin = (700 + 40 * index, 100)
        extent = (origin[0] + 20 + 2 * index, origin[1] + 40 - 2 * index,
                  top if index % 2 == 0 else 15)
        header = run.header(extent=extent, origin=origin)
        run.config(header)
        voxels = scattered(rng, (origin[0] - 2, origin[1] - 2), 50, depth=2 * DEPTH, limit=27)
        shuffled = list(voxels)
        for _ in range(3):
            i = rng.randrange(len(shuffled))
            j = rng.randrange(len(shuffled))
            shuffled[i], shuffled[j] = shuffled[j], shuffled[i]
        run.tile(shuffled, pattern=random_lanes(rng))
    run.drain()
    return run


def run_edges():
    run = Run("edges", 18, 30000)
    rng = run.rng
    run.credit(0xFF, AT_ONCE)

    # negative origins at the grid corner
    for origin in ((-1, -1), (-47, -1), (-1, -20), (-4096, -4096)):
        header = run.header(extent=(60, 60, DEPTH), origin=origin)
        run.config(header)
        voxels = []
        for x in range(0, 3):
            for y in range(0, 3):
                voxels.extend((x, y, z, rng.randrange(0x8000)) for z in range(0, DEPTH, 1 + x))
        voxels += [(lx + max(origin[0], 0), ly, z, r) for (lx, ly, z, r) in block(rng, (0, 0), 5, 5, 2, 2, depth=3)]
        voxels = dedupe(voxels)
        run.tile(voxels)

    # far grid edge, extent cuts the tile
    header = run.header(extent=(4095, 4095, 8), origin=(4095 - 47, 4095 - 47))
    run.config(header)
    voxels = block(rng, (4095 - 47, 4095 - 47), 44, 44, 3, 3, depth=2)
    voxels += [(4094, 4094, DEPTH - 1, 5), (4095, 4090, 1, 6)]
    run.tile(dedupe(voxels))

    # halo ring full, inner ring sparse
    origin = (1500, 1500)
    header = run.header(origin=origin)
    run.config(header)
    voxels = []
    for i in range(48):
        for (lx, ly) in ((0, i), (47, i), (i, 0), (i, 47), (1, i), (46, i), (i, 1), (i, 46)):
            voxels.append((origin[0] + lx, origin[1] + ly, (lx * 3 + ly) % DEPTH,
                           rng.randrange(0x8000)))
    run.tile(dedupe(voxels), pattern=random_lanes(rng))

    # rows wrap at 65536
    origin = (2000, 1500)
    header = run.header(origin=origin, bases=(0xFFF0, 0xFFFE))
    run.config(header)
    voxels = [(origin[0] + 5, origin[1] + 5, z, 0x7FF8 + z) for z in range(DEPTH)]
    voxels += [(origin[0] + 6, origin[1] + 5, z, z) for z in range(0, DEPTH, 3)]
    run.tile(voxels)
    header = run.header(origin=origin, bases=(0x8001, 0x8002))
    run.config(header)
    run.tile([(origin[0] + 7, origin[1] + 9, 0, 0x7FFF), (origin[0] + 7, origin[1] + 9, 1, 0x7FFE)])

    # every lane pattern
    origin = (2500, 1500)
    header = run.header(origin=origin)
    run.config(header)
    voxels = scattered(rng, origin, 60, limit=27)
    run.tile(voxels, pattern=lambda beat: beat % 15 + 1)

    # adjacent tiles share a two-column halo
    occupied = sparse_grid(rng, 140, 50, 0.3, limit=27)
    rows = random_rows(rng, occupied)
    for i in range(3):
        origin = (3000 + 46 * i, 3000)
        header = run.header(extent=(4095, 4095, DEPTH), origin=origin)
        run.config(header)
        shifted = {(x + 3000, y + 3000, z): rows[(x, y, z)] for (x, y, z) in occupied}
        run.tile(window(set(shifted), origin[0], origin[1], shifted))
    run.drain()
    return run


def fill_fifo(run, rng, origin, last_voxels=200, extra=1):
    """Every buffer holds a tile that waits for credits, and one more packet waits behind them."""
    run.sync_core()
    run.credit(0xFF, WITHHOLD)
    for index in range(16):
        place = (origin[0] + 50 * index, origin[1] + 200)
        header = run.header(origin=place)
        run.config(header)
        run.tile(scattered(rng, place, 24, margin=1), throttle=False)
    for index in range(extra):
        place = (origin[0] + 50 * index, origin[1] + 250)
        header = run.header(origin=place)
        run.config(header)
        run.tile(scattered(rng, place, 4, margin=1), throttle=False)
    place = (origin[0], origin[1] + 300)
    header = run.header(origin=place)
    run.config(header)
    flag = run.new_flag()
    run.tile(scattered(rng, place, last_voxels, limit=27), throttle=False, signal=(0, flag))
    run.wait_core(flag)


def core_reset_case(run, rng, width, phase, where, delay):
    """One clk_core reset in mid-traffic, then recovery."""
    flag = run.new_flag()
    after = run.new_flag()
    origin = (rng.randrange(1000), rng.randrange(1000))
    header = run.header(origin=origin)
    run.config(header)

    if where == "packet":
        voxels = scattered(rng, origin, 100, limit=27)
        run.tile(voxels, signal=(4, flag))
        run.wait_core(flag)
        run.idle_core(delay)
        run.reset_core(width, phase)
        run.signal_core(after)
        run.model_reset_core()
    elif where == "full":
        fill_fifo(run, rng, origin)
        run.wait_stall(20)
        run.idle_core(delay)
        run.reset_core(width, phase)
        run.signal_core(after)
        run.wait_fe(after)
        run.model_reset_core()
        run.credit(0xFF, AT_ONCE)
    elif where == "pairs":
        run.sync_core()
        run.credit(0xFF, RANDOM)
        voxels = block(rng, origin, 10, 10, 4, 4)
        number = run.tile(voxels)
        assert beats_of(run, number) > 40 + delay
        run.wait_beats(number, 30 + delay)
        run.reset_core(width, phase)
        run.signal_core(after)
        run.wait_fe(after)
        run.model_reset_core()
        run.credit(0xFF, AT_ONCE)
    else:
        number = run.tile(scattered(rng, origin, 20))
        run.signal_fe(flag)
        run.wait_core(flag)
        run.wait_tile(number)
        run.idle_core(delay)
        run.reset_core(width, phase)
        run.signal_core(after)
        run.wait_fe(after)
        run.model_reset_core()

    run.dropped_packet(scattered(rng, origin, 10))
    for index in range(3):
        place = (origin[0] + 46 * index, origin[1] + 100)
        header = run.header(origin=place)
        run.config(header)
        run.tile(scattered(rng, place, 20 + 10 * index))
    run.drain()


def run_reset_core():
    run = Run("reset_core", 19, 60000)
    rng = run.rng
    run.credit(0xFF, AT_ONCE)
    header = run.header(origin=(5, 5))
    run.config(header)
    run.tile(scattered(rng, (5, 5), 30))
    run.drain()
    cases = [(1, 300, "packet", 0), (2, 700, "full", 3), (1, 900, "pairs", 0),
             (2, 100, "pairs", 7), (1, 500, "idle", 2), (2, 250, "idle", 0),
             (1, 650, "full", 0), (1, 50, "packet", 1), (0.4, 300, "packet", 0),
             (0.4, 200, "idle", 0)]
    for width, phase, where, delay in cases:
        core_reset_case(run, rng, width, phase, where, delay)

    # a clk_core reset while the handshake of an ingress reset is still going
    for delay in (1, 3, 5, 7, 9):
        run.drain()
        flag = run.new_flag()
        after = run.new_flag()
        run.reset_fe(1, 300)
        run.signal_fe(flag)
        run.wait_core(flag)
        run.idle_core(delay)
        run.reset_core(1, 500)
        run.signal_core(after)
        run.wait_fe(after)
        run.model_reset_core()
        origin = (3000 + 46 * delay, 3000)
        run.dropped_packet(scattered(rng, origin, 6))
        header = run.header(origin=origin)
        run.config(header)
        run.tile(scattered(rng, origin, 20))
    run.drain()

    # the credit count is back at LINK_DEPTH after a reset
    flag = run.new_flag()
    run.signal_fe(flag)
    run.wait_core(flag)
    run.credit(0xFF, WITHHOLD)
    origin = (2000, 2000)
    header = run.header(origin=origin)
    run.config(header)
    number = run.tile(scattered(rng, origin, 60))
    run.wait_beats(number, km.LINK_DEPTH)
    run.quiet(0xFF, 50)
    run.release(1 << run.model.tiles[-1].slice, 2)
    run.credit(0xFF, AT_ONCE)
    run.drain()
    return run


def fe_reset_case(run, rng, width, phase, where):
    origin = (rng.randrange(1000), rng.randrange(1000))
    header = run.header(origin=origin)
    if where == "config":
        beats = km.config_words(header.extent_x, header.extent_y, header.extent_z,
                                header.origin_x, header.origin_y, header.in_base, header.out_base)
        run.beat(beats[0], 1, 0)
        run.idle_fe(1)
        run.reset_fe(width, phase)
        run.expect(km.EVT_CONFIG_MALFORMED, 0, 1)
        run.expect(km.EVT_CONFIG_TRUNCATED, 0, 1)
    else:
        run.config(header)
        voxels = scattered(rng, origin, 120, limit=27)
        if where == "packet":
            run.tile(voxels, cut_after=6 + 3 * round(width))
            run.reset_fe(width, phase)
            run.expect(km.EVT_FEED_ABORT, 0, 1)
        elif where == "tail":
            run.tile(voxels)
            run.reset_fe(width, phase)
            run.expect(km.EVT_FEED_ABORT, 0, 1)
        elif where == "full":
            fill_fifo(run, rng, origin, last_voxels=3, extra=0)
            run.idle_fe(60)
            run.reset_fe(width, phase)
            run.expect(km.EVT_FEED_ABORT, 0, 1)
            run.sync_core()
            run.idle_core(100)
            run.credit(0xFF, AT_ONCE)
        else:
            run.tile(voxels)
            run.drain()
            run.reset_fe(width, phase)

    run.dropped_packet(scattered(rng, origin, 10))
    for index in range(2):
        place = (origin[0] + 46 * index, origin[1] + 100)
        header = run.header(origin=place)
        run.config(header)
        run.tile(scattered(rng, place, 25))
    run.drain()


def run_reset_fe():
    run = Run("reset_fe", 20, 60000)
    rng = run.rng
    run.credit(0xFF, AT_ONCE)
    cases = [(1, 200, "packet"), (2, 600, "packet"), (1, 850, "tail"), (2, 400, "idle"),
             (1, 500, "config"), (2, 300, "full"), (2, 950, "packet"), (1, 100, "idle"),
             (0.4, 300, "packet"), (0.4, 250, "idle")]
    for width, phase, where in cases:
        fe_reset_case(run, rng, width, phase, where)
    return run


def run_abort():
    run = Run("abort", 21, 40000)
    rng = run.rng
    run.credit(0xFF, AT_ONCE)
    run.credit(0x01, WITHHOLD)
    origin = (300, 300)
    header = run.header(origin=origin)
    run.config(header)
    older = run.tile(scattered(rng, origin, 60, margin=1))
    assert run.model.tiles[older].slice == 0
    for index in range(7):
        header = run.header(origin=(400 + index, 300))
        run.config(header)
        run.tile([])
    header = run.header(origin=(600, 300))
    run.config(header)
    voxels = scattered(rng, (600, 300), 160, limit=27)
    run.tile(voxels, cut_after=20)
    assert run.model.tiles[-1].slice == 0
    run.reset_fe(1, 450)
    run.expect(km.EVT_FEED_ABORT, 1)

    # data with no new configuration after the reset
    run.dropped_packet(scattered(rng, origin, 8))
    flag = run.new_flag()
    run.signal_fe(flag)
    run.wait_core(flag)
    run.idle_core(300)
    run.credit(0x01, AT_ONCE)
    run.drain()
    for index in range(4):
        place = (800 + 46 * index, 300)
        header = run.header(origin=place)
        run.config(header)
        run.tile(scattered(rng, place, 20))
    run.drain()

    # one cut tile on each of the other slices, in turn
    run.settle()
    for index in range(SLICES - 1):
        place = (1000 + 46 * index, 400)
        header = run.header(origin=place)
        run.config(header)
        run.tile(scattered(rng, place, 160, limit=27), cut_after=20)
        assert run.model.tiles[-1].slice == (5 + index) % SLICES
        run.reset_fe(1 + index % 2, 150 * index)
        run.expect(km.EVT_FEED_ABORT, 1)
        run.drain(100)
        run.settle()

    # every slice queries a tile after its aborts, from either buffer
    for index in range(SLICES):
        place = (1000 + 46 * index, 500)
        header = run.header(origin=place)
        run.config(header)
        run.tile(scattered(rng, place, 30))
    run.drain()
    return run


RUNS = [run_workload, run_dense, run_stall, run_credits, run_backpressure, run_config,
        run_voxels, run_edges, run_reset_core, run_reset_fe, run_abort]


def main():
    global DEPTH
    parser = argparse.ArgumentParser(description="Write the testbench runs.")
    parser.add_argument("--depth", type=int, choices=(4, 8), default=km.COLUMN_DEPTH,
                        help="COLUMN_DEPTH of the design")
    parser.add_argument("--out", default=HERE, help="folder for the .hex files")
    arguments = parser.parse_args()
    DEPTH = arguments.depth
    folder = arguments.out
    total = 0
    for build in RUNS:
        run = build()
        words = run.write(folder)
        total += words
        sites = sum((record >> 48) & 0xFFFF for record in run.tiles)
        print(f"{run.name:14s} tiles {len(run.tiles):4d}  sites {sites:6d}  beats {len(run.beats):6d}  words {words:6d}")
    print(f"total words {total}")


if __name__ == "__main__":
    main()
