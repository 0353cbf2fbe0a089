#!/usr/bin/env python3
"""Writes the context and estimate vectors of the lane unit testbench from the reference model.

Each line is one window run: the window number, the candidate that the testbench's claim table
grants (4 for none), CAND_MAX, the context that it returns on the context read, and the expected
est_final, est_ctx, est_result (when final) and fine bin (when granted). Windows 0 to 3 are those of
tests/cases/lane. Windows 4 (full-scale random samples, which saturate in the transform) and 5 (all
zero, with no local maximum) are written beside the vectors in the same format.
"""
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from feb_model import (KIND_DOWN, KIND_UP, TS_MASK, Context, analyse_window,  # noqa: E402
                       estimate, fine_bin, fit, pack_context, replace, symbol_index)

CASES = ROOT / "tests" / "cases" / "lane"
EXTRA = {4: (KIND_UP, 3, 9000, 77), 5: (KIND_UP, 4, 9512, 12)}


def pair(value):
    return f"{value[0] & 0xFFFF:04x}{value[1] & 0xFFFF:04x}"


def write_window(folder, number):
    kind, tag, ts, coarse = EXTRA[number]
    rng = random.Random(number)
    if number == 4:
        samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(512)]
    else:
        samples = [(0, 0)] * 512
    lane = analyse_window(samples, kind)
    stem = folder / f"win{number}"
    header = (1 << 39) | (kind << 37) | (tag << 32) | (ts << 9) | coarse
    pathlib.Path(f"{stem}_header.hex").write_text(f"{header:010x}\n")
    pathlib.Path(f"{stem}_samples.hex").write_text("".join(pair(v) + "\n" for v in samples))
    pathlib.Path(f"{stem}_dechirp.hex").write_text("".join(pair(v) + "\n" for v in lane.dechirp))
    for stage, bank in enumerate(lane.stages):
        pathlib.Path(f"{stem}_stage{stage}.hex").write_text("".join(pair(v) + "\n" for v in bank))
    pathlib.Path(f"{stem}_mag.hex").write_text("".join(f"{v:05x}\n" for v in lane.mags))
    pathlib.Path(f"{stem}_cand.txt").write_text("".join(f"{k} {prev} {peak} {nxt}\n"
                                                        for k, prev, peak, nxt in lane.cands))
    fine = fine_bin(lane.cands[0]) if lane.cands else 0
    pathlib.Path(f"{stem}_fine.txt").write_text(f"{fine}\n")


def folder_of(number):
    return CASES if number < 4 else OUT


def header(number):
    lines = [line for line in (folder_of(number) / f"win{number}_header.hex").read_text().split("\n")
             if line and not line.startswith("//")]
    word = int(lines[0], 16)
    return (word >> 37) & 3, (word >> 32) & 31, (word >> 9) & TS_MASK, word & 511


def candidates(number):
    rows = (folder_of(number) / f"win{number}_cand.txt").read_text().split("\n")
    return [tuple(int(field) for field in row.split()) for row in rows if row.strip()]


def run(number, grant, cand_max, ctx):
    kind, tag, ts, _ = header(number)
    cands = candidates(number)
    limit = 4 if cand_max == 0 or cand_max > 4 else cand_max
    granted = grant if grant < min(limit, len(cands)) else None
    k = symbol_index(ts, ctx.ts0)
    fine = 0
    out = ctx
    if granted is not None:
        fine = fine_bin(cands[granted])
        out = fit(out, kind, k, fine)
    result = 0
    final = 0
    if kind == KIND_DOWN and k == 9 and not out.done:
        beat0, beat1 = estimate(out, tag).beats()
        result = (beat1 << 64) | beat0
        final = 1
        out = replace(out, done=1)
    return (f"{number:x} {grant:x} {cand_max:x} {pack_context(ctx):032x} {final:x} "
            f"{pack_context(out):032x} {result:032x} {fine:04x}")


def at_symbol(number, k, **fields):
    _, _, ts, _ = header(number)
    return Context(ts0=(ts - 512 * k) & TS_MASK, **fields)


def partial_sums(rng, mask, first):
    sum_f = 0
    sum_kf = 0
    for k in range(8):
        if mask >> k & 1:
            value = first + rng.randint(-300, 300)
            sum_f += value
            sum_kf += k * value
    return sum_f, sum_kf


def scenarios():
    rng = random.Random(7)
    runs = []

    # a packet's start window, then its up-chirp with the first candidate rejected
    runs.append(run(0, 0, 4, at_symbol(0, 0)))
    sum_f, sum_kf = partial_sums(rng, 0x07, 3300)
    runs.append(run(1, 1, 4, at_symbol(1, 3, up_mask=0x07, first=3300, sum_f=sum_f, sum_kf=sum_kf)))

    # the sync down-chirps, the second one carrying the estimate
    sum_f, sum_kf = partial_sums(rng, 0xFF, 11600)
    runs.append(run(2, 0, 4, at_symbol(2, 8, up_mask=0xFF, first=11600, sum_f=sum_f, sum_kf=sum_kf)))
    runs.append(run(3, 0, 4, at_symbol(3, 9, up_mask=0xFF, first=11600, sum_f=sum_f, sum_kf=sum_kf,
                                       down_mask=1, down_first=21500, down_sum=21500)))

    # no grant within CAND_MAX, an estimate that is not valid, and one already sent
    runs.append(run(3, 2, 2, at_symbol(3, 9, up_mask=0x7F, first=200, sum_f=-1500, sum_kf=-9000)))
    runs.append(run(3, 0, 4, at_symbol(3, 9, up_mask=0xFF, down_mask=3, done=1)))

    # unwrap across bin 511 to 0, a window beyond the preamble, and a symbol already fitted
    runs.append(run(0, 3, 0, at_symbol(0, 5, up_mask=0x1F, first=32700, sum_f=163000 & 0xFFFFF,
                                       sum_kf=10 * 32700)))
    runs.append(run(1, 0, 7, at_symbol(1, 12, up_mask=0x0F, first=100)))
    runs.append(run(2, 1, 3, at_symbol(2, 9, up_mask=0xFF, down_mask=1, down_first=32760,
                                       down_sum=32760, sum_f=-40000, sum_kf=-150000)))
    runs.append(run(1, 0, 1, at_symbol(1, 4, up_mask=0x10, first=3000, sum_f=3000, sum_kf=12000)))

    # saturation in the transform, and a window without candidates
    runs.append(run(4, 0, 4, at_symbol(4, 6, up_mask=0x3F, first=500, sum_f=2900, sum_kf=44000)))
    runs.append(run(5, 0, 4, at_symbol(5, 7, up_mask=0x7F, first=500, sum_f=3400, sum_kf=60000)))
    return runs


if __name__ == "__main__":
    target = pathlib.Path(sys.argv[1])
    OUT = target.parent
    for extra in EXTRA:
        write_window(OUT, extra)
    target.write_text("\n".join(scenarios()) + "\n")
