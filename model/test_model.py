import random

import numpy as np
import pytest

import gen_cases
from feb_model import (CLAIM_DOWN, CLAIM_UP, KIND_DOWN, KIND_START, KIND_UP, SINE, ClaimTable,
                       analyse_window, bitrev9, cosq, dechirp, fft_stage, fft_stages, fine_bin, sinq)
from feb_signal import Packet, Scene
from feb_system import COUNTERS, System, header_beat, ingest, sample_beat

CASES = gen_cases.CASES


def assert_dechirp_close(samples, kind, table=SINE):
    bank0 = dechirp(samples, kind, table)
    natural = np.array([complex(*bank0[bitrev9(n)]) for n in range(512)])
    n = np.arange(512)
    sign = 1 if kind == KIND_DOWN else -1
    x = np.array([complex(a, b) for a, b in samples])
    reference = x * np.exp(sign * 2j * np.pi * ((n * n + 512 * n) % 1024) / 1024) / 2
    error = np.max(np.abs(np.concatenate([(natural - reference).real, (natural - reference).imag])))
    assert error <= 1, f"dechirp differs from numpy by {error:.2f} LSB"


def assert_stage_close(bank, stage, table=SINE):
    out = fft_stage(bank, stage, table)
    h = 1 << stage
    for i in range(512):
        if i % (2 * h) >= h:
            continue
        twiddle = np.exp(-2j * np.pi * (i % h) / (2 * h))
        product = complex(*bank[i + h]) * twiddle
        for index, value in ((i, complex(*bank[i]) + product), (i + h, complex(*bank[i]) - product)):
            error = max(abs(out[index][0] - value.real / 2), abs(out[index][1] - value.imag / 2))
            assert error <= 1.5, f"stage {stage} differs from numpy by {error:.2f} LSB at {index}"


def assert_fft_close(bank0, table=SINE):
    natural = np.array([complex(*bank0[bitrev9(n)]) for n in range(512)])
    spectrum = np.array([complex(*value) for value in fft_stages(bank0, table)[-1]])
    reference = np.fft.fft(natural) / 512
    error = np.max(np.abs(np.concatenate([(spectrum - reference).real, (spectrum - reference).imag])))
    assert error <= 4, f"fft differs from numpy by {error:.1f} LSB"


def random_samples(seed, scale=16000):
    rng = random.Random(seed)
    return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(512)]


def tone_bank(k, amplitude=12000):
    n = np.arange(512)
    x = amplitude * np.exp(2j * np.pi * (k + 0.25) * n / 512)
    return [(int(round(x[bitrev9(m)].real)), int(round(x[bitrev9(m)].imag))) for m in range(512)]


# sine table, dechirp and fft

def test_sine_table():
    assert len(SINE) == 257
    assert SINE[0] == 0 and SINE[128] == 23170 and SINE[256] == 32767
    for p in range(1024):
        assert sinq(p) == -sinq((p + 512) & 1023)
        assert cosq(p) == sinq((256 - p) & 1023)


@pytest.mark.parametrize("kind", [KIND_START, KIND_UP, KIND_DOWN])
def test_dechirp_matches_numpy(kind):
    assert_dechirp_close(random_samples(kind), kind)


@pytest.mark.parametrize("stage", range(9))
def test_stage_matches_numpy(stage):
    assert_stage_close(random_samples(stage + 10), stage)


@pytest.mark.parametrize("seed", range(3))
def test_fft_matches_numpy(seed):
    assert_fft_close(dechirp(random_samples(seed + 20), KIND_UP))
    assert_fft_close(tone_bank(97 * seed + 19))


def test_fft_matches_numpy_on_window():
    scene = Scene([Packet(tag=0, ts0=1000, freq=17.3, delay=4, amplitude=20000)], noise=50)
    assert_fft_close(dechirp(scene.samples(1000), KIND_START))


# entry 38 is a twiddle of stage 8 only, entry 1 is read by the dechirp only
def test_corrupted_twiddle_is_caught():
    table = list(SINE)
    table[38] += 200
    with pytest.raises(AssertionError, match="stage 8 differs"):
        assert_stage_close(random_samples(18), 8, table)
    with pytest.raises(AssertionError, match="fft differs"):
        assert_fft_close(tone_bank(19), table)


def test_corrupted_chirp_is_caught():
    table = list(SINE)
    table[1] += 200
    with pytest.raises(AssertionError, match="dechirp differs"):
        assert_dechirp_close(random_samples(1), KIND_UP, table)


def test_lane_files_match_model():
    windows = ingest([int(line, 16) for line in read_hex(CASES / "workload" / "stream.hex")]).windows
    for number, index in enumerate(gen_cases.LANE_WINDOWS):
        window = windows[index]
        lane = analyse_window(window.samples, window.kind)
        stem = CASES / "lane" / f"win{number}"
        header = int(read_hex(f"{stem}_header.hex")[0], 16)
        assert header == header_beat(window.kind, window.tag, window.ts, window.coarse)
        assert read_hex(f"{stem}_dechirp.hex") == [gen_cases.pair(v) for v in lane.dechirp]
        for stage, bank in enumerate(lane.stages):
            assert read_hex(f"{stem}_stage{stage}.hex") == [gen_cases.pair(v) for v in bank]
        assert [int(v, 16) for v in read_hex(f"{stem}_mag.hex")] == lane.mags
        lines = open(f"{stem}_cand.txt").read().split("\n")[:-1]
        assert [tuple(map(int, line.split())) for line in lines] == lane.cands
        assert int(open(f"{stem}_fine.txt").read()) == fine_bin(lane.cands[0])


# parameter recovery

RECOVERY = [
    (37.0, 5, 0.5),
    (40.3, 12, 0.25),
    (-120.6, -60, -0.3),
    (200.25, 100, 0.0),
]


@pytest.mark.parametrize("freq, delay, rate", RECOVERY)
def test_single_packet_recovered(freq, delay, rate):
    case = gen_cases.Case("single", "single", Scene([], noise=100, seed=3))
    gen_cases.packet(case, "P", tag=3, ts0=5000, freq=freq, delay=delay, rate=rate)
    case.preamble(case.packets["P"])
    run = System().run(case.beats)
    gen_cases.recovered("P", cfo_tol=0.3, sto_tol=0.3, rate_tol=0.05)(case, run)


# claim table

def test_claim_sign_per_kind():
    table = ClaimTable()
    table.start(4, 6144)
    table.start(7, 6344)
    assert table.claim(4, CLAIM_DOWN, 10240, 140, 140)
    assert not table.claim(7, CLAIM_DOWN, 10440, 452, 452)
    assert table.claim(7, CLAIM_DOWN, 10440, 340, 340)
    assert table.claim(7, CLAIM_UP, 10440 - 4096, 452, 452)


def test_claim_tracking_and_overlap():
    table = ClaimTable()
    table.start(2, 20000)
    assert not table.claim(2, CLAIM_UP, 20000, 300, 296)
    assert table.claim(2, CLAIM_UP, 20000, 300, 297)
    assert not table.claim(2, CLAIM_UP, 20512, 120, 120)
    assert table.claim(2, CLAIM_UP, 20512, 120, 300)
    table.start(3, 20000 + 20 * 512)
    assert table.claim(3, CLAIM_UP, 20000 + 20 * 512, 300, 300)
    table.start(5, 20000 + 3000)
    assert not table.claim(5, CLAIM_UP, 23000, (300 + 2488) & 511, (300 + 2488) & 511)


# header checks

def small_window(kind, tag, ts, samples=512):
    return [header_beat(kind, tag, ts, 0)] + [sample_beat(0, 0)] * samples


def test_header_checks():
    beats = small_window(KIND_START, 17, 0)
    beats += small_window(KIND_START, 1, 100, samples=600)
    beats += small_window(KIND_START, 1, 200)
    beats += small_window(KIND_UP, 2, 300)
    beats += small_window(KIND_UP, 1, 612, samples=10)
    beats += small_window(KIND_UP, 1, 612)
    beats += [header_beat(3, 1, 700, 0), sample_beat(1, 1)]
    beats += small_window(KIND_UP, 1, 1124)
    beats += small_window(KIND_START, 1, 1200)
    front = ingest(beats)
    assert [front.counters[name] for name in COUNTERS[:5]] == [1, 1, 2, 1, 1]
    assert len(front.windows) == 3


# generated cases

def read_hex(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]


@pytest.mark.parametrize("builder", gen_cases.BUILDERS, ids=lambda builder: builder.__name__)
def test_case_files(builder):
    case = builder()
    folder = CASES / case.name
    assert [int(line, 16) for line in read_hex(folder / "stream.hex")] == case.beats
    run = gen_cases.check_case(case)
    expected = ["%016x%016x" % est.beats() for est in run.estimates]
    assert read_hex(folder / "expected.hex") == expected
    meta = [len(case.beats), len(run.estimates)] + [run.counters[name] for name in COUNTERS]
    assert [int(value, 16) for value in read_hex(folder / "meta.hex")] == meta
