import functools

CHANNELS = 640
COLLECTION_END = 240
U_START = 240
V_START = 440
PLANE_CHANNELS = 200
FACE_WIRES = 120
TABLE_ENTRIES = 256

ADDR_UTABLE = 0x000
ADDR_VTABLE = 0x200
ADDR_DEAD = 0x400
DEAD_WORDS = 20
ADDR_THRESHOLD_C = 0x420
ADDR_THRESHOLD_U = 0x421
ADDR_THRESHOLD_V = 0x422
ADDR_FRAME_HEIGHT = 0x423
ADDR_ORDER_ERRORS = 0x430
ADDR_WORDS = 0x431
ADDR_CANDIDATES = 0x432
ADDR_STATUS = 0x433

VOTE_STEP = 4
VOTE_MAX = 31
DECAY_LIMIT = 5

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1


# geometry

def predicted_wire(c):
    return (10 * c + 3) // 6


def other_plane_channel(n, f, c):
    return (predicted_wire(c) + 100 * f - n) % PLANE_CHANNELS


def frame_height_of(register):
    return min(register & 0xFF, PLANE_CHANNELS)


def crossing_height(n, f, c):
    return ((5 * c) // 6 - 50 * f - n) % PLANE_CHANNELS


def pair_height(plane, n, f, c):
    # a pair is placed by its U channel, so a V channel takes its partner's height
    u = n if plane == 0 else other_plane_channel(n, f, c)
    return crossing_height(u, f, c)


@functools.lru_cache(maxsize=None)
def face_heights(plane, n, f):
    return tuple(pair_height(plane, n, f, c) for c in range(FACE_WIRES))


def inside_frame(plane, n, f, c, height):
    return pair_height(plane, n, f, c) < height


def frame_segments(plane, n, height):
    segments = []
    for f in range(2):
        start = None
        for c, k in enumerate(face_heights(plane, n, f) + (PLANE_CHANNELS,)):
            if k < height and start is None:
                start = c
            elif k >= height and start is not None:
                segments.append((f, start, c - 1))
                start = None
    return segments


def first_pair_channel(f, c, height):
    return ((5 * c) // 6 - 50 * f - height + 1) % PLANE_CHANNELS


def tick_later(a, b):
    return 1 <= (a - b) % 65536 <= 32767


# word builders

def hit_word(tick, channel, peak=0, charge=0, last=False, empty=False, join=None):
    # on the partition's port bit 12 is the join flag in place of peak bit 0
    if join is not None:
        peak = (peak & 0xFE) | int(join)
    return ((int(last) << 47) | (int(empty) << 46) | ((tick & 0xFFFF) << 30)
            | ((channel & 0x3FF) << 20) | ((peak & 0xFF) << 12) | (charge & 0xFFF))


def empty_word(tick):
    return hit_word(tick, 0, last=True, empty=True)


def slot(face, first, last, valid=True):
    return (int(valid) << 15) | ((face & 1) << 14) | ((first & 0x7F) << 7) | (last & 0x7F)


def table_entry(slots):
    entry = 0
    for s, value in enumerate(slots):
        entry |= (value & 0xFFFF) << (16 * s)
    return entry


def table_address(plane, entry, half):
    return (ADDR_VTABLE if plane else ADDR_UTABLE) | (entry << 1) | half


def table_writes(plane, entry, value):
    return [(table_address(plane, entry, 0), value & MASK32),
            (table_address(plane, entry, 1), (value >> 32) & MASK32)]


def hit_fields(word):
    return {
        "last": (word >> 47) & 1,
        "empty": (word >> 46) & 1,
        "tick": (word >> 30) & 0xFFFF,
        "channel": (word >> 20) & 0x3FF,
        "peak": (word >> 12) & 0xFF,
        "join": (word >> 12) & 1,
        "charge": word & 0xFFF,
    }


def candidate_word(tick, plane, channel, slot_index, face, first, mask, assist, vote, more, peak):
    return ((tick & 0xFFFF) << 47 | (plane & 1) << 46 | (channel & 0xFF) << 38
            | (slot_index & 3) << 36 | (face & 1) << 35 | (first & 0x7F) << 28
            | (mask & 0xFFFF) << 12 | (int(assist) << 11) | (vote & 0x1F) << 6
            | (int(more) << 5) | ((peak >> 3) & 0x1F))


def marker_word(tick, candidates, words):
    return (1 << 63) | ((tick & 0xFFFF) << 47) | (min(candidates, 255) << 39) | (min(words, 255) << 31)


def is_marker(word):
    return (word >> 63) & 1 == 1


def candidate_fields(word):
    if is_marker(word):
        return {
            "marker": 1,
            "tick": (word >> 47) & 0xFFFF,
            "candidates": (word >> 39) & 0xFF,
            "words": (word >> 31) & 0xFF,
            "zero": word & 0x7FFFFFFF,
        }
    return {
        "marker": 0,
        "tick": (word >> 47) & 0xFFFF,
        "plane": (word >> 46) & 1,
        "channel": (word >> 38) & 0xFF,
        "slot": (word >> 36) & 3,
        "face": (word >> 35) & 1,
        "first": (word >> 28) & 0x7F,
        "mask": (word >> 12) & 0xFFFF,
        "assist": (word >> 11) & 1,
        "vote": (word >> 6) & 0x1F,
        "more": (word >> 5) & 1,
        "peak": word & 0x1F,
    }


def slot_fields(entry, s):
    value = (entry >> (16 * s)) & 0xFFFF
    return {
        "valid": (value >> 15) & 1,
        "face": (value >> 14) & 1,
        "first": (value >> 7) & 0x7F,
        "last": value & 0x7F,
    }


def slot_active(fields):
    return fields["valid"] == 1 and fields["first"] <= fields["last"] <= FACE_WIRES - 1


class MatcherModel:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.tables = [[0] * TABLE_ENTRIES for _ in range(2)]
        self.held_half = 0
        self.discarded = 0
        self.reset()

    def reset(self):
        self.dead = 0
        self.thresholds = [0, 0, 0]
        self.frame_height = 0
        self.order_errors = 0
        self.words = 0
        self.candidates = 0
        self.masks = [0, 0, 0]
        self.tick = None
        self.tick_ended = False
        self.tick_candidates = 0
        self.tick_words = 0
        self.previous_channel = None
        self.votes = [[0] * TABLE_ENTRIES for _ in range(2)]
        self.current_half = [[False] * TABLE_ENTRIES for _ in range(2)]
        self.previous_half = [[False] * TABLE_ENTRIES for _ in range(2)]

    # configuration

    def write(self, addr, data):
        addr &= 0x7FF
        data &= MASK32
        if addr < ADDR_DEAD:
            plane = (addr >> 9) & 1
            entry = (addr >> 1) & 0xFF
            if addr & 1:
                self.tables[plane][entry] = (data << 32) | self.held_half
            else:
                self.held_half = data
        elif addr < ADDR_DEAD + DEAD_WORDS:
            shift = 32 * (addr - ADDR_DEAD)
            self.dead = (self.dead & ~(MASK32 << shift)) | (data << shift)
        elif ADDR_THRESHOLD_C <= addr <= ADDR_THRESHOLD_V:
            self.thresholds[addr - ADDR_THRESHOLD_C] = data & 0xFFF
        elif addr == ADDR_FRAME_HEIGHT:
            self.frame_height = data & 0xFF

    def read(self, addr):
        addr &= 0x7FF
        if addr < ADDR_DEAD:
            plane = (addr >> 9) & 1
            entry = (addr >> 1) & 0xFF
            return (self.tables[plane][entry] >> (32 * (addr & 1))) & MASK32
        if addr < ADDR_DEAD + DEAD_WORDS:
            return (self.dead >> (32 * (addr - ADDR_DEAD))) & MASK32
        if ADDR_THRESHOLD_C <= addr <= ADDR_THRESHOLD_V:
            return self.thresholds[addr - ADDR_THRESHOLD_C]
        if addr == ADDR_FRAME_HEIGHT:
            return self.frame_height
        if addr == ADDR_ORDER_ERRORS:
            return self.order_errors
        if addr == ADDR_WORDS:
            return self.words
        if addr == ADDR_CANDIDATES:
            return self.candidates
        # the model clears its vote tables at once
        if addr == ADDR_STATUS:
            return 1
        return 0

    # window

    def fires(self, channel):
        return ((self.masks[0] | self.masks[1] | self.masks[2]) >> channel) & 1 == 1

    def is_dead(self, channel):
        return (self.dead >> channel) & 1 == 1

    def roll(self, t):
        shift = (t - self.tick) % 65536
        if shift >= 3:
            self.masks = [0, 0, 0]
        else:
            self.masks = [0] * shift + self.masks[:3 - shift]
        halves = ((t >> 11) - (self.tick >> 11)) % 32
        if halves == 1:
            for plane in range(2):
                self.previous_half[plane] = self.current_half[plane]
                self.current_half[plane] = [False] * TABLE_ENTRIES
        elif halves >= 2:
            for plane in range(2):
                self.previous_half[plane] = [False] * TABLE_ENTRIES
                self.current_half[plane] = [False] * TABLE_ENTRIES
        self.tick = t

    def start_afresh(self, t):
        self.masks = [0, 0, 0]
        for plane in range(2):
            self.previous_half[plane] = [False] * TABLE_ENTRIES
            self.current_half[plane] = [False] * TABLE_ENTRIES
        self.tick = t
        self.tick_ended = False
        self.tick_candidates = 0
        self.tick_words = 0
        self.previous_channel = None

    def close_tick(self):
        marker = marker_word(self.tick, self.tick_candidates, self.tick_words)
        self.tick_candidates = 0
        self.tick_words = 0
        return marker

    # votes

    def decayed_votes(self, plane, n):
        if not (self.current_half[plane][n] or self.previous_half[plane][n]):
            return [0, 0, 0, 0]
        entry = self.votes[plane][n]
        age = (self.tick - (entry & 0xFFF)) % 4096
        shift = min(age, DECAY_LIMIT)
        return [((entry >> (12 + 5 * s)) & 0x1F) >> shift for s in range(4)]

    # lanes

    def test_segment(self, plane, n, fields):
        face = fields["face"]
        accepted = []
        assist = False
        for c in range(fields["first"], fields["last"] + 1):
            collection = FACE_WIRES * face + c
            other = other_plane_channel(n, face, c)
            other += U_START if plane else V_START
            collection_fires = self.fires(collection)
            other_fires = self.fires(other)
            if collection_fires and other_fires:
                accepted.append(c)
            elif (collection_fires and self.is_dead(other)) or (self.is_dead(collection) and other_fires):
                accepted.append(c)
                assist = True
        return accepted, assist

    def match(self, plane, n, peak):
        entry = self.tables[plane][n]
        decayed = self.decayed_votes(plane, n)
        active = [s for s in range(4) if slot_active(slot_fields(entry, s))]
        if len(active) > self.lanes:
            active.sort(key=lambda s: (-decayed[s], s))

        found = {}
        for s in active:
            fields = slot_fields(entry, s)
            accepted, assist = self.test_segment(plane, n, fields)
            if accepted:
                found[s] = (fields, accepted, assist)

        new_votes = [min(decayed[s] + VOTE_STEP, VOTE_MAX) if s in found else decayed[s] for s in range(4)]
        stamped = self.tick & 0xFFF
        for s in range(4):
            stamped |= new_votes[s] << (12 + 5 * s)
        self.votes[plane][n] = stamped
        self.current_half[plane][n] = True

        out = []
        for s in active:
            if s not in found:
                continue
            fields, accepted, assist = found[s]
            first = accepted[0]
            mask = 0
            more = False
            for c in accepted:
                if c - first < 16:
                    mask |= 1 << (c - first)
                else:
                    more = True
            out.append(candidate_word(self.tick, plane, n, s, fields["face"], first, mask, assist,
                                      new_votes[s], more, peak))
        return out

    # collection hits

    def earlier_fires(self, channel):
        return ((self.masks[1] | self.masks[2]) >> channel) & 1 == 1

    def match_collection(self, channel, peak):
        f, c = divmod(channel, FACE_WIRES)
        height = frame_height_of(self.frame_height)
        start = first_pair_channel(f, c, height)
        accepted = []
        assist = False
        for j in range(height):
            n = (start + j) % PLANE_CHANNELS
            u = U_START + n
            v = V_START + other_plane_channel(n, f, c)
            u_fires = self.earlier_fires(u)
            v_fires = self.earlier_fires(v)
            if u_fires and v_fires:
                accepted.append(j)
            elif (u_fires and self.is_dead(v)) or (self.is_dead(u) and v_fires):
                accepted.append(j)
                assist = True
        if not accepted:
            return []
        lowest = accepted[0]
        mask = 0
        more = False
        for j in accepted:
            if j - lowest < 16:
                mask |= 1 << (j - lowest)
            else:
                more = True
        return [candidate_word(self.tick, 0, (start + lowest) % PLANE_CHANNELS, 0, f, c, mask, assist, 0, more,
                               peak)]

    # intake

    def push(self, word):
        fields = hit_fields(word)
        t = fields["tick"]
        channel = fields["channel"]
        out = []
        self.words = (self.words + 1) & MASK32
        error = False

        if self.tick is None or fields["join"]:
            self.start_afresh(t)
        elif tick_later(t, self.tick):
            if not self.tick_ended:
                out.append(self.close_tick())
                self.count_order_error()
            self.roll(t)
            self.tick_ended = False
            self.tick_candidates = 0
            self.tick_words = 0
            self.previous_channel = None
        elif self.tick_ended:
            # no open tick takes the word
            self.count_order_error()
            self.discarded += 1
            return out
        elif t != self.tick:
            error = True

        if self.previous_channel is not None and channel <= self.previous_channel:
            error = True
        if channel >= CHANNELS:
            error = True
        if error:
            self.count_order_error()
        self.previous_channel = channel
        self.tick_words += 1

        if fields["empty"] == 0 and channel < CHANNELS and not self.is_dead(channel):
            plane_index = 0 if channel < COLLECTION_END else (1 if channel < V_START else 2)
            if fields["charge"] >= self.thresholds[plane_index]:
                if plane_index > 0:
                    plane = plane_index - 1
                    n = channel - (U_START if plane == 0 else V_START)
                    candidates = self.match(plane, n, fields["peak"])
                else:
                    candidates = self.match_collection(channel, fields["peak"])
                self.candidates = (self.candidates + len(candidates)) & MASK32
                self.tick_candidates += len(candidates)
                out.extend(candidates)
                self.masks[0] |= 1 << channel

        if fields["last"] or fields["empty"]:
            out.append(self.close_tick())
            self.tick_ended = True
        return out

    def count_order_error(self):
        self.order_errors = min(self.order_errors + 1, 0xFFFF)
