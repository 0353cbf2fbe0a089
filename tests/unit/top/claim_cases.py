"""Claim-table operations with the reference model's answers, one line each, for claim_table_tb.

Columns (hex): op lane tag kind ts coarse cand expect free_mask active_mask context
op: 1 start, 2 window, 3 release, 4 short drop, 5 return, 6 claim, 7 context read, 8 state, 9 tolerances
"""
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from feb_model import (ACTIVE, CLAIM_DOWN, CLAIM_UP, FREE, KIND_DOWN, KIND_START, KIND_UP,  # noqa: E402
                       TS_MASK, ClaimTable, pack_context, unpack_context)

START, WINDOW, RELEASE, SHORT, RETURN, CLAIM, READ, STATE, TOLERANCE = range(1, 10)
CONTEXT_MASK = (1 << 102) - 1


class Writer:
    def __init__(self, entries, claim_tol, track_tol):
        self.entries = entries
        self.table = ClaimTable(entries, claim_tol, track_tol)
        self.lines = []
        self.newest = 0
        self.emit(TOLERANCE, tag=claim_tol, kind=track_tol)

    def emit(self, op, lane=0, tag=0, kind=0, ts=0, coarse=0, cand=0, expect=0, context=0):
        free = active = 0
        for index, entry in enumerate(self.table.entries):
            free |= (entry.state == FREE) << index
            active |= (entry.state == ACTIVE) << index
        self.lines.append(f"{op:x} {lane:x} {tag:x} {kind:x} {ts & TS_MASK:x} {coarse & 511:x} "
                          f"{cand & 511:x} {expect:x} {free:x} {active:x} {context:x}")

    def header(self, ts):
        self.newest = ts & TS_MASK
        self.table.sweep(self.newest)

    # a start header is the packet's first window
    def start(self, tag, ts):
        self.table.start(tag, ts)
        self.table.open_window(tag)
        self.header(ts)
        self.emit(START, tag=tag, ts=ts)

    def window(self, tag, ts):
        self.table.open_window(tag)
        self.header(ts)
        self.emit(WINDOW, tag=tag, ts=ts)

    def release(self, tag, ts):
        self.table.release(tag)
        self.header(ts)
        self.emit(RELEASE, tag=tag, ts=ts)

    def short(self, tag):
        self.table.close_window(tag)
        self.emit(SHORT, tag=tag)

    def give_back(self, lane, tag, word):
        self.table.return_context(tag, unpack_context(word & CONTEXT_MASK))
        self.table.sweep(self.newest)
        self.emit(RETURN, lane=lane, tag=tag, context=word & CONTEXT_MASK)

    def claim(self, lane, tag, kind, ts, coarse, cand):
        granted = self.table.claim(tag, CLAIM_DOWN if kind == KIND_DOWN else CLAIM_UP, ts & TS_MASK,
                                   coarse & 511, cand & 511)
        self.table.sweep(self.newest)
        self.emit(CLAIM, lane=lane, tag=tag, kind=kind, ts=ts, coarse=coarse, cand=cand, expect=int(granted))
        return granted

    def read(self, lane, tag):
        self.emit(READ, lane=lane, tag=tag, context=pack_context(self.table.read_context(tag)))

    def check(self):
        self.emit(STATE)


def directed(writer, rng):
    """Boundaries of the overlap sections, the tolerances and tracking, between tags 0 and 1."""
    base = (TS_MASK + 1) - 1500
    writer.start(0, base)
    writer.read(0, 0)
    # tracking against the coarse bin: inside and outside the tolerance
    tol = writer.table.track_tol
    writer.claim(0, 0, KIND_START, base, 100, 100 + tol + 1)
    writer.claim(0, 0, KIND_START, base, 100, 100 - tol - 1)
    writer.claim(0, 0, KIND_START, base, 100, 100 + tol)
    writer.give_back(0, 0, rng.getrandbits(102))
    # tracking against the own claim, moved by the timestamp difference
    writer.window(0, base + 512)
    writer.claim(1, 0, KIND_UP, base + 512, 0, 100 + tol + 512 + tol)
    writer.claim(1, 0, KIND_UP, base + 512, 0, 100 + tol + 512 + tol + 1)
    writer.claim(1, 0, KIND_UP, base + 512, 0, 100 + tol + 512 - tol)
    writer.give_back(1, 0, rng.getrandbits(102))
    writer.check()

    # tag 1 asks for tag 0's up tone across the section edges (-512 < d < 4096)
    writer.start(1, base + 100)
    writer.give_back(2, 1, 0)
    for offset in (-513, -512, -511, -300, 0, 4095, 4096, 4097, 6000):
        ts = base + offset
        writer.window(1, ts)
        tone = writer.table.entries[0].claims[CLAIM_UP]
        predicted = (tone[0] + (ts - tone[1])) & 511
        writer.claim(2, 1, KIND_UP, ts, predicted, predicted)
        writer.claim(2, 1, KIND_UP, ts, predicted, predicted + writer.table.claim_tol + 1)
        writer.claim(2, 1, KIND_UP, ts, predicted, predicted - writer.table.claim_tol)
        writer.give_back(2, 1, 0)
        writer.release(1, ts)
        writer.check()
        writer.start(1, ts)
        writer.give_back(2, 1, 0)

    # down-chirp section of tag 0 (4096 to 5120), and kinds kept apart
    writer.window(0, base + 4096)
    writer.claim(3, 0, KIND_DOWN, base + 4096, 300, 300)
    writer.give_back(3, 0, rng.getrandbits(102))
    tone = writer.table.entries[0].claims[CLAIM_DOWN]
    for offset in (3584, 3585, 4500, 5119, 5120):
        ts = base + offset
        writer.window(1, ts)
        predicted = (tone[0] - (ts - tone[1])) & 511
        writer.claim(0, 1, KIND_DOWN, ts, predicted, predicted)
        writer.claim(0, 1, KIND_UP, ts, predicted, predicted)
        writer.give_back(0, 1, 0)
    writer.check()

    # release-pending: windows still out, a return frees the entry, a short drop frees it too
    writer.window(0, base + 5000)
    writer.window(0, base + 5512)
    writer.release(0, base + 6000)
    writer.check()
    writer.read(1, 0)
    writer.claim(1, 0, KIND_DOWN, base + 5000, 0, 0)
    writer.give_back(1, 0, rng.getrandbits(102))
    writer.check()
    writer.short(0)
    writer.check()
    writer.release(1, base + 7000)
    writer.check()


def sweep_edges(writer, rng):
    """A claim is swept exactly when its section ended 2^20 samples before the newest header."""
    base = rng.randrange(TS_MASK + 1)
    writer.start(2, base)
    writer.claim(0, 2, KIND_START, base, 50, 50)
    writer.give_back(0, 2, 0)
    writer.window(2, base + 4096)
    writer.claim(0, 2, KIND_DOWN, base + 4096, 70, 70)
    writer.give_back(0, 2, 0)
    writer.start(3, base + 100)
    writer.give_back(0, 3, 0)
    for kind, end, ts in ((KIND_UP, 4096, base + 200), (KIND_DOWN, 5120, base + 4200)):
        claim = writer.table.entries[2].claims[CLAIM_DOWN if kind == KIND_DOWN else CLAIM_UP]
        step = ts - claim[1]
        predicted = (claim[0] - step if kind == KIND_DOWN else claim[0] + step) & 511
        for delta in (-1, 0):
            writer.window(3, base + end + (1 << 20) + delta)
            writer.claim(1, 3, kind, ts, predicted, predicted)
            writer.short(3)
    writer.release(2, base + 6000)
    writer.release(3, base + 6000)
    writer.check()
    # a freed entry's claim no longer blocks anyone
    writer.start(4, base + 150)
    claim = writer.table.entries[3].claims[CLAIM_DOWN]
    predicted = (claim[0] - (base + 4300 - claim[1])) & 511
    writer.claim(2, 4, KIND_DOWN, base + 4300, predicted, predicted)
    writer.give_back(2, 4, 0)
    writer.release(4, base + 700)


class Packet:
    def __init__(self, tag, ts0, rng):
        self.tag = tag
        self.ts0 = ts0
        self.up = rng.randrange(512)
        self.down = rng.randrange(512)
        self.next = 0
        self.out = []

    def tone(self, kind, ts):
        if kind == KIND_DOWN:
            return (self.down - (ts - self.ts0)) & 511
        return (self.up + (ts - self.ts0)) & 511


def scenario(writer, rng, steps):
    now = rng.randrange(TS_MASK + 1)
    packets = {}
    for _ in range(steps):
        free = [tag for tag in range(writer.entries) if writer.table.entries[tag].state == FREE]
        roll = rng.random()
        if free and (roll < 0.12 or not packets):
            tag = rng.choice(free)
            if rng.random() < 0.05:
                now += rng.randrange(1 << 20, 1 << 21)
            now += rng.randrange(0, 3000)
            packet = Packet(tag, now & TS_MASK, rng)
            packets[tag] = packet
            writer.start(tag, now)
            packet.out.append((KIND_START, now))
            packet.next = 1
            continue
        # four ring slots and two windows in a lane bound the windows out per packet
        live = [packet for packet in packets.values()
                if writer.table.entries[packet.tag].state == ACTIVE and len(packet.out) < 6]
        busy = [packet for packet in packets.values() if packet.out]
        if live and roll < 0.45:
            packet = rng.choice(live)
            if packet.next >= 10 or rng.random() < 0.04:
                writer.release(packet.tag, now)
                continue
            k = packet.next
            packet.next += 1
            kind = KIND_UP if k < 8 else KIND_DOWN
            ts = packet.ts0 + 512 * k + rng.choice([0, 0, 0, 1, -1, 200])
            now = max(now, ts)
            writer.window(packet.tag, ts)
            packet.out.append((kind, ts))
            continue
        if busy:
            packet = rng.choice(busy)
            kind, ts = packet.out.pop(0)
            lane = rng.randrange(4)
            if rng.random() < 0.05:
                writer.short(packet.tag)
                continue
            writer.read(lane, packet.tag)
            own = packet.tone(kind, ts)
            coarse = own + rng.randint(-2, 2)
            others = [other for other in packets.values() if other is not packet]
            for _ in range(4):
                pick = rng.random()
                if pick < 0.4:
                    cand = own + rng.randint(-3, 3)
                elif pick < 0.8 and others:
                    cand = rng.choice(others).tone(kind, ts) + rng.randint(-2, 2)
                else:
                    cand = rng.randrange(512)
                if writer.claim(lane, packet.tag, kind, ts, coarse, cand):
                    break
            writer.give_back(lane, packet.tag, rng.getrandbits(102))
            continue
        writer.check()
    writer.check()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--entries", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=3000)
    parser.add_argument("--claim-tol", type=int, default=1)
    parser.add_argument("--track-tol", type=int, default=3)
    parser.add_argument("output")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    writer = Writer(args.entries, args.claim_tol, args.track_tol)
    directed(writer, rng)
    sweep_edges(writer, rng)
    scenario(writer, rng, args.steps)
    Path(args.output).write_text("\n".join(writer.lines) + "\n")
    grants = sum(1 for line in writer.lines if line.startswith("6 ") and line.split()[7] == "1")
    claims = sum(1 for line in writer.lines if line.startswith("6 "))
    print(f"{len(writer.lines)} operations, {claims} claims, {grants} granted")


if __name__ == "__main__":
    main()
