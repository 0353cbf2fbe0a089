import math
from dataclasses import dataclass, replace

KIND_START = 0
KIND_UP = 1
KIND_DOWN = 2
KIND_RELEASE = 3

CLAIM_UP = 0
CLAIM_DOWN = 1

TS_MASK = (1 << 23) - 1
POINTS = 512
STAGES = 9


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def bitrev9(n):
    result = 0
    for bit in range(9):
        result = (result << 1) | ((n >> bit) & 1)
    return result


def make_sine_table():
    return [math.floor(32767 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(257)]


SINE = make_sine_table()


def sinq(p, table=SINE):
    p &= 1023
    quadrant = p >> 8
    r = p & 255
    if quadrant == 0:
        return table[r]
    if quadrant == 1:
        return table[256 - r]
    if quadrant == 2:
        return -table[r]
    return -table[256 - r]


def cosq(p, table=SINE):
    return sinq((p + 256) & 1023, table)


def claim_kind(kind):
    return CLAIM_DOWN if kind == KIND_DOWN else CLAIM_UP


# dechirp, fft, magnitude

def dechirp(samples, kind, table=SINE):
    bank = [None] * POINTS
    for n, (a, b) in enumerate(samples):
        p = (n * n + 512 * n) & 1023
        c = cosq(p, table)
        s = sinq(p, table)
        if kind != KIND_DOWN:
            s = -s
        re = a * c - b * s
        im = a * s + b * c
        bank[bitrev9(n)] = (sat16((re + 32768) >> 16), sat16((im + 32768) >> 16))
    return bank


def fft_stage(bank, stage, table=SINE):
    h = 1 << stage
    out = [None] * POINTS
    for i in range(POINTS):
        if i % (2 * h) >= h:
            continue
        e = (i % h) << (8 - stage)
        c = cosq(2 * e, table)
        s = -sinq(2 * e, table)
        a_re, a_im = bank[i]
        b_re, b_im = bank[i + h]
        t_re = (b_re * c - b_im * s + 16384) >> 15
        t_im = (b_re * s + b_im * c + 16384) >> 15
        out[i] = (sat16((a_re + t_re + 1) >> 1), sat16((a_im + t_im + 1) >> 1))
        out[i + h] = (sat16((a_re - t_re + 1) >> 1), sat16((a_im - t_im + 1) >> 1))
    return out


def fft_stages(bank0, table=SINE):
    banks = []
    bank = bank0
    for stage in range(STAGES):
        bank = fft_stage(bank, stage, table)
        banks.append(bank)
    return banks


def magnitude(value):
    re, im = abs(value[0]), abs(value[1])
    return max(re, im) + (min(re, im) >> 1)


# peak search and interpolation

def candidates(mags, count=4):
    maxima = []
    for k in range(POINTS):
        prev = mags[(k - 1) % POINTS]
        nxt = mags[(k + 1) % POINTS]
        if mags[k] > prev and mags[k] >= nxt:
            maxima.append((k, prev, mags[k], nxt))
    maxima.sort(key=lambda cand: (-cand[2], cand[0]))
    return maxima[:count]


def fine_bin(cand):
    k, prev, peak, nxt = cand
    num = 32 * (nxt - prev)
    den = 2 * peak - prev - nxt
    quotient = min(32, abs(num) // den)
    frac = quotient if num >= 0 else -quotient
    return (64 * k + frac) & 32767


@dataclass(frozen=True)
class LaneResult:
    dechirp: list
    stages: list
    mags: list
    cands: list


def analyse_window(samples, kind, table=SINE):
    bank0 = dechirp(samples, kind, table)
    stages = fft_stages(bank0, table)
    mags = [magnitude(value) for value in stages[-1]]
    return LaneResult(bank0, stages, mags, candidates(mags))


# context and fit

@dataclass(frozen=True)
class Context:
    up_mask: int = 0
    down_mask: int = 0
    first: int = 0
    sum_f: int = 0
    sum_kf: int = 0
    down_first: int = 0
    down_sum: int = 0
    done: int = 0
    ts0: int = 0


CONTEXT_FIELDS = [
    ("up_mask", 0, 8, False),
    ("down_mask", 8, 2, False),
    ("first", 10, 15, False),
    ("sum_f", 25, 20, True),
    ("sum_kf", 45, 23, True),
    ("down_first", 68, 15, False),
    ("down_sum", 83, 18, True),
    ("done", 101, 1, False),
    ("ts0", 105, 23, False),
]


def pack_context(ctx):
    word = 0
    for name, low, width, _ in CONTEXT_FIELDS:
        word |= (getattr(ctx, name) & ((1 << width) - 1)) << low
    return word


def unpack_context(word):
    values = {}
    for name, low, width, is_signed in CONTEXT_FIELDS:
        field = (word >> low) & ((1 << width) - 1)
        values[name] = signed(field, width) if is_signed else field
    return Context(**values)


def unwrap(x, ref):
    return ref + (((x - ref + 16384) & 32767) - 16384)


def symbol_index(ts, ts0):
    return ((ts - ts0) & TS_MASK) >> 9


def fit(ctx, kind, k, fine):
    if kind in (KIND_START, KIND_UP) and 0 <= k <= 7 and not (ctx.up_mask >> k) & 1:
        first = fine if ctx.up_mask == 0 else ctx.first
        value = unwrap(fine, first)
        return replace(ctx, up_mask=ctx.up_mask | (1 << k), first=first,
                       sum_f=signed(ctx.sum_f + value, 20),
                       sum_kf=signed(ctx.sum_kf + k * value, 23))
    if kind == KIND_DOWN and k in (8, 9) and not (ctx.down_mask >> (k - 8)) & 1:
        down_first = fine if ctx.down_mask == 0 else ctx.down_first
        value = unwrap(fine, down_first)
        return replace(ctx, down_mask=ctx.down_mask | (1 << (k - 8)), down_first=down_first,
                       down_sum=signed(ctx.down_sum + value, 18))
    return ctx


@dataclass(frozen=True)
class Estimate:
    tag: int
    ts0: int
    valid: int
    up_mask: int
    down_mask: int
    rate: int
    up_ref: int
    down: int
    diff: int
    sto: int
    cfo: int

    def beats(self):
        beat0 = (self.tag & 31) << 59
        beat0 |= self.valid << 58
        beat0 |= self.up_mask << 50
        beat0 |= self.down_mask << 48
        beat0 |= (self.ts0 & TS_MASK) << 25
        beat0 |= self.cfo & 0xFFFF
        beat1 = (self.sto & 0xFFFF) << 48
        beat1 |= (self.rate & 0xFFFFFFFF) << 16
        return beat0, beat1


def estimate(ctx, tag):
    num = 2 * ctx.sum_kf - 7 * ctx.sum_f
    rate = (num * 49932 + 32768) >> 16
    up_ref = ((ctx.sum_f + 4) >> 3) + ((5 * rate + 32) >> 6)
    down = (ctx.down_sum + 1) >> 1
    diff = ((up_ref - down + 16384) & 32767) - 16384
    sto = diff >> 1
    cfo = ((up_ref - sto + 16384) & 32767) - 16384
    valid = int(ctx.up_mask == 0xFF and ctx.down_mask == 0x3)
    return Estimate(tag, ctx.ts0, valid, ctx.up_mask, ctx.down_mask, rate, up_ref, down, diff, sto, cfo)


def decode_result(beat0, beat1):
    return {
        "tag": beat0 >> 59,
        "valid": (beat0 >> 58) & 1,
        "up_mask": (beat0 >> 50) & 0xFF,
        "down_mask": (beat0 >> 48) & 3,
        "ts0": (beat0 >> 25) & TS_MASK,
        "cfo": signed(beat0, 16),
        "sto": signed(beat1 >> 48, 16),
        "rate": signed(beat1 >> 16, 32),
    }


# claim table

FREE = "free"
ACTIVE = "active"
PENDING = "release-pending"

SECTIONS = {CLAIM_UP: (0, 4096), CLAIM_DOWN: (4096, 1024)}
SWEEP_AGE = 1 << 20
SWEEP_LIMIT = 7 << 20


def cdist(x, y):
    return min((x - y) & 511, (y - x) & 511)


def predict(claim, kind, ts):
    bin_, claim_ts = claim
    if kind == CLAIM_UP:
        return (bin_ + (ts - claim_ts)) & 511
    return (bin_ - (ts - claim_ts)) & 511


@dataclass
class Entry:
    state: str = FREE
    ts0: int = 0
    count: int = 0
    context: Context = Context()
    claims: tuple = (None, None)


class ClaimTable:
    def __init__(self, entries=13, claim_tol=1, track_tol=3):
        self.entries = [Entry() for _ in range(entries)]
        self.claim_tol = claim_tol
        self.track_tol = track_tol

    def start(self, tag, ts0):
        entry = self.entries[tag]
        assert entry.state == FREE, f"start on tag {tag} in state {entry.state}"
        self.entries[tag] = Entry(ACTIVE, ts0 & TS_MASK, 0, Context(ts0=ts0 & TS_MASK), (None, None))

    def open_window(self, tag):
        self.entries[tag].count += 1

    def close_window(self, tag):
        entry = self.entries[tag]
        entry.count -= 1
        assert entry.count >= 0
        if entry.state == PENDING and entry.count == 0:
            entry.state = FREE

    def release(self, tag):
        entry = self.entries[tag]
        entry.state = PENDING
        if entry.count == 0:
            entry.state = FREE

    def read_context(self, tag):
        entry = self.entries[tag]
        return replace(entry.context, ts0=entry.ts0)

    def return_context(self, tag, ctx):
        self.entries[tag].context = replace(ctx, ts0=self.entries[tag].ts0)
        self.close_window(tag)

    def overlaps(self, entry, kind, ts):
        offset, length = SECTIONS[kind]
        d = signed(ts - (entry.ts0 + offset), 23)
        return -512 < d < length

    def claim(self, tag, kind, ts, coarse, cand):
        own = self.entries[tag].claims[kind]
        if own is not None:
            reference = predict(own, kind, ts)
        else:
            reference = coarse
        if cdist(cand, reference) > self.track_tol:
            return False

        for other, entry in enumerate(self.entries):
            if other == tag or entry.state == FREE:
                continue
            held = entry.claims[kind]
            if held is None:
                continue
            if cdist(cand, predict(held, kind, ts)) <= self.claim_tol and self.overlaps(entry, kind, ts):
                return False

        claims = list(self.entries[tag].claims)
        claims[kind] = (cand, ts & TS_MASK)
        self.entries[tag].claims = tuple(claims)
        return True

    def sweep(self, newest):
        for entry in self.entries:
            claims = list(entry.claims)
            for kind, (offset, length) in SECTIONS.items():
                end = entry.ts0 + offset + length
                if claims[kind] is not None and SWEEP_AGE <= (newest - end) & TS_MASK < SWEEP_LIMIT:
                    claims[kind] = None
            entry.claims = tuple(claims)


# one window through a lane

@dataclass(frozen=True)
class WindowResult:
    tag: int
    kind: int
    ts: int
    k: int
    cands: list
    granted: object
    fine: object
    context: Context
    estimate: object


def run_window(table, tag, kind, ts, coarse, lane, cand_max=4):
    if cand_max == 0 or cand_max > 4:
        cand_max = 4
    ctx = table.read_context(tag)
    k = symbol_index(ts, ctx.ts0)

    granted = None
    for index, cand in enumerate(lane.cands[:cand_max]):
        if table.claim(tag, claim_kind(kind), ts, coarse, cand[0]):
            granted = index
            break

    fine = None
    if granted is not None:
        fine = fine_bin(lane.cands[granted])
        ctx = fit(ctx, kind, k, fine)

    result = None
    if kind == KIND_DOWN and k == 9 and not ctx.done:
        result = estimate(ctx, tag)
        ctx = replace(ctx, done=1)

    table.return_context(tag, ctx)
    return WindowResult(tag, kind, ts & TS_MASK, k, lane.cands, granted, fine, ctx, result)
