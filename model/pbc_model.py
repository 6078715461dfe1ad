import re
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "common" / "pbc_pkg.sv"


def read_package_int(name, path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if match is None:
        raise ValueError(f"{name} not found in {path}")
    return int(match.group(1))


LANES = read_package_int("LANES")

ADDR_MASK = (1 << 34) - 1
SLOT_MASK = (1 << 128) - 1
VERTEX_HASH_MASK = (1 << 25) - 1
EDGE_HASH_MASK = (1 << 32) - 1

# slot kinds
SLOT_EMPTY = 0
SLOT_TRI = 1
SLOT_CFG = 2
SLOT_BAD = 3

# configuration fields
CFG_BASE = 0
CFG_END = 1
CFG_SIZE = 2
CFG_VSEED = 3
CFG_ESEED = 4
CFG_LIMIT = 5

RESET_CONFIG = {
    "base": 0,
    "end": ADDR_MASK,
    "size": 133,
    "vseed": 0,
    "eseed": 0,
    "limit": 256,
}

# region layout
MIN_REGION = 34
LIST_WORD0 = 1
CODE_WORD0 = 33
SLOTS = 256
ERROR_MAX = 127


def field_bits(value, width):
    return format(value & ((1 << width) - 1), f"0{width}b")[::-1]


def vertex_fold(upper, vseed):
    h = upper ^ vseed
    g = (h ^ ((h << 3) & (h >> 4))) & VERTEX_HASH_MASK
    return (g & 0x7F) ^ ((g >> 7) & 0x7F) ^ ((g >> 14) & 0x7F) ^ ((g >> 21) & 0xF)


def vertex_hash(index, vseed):
    upper = index >> 7
    return (index & 0x7F) ^ vertex_fold(upper, vseed), upper


def edge_hash(a, b, eseed):
    lo = min(a, b)
    hi = max(a, b)
    rotated = ((hi & 0x7FFFF) << 13) | (hi >> 19)
    m = lo ^ rotated ^ eseed
    q = (m ^ ((m << 3) & (m >> 4))) & EDGE_HASH_MASK
    bank = (q >> 6) & 1
    index = (q & 0x3F) ^ ((q >> 7) & 0x3F)
    tag = ((hi & 0x3FFFFF) << 32) | lo
    return bank, index, tag


class BlockCompressor:
    def __init__(self, vseed=0, eseed=0):
        self.vseed = vseed & ((1 << 25) - 1)
        self.eseed = eseed & 0xFFFFFFFF
        self.ways = [[None, None] for _ in range(128)]
        self.pointers = [0] * 128
        self.edges = [[None] * 64 for _ in range(2)]
        self.ring = []
        self.vertex_list = []
        self.full = False
        self.codes = []

    def copy(self):
        other = BlockCompressor(self.vseed, self.eseed)
        other.ways = [list(ways) for ways in self.ways]
        other.pointers = list(self.pointers)
        other.edges = [list(bank) for bank in self.edges]
        other.ring = list(self.ring)
        other.vertex_list = list(self.vertex_list)
        other.full = self.full
        other.codes = list(self.codes)
        return other

    def lookup_vertex(self, index):
        vset, tag = vertex_hash(index, self.vseed)
        for way in (0, 1):
            entry = self.ways[vset][way]
            if entry is not None and entry[0] == tag:
                return entry[1], True
        if len(self.vertex_list) < SLOTS:
            slot = len(self.vertex_list)
            self.vertex_list.append(index)
            way = self.pointers[vset]
            self.ways[vset][way] = (tag, slot)
            self.pointers[vset] = 1 - way
            return slot, False
        self.full = True
        return None, False

    def vertex_code(self, index, slot, hit):
        if hit:
            return "0" + field_bits(slot, 8)
        return "1" + field_bits(index, 32)

    def add(self, triangle):
        n = len(self.ring)
        if n >= SLOTS:
            raise ValueError("a block holds at most 256 triangles")
        v = [x & 0xFFFFFFFF for x in triangle]

        # vertex lookups
        slots = []
        hits = []
        for p in range(3):
            slot, hit = self.lookup_vertex(v[p])
            slots.append(slot)
            hits.append(hit)

        # edge candidate
        candidate = None
        for k in range(3):
            j = (k + 1) % 3
            if not (hits[k] and hits[j]):
                continue
            bank, index, tag = edge_hash(v[k], v[j], self.eseed)
            entry = self.edges[bank][index]
            if entry is not None and entry[0] == tag:
                candidate = (k, entry[1], entry[2])
                break

        # confirm against the ring
        reuse = None
        if candidate is not None:
            k, t, e = candidate
            j = (k + 1) % 3
            r0 = self.ring[t][e]
            r1 = self.ring[t][(e + 1) % 3]
            if r0 is not None and r1 is not None:
                if r0 == slots[k] and r1 == slots[j]:
                    reuse = (k, t, e, 0)
                elif r0 == slots[j] and r1 == slots[k]:
                    reuse = (k, t, e, 1)

        # emit
        if reuse is not None:
            k, t, e, s = reuse
            p = (k + 2) % 3
            code = ("1" + field_bits(k, 2) + field_bits(t, 8) + field_bits(e, 2)
                    + field_bits(s, 1) + self.vertex_code(v[p], slots[p], hits[p]))
        else:
            code = "0" + "".join(self.vertex_code(v[p], slots[p], hits[p]) for p in range(3))
        self.codes.append(code)

        self.ring.append(tuple(slots))

        # edge inserts, two per bank
        taken = [0, 0]
        for k in range(3):
            j = (k + 1) % 3
            if slots[k] is None or slots[j] is None:
                continue
            bank, index, tag = edge_hash(v[k], v[j], self.eseed)
            if taken[bank] == 2:
                continue
            taken[bank] += 1
            self.edges[bank][index] = (tag, n, k)
        return code

    @property
    def stream(self):
        return "".join(self.codes)


def compress_block(triangles, vseed=0, eseed=0):
    compressor = BlockCompressor(vseed, eseed)
    for triangle in triangles:
        compressor.add(triangle)
    return compressor.stream, list(compressor.vertex_list), {"full": compressor.full}


@dataclass
class Block:
    epoch: int
    number: int
    tag: int
    base: int
    size: int
    vseed: int
    eseed: int
    limit: int
    continued: bool
    wrapped: bool
    errors: int
    triangles: list = field(default_factory=list)
    closed_by: str = None

    @property
    def closed(self):
        return self.closed_by is not None

    def region(self):
        return pack_region(self)


@dataclass
class Region:
    words: list
    header: dict
    stream: str
    vertex_list: list


def pack_header(fields):
    value = fields["triangles"]
    value |= fields["list_length"] << 9
    value |= fields["code_bits"] << 18
    value |= int(fields["continued"]) << 34
    value |= int(fields["limit"]) << 35
    value |= int(fields["wrapped"]) << 36
    value |= int(fields["cut"]) << 37
    value |= int(fields["full"]) << 38
    value |= int(fields["evicted"]) << 39
    value |= int(fields["restarted"]) << 40
    value |= fields["errors"] << 42
    value |= fields["base"] << 49
    value |= fields["size"] << 83
    return value


def pack_region(block):
    stream, vertex_list, flags = compress_block(block.triangles, block.vseed, block.eseed)
    capacity = (block.size - CODE_WORD0) * 256
    written = min(len(stream), capacity)

    words = {}
    for i, index in enumerate(vertex_list):
        w = LIST_WORD0 + i // 8
        words[w] = words.get(w, 0) | (index << (32 * (i % 8)))
    list_words = sorted(words)

    code = {}
    for b in range(written):
        w = CODE_WORD0 + b // 256
        code.setdefault(w, 0)
        if stream[b] == "1":
            code[w] |= 1 << (b % 256)

    header = {
        "triangles": len(block.triangles),
        "list_length": len(vertex_list),
        "code_bits": written,
        "continued": block.continued,
        "limit": block.closed_by == "limit",
        "wrapped": block.wrapped,
        "cut": len(stream) > capacity,
        "full": flags["full"],
        "evicted": block.closed_by == "evicted",
        "restarted": block.closed_by == "restarted",
        "errors": block.errors,
        "base": block.base,
        "size": block.size,
    }

    out = [("L", (block.base + w) & ADDR_MASK, words[w]) for w in list_words]
    out += [("C", (block.base + w) & ADDR_MASK, code[w]) for w in sorted(code)]
    out.append(("H", block.base & ADDR_MASK, pack_header(header)))
    return Region(out, header, stream, vertex_list)


def triangle_slot(tag, v0, v1, v2, start=False, end=False):
    value = (v0 & 0xFFFFFFFF) | ((v1 & 0xFFFFFFFF) << 32) | ((v2 & 0xFFFFFFFF) << 64)
    value |= (tag & 7) << 96
    value |= int(start) << 99
    value |= int(end) << 100
    return value | (SLOT_TRI << 126)


def config_slot(number, value):
    return (SLOT_CFG << 126) | ((number & 0xF) << 96) | (value & ((1 << 64) - 1))


class Distributor:
    def __init__(self, epoch=0):
        self.epoch = epoch
        self.config = dict(RESET_CONFIG)
        self.pointer = self.config["base"]
        self.errors = 0
        self.open = {}
        self.waiting = set()
        self.stamps = {}
        self.clock = 0
        self.blocks = []

    def count_error(self):
        self.errors = min(self.errors + 1, ERROR_MAX)

    def slot(self, value):
        kind = (value >> 126) & 3
        if kind == SLOT_EMPTY:
            return
        if kind == SLOT_BAD:
            self.count_error()
        elif kind == SLOT_CFG:
            self.configure((value >> 96) & 0xF, value & ((1 << 64) - 1))
        else:
            triangle = (value & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF, (value >> 64) & 0xFFFFFFFF)
            tag = (value >> 96) & 7
            start = bool((value >> 99) & 1)
            end = bool((value >> 100) & 1)
            self.triangle(tag, triangle, start, end)

    def configure(self, number, value):
        if number == CFG_BASE:
            self.config["base"] = value & ADDR_MASK
            self.pointer = self.config["base"]
        elif number == CFG_END:
            self.config["end"] = value & ADDR_MASK
        elif number == CFG_SIZE:
            size = value & 0xFFFF
            if size < MIN_REGION:
                self.count_error()
            else:
                self.config["size"] = size
        elif number == CFG_VSEED:
            self.config["vseed"] = value & ((1 << 25) - 1)
        elif number == CFG_ESEED:
            self.config["eseed"] = value & 0xFFFFFFFF
        elif number == CFG_LIMIT:
            limit = value & 0x1FF
            if 1 <= limit <= 256:
                self.config["limit"] = limit
            else:
                self.count_error()
        else:
            self.count_error()

    def close(self, tag, reason):
        block = self.open.pop(tag)
        del self.stamps[tag]
        block.closed_by = reason

    def triangle(self, tag, triangle, start, end):
        if start:
            if tag in self.open:
                self.close(tag, "restarted")
                self.count_error()
            self.waiting.discard(tag)
            self.open_block(tag, triangle, end, continued=False)
        elif tag in self.open:
            self.send(tag, triangle, end)
        elif tag in self.waiting:
            self.waiting.discard(tag)
            self.open_block(tag, triangle, end, continued=True)
        else:
            self.count_error()

    def send(self, tag, triangle, end):
        block = self.open[tag]
        block.triangles.append(triangle)
        self.clock += 1
        self.stamps[tag] = self.clock
        if end:
            self.close(tag, "end")
        elif len(block.triangles) == block.limit:
            self.close(tag, "limit")
            self.waiting.add(tag)

    def open_block(self, tag, triangle, end, continued):
        size = self.config["size"]
        wrapped = False
        if self.pointer + size > self.config["end"]:
            self.pointer = self.config["base"]
            wrapped = True
        if self.pointer + size > self.config["end"]:
            self.count_error()
            return

        if len(self.open) == LANES:
            oldest = min(self.stamps, key=self.stamps.get)
            self.close(oldest, "evicted")

        block = Block(
            epoch=self.epoch,
            number=len(self.blocks),
            tag=tag,
            base=self.pointer,
            size=size,
            vseed=self.config["vseed"],
            eseed=self.config["eseed"],
            limit=self.config["limit"],
            continued=continued,
            wrapped=wrapped,
            errors=self.errors,
        )
        self.errors = 0
        self.pointer = (self.pointer + size) & ADDR_MASK
        self.blocks.append(block)
        self.open[tag] = block
        self.send(tag, triangle, end)


def beat_slots(data):
    return data & SLOT_MASK, (data >> 128) & SLOT_MASK


class Strip:
    def __init__(self):
        self.epochs = [Distributor(0)]

    @property
    def distributor(self):
        return self.epochs[-1]

    def beat(self, data):
        for value in beat_slots(data):
            self.distributor.slot(value)

    def reset(self):
        self.epochs.append(Distributor(len(self.epochs)))

    def run(self, records):
        for record in records:
            if record[0] == "B":
                self.beat(record[2])
            elif record[0] == "R":
                self.reset()
        return self

    @property
    def blocks(self):
        return [block for epoch in self.epochs for block in epoch.blocks]

    def expected(self):
        lines = []
        for block in self.blocks:
            if not block.closed:
                lines.append(("X", block.epoch, block.number, block.base, block.size))
                continue
            for kind, addr, data in block.region().words:
                lines.append(("W", block.epoch, block.number, kind, addr, data))
        return lines


def format_expected(line):
    if line[0] == "X":
        return "X %d %d %09x %d" % line[1:]
    return "W %d %d %s %09x %064x" % line[1:]


def parse_stim(text):
    records = []
    for raw in text.splitlines():
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        if line[0] == "B":
            records.append(("B", int(line[1]), int(line[2], 16)))
        elif line[0] == "R":
            records.append(("R", int(line[1])))
        elif line[0] == "D":
            records.append(("D",))
        elif line[0] == "C":
            records.append(("C", line[1]))
        else:
            raise ValueError(f"unknown stimulus record: {raw}")
    return records


def parse_exp(text):
    lines = []
    for raw in text.splitlines():
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        if line[0] == "W":
            lines.append(("W", int(line[1]), int(line[2]), line[3], int(line[4], 16), int(line[5], 16)))
        elif line[0] == "X":
            lines.append(("X", int(line[1]), int(line[2]), int(line[3], 16), int(line[4])))
        else:
            raise ValueError(f"unknown expected record: {raw}")
    return lines


def run_stim(path):
    return Strip().run(parse_stim(Path(path).read_text()))
