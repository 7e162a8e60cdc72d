# ----------------------------------------------------------------------
# kmb_model.py  Reference model of the Kirkbean-KMB kernel map
# ----------------------------------------------------------------------

COLUMN_DEPTH = 4
TILE_SIZE    = 48
LINK_DEPTH   = 16
SLICES       = 8
BUFFERS      = 2
CONFIG_KEY   = 0xC1

# evt_error bits
EVT_CONFIG_MALFORMED = 0
EVT_CONFIG_TRUNCATED = 1
EVT_NO_CONFIG        = 2
EVT_FEED_ABORT       = 3
EVT_ORDER            = 4
EVT_RANGE            = 5
EVT_TILE_ABORT       = 6
EVT_CREDIT           = 7

# tile_error bits
TILE_ORDER  = 0
TILE_RANGE  = 1
TILE_ABORT  = 2
TILE_CREDIT = 3


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


# ----------------------------------------------------------------------
# Ingress beats
# ----------------------------------------------------------------------

def voxel_lane(x, y, z, row, valid=1):
    return ((x & 0xFFF)
            | (y & 0xFFF) << 12
            | (z & 0xF) << 24
            | (row & 0x7FFF) << 28
            | (valid & 1) << 63)


def lane_voxel(lane):
    if not field(lane, 63, 1):
        return None
    return (field(lane, 0, 12), field(lane, 12, 12), field(lane, 24, 4), field(lane, 28, 15))


def data_beat(lanes):
    word = 0
    for i, lane in enumerate(lanes):
        word |= lane << (64 * i)
    return word


def config_words(extent_x, extent_y, extent_z, origin_x, origin_y,
                 in_base, out_base, key=CONFIG_KEY):
    beat0 = ((extent_x & 0xFFF)
             | (extent_y & 0xFFF) << 12
             | (extent_z & 0xF) << 24
             | (origin_x & 0x1FFF) << 32
             | (origin_y & 0x1FFF) << 48
             | (key & 0xFF) << 248)
    beat1 = (in_base & 0xFFFF) | (out_base & 0xFFFF) << 16
    return [beat0, beat1]


class Beat:
    __slots__ = ("data", "user", "last")

    def __init__(self, data, user, last):
        self.data = data
        self.user = user
        self.last = last


# ----------------------------------------------------------------------
# Configuration and tile header
# ----------------------------------------------------------------------

class Header:
    def __init__(self, extent_x=1, extent_y=1, extent_z=1, origin_x=0,
                 origin_y=0, in_base=0, out_base=0):
        self.extent_x = extent_x
        self.extent_y = extent_y
        self.extent_z = extent_z
        self.origin_x = origin_x
        self.origin_y = origin_y
        self.in_base  = in_base
        self.out_base = out_base

    def copy(self):
        return Header(self.extent_x, self.extent_y, self.extent_z, self.origin_x,
                      self.origin_y, self.in_base, self.out_base)

    @staticmethod
    def from_config(beat0, beat1):
        return Header(extent_x=field(beat0, 0, 12),
                      extent_y=field(beat0, 12, 12),
                      extent_z=field(beat0, 24, 4),
                      origin_x=signed(field(beat0, 32, 13), 13),
                      origin_y=signed(field(beat0, 48, 13), 13),
                      in_base=field(beat1, 0, 16),
                      out_base=field(beat1, 16, 16))


# ----------------------------------------------------------------------
# Tile map
# ----------------------------------------------------------------------

class TileMap:
    """Kept columns, sites and pair beats of one tile."""

    def __init__(self, header, voxels, depth=COLUMN_DEPTH):
        self.header = header
        self.depth  = depth
        self.errors = 0
        self.columns = {}
        self.kept = 0
        self._scatter(voxels)
        self.sites = []
        self.beats = []
        self.site_beats = []
        self._query()

    def _scatter(self, voxels):
        h = self.header
        last = None
        for x, y, z, row in voxels:
            lx = x - h.origin_x
            ly = y - h.origin_y
            if (lx < 0 or lx >= TILE_SIZE or ly < 0 or ly >= TILE_SIZE
                    or x >= h.extent_x or y >= h.extent_y
                    or z >= h.extent_z or z >= self.depth):
                self.errors |= 1 << TILE_RANGE
                continue
            key = (lx, ly, z)
            if last is not None and key <= last:
                self.errors |= 1 << TILE_ORDER
                continue
            last = key
            self.columns.setdefault((lx, ly), [None] * self.depth)[z] = row
            self.kept += 1

    def _slot(self, lx, ly, z):
        if z < 0 or z >= self.depth:
            return None
        column = self.columns.get((lx, ly))
        if column is None:
            return None
        return column[z]

    def _query(self):
        h = self.header
        for (lx, ly) in sorted(self.columns):
            if not (1 <= lx <= TILE_SIZE - 2 and 1 <= ly <= TILE_SIZE - 2):
                continue
            column = self.columns[(lx, ly)]
            for z in range(self.depth):
                if column[z] is None:
                    continue
                out_row = (h.out_base + column[z]) & 0xFFFF
                triples = []
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        for dz in (-1, 0, 1):
                            row = self._slot(lx + dx, ly + dy, z + dz)
                            if row is None:
                                continue
                            k = 9 * (dx + 1) + 3 * (dy + 1) + (dz + 1)
                            triples.append((k, (h.in_base + row) & 0xFFFF, out_row))
                self.sites.append(((lx, ly, z), triples))
                first = len(self.beats)
                for start in range(0, len(triples), 8):
                    self.beats.append(pack_pair_beat(triples[start:start + 8]))
                self.site_beats.append((first, len(self.beats) - first))

    def max_active(self):
        return max((len(t) for _, t in self.sites), default=0)


def pack_pair_beat(triples):
    """Beat as one integer: valid[303:296] kernel[295:256] in_row[255:128] out_row[127:0]."""
    valid = 0
    kernel = 0
    in_row = 0
    out_row = 0
    for i, (k, row_in, row_out) in enumerate(triples):
        valid   |= 1 << i
        kernel  |= k << (5 * i)
        in_row  |= row_in << (16 * i)
        out_row |= row_out << (16 * i)
    return valid << 296 | kernel << 256 | in_row << 128 | out_row


# ----------------------------------------------------------------------
# Distributor
# ----------------------------------------------------------------------

class Distributor:
    """Round-robin assignment to slices with two tile buffers each."""

    def __init__(self, slices=SLICES):
        self.slices = slices
        self.reset()

    def reset(self):
        self.last = self.slices - 1
        self.outstanding = [[] for _ in range(self.slices)]

    def free(self, slice_index):
        return len(self.outstanding[slice_index]) < BUFFERS

    def choose(self):
        for step in range(1, self.slices + 1):
            candidate = (self.last + step) % self.slices
            if self.free(candidate):
                return candidate
        return None

    def assign(self, tile):
        chosen = self.choose()
        if chosen is None:
            return None
        self.last = chosen
        self.outstanding[chosen].append(tile)
        return chosen

    def done(self, slice_index):
        return self.outstanding[slice_index].pop(0)


# ----------------------------------------------------------------------
# Packet-level ingress, configuration and distributor
# ----------------------------------------------------------------------

class Tile:
    def __init__(self, number, header, voxels, map_result):
        self.number = number
        self.header = header
        self.voxels = voxels
        self.map = map_result
        self.slice = None


class KernelMap:
    """Packets in, tiles and events out, with no cycle timing.

    Completion of tiles is driven by the caller through complete(), since
    the order in which slices free their buffers is a matter of timing.
    """

    def __init__(self, depth=COLUMN_DEPTH):
        self.depth = depth
        self.header = Header()
        self.config_valid = False
        self.distributor = Distributor()
        self.events = [0] * 8
        self.tiles = []
        self.waiting = []

    def _event(self, bit):
        self.events[bit] += 1

    # resets
    def reset_core(self):
        self.config_valid = False
        self.distributor.reset()
        self.waiting = []

    def reset_fe(self):
        self.config_valid = False

    # packets
    def packet(self, beats):
        """One packet as a list of Beat. Returns the new Tile or None."""
        first = beats[0]
        if first.user:
            self._config_packet(beats)
            return None
        return self._data_packet(beats)

    def _config_packet(self, beats):
        beat0 = beats[0].data
        if beats[0].last:
            self.config_valid = False
            self._event(EVT_CONFIG_TRUNCATED)
            return
        header = Header.from_config(beat0, beats[1].data if len(beats) > 1 else 0)
        bad = (field(beat0, 248, 8) != CONFIG_KEY or header.extent_x == 0
               or header.extent_y == 0 or header.extent_z == 0)
        if bad or len(beats) != 2 or not beats[1].last:
            self.config_valid = False
            self._event(EVT_CONFIG_MALFORMED)
            return
        self.header = header
        self.config_valid = True

    def _data_packet(self, beats):
        if not self.config_valid:
            self._event(EVT_NO_CONFIG)
            return None
        voxels = []
        for beat in beats:
            for i in range(4):
                voxel = lane_voxel(field(beat.data, 64 * i, 64))
                if voxel is not None:
                    voxels.append(voxel)
        header = self.header.copy()
        tile = Tile(len(self.tiles), header, voxels, TileMap(header, voxels, self.depth))
        self.tiles.append(tile)
        self.waiting.append(tile)
        self.dispatch()
        return tile

    def dispatch(self):
        while self.waiting:
            chosen = self.distributor.assign(self.waiting[0])
            if chosen is None:
                return
            self.waiting.pop(0).slice = chosen

    def complete(self, slice_index):
        """The oldest tile of a slice sends its tile_done."""
        tile = self.distributor.done(slice_index)
        self.dispatch()
        return tile


def packet_beats(words, user):
    """Beats of one packet from its data words, tlast on the final word."""
    beats = []
    for i, word in enumerate(words):
        beats.append(Beat(word, user if i == 0 else 0, int(i == len(words) - 1)))
    return beats


def voxels_to_beats(voxels, pattern=None):
    """Packs voxels four to a beat. pattern(i) gives the valid-lane mask of beat i."""
    words = []
    index = 0
    beat_number = 0
    while index < len(voxels) or not words:
        mask = pattern(beat_number) if pattern else 0xF
        if mask == 0:
            mask = 0xF
        lanes = []
        for i in range(4):
            if mask >> i & 1 and index < len(voxels):
                lanes.append(voxel_lane(*voxels[index]))
                index += 1
            else:
                lanes.append(0)
        words.append(data_beat(lanes))
        beat_number += 1
    return words
