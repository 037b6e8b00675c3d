import itertools
from fractions import Fraction

import pytest

from gen_matcher_cases import geometry_entry
from matcher import (
    ADDR_CANDIDATES,
    ADDR_DEAD,
    ADDR_FRAME_HEIGHT,
    ADDR_ORDER_ERRORS,
    ADDR_WORDS,
    MatcherModel,
    U_START,
    V_START,
    candidate_fields,
    empty_word,
    hit_word,
    other_plane_channel,
    slot_active,
    slot_fields,
    table_entry,
    slot,
)


def candidates(words):
    return [candidate_fields(w) for w in words if not (w >> 63)]


def markers(words):
    return [candidate_fields(w) for w in words if w >> 63]


def frame_model(height, dead=(), entries=()):
    model = MatcherModel()
    model.write(ADDR_FRAME_HEIGHT, height)
    for channel in dead:
        word = channel // 32
        model.write(ADDR_DEAD + word, model.read(ADDR_DEAD + word) | (1 << (channel % 32)))
    for plane, n, value in entries:
        model.tables[plane][n] = value
    return model


def u_channel_at(f, c, k):
    return ((5 * c) // 6 - 50 * f - k) % 200


# frame tables

def exact_height(plane, n, f, c):
    # crossing height of the pair's U wire in face coordinates, x = 5c/6
    u = n if plane == 0 else other_plane_channel(n, f, c)
    return (Fraction(5 * c, 6) - u - 50 * f) % 200


def wires_of(entry):
    wires = set()
    faces = {0: 0, 1: 0}
    count = 0
    for s in range(4):
        fields = slot_fields(entry, s)
        if not slot_active(fields):
            assert fields["valid"] == 0, (s, fields)
            continue
        count += 1
        faces[fields["face"]] += 1
        wires |= {(fields["face"], c) for c in range(fields["first"], fields["last"] + 1)}
    return wires, count, faces


@pytest.mark.parametrize("plane", [0, 1])
def test_frame_tables_follow_height_rule(plane):
    heights = {}
    for n in range(200):
        for f in range(2):
            for c in range(120):
                heights.setdefault(n, []).append((exact_height(plane, n, f, c), (f, c)))
    for n in range(200):
        heights[n].sort()
    for height in range(0, 201):
        for n in range(200):
            wanted = {wire for k, wire in heights[n] if k < height}
            wires, count, faces = wires_of(geometry_entry(plane, n, height))
            assert wires == wanted, (plane, n, height)
            assert count <= 4 and faces[0] <= 2 and faces[1] <= 2, (plane, n, height)


def test_frame_pair_shares_height():
    # a V channel's wire is inside exactly when its U partner's is
    for height in (1, 37, 100, 150, 199, 200):
        v_wires = [wires_of(geometry_entry(1, m, height))[0] for m in range(200)]
        inside = set()
        for n in range(200):
            for f, c in wires_of(geometry_entry(0, n, height))[0]:
                inside.add((n, f, c))
        for f in range(2):
            for c in range(120):
                for n in range(200):
                    m = other_plane_channel(n, f, c)
                    assert ((n, f, c) in inside) == ((f, c) in v_wires[m]), (height, n, f, c)


# one crossing over ticks T - 2 to T

HEIGHTS = (150, 37, 200)
PLACES = list(itertools.product(range(3), repeat=3))


def crossing_events(height):
    for k in sorted({0, 1, height // 2, height - 2, height - 1, height, 199}):
        if k < 0 or k > 199:
            continue
        for f, c in ((0, 0), (0, 61), (1, 119), (1, 7)):
            yield k, f, c


def place_hits(model, base, places, channels, dead, dead_hit):
    out = []
    present = [i for i in range(3) if dead_hit or i != dead]
    for offset in range(3):
        tick = (base + offset) & 0xFFFF
        words = sorted(channels[i] for i in present if places[i] == offset)
        if not words:
            out += model.push(empty_word(tick))
            continue
        for index, channel in enumerate(words):
            out += model.push(hit_word(tick, channel, 0x58, 100, last=index == len(words) - 1))
    return out


@pytest.mark.parametrize("height", HEIGHTS)
def test_one_crossing_reported_once(height):
    checked = 0
    for k, f, c in crossing_events(height):
        n = u_channel_at(f, c, k)
        m = other_plane_channel(n, f, c)
        channels = (120 * f + c, U_START + n, V_START + m)
        inside = k < height
        entries = [(0, n, geometry_entry(0, n, height)), (1, m, geometry_entry(1, m, height))]
        for dead, dead_hit in [(None, True)] + [(d, h) for d in range(3) for h in (True, False)]:
            for places in PLACES:
                model = frame_model(height, () if dead is None else (channels[dead],), entries)
                base = 0xFFFE if c % 2 else 1000
                found = candidates(place_hits(model, base, places, channels, dead, dead_hit))
                label = (height, k, f, c, dead, dead_hit, places)
                if not inside:
                    assert found == [], label
                    continue
                assert len(found) == 1, label
                cand = found[0]
                live = [i for i in range(3) if i != dead]
                last = max(live, key=lambda i: (places[i], channels[i]))
                assert cand["tick"] == (base + places[last]) & 0xFFFF, label
                assert cand["assist"] == int(dead is not None), label
                if last == 0:
                    assert (cand["plane"], cand["vote"], cand["channel"], cand["face"], cand["first"]) == \
                        (0, 0, n, f, c), label
                    assert cand["mask"] == 1 and cand["more"] == 0, label
                else:
                    assert cand["plane"] == last - 1 and cand["vote"] == 4, label
                    assert cand["channel"] == (n if last == 1 else m) and cand["face"] == f, label
                    assert cand["first"] == c and cand["mask"] == 1, label
                checked += 1
    assert checked > 27 * 7 * 10


def test_induction_before_own_collection_is_missed():
    height = 150
    f, c = 0, 61
    n = u_channel_at(f, c, 20)
    m = other_plane_channel(n, f, c)
    model = frame_model(height, entries=[(0, n, geometry_entry(0, n, height)), (1, m, geometry_entry(1, m, height))])
    out = model.push(hit_word(500, U_START + n))
    out += model.push(hit_word(500, V_START + m))
    out += model.push(hit_word(500, 120 * f + c, last=True))
    assert candidates(out) == []
    assert model.read(ADDR_ORDER_ERRORS) == 1


# collection hit fields

def test_pair_numbers_cross_channel_zero():
    # wire 0 of face 0 with H = 3 numbers U channels 198, 199 and 0
    model = frame_model(3)
    for n in (199, 0):
        model.push(hit_word(40, U_START + n))
    for n in (0, 199):
        model.push(hit_word(40, V_START + other_plane_channel(n, 0, 0)))
    out = candidates(model.push(hit_word(41, 0, 0xF8, last=True)))
    assert len(out) == 1
    cand = out[0]
    assert (cand["channel"], cand["mask"], cand["first"], cand["face"], cand["peak"]) == (199, 0b11, 0, 0, 0x1F)

    model = frame_model(3)
    model.push(hit_word(40, U_START + 198))
    model.push(hit_word(40, V_START + other_plane_channel(198, 0, 0)))
    model.push(hit_word(40, V_START + other_plane_channel(0, 0, 0), last=True))
    model.write(ADDR_DEAD, 0)
    out = candidates(model.push(hit_word(42, 0, last=True)))
    assert (out[0]["channel"], out[0]["mask"], out[0]["assist"]) == (198, 0b1, 0)


def test_mask_more_and_frame_register():
    f, c = 1, 90
    pairs = [0, 5, 15, 16, 40]
    for height, found in ((0, None), (1, (0b1, 0)), (16, (0b1000000000100001, 0)), (41, (0b1000000000100001, 1)), (255, (0b1000000000100001, 1))):
        model = frame_model(height)
        top = (((5 * c) // 6 - 50 * f - min(height, 200) + 1) % 200)
        channels = []
        for j in pairs:
            n = (top + j) % 200
            channels += [U_START + n, V_START + other_plane_channel(n, f, c)]
        for channel in sorted(set(channels)):
            model.push(hit_word(7, channel))
        out = candidates(model.push(hit_word(8, 120 * f + c, last=True)))
        assert model.read(ADDR_FRAME_HEIGHT) == height & 0xFF
        if found is None:
            assert out == [], height
            continue
        assert len(out) == 1
        assert (out[0]["mask"], out[0]["more"], out[0]["channel"]) == (found[0], found[1], top), height

    # above 200 the frame holds every pair once, so no pair repeats beyond j0 + 15
    for height in (200, 201, 255):
        model = frame_model(height)
        bottom = u_channel_at(f, c, 0)
        for channel in sorted([U_START + bottom, V_START + other_plane_channel(bottom, f, c)]):
            model.push(hit_word(7, channel))
        out = candidates(model.push(hit_word(8, 120 * f + c, last=True)))
        assert (out[0]["mask"], out[0]["more"], out[0]["channel"]) == (1, 0, bottom), height


def test_collection_reads_only_earlier_ticks():
    f, c = 0, 30
    n = u_channel_at(f, c, 10)
    m = other_plane_channel(n, f, c)
    for u_tick, v_tick, count in ((9, 9, 0), (8, 9, 0), (7, 9, 0), (7, 8, 1), (7, 7, 1), (8, 8, 1), (6, 8, 0), (6, 7, 0)):
        model = frame_model(100)
        out = model.push(hit_word(u_tick, U_START + n, last=u_tick != v_tick))
        out += model.push(hit_word(v_tick, V_START + m))
        out += model.push(hit_word(9, 120 * f + c, last=True))
        assert len(candidates(out)) == count, (u_tick, v_tick)


# intake rules

def test_dead_channel_words_are_not_hits():
    f, c = 0, 30
    n = u_channel_at(f, c, 10)
    m = other_plane_channel(n, f, c)
    entries = [(0, n, table_entry([slot(f, 0, 119)]))]
    coll = 120 * f + c
    model = frame_model(100, dead=[coll], entries=entries)
    model.push(hit_word(5, coll))
    model.push(hit_word(5, V_START + m))
    out = candidates(model.push(hit_word(5, U_START + n, last=True)))
    assert len(out) == 1 and out[0]["assist"] == 1
    assert model.masks[0] >> coll & 1 == 0

    # a dead induction channel neither tests nor fires
    model = frame_model(100, dead=[U_START + n], entries=entries)
    model.push(hit_word(5, coll))
    model.push(hit_word(5, U_START + n))
    assert candidates(model.push(hit_word(5, V_START + m, last=True))) == []
    assert model.read(ADDR_CANDIDATES) == 0


def test_words_after_the_end_of_a_tick():
    model = MatcherModel()
    out = model.push(hit_word(10, 5, last=True))
    out += model.push(hit_word(10, 6))
    out += model.push(hit_word(9, 7, last=True))
    out += model.push(hit_word(10, 700, empty=True))
    assert markers(out) == [{"marker": 1, "tick": 10, "candidates": 0, "words": 1, "zero": 0}]
    assert model.read(ADDR_ORDER_ERRORS) == 3
    assert model.read(ADDR_WORDS) == 4
    assert model.masks[0] == 1 << 5

    # an empty word without last ends its tick
    out = model.push(hit_word(11, 3))
    out += model.push(hit_word(11, 4, empty=True))
    out += model.push(hit_word(11, 8))
    out += model.push(hit_word(12, 9, last=True))
    assert [(m["tick"], m["words"]) for m in markers(out)] == [(11, 2), (12, 1)]
    assert model.read(ADDR_ORDER_ERRORS) == 4


def test_join_flag_starts_afresh():
    f, c = 0, 30
    n = u_channel_at(f, c, 10)
    m = other_plane_channel(n, f, c)
    entries = [(0, n, table_entry([slot(f, 0, 119)]))]
    model = frame_model(100, entries=entries)
    first = model.push(hit_word(100, U_START + n))
    assert markers(first) == [] and model.read(ADDR_ORDER_ERRORS) == 0
    model.push(hit_word(101, 120 * f + c))
    model.push(hit_word(101, V_START + m))
    out = candidates(model.push(hit_word(101, U_START + n)))
    assert out[0]["vote"] == 4
    assert candidates(model.push(hit_word(102, U_START + n, last=True)))[0]["vote"] == 6

    # tick 102 + 40000 would read as earlier; the join word opens it without a marker of 102
    errors = model.read(ADDR_ORDER_ERRORS)
    out = model.push(hit_word(40102, 120 * f + c, join=True))
    assert model.read(ADDR_ORDER_ERRORS) == errors
    assert markers(out) == [] and candidates(out) == []
    model.push(hit_word(40102, V_START + m))
    out = model.push(hit_word(40102, U_START + n, last=True))
    assert candidates(out)[0]["vote"] == 4
    assert markers(out)[0]["words"] == 3

    # a join word without a tick change still clears the window and counts no error
    model.push(hit_word(40103, V_START + m))
    errors = model.read(ADDR_ORDER_ERRORS)
    out = model.push(hit_word(40103, U_START + n, join=True, last=True))
    assert candidates(out) == [] and model.read(ADDR_ORDER_ERRORS) == errors

    # a join word closes no open tick
    model.push(hit_word(40104, 1))
    errors = model.read(ADDR_ORDER_ERRORS)
    out = model.push(hit_word(2, 2, join=True, last=True))
    assert [m["tick"] for m in markers(out)] == [2]
    assert model.read(ADDR_ORDER_ERRORS) == errors
