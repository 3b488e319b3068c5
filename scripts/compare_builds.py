#!/usr/bin/env python3
# ===========================================================================
# compare_builds.py
# Layouts and views of two build folders compared
# ===========================================================================
"""Compare the released layouts and views of two build folders.

Usage: compare_builds.py REFERENCE BUILD

Every file below is compared byte for byte, except the stamps that a tool
writes from the clock: the dates of a GDS library and its cells (BGNLIB,
BGNSTR) and the *DATE line of a SPEF. The hand-off checksum lists are read
again, since they hold the checksums of the GDS files.
"""

import hashlib
import pathlib
import sys

FILES = [
    "mcs_chan/final/mcs_chan.def",
    "mcs_chan/final/mcs_chan.v",
    "mcs_chan/final/mcs_chan.odb",
    "mcs_chan/final/mcs_chan.gds",
    "mcs_chan/final/mcs_chan_slow.spef",
    "mcs_chan/final/mcs_chan_typ.spef",
    "mcs_chan/final/mcs_chan_fast.spef",
    "mcs_chan_eco/final/mcs_chan.def",
    "mcs_chan_eco/final/mcs_chan.v",
    "mcs_chan_eco/final/mcs_chan_power.v",
    "mcs_chan_eco/final/mcs_chan.odb",
    "mcs_chan_eco/final/mcs_chan.gds",
    "mcs_chan_eco/final/mcs_chan_slow.spef",
    "mcs_chan_eco/final/mcs_chan_typ.spef",
    "mcs_chan_eco/final/mcs_chan_fast.spef",
    "mcs_top/final/mcs_top.def",
    "mcs_top/final/mcs_top.v",
    "mcs_top/final/mcs_top.odb",
    "mcs_top/final/mcs_top.gds",
    "mcs_top/final/mcs_top_slow.spef",
    "mcs_top/final/mcs_top_typ.spef",
    "mcs_top/final/mcs_top_fast.spef",
    "mcs_top_eco/mcs_top.gds",
    "mcs_top_eco/mcs_top_power.v",
]
HANDOFF = ["handoff/mcs_chan", "handoff/mcs_top"]

# GDS record types whose first 24 bytes are a modification and access date
GDS_DATED = (0x01, 0x05)


def gds_records(path):
    data = path.read_bytes()
    records = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in GDS_DATED:
            body = bytes(24) + body[24:]
        records.append((kind, body))
        offset += length
        if kind == 0x04:
            break
    if not records or records[-1][0] != 0x04:
        raise ValueError(f"{path}: no end of library")
    return records


def spef_lines(path):
    lines = path.read_text().splitlines()
    dated = [index for index, line in enumerate(lines) if line.startswith("*DATE")]
    if len(dated) != 1:
        raise ValueError(f"{path}: {len(dated)} *DATE lines")
    del lines[dated[0]]
    return lines


def same(reference, build):
    if reference.suffix == ".gds":
        return gds_records(reference) == gds_records(build)
    if reference.suffix == ".spef":
        return spef_lines(reference) == spef_lines(build)
    return reference.read_bytes() == build.read_bytes()


def checksum_list_same(reference, build):
    # Each listed file must match its own folder's list, and the two lists
    # must name the same files
    names = []
    for listing in (reference, build):
        entries = {}
        for line in listing.read_text().splitlines():
            digest, name = line.split(maxsplit=1)
            actual = hashlib.sha256((listing.parent / name).read_bytes()).hexdigest()
            if actual != digest:
                raise ValueError(f"{listing}: {name} does not match its checksum")
            entries[name] = digest
        names.append(sorted(entries))
    return names[0] == names[1]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference_root = pathlib.Path(sys.argv[1])
    build_root = pathlib.Path(sys.argv[2])

    files = list(FILES)
    for folder in HANDOFF:
        listed = sorted(path.name for path in (reference_root / folder).glob("*"))
        if not listed:
            print(f"compare: FAIL {folder} is empty or missing in {reference_root}")
            return 1
        files += [f"{folder}/{name}" for name in listed]

    failed = 0
    for name in files:
        reference = reference_root / name
        build = build_root / name
        try:
            if not reference.is_file() or not build.is_file():
                raise ValueError("missing in " + " and ".join(
                    str(root) for root, path in ((reference_root, reference), (build_root, build))
                    if not path.is_file()))
            if reference.name == "SHA256SUMS":
                equal = checksum_list_same(reference, build)
            else:
                equal = same(reference, build)
        except (OSError, ValueError) as error:
            print(f"compare: FAIL {name}: {error}")
            failed += 1
            continue
        if equal:
            print(f"compare: equal {name}")
        else:
            print(f"compare: FAIL {name} differs")
            failed += 1

    print(f"compare: {len(files) - failed} of {len(files)} files equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
