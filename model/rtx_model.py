"""Transaction-level reference model of Kindia-RTX, from the interface description."""

from collections import deque

WINDOW = 512
PATHS = 16
PSN_MOD = 1 << 16

KIND_NEW = 0
KIND_REPLAY = 1
KIND_FAILED = 2

FB_ACK = 0
FB_SACK = 1
FB_NACK = 2
FB_SAMPLE = 3

TOP_RESET = {0x00: 0x54, 0x01: 0x00, 0x02: 0x02, 0x03: 0x40, 0x04: 0x00, 0x05: 0x10}
TOP_WRITABLE = {0x01: 0x02, 0x02: 0x07, 0x03: 0xFF, 0x04: 0x07, 0x05: 0xFF}
TOP_COUNTERS = {0x10: "samples_accepted", 0x12: "samples_dropped_rate",
                0x14: "samples_dropped_full", 0x16: "tx_sent"}

SLICE_RESET = {0x00: 0x53, 0x01: 0x01, 0x02: 0x80, 0x03: 0x00, 0x04: 0x03}
SLICE_WRITABLE = {0x01: 0x03, 0x02: 0xFF, 0x03: 0x0F, 0x04: 0x07}
SLICE_COUNTERS = {0x10: "sent_new", 0x12: "sent_replay", 0x14: "timeouts", 0x16: "nacks",
                  0x18: "failed", 0x1A: "stale", 0x1C: "nack_dropped", 0x1E: "base", 0x20: "next"}


def slice_of(qp):
    value = 0
    for group in range(8):
        value ^= (qp >> (2 * group)) & 3
    return value


def make_descriptor(qp, dest, handle):
    return (qp & 0xFFFF) | ((dest & 0x1FF) << 16) | ((handle & 0xFFFF) << 25)


def make_feedback(kind, slice_index, psn, retry=0, sack=0, sample=None):
    word = (kind & 3) | ((slice_index & 3) << 2) | ((psn & 0xFFFF) << 4) | ((retry & 7) << 20)
    if sample is not None:
        dest, path, rtt, ecn = sample
        word |= (1 << 23) | ((dest & 0x1FF) << 24) | ((path & 0xF) << 33)
        word |= ((rtt & 0xFFF) << 37) | ((ecn & 1) << 49)
    word |= (sack & ((1 << 64) - 1)) << 64
    return word


def make_transmit(qp, dest, handle, path, slice_index, psn, retry, kind):
    word = (qp & 0xFFFF) | ((dest & 0x1FF) << 16) | ((handle & 0xFFFF) << 25)
    word |= ((path & 0xF) << 41) | ((slice_index & 3) << 45) | ((psn & 0xFFFF) << 47)
    word |= ((retry & 7) << 63) | ((kind & 3) << 66)
    return word


def decode_transmit(word):
    return dict(qp=word & 0xFFFF, dest=(word >> 16) & 0x1FF, handle=(word >> 25) & 0xFFFF,
                path=(word >> 41) & 0xF, slice=(word >> 45) & 3, psn=(word >> 47) & 0xFFFF,
                retry=(word >> 63) & 7, kind=(word >> 66) & 3, reserved=word >> 68)


class Entry:
    def __init__(self, qp, dest, handle, path, sent):
        self.qp = qp
        self.dest = dest
        self.handle = handle
        self.path = path
        self.retry = 0
        self.sent = sent
        self.acked = False
        self.pending = False


class Slice:
    def __init__(self, index, block):
        self.index = index
        self.block = block
        self.registers = dict(SLICE_RESET)
        self.reset_core()

    def reset_core(self):
        self.base = 0
        self.next = 0
        self.entries = {}
        self.counts = {}
        self.intake = deque()
        self.replays = deque()
        self.stats = {name: 0 for name in SLICE_COUNTERS.values()}

    def reset_ring(self):
        self.registers = dict(SLICE_RESET)

    # configuration as the core sees it
    @property
    def scan_enable(self):
        return self.registers[0x01] & 1

    @property
    def timeout(self):
        return self.registers[0x02] | ((self.registers[0x03] & 0x0F) << 8)

    @property
    def retry_limit(self):
        return self.registers[0x04] & 7

    def count_row(self, dest):
        return self.counts.setdefault(dest, [0] * PATHS)

    def in_window(self, psn, base=None):
        base = self.base if base is None else base
        return (psn - base) % PSN_MOD < (self.next - base) % PSN_MOD

    def outstanding(self):
        return (self.next - self.base) % PSN_MOD

    def choose(self, dest, masked_path=None):
        scores = self.block.score_row(dest)
        counts = self.count_row(dest)
        best = None
        for path in range(PATHS):
            if counts[path] >= 255 or path == masked_path:
                continue
            total = scores[path] + counts[path]
            if best is None or total < best[0]:
                best = (total, path)
        if best is None:
            raise RuntimeError("every path masked")
        return best[1]

    def retire(self, psn):
        entry = self.entries[psn]
        entry.acked = True
        self.count_row(entry.dest)[entry.path] -= 1
        while self.base != self.next and self.entries[self.base].acked:
            del self.entries[self.base]
            self.base = (self.base + 1) % PSN_MOD

    # feedback
    def feedback(self, kind, psn, retry, sack):
        if kind == FB_ACK:
            if not self.in_window(psn):
                self.stats["stale"] += 1
            elif not self.entries[psn].acked:
                self.retire(psn)
        elif kind == FB_SACK:
            # every bit is judged against the window the message found
            outside = False
            base = self.base
            for bit in range(64):
                if not (sack >> bit) & 1:
                    continue
                target = (psn + bit) % PSN_MOD
                if not self.in_window(target, base):
                    outside = True
                elif target in self.entries and not self.entries[target].acked:
                    self.retire(target)
            if outside:
                self.stats["stale"] += 1
        elif kind == FB_NACK:
            if not self.in_window(psn):
                self.stats["stale"] += 1
                return
            entry = self.entries[psn]
            if entry.acked or entry.pending or retry != entry.retry:
                self.stats["nack_dropped"] += 1
                return
            entry.pending = True
            self.replays.append((psn, retry))
            self.stats["nacks"] += 1

    def timeout_scan(self, now):
        if not self.scan_enable or self.timeout == 0:
            return
        psn = self.base
        while psn != self.next:
            entry = self.entries[psn]
            if not entry.acked and not entry.pending and now - entry.sent >= self.timeout * 64:
                entry.pending = True
                self.replays.append((psn, entry.retry))
                self.stats["timeouts"] += 1
            psn = (psn + 1) % PSN_MOD

    # one transmit operation, replays first
    def step(self, now):
        while self.replays:
            psn, retry = self.replays.popleft()
            if not self.in_window(psn):
                self.stats["nack_dropped"] += 1
                continue
            entry = self.entries[psn]
            entry.pending = False
            if entry.acked or retry != entry.retry:
                self.stats["nack_dropped"] += 1
                continue
            if entry.retry >= self.retry_limit:
                word = make_transmit(entry.qp, entry.dest, entry.handle, entry.path, self.index,
                                     psn, entry.retry, KIND_FAILED)
                self.stats["failed"] += 1
                self.retire(psn)
                return word
            old = entry.path
            new = self.choose(entry.dest, masked_path=old)
            row = self.count_row(entry.dest)
            row[old] -= 1
            row[new] += 1
            entry.path = new
            entry.retry += 1
            entry.sent = now
            self.stats["sent_replay"] += 1
            return make_transmit(entry.qp, entry.dest, entry.handle, new, self.index, psn,
                                 entry.retry, KIND_REPLAY)
        if self.intake and self.outstanding() < WINDOW:
            qp, dest, handle = self.intake.popleft()
            path = self.choose(dest)
            self.count_row(dest)[path] += 1
            psn = self.next
            self.entries[psn] = Entry(qp, dest, handle, path, now)
            self.next = (self.next + 1) % PSN_MOD
            self.stats["sent_new"] += 1
            return make_transmit(qp, dest, handle, path, self.index, psn, 0, KIND_NEW)
        return None

    def read_register(self, address):
        if address in self.registers:
            return self.registers[address]
        return read_counter(SLICE_COUNTERS, self.counter_values(), address)

    def counter_values(self):
        values = dict(self.stats)
        values["base"] = self.base
        values["next"] = self.next
        return values

    def write_register(self, address, data):
        if address in SLICE_WRITABLE:
            self.registers[address] = data & SLICE_WRITABLE[address]


def read_counter(table, values, address):
    low = address & ~1
    if low not in table:
        return 0
    value = values[table[low]] & 0xFFFF
    return (value >> 8) if address & 1 else value & 0xFF


class Block:
    """Whole block: the top (path-quality table, samples, merge) and four slices."""

    def __init__(self):
        self.registers = dict(TOP_RESET)
        self.slices = [Slice(index, self) for index in range(4)]
        self.reset_core()

    def reset_core(self):
        self.scores = {}
        self.last_accepted = None
        self.stats = {name: 0 for name in TOP_COUNTERS.values()}
        self.age_count = 0
        for slice_ in self.slices:
            slice_.reset_core()

    def reset_ring(self):
        self.registers = dict(TOP_RESET)
        for slice_ in self.slices:
            slice_.reset_ring()

    def score_row(self, dest):
        return self.scores.setdefault(dest, [0] * PATHS)

    # streams
    def descriptor(self, word):
        qp = word & 0xFFFF
        dest = (word >> 16) & 0x1FF
        handle = (word >> 25) & 0xFFFF
        self.slices[slice_of(qp)].intake.append((qp, dest, handle))

    def feedback(self, word, now):
        kind = word & 3
        if (word >> 23) & 1:
            self.sample((word >> 24) & 0x1FF, (word >> 33) & 0xF, (word >> 37) & 0xFFF,
                        (word >> 49) & 1, now)
        if kind == FB_SAMPLE:
            return
        slice_ = self.slices[(word >> 2) & 3]
        slice_.feedback(kind, (word >> 4) & 0xFFFF, (word >> 20) & 7, word >> 64)

    def sample(self, dest, path, rtt, ecn, now):
        if self.last_accepted is not None and now - self.last_accepted <= 3:
            self.stats["samples_dropped_rate"] += 1
            return
        self.last_accepted = now
        self.stats["samples_accepted"] += 1
        gain = self.registers[0x02] & 7
        quality = min(255, rtt >> (self.registers[0x04] & 7))
        if ecn:
            quality = min(255, quality + self.registers[0x03])
        row = self.score_row(dest)
        score = row[path]
        if quality >= score:
            score += (quality - score) >> gain
        else:
            score -= (score - quality) >> gain
        row[path] = score
        period = self.registers[0x05]
        if period:
            self.age_count += 1
            if self.age_count >= period:
                self.age_count = 0
                for other in range(PATHS):
                    if other != path and row[other] > 0:
                        row[other] -= 1

    def run(self, now):
        """Run every slice until idle; return transmit words in the order of a round-robin merge."""
        sent = []
        while True:
            progress = False
            for slice_ in self.slices:
                word = slice_.step(now)
                if word is not None:
                    sent.append(word)
                    self.stats["tx_sent"] += 1
                    progress = True
            if not progress:
                return sent

    def timeout_scan(self, now):
        for slice_ in self.slices:
            slice_.timeout_scan(now)

    # configuration ring
    def node_read(self, hop, address):
        if hop == 0:
            if address in self.registers:
                return self.registers[address]
            return read_counter(TOP_COUNTERS, self.stats, address)
        return self.slices[hop - 1].read_register(address)

    def node_write(self, hop, address, data):
        if hop == 0:
            if address in TOP_WRITABLE:
                self.registers[address] = data & TOP_WRITABLE[address]
        else:
            self.slices[hop - 1].write_register(address, data)

    def ring_frame(self, header, address, data):
        """Pass one frame through the five nodes; return the three bytes that leave ring_out."""
        for node in range(5):
            hop = header >> 5
            done = (header >> 3) & 1
            write = (header >> 4) & 1
            if done:
                continue
            if hop == 0:
                if write:
                    self.node_write(node, address, data)
                else:
                    data = self.node_read(node, address)
                header |= 0x08
            else:
                header = ((hop - 1) << 5) | (header & 0x1F)
        return header, address, data
