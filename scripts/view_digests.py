#!/usr/bin/env python3
"""Content digests of a hardened block's views, with their time stamps left out.

Usage: view_digests.py FOLDER FILE...           print 'sha256  FILE' for each file in FOLDER
       view_digests.py --check DIGESTS FOLDER   compare FOLDER's files with a list printed so

A GDS stream carries the time of writing in each library and structure header (BGNLIB, BGNSTR),
and a SPEF file in its *DATE line; both are set to zero before hashing. Every other byte counts,
so the digest of an unchanged layout is the same on every rebuild. Each other file is hashed as it
stands. A missing or unreadable file, a GDS stream that does not parse to its end, or a SPEF file
without exactly one *DATE line is an error, never a match.
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR = 0x0102, 0x0502


def gds_digest(data):
    out = bytearray(data)
    pos = 0
    while pos < len(out):
        if pos + 4 > len(out):
            raise ValueError(f"GDS record header cut off at byte {pos}")
        length, kind = struct.unpack(">HH", out[pos:pos + 4])
        if length < 4 or pos + length > len(out):
            raise ValueError(f"GDS record of length {length} at byte {pos} runs past the end")
        if kind in (BGNLIB, BGNSTR):
            out[pos + 4:pos + length] = bytes(length - 4)
        pos += length
        if kind == 0x0400:  # ENDLIB: the rest may only be padding
            if any(out[pos:]):
                raise ValueError(f"data after ENDLIB at byte {pos}")
            break
    else:
        raise ValueError("GDS stream without ENDLIB")
    return hashlib.sha256(bytes(out)).hexdigest()


def spef_digest(data):
    lines = data.split(b"\n")
    dates = [i for i, line in enumerate(lines) if line.startswith(b"*DATE ")]
    if len(dates) != 1:
        raise ValueError(f"{len(dates)} *DATE lines, one expected")
    lines[dates[0]] = b"*DATE"
    return hashlib.sha256(b"\n".join(lines)).hexdigest()


def digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gds"):
        return gds_digest(data)
    if path.endswith(".spef"):
        return spef_digest(data)
    return hashlib.sha256(data).hexdigest()


def main(argv):
    if len(argv) >= 3 and argv[0] == "--check":
        listing, folder = argv[1], argv[2]
        failed = 0
        entries = []
        for number, line in enumerate(open(listing), 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != 2 or len(parts[0]) != 64:
                print(f"view_digests: FAIL, {listing} line {number} does not parse: {line.rstrip()}")
                return 1
            entries.append(parts)
        if not entries:
            print(f"view_digests: FAIL, {listing} lists no file")
            return 1
        for expected, name in entries:
            try:
                got = digest(f"{folder}/{name}")
            except (OSError, ValueError) as error:
                print(f"{name}: FAILED ({error})")
                failed += 1
                continue
            if got == expected:
                print(f"{name}: OK")
            else:
                print(f"{name}: FAILED")
                failed += 1
        if failed:
            print(f"view_digests: FAIL, {failed} of {len(entries)} files in {folder} differ from {listing}")
            return 1
        print(f"view_digests: PASS, {len(entries)} files in {folder} match {listing}")
        return 0
    if len(argv) >= 2 and not argv[0].startswith("-"):
        folder = argv[0]
        for name in argv[1:]:
            print(f"{digest(f'{folder}/{name}')}  {name}")
        return 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
