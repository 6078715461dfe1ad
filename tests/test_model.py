import random
import sys
from collections import defaultdict
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pbc_decode as decode  # noqa: E402
import pbc_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ["workload", "sequential", "limits", "errors", "config", "lanes",
              "credits_scarce", "credits_bursty", "reset_mid", "random_1", "random_2"]


def bits(value, width):
    return "".join(str((value >> i) & 1) for i in range(width))


def lit(index):
    return "1" + bits(index, 32)


def ref(slot):
    return "0" + bits(slot, 8)


def plain(first, second, third):
    return "0" + first + second + third


def reuse(k, t, e, s, vertex):
    return "1" + bits(k, 2) + bits(t, 8) + bits(e, 2) + bits(s, 1) + vertex


def word_value(stream):
    return sum(1 << i for i, bit in enumerate(stream) if bit == "1")


def tri_slot(tag, v, start=False, end=False):
    return (1 << 126) | (end << 100) | (start << 99) | (tag << 96) | (v[2] << 64) | (v[1] << 32) | v[0]


def cfg_slot(number, value):
    return (2 << 126) | (number << 96) | value


BAD = 3 << 126


def run_slots(slots):
    if len(slots) % 2:
        slots = slots + [0]
    records = [("B", 0, slots[i] | (slots[i + 1] << 128)) for i in range(0, len(slots), 2)]
    return model.Strip().run(records)


def headers(strip):
    return [block.region().header for block in strip.blocks]


def grid_triangles(origin, width, rows, pitch):
    triangles = []
    for r in range(rows):
        for c in range(width):
            a, b = origin + r * pitch + c, origin + (r + 1) * pitch + c
            triangles += [(a, b, a + 1), (a + 1, b, b + 1)]
    return triangles


def codes(triangles, vseed=0, eseed=0):
    compressor = model.BlockCompressor(vseed, eseed)
    for triangle in triangles:
        compressor.add(triangle)
    return compressor.codes


# code forms

def test_three_literals():
    stream, vertex_list, flags = model.compress_block([(1, 2, 3)])
    assert stream == plain(lit(1), lit(2), lit(3))
    assert len(stream) == 100
    assert vertex_list == [1, 2, 3]
    assert flags == {"full": False}


def test_reuse_swapped_with_literal():
    # (2, 3) was edge 1 of triangle 0 with slots 1, 2; triangle 1 meets it as (3, 2)
    assert codes([(1, 2, 3), (3, 2, 4)])[1] == reuse(0, 0, 1, 1, lit(4))


def test_reuse_in_order_with_literal():
    assert codes([(1, 2, 3), (2, 3, 5)])[1] == reuse(0, 0, 1, 0, lit(5))


def test_reuse_with_slot():
    code = codes([(1, 2, 3), (3, 2, 1)])[1]
    assert code == reuse(0, 0, 1, 1, ref(0))
    assert len(code) == 23


def test_three_slots_without_edge():
    # (1, 5) falls on the entry of (1, 2), (5, 3) on an empty one, and (3, 1) was the third
    # edge of triangle 0 in bank 0, so it was never written
    code = codes([(1, 2, 3), (4, 5, 6), (1, 5, 3)])[2]
    assert code == plain(ref(0), ref(4), ref(2))
    assert len(code) == 28


def test_third_edge_in_a_bank_dropped():
    # small indices put every edge in bank 0, so (3, 1) of triangle 0 is dropped
    assert codes([(1, 2, 3), (3, 1, 7)])[1] == plain(ref(2), ref(0), lit(7))


def test_lookup_sees_earlier_positions():
    assert codes([(5, 5, 5), (5, 5, 6)]) == [plain(lit(5), ref(0), ref(0)), reuse(0, 0, 1, 0, lit(6))]


def test_longest_code():
    stream, _, _ = model.compress_block([(0xFFFFFFFF, 0x80000000, 0x7FFFFFFF)])
    assert len(stream) == model.read_package_int("TRI_CODE_MAX")


# vertex table

def test_hash_alias_gets_its_own_slot():
    # 0x80 has upper bits 1 and set 1; 0x80000088 has upper bits 0x1000001, f = 9, set 8 ^ 9 = 1
    x, y = 0x80, 0x80000088
    assert model.vertex_hash(x, 0)[0] == model.vertex_hash(y, 0)[0] == 1
    stream, vertex_list, _ = model.compress_block([(x, y, 5), (y, x, 5)])
    assert stream == plain(lit(x), lit(y), lit(5)) + reuse(0, 0, 0, 1, ref(2))
    assert vertex_list == [x, y, 5]


def test_vertex_leaves_the_table():
    # 0, 129 and 258 share set 0, so 258 replaces 0 and 0 comes back with slot 3
    stream, vertex_list, _ = model.compress_block([(0, 129, 258), (0, 7, 8), (258, 0, 9)])
    assert vertex_list == [0, 129, 258, 0, 7, 8, 9]
    assert stream.endswith(plain(ref(2), ref(3), lit(9)))


def test_slots_full():
    triangles = [(3 * i, 3 * i + 1, 3 * i + 2) for i in range(85)]
    triangles += [(255, 256, 257), (255, 256, 0)]
    stream, vertex_list, flags = model.compress_block(triangles)
    expected = "".join(plain(lit(a), lit(b), lit(c)) for a, b, c in triangles[:86])
    expected += plain(ref(255), lit(256), ref(0))
    assert stream == expected
    assert vertex_list == list(range(256))
    assert flags["full"]


def shared_sets(keys, place):
    groups = defaultdict(list)
    for key in keys:
        groups[place(key)].append(key)
    return {frozenset(group) for group in groups.values() if len(group) > 1}


# a seed that only renamed the sets would leave every group of colliding keys as it was

@pytest.mark.parametrize("vseed", [0x0B3_D2A1, 0x1A5_C3E7, 1 << 24])
def test_vertex_seed_changes_collisions(vseed):
    rng = random.Random(4)
    indices = [rng.getrandbits(32) for _ in range(300)]
    groups = [shared_sets(indices, lambda x: model.vertex_hash(x, seed)[0]) for seed in (0, vseed)]
    assert groups[0] != groups[1]


@pytest.mark.parametrize("eseed", [0x9ABC_DEF1, 0x1234_5678, 1 << 16])
def test_edge_seed_changes_collisions(eseed):
    rng = random.Random(4)
    edges = [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(300)]
    groups = [shared_sets(edges, lambda pair: model.edge_hash(*pair, seed)[:2]) for seed in (0, eseed)]
    assert groups[0] != groups[1]


SEEDS = [(0x0B3_D2A1, 0), (0, 0x9ABC_DEF1), (0x1A5_C3E7, 0x1234_5678)]


@pytest.mark.parametrize("vseed, eseed", SEEDS)
def test_seeds_change_written_words(vseed, eseed):
    # a grid for edge reuse, then random picks from a pool large enough to evict vertices
    rng = random.Random(5)
    pool = [rng.getrandbits(32) for _ in range(180)]
    triangles = grid_triangles(0x0123_4000, 12, 6, 0x500)
    triangles += [tuple(rng.choice(pool) for _ in range(3)) for _ in range(30)]
    block = [tri_slot(0, t, i == 0, i == len(triangles) - 1) for i, t in enumerate(triangles)]

    def words(seeds):
        return {line[4]: line[5] for line in run_slots(seeds + block).expected()}

    seeded = words([cfg_slot(3, vseed), cfg_slot(4, eseed)])
    assert seeded != words([])
    assert decode.decode_block(seeded, 0).triangles == triangles


# regions and headers

def test_region_words():
    strip = run_slots([BAD, BAD, BAD, cfg_slot(0, 0x40), cfg_slot(2, 40), tri_slot(1, (1, 2, 3), True, True)])
    lines = strip.expected()
    header = 1 | (3 << 9) | (100 << 18) | (3 << 42) | (0x40 << 49) | (40 << 83)
    code = word_value(plain(lit(1), lit(2), lit(3)))
    assert lines == [
        ("W", 0, 0, "L", 0x41, 1 | (2 << 32) | (3 << 64)),
        ("W", 0, 0, "C", 0x40 + 33, code),
        ("W", 0, 0, "H", 0x40, header),
    ]


def exact_fill():
    # 100 + 100 + 28 + 28 bits, the last two with three slots and no reusable edge
    return [(1, 2, 3), (4, 5, 6), (1, 5, 3), (4, 2, 6)]


def test_exact_fill_not_cut():
    strip = run_slots([cfg_slot(2, 34)] + [tri_slot(0, t, i == 0, i == 3) for i, t in enumerate(exact_fill())])
    header = headers(strip)[0]
    assert header["code_bits"] == 256
    assert not header["cut"]
    assert [line[3] for line in strip.expected()] == ["L", "C", "H"]


def test_cut_stream():
    triangles = exact_fill() + [(6, 5, 4)]
    strip = run_slots([cfg_slot(2, 34)] + [tri_slot(0, t, i == 0, i == 4) for i, t in enumerate(triangles)])
    header = headers(strip)[0]
    assert header["code_bits"] == 256
    assert header["cut"]
    assert header["triangles"] == 5
    code = [line for line in strip.expected() if line[3] == "C"]
    stream = "".join(codes(exact_fill()))
    assert code == [("W", 0, 0, "C", 33, word_value(stream))]


def one_triangle_blocks(count, tag=0):
    return [tri_slot(tag, (10 * i, 10 * i + 1, 10 * i + 2), True, True) for i in range(count)]


def test_wrap_review_case():
    base = 0x100
    strip = run_slots([cfg_slot(0, base), cfg_slot(1, base + 1000), cfg_slot(2, 300)] + one_triangle_blocks(4))
    assert [(h["base"], h["wrapped"]) for h in headers(strip)] == [
        (base, 0), (base + 300, 0), (base + 600, 0), (base, 1)]


def test_region_ends_at_buffer_end():
    base = 0x100
    strip = run_slots([cfg_slot(0, base), cfg_slot(1, base + 1000), cfg_slot(2, 250)] + one_triangle_blocks(5))
    assert [(h["base"], h["wrapped"]) for h in headers(strip)] == [
        (base, 0), (base + 250, 0), (base + 500, 0), (base + 750, 0), (base, 1)]


def test_region_larger_than_buffer_refused():
    base = 0x1000
    slots = [cfg_slot(0, base), cfg_slot(1, base + 100), cfg_slot(2, 101)]
    slots += [tri_slot(0, (1, 2, 3), True), tri_slot(0, (3, 2, 4), False, True)]
    slots += [cfg_slot(2, 100)] + one_triangle_blocks(2, tag=1)
    strip = run_slots(slots)
    assert [(h["base"], h["wrapped"], h["errors"]) for h in headers(strip)] == [(base, 0, 2), (base, 1, 0)]


def test_sums_on_35_bits():
    base = (1 << 34) - 200
    strip = run_slots([cfg_slot(0, base)] + one_triangle_blocks(2))
    assert [(h["base"], h["wrapped"]) for h in headers(strip)] == [(base, 0), (base, 1)]


# distributor

def test_limit_and_continuation():
    triangles = [(i, i + 1, i + 2) for i in range(5)]
    slots = [cfg_slot(5, 2)] + [tri_slot(0, t, i == 0, i == 4) for i, t in enumerate(triangles)]
    strip = run_slots(slots)
    assert [(h["triangles"], h["continued"], h["limit"]) for h in headers(strip)] == [
        (2, 0, 1), (2, 1, 1), (1, 1, 0)]
    assert [b.triangles for b in strip.blocks] == [triangles[0:2], triangles[2:4], triangles[4:5]]


def test_limit_of_one():
    slots = [cfg_slot(5, 1)] + [tri_slot(0, (i, i + 1, i + 2), i == 0, i == 2) for i in range(3)]
    assert [(h["continued"], h["limit"]) for h in headers(run_slots(slots))] == [(0, 1), (1, 1), (1, 0)]


def test_start_on_waiting_tag_not_continued():
    slots = [cfg_slot(5, 1), tri_slot(0, (1, 2, 3), True), tri_slot(0, (4, 5, 6), True, True)]
    assert [(h["continued"], h["limit"], h["errors"]) for h in headers(run_slots(slots))] == [(0, 1, 0), (0, 0, 0)]


def test_end_on_limit_triangle_closes_tag():
    slots = [cfg_slot(5, 2), tri_slot(0, (1, 2, 3), True), tri_slot(0, (3, 2, 4), False, True),
             tri_slot(0, (4, 5, 6)), tri_slot(1, (7, 8, 9), True, True)]
    assert [(h["limit"], h["errors"]) for h in headers(run_slots(slots))] == [(0, 0), (0, 1)]


def test_open_block_keeps_its_configuration():
    slots = [tri_slot(0, (1, 2, 3), True), cfg_slot(2, 50), cfg_slot(5, 2)]
    slots += [tri_slot(0, (3, 2, 4)), tri_slot(0, (4, 2, 5), False, True)]
    slots += [tri_slot(1, (1, 2, 3), True), tri_slot(1, (3, 2, 4))]
    strip = run_slots(slots)
    assert [(h["size"], h["triangles"], h["limit"]) for h in headers(strip)] == [(133, 3, 0), (50, 2, 1)]


def test_eviction_of_least_recently_used():
    lanes = model.LANES
    slots = [tri_slot(tag, (tag, tag + 10, tag + 20), True) for tag in range(lanes)]
    slots += [tri_slot(0, (0, 10, 30)), tri_slot(lanes, (5, 6, 7), True)]
    slots += [tri_slot(1, (1, 11, 31))]
    slots += [tri_slot(tag, (tag, 40, 41), False, True) for tag in [0] + list(range(2, lanes + 1))]
    slots += [tri_slot(1, (1, 2, 3), True, True)]
    strip = run_slots(slots)
    evicted = [b.tag for b in strip.blocks if b.closed_by == "evicted"]
    assert evicted == [1]
    assert strip.blocks[1].region().header["evicted"]
    assert strip.blocks[-1].region().header["errors"] == 1


ERRORS = {
    "reserved kind": [BAD],
    "unused field": [cfg_slot(6, 1)],
    "field 15": [cfg_slot(15, 0)],
    "limit 0": [cfg_slot(5, 0)],
    "limit 257": [cfg_slot(5, 257)],
    "size 33": [cfg_slot(2, 33)],
    "closed tag": [tri_slot(3, (1, 2, 3))],
    "start on open tag": [tri_slot(3, (1, 2, 3), True)],
    "refused region": [cfg_slot(1, 100), tri_slot(3, (1, 2, 3), True), cfg_slot(1, (1 << 34) - 1)],
}


@pytest.mark.parametrize("name", ERRORS)
def test_protocol_error(name):
    # the error is carried by the next block to open, here always the last one
    tag = 3 if name == "start on open tag" else 2
    strip = run_slots(ERRORS[name] + [tri_slot(tag, (4, 5, 6), True, True)])
    last = headers(strip)[-1]
    assert last["errors"] == 1
    assert last["size"] == 133
    assert strip.blocks[-1].limit == 256
    if name == "start on open tag":
        assert headers(strip)[0]["restarted"]


@pytest.mark.parametrize("slot, field, value", [
    (cfg_slot(5, 256), "limit", 256), (cfg_slot(5, 0x201), "limit", 1), (cfg_slot(2, 34), "size", 34),
    (cfg_slot(2, 0x10022), "size", 34), (cfg_slot(3, 1 << 25), "vseed", 0), (cfg_slot(0, 1 << 34), "base", 0),
], ids=["limit 256", "limit low bits", "size 34", "size low bits", "vseed low bits", "base low bits"])
def test_accepted_writes(slot, field, value):
    strip = run_slots([slot, tri_slot(0, (1, 2, 3), True, True)])
    assert strip.distributor.config[field] == value
    assert headers(strip)[0]["errors"] == 0


def test_error_count_saturates():
    assert headers(run_slots([BAD] * 130 + [tri_slot(0, (1, 2, 3), True, True)]))[0]["errors"] == 127


def test_reset_restores_configuration():
    records = [("B", 0, cfg_slot(2, 50) | (tri_slot(0, (1, 2, 3), True) << 128)), ("R", 3),
               ("B", 0, tri_slot(1, (1, 2, 3), True, True))]
    strip = model.Strip().run(records)
    assert strip.expected()[0] == ("X", 0, 0, 0, 50)
    assert [(b.epoch, b.number, b.base, b.size) for b in strip.blocks] == [(0, 0, 0, 50), (1, 0, 0, 133)]


# decoder

def test_decoder_rejects_a_changed_word():
    strip = run_slots([tri_slot(0, t, i == 0, i == 3) for i, t in enumerate(exact_fill())])
    words = {line[4]: line[5] for line in strip.expected()}
    assert decode.decode_block(words, 0).triangles == exact_fill()
    words[1] ^= 1 << 40
    with pytest.raises(decode.DecodeError):
        decode.decode_block(words, 0)


# generated cases

def case_blocks(name):
    records = model.parse_stim((CASES / f"{name}.stim").read_text())
    lines = model.parse_exp((CASES / f"{name}.exp").read_text())
    return model.Strip().run(records), lines


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    strip, lines = case_blocks(name)
    assert strip.expected() == lines


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_round_trip(name):
    strip, lines = case_blocks(name)
    words = defaultdict(dict)
    header = {}
    for line in lines:
        if line[0] == "W":
            words[line[1:3]][line[4]] = line[5]
            if line[3] == "H":
                header[line[1:3]] = line[4]
    checked = 0
    for block in strip.blocks:
        if not block.closed:
            continue
        key = (block.epoch, block.number)
        decoded = decode.decode_block(words[key], header[key])
        sent = [tuple(t) for t in block.triangles]
        if decoded.complete:
            assert decoded.triangles == sent
        else:
            assert decoded.header["cut"]
            assert decoded.triangles == sent[:len(decoded.triangles)]
        assert decoded.header["triangles"] == len(sent)
        checked += 1
    assert checked == len(header)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_header_lines(name):
    text = (CASES / f"{name}.stim").read_text().splitlines()
    assert text[0].startswith("# generated by tests/gen_cases.py")
    run = name.split("_")
    expected = f"# run: +test={name}" if not name.startswith("random") else f"# run: +test=random +seed={run[1]}"
    assert text[1] == expected
