#!/usr/bin/env python3
"""Compare the stage databases and views of two build folders, level by level, by SHA-256.

Usage: scripts/compare_builds.py BUILD_A BUILD_B

Compares every .odb, .v, .lib, .lef and .gds file of build/psr_part and build/psr_top that either folder holds.
A GDS file is compared twice: as bytes, and with the dates of its BGNLIB and BGNSTR records left out, since the
stream writer stamps the time of writing there. Prints one line per file and the first stage of each level that
differs, and exits 1 when a database or view differs beyond those dates or is missing on one side.
"""

import hashlib
import os
import struct
import sys

LEVELS = ("psr_part", "psr_top")
SUFFIXES = (".odb", ".v", ".lib", ".lef", ".gds")
DATED = (0x0102, 0x0502)  # BGNLIB and BGNSTR


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def gds_without_dates(path):
    digest = hashlib.sha256()
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        digest.update(record[:4] if kind in DATED else record)
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def stage_key(name):
    return (name.split("_")[0].isdigit() and int(name.split("_")[0]) or 99, name)


def main():
    if len(sys.argv) != 3:
        print("compare: usage: scripts/compare_builds.py BUILD_A BUILD_B")
        sys.exit(2)
    first, second = sys.argv[1:]
    failed = False
    for level in LEVELS:
        names = set()
        for root in (first, second):
            folder = os.path.join(root, level)
            if not os.path.isdir(folder):
                print(f"compare: FAILED, {folder} is missing")
                sys.exit(1)
            names |= {name for name in os.listdir(folder) if name.endswith(SUFFIXES)}
        first_differing = None
        for name in sorted(names, key=stage_key):
            paths = [os.path.join(root, level, name) for root in (first, second)]
            missing = [path for path in paths if not os.path.isfile(path)]
            if missing:
                print(f"compare: {level}/{name} missing in {missing[0]}")
                failed = True
                first_differing = first_differing or name
                continue
            digests = [sha256(path) for path in paths]
            if digests[0] == digests[1]:
                print(f"compare: {level}/{name} same {digests[0][:16]}")
                continue
            if name.endswith(".gds"):
                undated = [gds_without_dates(path) for path in paths]
                if undated[0] == undated[1]:
                    print(f"compare: {level}/{name} differs only in the dates of its BGNLIB and BGNSTR records"
                          f" ({undated[0][:16]} without them)")
                    continue
            print(f"compare: {level}/{name} DIFFERS {digests[0][:16]} {digests[1][:16]}")
            failed = True
            first_differing = first_differing or name
        if first_differing:
            print(f"compare: {level} first differs at {first_differing}")
        else:
            print(f"compare: {level} every database and view agrees")
    print("compare: FAIL" if failed else "compare: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
