from dataclasses import dataclass

ADDRESS_SPACE = 1 << 34
HEADER_FIELDS = (
    ("triangles", 0, 9),
    ("list_length", 9, 9),
    ("code_bits", 18, 16),
    ("continued", 34, 1),
    ("limit", 35, 1),
    ("wrapped", 36, 1),
    ("cut", 37, 1),
    ("full", 38, 1),
    ("evicted", 39, 1),
    ("restarted", 40, 1),
    ("errors", 42, 7),
    ("base", 49, 34),
    ("size", 83, 16),
)
HEADER_USED = sum(((1 << width) - 1) << low for _, low, width in HEADER_FIELDS)


class DecodeError(Exception):
    pass


def unpack_header(value):
    if value & ~HEADER_USED:
        raise DecodeError("header has bits set outside its fields")
    return {name: (value >> low) & ((1 << width) - 1) for name, low, width in HEADER_FIELDS}


class BitReader:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def remaining(self):
        return len(self.bits) - self.position

    def take(self, width):
        if self.remaining() < width:
            raise EOFError
        chunk = self.bits[self.position:self.position + width]
        self.position += width
        return int(chunk[::-1], 2)


@dataclass
class DecodedBlock:
    header: dict
    vertex_list: list
    triangles: list
    stream: str
    complete: bool


def read_region(words, header_addr):
    header_value = words.get(header_addr)
    if header_value is None:
        raise DecodeError("no header word")
    header = unpack_header(header_value)
    base = header["base"]
    size = header["size"]
    if base != header_addr:
        raise DecodeError("header base does not match its address")
    if size < 34:
        raise DecodeError("region under 34 words")

    def word(number):
        return words.get((base + number) % ADDRESS_SPACE)

    # vertex list
    length = header["list_length"]
    entries = []
    for w in range(1, 33):
        value = word(w)
        first = (w - 1) * 8
        if first >= length:
            if value is not None:
                raise DecodeError(f"list word {w} written beyond the list")
            continue
        if value is None:
            raise DecodeError(f"list word {w} missing")
        for i in range(8):
            entry = (value >> (32 * i)) & 0xFFFFFFFF
            if first + i < length:
                entries.append(entry)
            elif entry:
                raise DecodeError(f"list word {w} has bits past the list")

    # code stream
    bits = header["code_bits"]
    if bits > (size - 33) * 256:
        raise DecodeError("code stream longer than the region")
    chunks = []
    for w in range(33, size):
        value = word(w)
        first = (w - 33) * 256
        if first >= bits:
            if value is not None:
                raise DecodeError(f"code word {w} written beyond the stream")
            continue
        if value is None:
            raise DecodeError(f"code word {w} missing")
        used = min(256, bits - first)
        if value >> used:
            raise DecodeError(f"code word {w} has bits past the stream")
        chunks.append(format(value, "0256b")[::-1][:used])
    return header, entries, "".join(chunks)


def decode_stream(stream, vertex_list, count):
    reader = BitReader(stream)
    ring = []
    triangles = []
    taken = 0
    unslotted = 0

    def vertex():
        nonlocal taken, unslotted
        literal = reader.take(1)
        if literal:
            index = reader.take(32)
            slot = None
            if taken == 256:
                unslotted += 1
            else:
                slot = taken
                taken += 1
                if slot >= len(vertex_list) or vertex_list[slot] != index:
                    raise DecodeError(f"literal {index:#x} does not match list entry {slot}")
            return index, slot
        slot = reader.take(8)
        if slot >= taken:
            raise DecodeError(f"slot {slot} used before it was given")
        return vertex_list[slot], slot

    complete = True
    while len(triangles) < count:
        start = reader.position
        try:
            if reader.take(1):
                k = reader.take(2)
                t = reader.take(8)
                e = reader.take(2)
                s = reader.take(1)
                if k > 2 or e > 2 or t >= len(ring):
                    raise DecodeError("edge reuse names a triangle or edge that does not exist")
                first = ring[t][e]
                second = ring[t][(e + 1) % 3]
                if first is None or second is None:
                    raise DecodeError("edge reuse of a vertex without a slot")
                if s:
                    first, second = second, first
                slots = [None, None, None]
                slots[k] = first
                slots[(k + 1) % 3] = second
                p = (k + 2) % 3
                index, slots[p] = vertex()
                indices = [None, None, None]
                indices[k] = vertex_list[first]
                indices[(k + 1) % 3] = vertex_list[second]
                indices[p] = index
            else:
                decoded = [vertex() for _ in range(3)]
                indices = [d[0] for d in decoded]
                slots = [d[1] for d in decoded]
        except EOFError:
            reader.position = start
            complete = False
            break
        ring.append(tuple(slots))
        triangles.append(tuple(indices))
    if complete and reader.remaining():
        raise DecodeError("code stream runs past the last triangle")
    if complete and taken != len(vertex_list):
        raise DecodeError("list length differs from the slots given")
    return triangles, complete, unslotted


def decode_block(words, header_addr):
    header, vertex_list, stream = read_region(words, header_addr)
    triangles, complete, unslotted = decode_stream(stream, vertex_list, header["triangles"])
    if header["cut"] == complete:
        raise DecodeError("cut mark disagrees with the stream")
    if unslotted and not header["full"] or complete and header["full"] and not unslotted:
        raise DecodeError("full mark disagrees with the stream")
    return DecodedBlock(header, vertex_list, triangles, stream, complete)
