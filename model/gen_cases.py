#!/usr/bin/env python3
"""Write the directed sparse vectors of the model run into tests/cases/model.hex."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtx_model as rtx  # noqa: E402

OP_DESC = 0x01
OP_FB = 0x02
OP_EXPECT = 0x03
OP_QUIET = 0x04
OP_RING_WRITE = 0x05
OP_RING_READ = 0x06
OP_WAIT = 0x07
OP_END = 0xFF

# Feedback and descriptors closer than this to a sample see the old or the new score
SAMPLE_SETTLE = 40
# No bound is given for a retirement to reach the counts, so sparse vectors leave this much
RETIRE_SETTLE = 300
# A NACK this long after the replay it follows finds the replay no longer pending
PENDING_SETTLE = 32
# Configuration reaches the core within 300 ns
CONFIG_SETTLE = 300


class Writer:
    def __init__(self, seed):
        self.block = rtx.Block()
        self.random = random.Random(seed)
        self.lines = []
        self.now = 0
        self.last_fb = None
        self.previous_op = None

    def emit(self, op, aux=0, data=0):
        self.lines.append("%02x%06x%032x" % (op, aux & 0xFFFFFF, data & ((1 << 128) - 1)))
        self.previous_op = op

    def wait(self, cycles):
        self.emit(OP_WAIT, cycles)
        self.now += cycles

    def quiet(self, cycles):
        self.emit(OP_QUIET, cycles)
        self.now += cycles

    def expect_all(self):
        for word in self.block.run(self.now):
            self.emit(OP_EXPECT, 0, word)
            self.now += 4

    def desc(self, qp, dest, handle):
        word = rtx.make_descriptor(qp, dest, handle)
        self.emit(OP_DESC, 0, word)
        self.now += 1
        self.block.descriptor(word)

    def fb(self, word, gap=0):
        has_sample = (word >> 23) & 1
        if gap:
            assert self.last_fb is not None
            self.now = self.last_fb + gap
        else:
            if has_sample and self.previous_op == OP_FB:
                self.wait(8)
            self.now += 100
        self.emit(OP_FB, gap, word)
        self.last_fb = self.now
        self.block.feedback(word, self.now)

    def ring_write(self, hop, address, data):
        self.block.ring_frame((hop << 5) | 0x10, address, data)
        self.emit(OP_RING_WRITE, (hop << 16) | (address << 8) | data)
        self.now += 100

    def ring_read(self, hop, address):
        _, _, data = self.block.ring_frame(hop << 5, address, 0)
        self.emit(OP_RING_READ, (hop << 16) | (address << 8) | data)
        self.now += 100

    def settle_config(self):
        self.wait(CONFIG_SETTLE)

    def sample(self, dest, path, rtt, ecn=0, gap=0):
        self.fb(rtx.make_feedback(rtx.FB_SAMPLE, 0, 0, sample=(dest, path, rtt, ecn)), gap)

    def ack(self, slice_index, psn, sample=None):
        self.fb(rtx.make_feedback(rtx.FB_ACK, slice_index, psn, sample=sample))
        self.expect_all()
        self.wait(RETIRE_SETTLE)

    def sack(self, slice_index, psn, bits):
        # the block's base lags the acknowledgments it has taken, so a PSN just behind
        # the reference base may still be in the block's window
        self.fb(rtx.make_feedback(rtx.FB_SACK, slice_index, psn, sack=bits))
        self.expect_all()
        self.wait(RETIRE_SETTLE)

    def nack(self, slice_index, psn, retry):
        # the interface gives no time at which a replay stops being pending
        self.wait(PENDING_SETTLE)
        self.fb(rtx.make_feedback(rtx.FB_NACK, slice_index, psn, retry=retry))
        self.expect_all()

    def check_counters(self, hops=range(5)):
        self.wait(CONFIG_SETTLE)
        if 0 in hops:
            for address in range(0x10, 0x18):
                self.ring_read(0, address)
        for hop in hops:
            if hop == 0:
                continue
            for address in range(0x10, 0x22):
                self.ring_read(hop, address)

    def sent_bits(self, slice_, start, bits=(1 << 64) - 1):
        """Keep only bits of PSNs already sent: feedback for any other PSN is undefined."""
        for bit in range(64):
            # the vectors stay far below the PSN wrap, so sent means below next
            age = (slice_.next - (start + bit)) % rtx.PSN_MOD
            if age == 0 or age > slice_.next:
                bits &= ~(1 << bit)
        return bits

    def ack_everything(self):
        for slice_ in self.block.slices:
            while slice_.base != slice_.next:
                self.sack(slice_.index, slice_.base, self.sent_bits(slice_, slice_.base))
        self.wait(RETIRE_SETTLE)


def qp_for_slice(slice_index, salt):
    """A queue pair number whose two-bit groups XOR to slice_index."""
    qp = (salt << 2) & 0xFFFF
    return qp | (slice_index ^ rtx.slice_of(qp))


def probe(writer, slice_index, dest, salt=0x155):
    qp = qp_for_slice(slice_index, salt)
    for index in range(16):
        writer.desc(qp, dest, 0x1000 + index)
    writer.expect_all()


def scenario_reset_values(writer):
    for hop in range(5):
        for address in (0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x10, 0x21, 0x7F):
            writer.ring_read(hop, address)

    # timeout scan off, so that no replay depends on the scan's position
    for hop in range(1, 5):
        writer.ring_write(hop, 0x01, 0x00)
        writer.ring_read(hop, 0x01)
    writer.ring_write(0, 0x04, 0xFF)
    writer.ring_read(0, 0x04)
    writer.ring_write(0, 0x04, 0x00)
    writer.ring_write(2, 0x03, 0xFF)
    writer.ring_read(2, 0x03)
    writer.ring_write(2, 0x03, 0x00)
    writer.ring_write(0, 0x00, 0x12)
    writer.ring_read(0, 0x00)
    writer.ring_write(1, 0x10, 0x34)
    writer.ring_read(1, 0x10)
    writer.settle_config()


def scenario_probe(writer):
    for slice_index in range(4):
        probe(writer, slice_index, 2 * slice_index + 7)
    writer.wait(RETIRE_SETTLE)
    for slice_index in range(4):
        writer.sack(slice_index, 0, 0xFFFF)
    writer.wait(RETIRE_SETTLE)
    for slice_index in range(4):
        probe(writer, slice_index, 2 * slice_index + 7)
    writer.ack_everything()


def scenario_scores(writer):
    dest = 100
    writer.sample(dest, 3, 200)
    writer.sample(dest, 5, 40, ecn=1)
    writer.sample(dest, 0, 20)
    writer.wait(SAMPLE_SETTLE)
    qp = qp_for_slice(1, 0x31)
    for index in range(20):
        writer.desc(qp, dest, index)
    writer.expect_all()
    writer.ack_everything()

    # gain, rtt_shift and ecn_penalty
    for gain in (0, 1, 3, 7):
        writer.ring_write(0, 0x02, gain)
        writer.settle_config()
        writer.sample(201, gain, 0x3FF)
        writer.sample(201, gain + 1, 90, ecn=1)
        writer.wait(SAMPLE_SETTLE)
    writer.ring_write(0, 0x04, 3)
    writer.ring_write(0, 0x03, 0xF0)
    writer.ring_write(0, 0x02, 1)
    writer.settle_config()
    writer.sample(201, 9, 0xFFF, ecn=1)
    writer.sample(201, 10, 0x0F0, ecn=0)
    writer.sample(201, 1, 0x010)
    writer.sample(201, 0, 0x000)
    writer.wait(SAMPLE_SETTLE)
    for hop in range(5):
        writer.ring_read(hop, 0x02)
        writer.ring_read(hop, 0x03)
        writer.ring_read(hop, 0x04)
    for slice_index in range(4):
        qp = qp_for_slice(slice_index, 0x77 + slice_index)
        for index in range(18):
            writer.desc(qp, 201, 0x2000 + index)
        writer.expect_all()
    writer.ack_everything()
    writer.ring_write(0, 0x04, 0)
    writer.ring_write(0, 0x03, 0x40)
    writer.ring_write(0, 0x02, 2)
    writer.settle_config()


def scenario_rate(writer):
    dest = 333
    writer.wait(50)
    writer.sample(dest, 1, 100)
    for gap in (1, 2, 3, 4, 4, 3, 5, 1, 1, 1, 1):
        writer.sample(dest, gap, 120, gap=gap)
    writer.wait(SAMPLE_SETTLE)
    # an ACK with a sample is both a sample and an acknowledgment
    qp = qp_for_slice(2, 0x99)
    writer.desc(qp, dest, 1)
    writer.expect_all()
    slice_ = writer.block.slices[2]
    writer.fb(rtx.make_feedback(rtx.FB_ACK, 2, slice_.next - 1, sample=(dest, 7, 255, 1)))
    writer.wait(SAMPLE_SETTLE + RETIRE_SETTLE)
    for index in range(16):
        writer.desc(qp, dest, 2 + index)
    writer.expect_all()
    writer.ack_everything()
    writer.check_counters(hops=(0, 3))


def scenario_aging(writer):
    # change the period only where the accepted count is a multiple of both periods
    accepted = writer.block.stats["samples_accepted"]
    old_period = writer.block.registers[0x05]
    while accepted % 48 != 0 or writer.block.age_count != 0:
        writer.sample(400, 15, 0)
        writer.wait(8)
        accepted = writer.block.stats["samples_accepted"]
    assert old_period == 16
    writer.ring_write(0, 0x05, 3)
    writer.settle_config()
    dest = 401
    for path in range(16):
        writer.sample(dest, path, 40 + 8 * path)
        writer.wait(8)
    for index in range(10):
        writer.sample(dest, 2, 0)
        writer.wait(8)
    writer.wait(SAMPLE_SETTLE)
    qp = qp_for_slice(3, 0x1234)
    for index in range(40):
        writer.desc(qp, dest, index)
    writer.expect_all()
    writer.ack_everything()


def scenario_replay(writer):
    slice_index = 0
    slice_ = writer.block.slices[slice_index]
    qp = qp_for_slice(slice_index, 0x2A)
    dest = 77
    for index in range(7):
        writer.desc(qp, dest, 0x300 + index)
    writer.expect_all()
    first = slice_.base
    writer.nack(slice_index, first + 1, 0)
    writer.nack(slice_index, first + 1, 0)
    writer.nack(slice_index, first + 1, 1)
    writer.nack(slice_index, first + 1, 1)
    writer.nack(slice_index, first + 1, 2)
    writer.nack(slice_index, first + 1, 3)
    writer.nack(slice_index, first + 1, 3)
    writer.ack(slice_index, first + 2)
    writer.nack(slice_index, first + 2, 0)
    writer.nack(slice_index, (first - 2) % rtx.PSN_MOD, 0)
    writer.ack(slice_index, (first - 7) % rtx.PSN_MOD)

    # retry limit 1, then 0
    writer.ring_write(1, 0x04, 1)
    writer.settle_config()
    writer.nack(slice_index, first + 3, 0)
    writer.nack(slice_index, first + 3, 1)
    writer.ring_write(1, 0x04, 0)
    writer.settle_config()
    writer.nack(slice_index, first + 4, 0)
    writer.nack(slice_index, first + 4, 0)
    writer.ring_write(1, 0x04, 7)
    writer.settle_config()
    for retry in range(8):
        writer.nack(slice_index, first + 5, retry)
    writer.wait(RETIRE_SETTLE)

    # limit lowered below the count reached: the next loss is reported failed
    for retry in range(3):
        writer.nack(slice_index, first + 6, retry)
    writer.ring_write(1, 0x04, 1)
    writer.settle_config()
    writer.nack(slice_index, first + 6, 3)
    writer.wait(RETIRE_SETTLE)
    writer.ring_write(1, 0x04, 3)
    writer.settle_config()

    # a SACK that straddles the base
    writer.sack(slice_index, (first - 3) % rtx.PSN_MOD, 0xFF)
    writer.wait(RETIRE_SETTLE)
    for address in (0x1E, 0x1F, 0x20, 0x21):
        writer.ring_read(1, address)
    writer.ack_everything()
    writer.check_counters(hops=(1,))


def scenario_sack_alignment(writer):
    slice_index = 3
    slice_ = writer.block.slices[slice_index]
    qp = qp_for_slice(slice_index, 0x4444)
    for index in range(140):
        writer.desc(qp, 5 + (index % 3) * 256, index)
    writer.expect_all()
    start = slice_.base
    for offset in (0, 1, 31, 63, 64, 65, 127):
        bits = writer.random.getrandbits(64) | 1
        target = (start + offset) % rtx.PSN_MOD
        writer.sack(slice_index, target, writer.sent_bits(slice_, target, bits))
    writer.wait(RETIRE_SETTLE)
    for address in (0x1A, 0x1B, 0x1E, 0x1F, 0x20, 0x21):
        writer.ring_read(slice_index + 1, address)
    writer.ack_everything()


def scenario_mask(writer):
    writer.ring_write(0, 0x05, 0)
    writer.ring_write(0, 0x02, 0)
    writer.settle_config()
    dest = 510
    for path in range(1, 16):
        writer.sample(dest, path, 255)
        writer.wait(8)
    writer.wait(SAMPLE_SETTLE)
    qp = qp_for_slice(2, 0x700)
    for index in range(262):
        writer.desc(qp, dest, index)
    writer.expect_all()
    slice_ = writer.block.slices[2]
    writer.nack(2, (slice_.next - 1) % rtx.PSN_MOD, 0)
    writer.nack(2, (slice_.next - 200) % rtx.PSN_MOD, 0)
    writer.wait(RETIRE_SETTLE)
    writer.ack_everything()
    writer.ring_write(0, 0x02, 2)
    writer.settle_config()


def scenario_random(writer, operations):
    rng = writer.random
    dests = [rng.randrange(512) for _ in range(12)]
    qps = [rng.randrange(1 << 16) for _ in range(16)]
    for _ in range(operations):
        choice = rng.random()
        if choice < 0.45:
            writer.desc(rng.choice(qps), rng.choice(dests), rng.randrange(1 << 16))
            writer.expect_all()
            continue
        slice_ = writer.block.slices[rng.randrange(4)]
        live = []
        psn = slice_.base
        while psn != slice_.next:
            if not slice_.entries[psn].acked:
                live.append(psn)
            psn = (psn + 1) % rtx.PSN_MOD
        sample = None
        if rng.random() < 0.3:
            sample = (rng.choice(dests), rng.randrange(16), rng.randrange(1 << 10), rng.random() < 0.2)
        if not live or choice < 0.55:
            target = slice_.base - 1 - rng.randrange(4)
            if target >= 0:
                writer.fb(rtx.make_feedback(rtx.FB_ACK, slice_.index, target, sample=sample))
            elif sample:
                writer.fb(rtx.make_feedback(rtx.FB_SAMPLE, slice_.index, 0, sample=sample))
        elif choice < 0.75:
            target = rng.choice(live)
            writer.fb(rtx.make_feedback(rtx.FB_NACK, slice_.index, target,
                                        retry=slice_.entries[target].retry, sample=sample))
        elif choice < 0.9:
            writer.fb(rtx.make_feedback(rtx.FB_ACK, slice_.index, rng.choice(live), sample=sample))
        else:
            start = max(0, rng.choice(live) - rng.randrange(8))
            writer.fb(rtx.make_feedback(rtx.FB_SACK, slice_.index, start,
                                        sack=writer.sent_bits(slice_, start, rng.getrandbits(64)),
                                        sample=sample))
        writer.wait(RETIRE_SETTLE)
        writer.expect_all()
    writer.ack_everything()
    writer.check_counters()


def generate(path, seed=20261):
    writer = Writer(seed)
    scenario_reset_values(writer)
    scenario_probe(writer)
    scenario_scores(writer)
    scenario_rate(writer)
    scenario_aging(writer)
    scenario_replay(writer)
    scenario_sack_alignment(writer)
    scenario_random(writer, 160)
    scenario_mask(writer)
    for slice_index in range(4):
        probe(writer, slice_index, 3 + 2 * slice_index, salt=0x3C3)
    writer.ack_everything()
    writer.check_counters()
    writer.quiet(200)
    writer.emit(OP_END)

    header = ("// Generated by model/gen_cases.py from the reference model in model/rtx_model.py"
              " (seed %d). Do not edit.\n" % seed)
    header += "// op[159:152] aux[151:128] data[127:0]\n"
    with open(path, "w") as handle:
        handle.write(header)
        handle.write("\n".join(writer.lines) + "\n")
    return len(writer.lines)


if __name__ == "__main__":
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    target = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases", "model.hex")
    count = generate(target)
    print("%s: %d vectors" % (target, count))
