from collections import deque

from matcher import MatcherModel, hit_fields, is_marker, tick_later

MASK16 = 0xFFFF
MASK32 = (1 << 32) - 1

ADDR_CTRL = 0x0000
ADDR_WINDOW = 0x0004
ADDR_THRESHOLD = 0x0008
ADDR_DUMP = 0x000C
ADDR_RECORDS = 0x0010
ADDR_RECORDS_MISSED = 0x0014
ADDR_TRIGGERS = 0x0018
ADDR_DISCARDED = 0x001C
ADDR_JOIN = 0x0020

RECORD_DEPTH = 512
WINDOW_TICKS = 16
COUNT_MAX = 255
SUM_MAX = 4095
MODULES = 4
JOIN_FLAG = 1 << 12


def partition_address(module, cfg_addr):
    return 0x8000 | (module << 13) | ((cfg_addr & 0x7FF) << 2)


def record_word(candidate, module):
    word = candidate & ~((1 << 63) | (1 << 5))
    return word | ((module >> 1) << 63) | ((module & 1) << 5)


def record_module(record):
    return ((record >> 63) & 1) << 1 | ((record >> 5) & 1)


def word_tick(word):
    return (word >> 47) & MASK16


def ticks_back(t, older):
    return (t - older) % 65536


# of two ticks exactly 32768 apart neither has reached the other
def reached(a, b):
    return a == b or tick_later(a, b)


class TopModel:
    def __init__(self, lanes=4):
        self.partitions = [MatcherModel(lanes) for _ in range(MODULES)]
        self.primitives = []
        self.merged = 0
        self.reset()

    # a core reset keeps the segment tables

    def reset(self):
        for partition in self.partitions:
            partition.reset()
        self.ctrl = 0
        self.window = 0
        self.threshold = 1
        self.records_missed = 0
        self.triggers = 0
        self.discarded = 0
        self.discarded_known = True
        self.join_register = 0
        self.latest = None
        self.pending_join = False
        self.join_tick = None
        self.enabled = [False] * MODULES
        self.joined = [False] * MODULES
        self.flag_next = [False] * MODULES
        self.module_join = [None] * MODULES
        self.started = [False] * MODULES
        self.queues = [deque() for _ in range(MODULES)]
        self.merge_tick = None
        self.tick_counts = [0] * MODULES
        self.tick_records = []
        self.closed = {}
        self.records = []
        self.written = 0
        self.dumping = False
        self.dump_requested = False
        self.tick_history = {}

    # APB

    def apb_write(self, addr, data):
        addr &= 0xFFFC
        data &= MASK32
        if addr & 0x8000:
            self.partitions[(addr >> 13) & 3].write((addr >> 2) & 0x7FF, data)
            return False
        if addr == ADDR_CTRL:
            self.write_ctrl(data & 0xF)
        elif addr == ADDR_WINDOW:
            self.window = data & 0xF
        elif addr == ADDR_THRESHOLD:
            self.threshold = data & 0xFFF
        elif addr == ADDR_DUMP:
            if data & 1 and not self.dumping:
                self.dump_requested = True
        elif addr > ADDR_JOIN:
            return True
        return False

    def apb_read(self, addr):
        addr &= 0xFFFC
        if addr & 0x8000:
            return self.partitions[(addr >> 13) & 3].read((addr >> 2) & 0x7FF), False
        values = {
            ADDR_CTRL: self.ctrl,
            ADDR_WINDOW: self.window,
            ADDR_THRESHOLD: self.threshold,
            ADDR_DUMP: int(self.dumping),
            ADDR_RECORDS: min(self.written, RECORD_DEPTH),
            ADDR_RECORDS_MISSED: self.records_missed,
            ADDR_TRIGGERS: self.triggers,
            ADDR_DISCARDED: self.discarded,
            ADDR_JOIN: self.join_register,
        }
        if addr not in values:
            return 0, True
        return values[addr], False

    # aligner

    def write_ctrl(self, value):
        newly = value & ~self.ctrl
        gone = self.ctrl & ~value
        self.ctrl = value
        for m in range(MODULES):
            if gone >> m & 1:
                self.enabled[m] = False
                self.joined[m] = False
                self.started[m] = False
                self.queues[m] = deque()
        if newly:
            if self.latest is None:
                self.pending_join = True
                join = None
            else:
                join = (self.latest + 1) & MASK16
                self.set_join(join)
            for m in range(MODULES):
                if newly >> m & 1:
                    self.started[m] = False
                    self.enabled[m] = True
                    self.joined[m] = False
                    self.module_join[m] = join
        self.merge()

    def set_join(self, tick):
        self.join_tick = tick
        self.join_register = (1 << 16) | tick
        self.pending_join = False

    def count_discard(self):
        self.discarded = min(self.discarded + 1, MASK16)

    def receive(self, stream, word):
        t = hit_fields(word)["tick"]
        if self.latest is None or tick_later(t, self.latest):
            self.latest = t
        if not self.enabled[stream]:
            self.count_discard()
            return
        if not self.joined[stream]:
            if self.module_join[stream] is None:
                self.set_join(t)
                for m in range(MODULES):
                    if self.enabled[m] and not self.joined[m] and self.module_join[m] is None:
                        self.module_join[m] = t
            if not reached(t, self.module_join[stream]):
                self.count_discard()
                return
            self.joined[stream] = True
            self.flag_next[stream] = True

        # join flag on the first word passed after joining
        word &= ~JOIN_FLAG
        if self.flag_next[stream]:
            word |= JOIN_FLAG
            self.flag_next[stream] = False
        for out in self.partitions[stream].push(word):
            if self.started[stream] or reached(word_tick(out), self.module_join[stream]):
                self.started[stream] = True
                self.queues[stream].append(out)

    def note_received(self, tick):
        if self.latest is None or tick_later(tick, self.latest):
            self.latest = tick

    # merger

    # a waiting module holds back the ticks from its join tick on
    def required(self, t):
        return [m for m in range(MODULES)
                if self.enabled[m] and (self.started[m] or (self.module_join[m] is not None
                                                            and reached(t, self.module_join[m])))]

    def merge(self):
        while True:
            if self.merge_tick is None:
                heads = [word_tick(self.queues[m][0]) for m in range(MODULES)
                         if self.enabled[m] and self.joined[m] and self.queues[m]]
                pending = [self.module_join[m] for m in range(MODULES) if self.enabled[m] and not self.joined[m]]
                if not heads or None in pending:
                    return
                t = heads[0]
                for h in heads[1:]:
                    if tick_later(t, h):
                        t = h

                # the merger waits at a waiting module's join tick when that comes first
                if any(reached(t, join) for join in pending):
                    return
                self.merge_tick = t
                self.tick_counts = [0] * MODULES

                # a tick number comes round again every 65536 ticks, and only its latest records are kept
                self.tick_history[t] = []
            t = self.merge_tick
            needed = self.required(t)
            if not needed:
                self.merge_tick = None
                return
            ready = True
            for m in needed:
                queue = self.queues[m]
                while queue and not is_marker(queue[0]) and word_tick(queue[0]) == t:
                    self.merge_candidate(m, queue.popleft())
                if not queue:
                    ready = False
                else:
                    head = word_tick(queue[0])
                    assert not tick_later(t, head), f"module {m} word of tick {head:#x} while merging {t:#x}"
            if not ready:
                return

            # a module whose next word is of a later tick skipped t and keeps that word
            for m in needed:
                if word_tick(self.queues[m][0]) == t:
                    self.queues[m].popleft()
            self.close(t)
            self.merge_tick = None

    def merge_candidate(self, module, candidate):
        self.merged += 1
        self.tick_counts[module] = min(self.tick_counts[module] + 1, COUNT_MAX)
        record = record_word(candidate, module)
        if self.dumping:
            self.records_missed = min(self.records_missed + 1, MASK16)
        else:
            self.records.append(record)
            self.records = self.records[-RECORD_DEPTH:]
            self.written += 1
            self.tick_history.setdefault(self.merge_tick, []).append(record)

    # window counter

    def close(self, t):
        self.closed[t] = list(self.tick_counts)
        for old in list(self.closed):
            if ticks_back(t, old) >= WINDOW_TICKS:
                del self.closed[old]
        length = self.window + 1
        total = 0
        modules = 0
        for old, counts in self.closed.items():
            if ticks_back(t, old) < length:
                total += sum(counts)
                for m in range(MODULES):
                    if counts[m]:
                        modules |= 1 << m
        if total > 0 and total >= self.threshold:
            self.primitives.append((t << 16) | (min(total, SUM_MAX) << 4) | modules)
            self.triggers = (self.triggers + 1) & MASK32

    # record buffer

    def start_dump(self):
        groups = []
        for record in self.records:
            t = word_tick(record)
            if not groups or groups[-1][0] != t:
                groups.append((t, []))
            groups[-1][1].append(record)
        dump = []
        for index, (t, records) in enumerate(groups):
            full = records
            kept = len(records)
            if index == 0 and self.written > RECORD_DEPTH:
                full = [r for r in self.all_of_tick(t)]
            dump.append({"tick": t, "records": full, "kept": kept, "partial": kept != len(full)})
        self.dumping = True
        self.dump_requested = False
        return dump

    def all_of_tick(self, t):
        return self.tick_history.get(t, [])

    def end_dump(self):
        self.dumping = False
