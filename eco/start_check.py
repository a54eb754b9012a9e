#!/usr/bin/env python3
"""Compare rebuilt files with release 1.1's by SHA-256, a GDS with its dates zeroed."""
import hashlib
import sys

# GDSII records whose data are the creation and modification dates
DATED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def gds_digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise SystemExit(f"start_check: FAIL {path} holds a GDS record of length {length} at byte {position}")
        if data[position + 2] in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        if data[position + 2] == 0x04:  # ENDLIB
            break
        position += length
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    if len(sys.argv) != 2:
        raise SystemExit("start_check: FAIL usage: start_check.py LIST")
    failed = 0
    checked = 0
    total = 0
    for line in open(sys.argv[1]):
        if line.startswith("#") or not line.strip():
            continue
        expected, path = line.split()
        total += 1
        try:
            found = file_digest(path)
        except OSError as error:
            print(f"start_check: {path}: FAILED, {error.strerror}")
            failed += 1
            continue
        checked += 1
        if found == expected:
            print(f"start_check: {path}: OK")
        else:
            print(f"start_check: {path}: FAILED, {found[:16]} against {expected[:16]}")
            failed += 1
    if failed or not checked:
        print(f"start_check: FAIL {failed} of {total} files differ from release 1.1's or cannot be read")
        sys.exit(1)
    print(f"start_check: PASS {checked} files equal to release 1.1's")


if __name__ == "__main__":
    main()
