"""Twelve packets in three groups of four, enough estimates to fill the result FIFO while the
result stream is held. Writes stream.hex, expected.hex and meta.hex into the given folder."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from feb_signal import Scene  # noqa: E402
from feb_system import COUNTERS, System  # noqa: E402
from gen_cases import Case, check_timestamps, packet, write_lines  # noqa: E402


def main(folder):
    case = Case("burst", "Twelve packets", Scene([], noise=100, seed=21))
    settings = [(40.3, 12, 0.25), (-75.6, -30, -0.4), (150.5, 50, 0.1), (-210.2, -8, 0.6)]
    for group in range(3):
        members = []
        for index, (freq, delay, rate) in enumerate(settings):
            tag = 4 * group + index
            ts0 = 2000 + group * 10000 + index * 128
            members.append(packet(case, f"P{tag}", tag=tag, ts0=ts0, freq=freq + 3 * group, delay=delay,
                                  rate=rate))
        case.interleaved(members)
        for item in members:
            case.release(item.tag, item.ts0 + 8 * 1024)
    check_timestamps(case)
    run = System().run(case.beats)
    out = Path(folder)
    out.mkdir(parents=True, exist_ok=True)
    write_lines(out / "stream.hex", [f"{beat:010x}" for beat in case.beats])
    lines = []
    for est in run.estimates:
        beat0, beat1 = est.beats()
        lines.append(f"{beat0:016x}{beat1:016x}")
    write_lines(out / "expected.hex", lines)
    meta = [len(case.beats), len(run.estimates)] + [run.counters[name] for name in COUNTERS]
    write_lines(out / "meta.hex", [f"{value:08x}" for value in meta])
    print(f"{len(case.beats)} beats, {len(run.estimates)} estimates")


if __name__ == "__main__":
    main(sys.argv[1])
