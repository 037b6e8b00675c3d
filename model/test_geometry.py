from fractions import Fraction

import pytest

from matcher import (
    ADDR_DEAD,
    ADDR_ORDER_ERRORS,
    ADDR_THRESHOLD_U,
    ADDR_WORDS,
    MatcherModel,
    U_START,
    V_START,
    candidate_fields,
    empty_word,
    hit_word,
    other_plane_channel,
    predicted_wire,
    slot,
    table_entry,
    table_writes,
)

# Unrolled face coordinates in induction pitches: x across the face (0 to 100), y along the wires' height.
# A collection wire c sits at x = 5c/6. U channel n runs along x - y = n + 50f and V channel m along
# x + y = m + 50f, both modulo the wrap period of 200. The back face is shifted by half a face, which
# moves the sum of crossing U and V channels by half the wrap period.
WRAP = 200


def collection_x(c):
    return Fraction(5 * c, 6)


def u_crossing_height(n, f, c):
    return (collection_x(c) - n - 50 * f) % WRAP


def v_crossing_height(m, f, c):
    return (m + 50 * f - collection_x(c)) % WRAP


def wrapped_distance(a, b):
    d = (a - b) % WRAP
    return min(d, WRAP - d)


def nearest_wire(f, c, y, other_slope):
    # search every wire of the other plane for the one passing closest to the point, along x
    x = collection_x(c)
    best = None
    for k in range(WRAP):
        wire_x = (k + 50 * f + other_slope * y) % WRAP
        d = wrapped_distance(wire_x, x)
        if best is None or d < best[0]:
            best = (d, k)
    return best


def test_predicted_wire_is_rounded_five_thirds():
    for c in range(120):
        exact = Fraction(5 * c, 3)
        assert abs(predicted_wire(c) - exact) <= Fraction(1, 3)
        if c:
            assert predicted_wire(c) - predicted_wire(c - 1) in (1, 2)


@pytest.mark.parametrize("f", [0, 1])
def test_u_to_v_prediction_is_nearest_wire(f):
    for n in range(0, 200, 19):
        for c in range(120):
            y = u_crossing_height(n, f, c)
            assert (collection_x(c) - y - n - 50 * f) % WRAP == 0
            distance, wire = nearest_wire(f, c, y, -1)
            assert distance < Fraction(1, 2)
            assert other_plane_channel(n, f, c) == wire, (n, f, c)


@pytest.mark.parametrize("f", [0, 1])
def test_v_to_u_prediction_is_nearest_wire(f):
    for m in range(3, 200, 23):
        for c in range(120):
            y = v_crossing_height(m, f, c)
            assert (collection_x(c) + y - m - 50 * f) % WRAP == 0
            distance, wire = nearest_wire(f, c, y, 1)
            assert distance < Fraction(1, 2)
            assert other_plane_channel(m, f, c) == wire, (m, f, c)


def test_prediction_every_channel_against_crossing_sum():
    for f in range(2):
        for c in range(120):
            for n in range(200):
                exact = (2 * collection_x(c) - n - 100 * f) % WRAP
                assert wrapped_distance(other_plane_channel(n, f, c), exact) <= Fraction(1, 3)


# model rules

def configured(entries, dead=(), threshold_u=0):
    model = MatcherModel()
    for plane, n, value in entries:
        for addr, data in table_writes(plane, n, value):
            model.write(addr, data)
    for channel in dead:
        word = channel // 32
        model.write(ADDR_DEAD + word, model.read(ADDR_DEAD + word) | (1 << (channel % 32)))
    model.write(ADDR_THRESHOLD_U, threshold_u)
    return model


def candidates(words):
    return [candidate_fields(w) for w in words if not (w >> 63)]


def markers(words):
    return [candidate_fields(w) for w in words if w >> 63]


def crossing(n=10, face=0, c=30):
    return FACE_CHANNEL(face, c), V_START + other_plane_channel(n, face, c), U_START + n


def FACE_CHANNEL(face, c):
    return 120 * face + c


def test_three_plane_crossing_accepted():
    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))])
    coll, other, own = crossing()
    model.push(hit_word(7, coll))
    model.push(hit_word(7, other))
    out = candidates(model.push(hit_word(7, own)))
    assert len(out) == 1
    assert out[0]["first"] == 30 and out[0]["mask"] == 1 and out[0]["assist"] == 0 and out[0]["vote"] == 4


def test_missing_plane_rejected_and_dead_assists():
    coll, other, own = crossing()
    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))])
    model.push(hit_word(7, coll))
    assert candidates(model.push(hit_word(7, own))) == []

    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))], dead=[other])
    model.push(hit_word(7, coll))
    out = candidates(model.push(hit_word(7, own)))
    assert len(out) == 1 and out[0]["assist"] == 1

    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))], dead=[coll])
    model.push(hit_word(7, other))
    out = candidates(model.push(hit_word(7, own)))
    assert len(out) == 1 and out[0]["assist"] == 1

    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))], dead=[coll, other])
    assert candidates(model.push(hit_word(7, own))) == []


def test_mask_more_and_inactive_slots():
    entry = table_entry([slot(0, 0, 119), slot(1, 50, 40), slot(1, 10, 120), slot(0, 0, 119, valid=False)])
    model = configured([(0, 10, entry)])
    for c in (5, 20, 21):
        model.push(hit_word(7, c))
    for c in (5, 20, 21):
        model.push(hit_word(7, V_START + other_plane_channel(10, 0, c)))
    out = candidates(model.push(hit_word(7, U_START + 10)))
    assert len(out) == 1
    assert out[0]["slot"] == 0 and out[0]["first"] == 5 and out[0]["mask"] == 0x8001 and out[0]["more"] == 1


def test_threshold_makes_no_hit():
    coll, other, own = crossing()
    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))], threshold_u=100)
    model.push(hit_word(7, coll))
    model.push(hit_word(7, other))
    assert candidates(model.push(hit_word(7, own, charge=99))) == []
    assert len(candidates(model.push(hit_word(7, own, charge=100)))) == 1


def vote_after(model, tick):
    coll, other, own = crossing()
    model.push(hit_word(tick, coll))
    model.push(hit_word(tick, other))
    out = candidates(model.push(hit_word(tick, own)))
    return out[0]["vote"]


def test_vote_decays_per_tick():
    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))])
    assert vote_after(model, 100) == 4
    assert vote_after(model, 101) == 6
    assert vote_after(model, 103) == 5
    assert vote_after(model, 110) == 4

    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))])
    assert [vote_after(model, 200) for _ in range(9)] == [4, 8, 12, 16, 20, 24, 28, 31, 31]
    assert vote_after(model, 204) == 5
    for _ in range(6):
        vote_after(model, 204)
    assert vote_after(model, 209) == 4


def test_stamp_flags_across_halves():
    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))])
    assert vote_after(model, 2046) == 4
    assert vote_after(model, 2048) == 5

    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))])
    for _ in range(5):
        vote_after(model, 5)
    assert vote_after(model, 5) == 24
    model.push(empty_word(3000))
    assert vote_after(model, 4101) == 4

    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))])
    for _ in range(6):
        vote_after(model, 5)
    for tick in (16389, 32773, 49157):
        model.push(empty_word(tick))
    assert vote_after(model, 6) == 4


def test_window_rolls_on_tick_gaps():
    coll, other, own = crossing()
    for gap, found in ((0, 1), (1, 1), (2, 1), (3, 0), (200, 0)):
        model = configured([(0, 10, table_entry([slot(0, 20, 40)]))])
        model.push(hit_word(50, coll))
        model.push(hit_word(50, other, last=gap > 0))
        out = model.push(hit_word(50 + gap, own, last=True))
        assert len(candidates(out)) == found, gap

    model = configured([(0, 10, table_entry([slot(0, 20, 40)]))])
    model.push(hit_word(65535, coll))
    model.push(hit_word(65535, other, last=True))
    out = model.push(hit_word(1, own, last=True))
    assert len(candidates(out)) == 1
    model.push(hit_word(30000, coll, last=True))
    model.push(hit_word(60000, other, last=True))
    out = model.push(hit_word(60000, own, last=True))
    assert len(candidates(out)) == 0


def test_order_errors_and_markers():
    model = MatcherModel()
    out = model.push(hit_word(10, 5))
    out += model.push(hit_word(9, 7))
    out += model.push(hit_word(10, 7))
    out += model.push(hit_word(10, 700, last=True))
    assert model.read(ADDR_ORDER_ERRORS) == 3
    assert markers(out) == [{"marker": 1, "tick": 10, "candidates": 0, "words": 4, "zero": 0}]

    out = model.push(hit_word(11, 3))
    out += model.push(hit_word(12, 4))
    assert model.read(ADDR_ORDER_ERRORS) == 4
    assert [m["tick"] for m in markers(out)] == [11]
    assert markers(out)[0]["words"] == 1

    out = model.push(empty_word(13))
    assert [m["tick"] for m in markers(out)] == [12, 13]
    assert model.read(ADDR_ORDER_ERRORS) == 5
    assert model.read(ADDR_WORDS) == 7
