import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS records whose data is a modification and access time
GDS_TIME_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset + 4 <= len(data):
        length, record_type = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        record = data[offset:offset + length]
        if record_type in GDS_TIME_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
    if offset != len(data) and data[offset:].strip(b"\0"):
        raise ValueError(f"{path}: unparsed bytes after record {offset}")
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_reference(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or len(words[0]) != 64:
            raise ValueError(f"{path}:{number}: not a digest and a path: {line}")
        entries.append((words[0], words[1]))
    if not entries:
        raise ValueError(f"{path}: no entries")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--root", default="build", type=Path)
    parser.add_argument("--write", nargs="*", help="write the reference from these files under the root instead")
    parser.add_argument("--run", default="", help="run named in the written reference")
    args = parser.parse_args()

    if args.write is not None:
        lines = [f"# written by scripts/layout_sums.py --write from run {args.run}; GDS time stamps are blanked"]
        lines += [f"{file_digest(args.root / name)} {name}" for name in args.write]
        args.reference.write_text("\n".join(lines) + "\n")
        return 0

    failed = 0
    entries = read_reference(args.reference)
    for expected, name in entries:
        path = args.root / name
        if not path.is_file():
            print(f"FAIL {name}: missing")
            failed += 1
            continue
        found = file_digest(path)
        if found != expected:
            print(f"FAIL {name}: {found[:16]} against {expected[:16]}")
            failed += 1
        else:
            print(f"same {name} {found[:16]}")
    print(f"layout sums: {len(entries) - failed} of {len(entries)} files equal to {args.reference}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
