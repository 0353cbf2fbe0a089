#!/usr/bin/env python3
import argparse
import csv
import hashlib
import sys
from pathlib import Path


class ListError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# rows of 'file|level|view|stage', one for each file that a rule made
def read_manifest(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("|")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise ListError(f"{path}:{number}: not 'file|level|view|stage': {line!r}")
        name = fields[0]
        if name in rows:
            raise ListError(f"{path}:{number}: {name} is listed twice")
        rows[name] = fields[1:]
    return rows


def main():
    parser = argparse.ArgumentParser(description="lists the hand-off folder's files with their level, view, "
                                     "stage and checksum, and fails on a missing, empty or unlisted file")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="files that must be there, from the folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    out = Path(args.out)
    try:
        rows = read_manifest(Path(args.manifest))
        missing = sorted(set(args.expect) - set(rows))
        if missing:
            raise ListError(f"no rule made {len(missing)} views: {' '.join(missing)}")
        present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file() and path != out}
        unlisted = sorted(present - set(rows))
        if unlisted:
            raise ListError(f"{len(unlisted)} files in {folder} that no rule listed: {' '.join(unlisted[:10])}")
        absent = sorted(set(rows) - present)
        if absent:
            raise ListError(f"{len(absent)} listed files are not in {folder}: {' '.join(absent[:10])}")
        empty = sorted(name for name in rows if (folder / name).stat().st_size == 0)
        if empty:
            raise ListError(f"{len(empty)} empty files: {' '.join(empty)}")
    except (ListError, OSError) as error:
        print(f"handoff list: {error}", file=sys.stderr)
        return 1

    with out.open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "level", "view", "stage", "bytes", "sha256"])
        for name in sorted(rows):
            level, view, stage = rows[name]
            path = folder / name
            writer.writerow([name, level, view, stage, path.stat().st_size, sha256(path)])
    print(f"handoff list: {len(rows)} files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
