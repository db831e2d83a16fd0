#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates.

GDSII stamps the library (BGNLIB) and each cell (BGNSTR) with the time it was
written, so two streams of the same layout differ in those records alone.
Every other record is compared in full, in order. Prints the record count and
a digest of each file, then SAME or DIFFERENT; exits 0 only when the two are
the same. A file that ends inside a record, or that holds no record, fails.

Usage: gds_compare.py A.gds B.gds
"""
import hashlib
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def digest(path):
    with open(path, "rb") as f:
        data = f.read()
    h = hashlib.sha256()
    count = 0
    i = 0
    while i < len(data):
        if i + 4 > len(data):
            raise ValueError(f"{path}: ends inside a record header at byte {i}")
        length = int.from_bytes(data[i:i + 2], "big")
        if length < 4 or i + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {i} does not fit")
        kind = data[i + 2]
        body = b"" if kind in DATED else data[i + 3:i + length]
        h.update(bytes([kind]) + len(body).to_bytes(2, "big") + body)
        count += 1
        i += length
        if kind == 0x04:  # ENDLIB; what follows is padding
            break
    if count == 0:
        raise ValueError(f"{path}: no record")
    return count, h.hexdigest()


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    results = []
    for path in sys.argv[1:]:
        try:
            count, hexdigest = digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        print(f"{path}: {count} records, {hexdigest[:16]}")
        results.append((count, hexdigest))
    same = results[0] == results[1]
    print("SAME" if same else "DIFFERENT")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
