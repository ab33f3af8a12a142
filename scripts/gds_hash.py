#!/usr/bin/env python3
"""SHA-256 of a layout's content."""

import argparse
import hashlib
import struct
import sys

# GDSII records whose dates are left out: BGNLIB and BGNSTR
DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    """Hash the GDSII stream record by record, with the library and structure dates cleared."""
    with open(path, "rb") as stream:
        data = stream.read()
    digest = hashlib.sha256()
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit")
        body = data[offset + 4:offset + length]
        if record in DATED_RECORDS:
            body = bytes(len(body))
            dated += 1
        digest.update(data[offset:offset + 4] + body)
        offset += length
        if record == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), dated


def file_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="DEF files, hashed as they are, and GDSII files, hashed without dates")
    args = parser.parse_args()
    status = 0
    for path in args.files:
        try:
            if path.endswith(".gds"):
                digest, dated = gds_digest(path)
                print(f"{digest}  {path}  (GDSII, {dated} dates cleared)", flush=True)
            else:
                print(f"{file_digest(path)}  {path}", flush=True)
        except (OSError, ValueError) as error:
            print(f"gds_hash: FAIL: {error}", flush=True)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
