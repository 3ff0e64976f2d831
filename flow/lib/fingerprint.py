#!/usr/bin/env python3
"""Print the SHA-256 of the named files' content, joined in order, with the
dates that the writers stamp into them taken out: the *DATE line of a SPEF and
the time fields of a GDS's BGNLIB and BGNSTR records. Two writes of the same
database then give the same figure, and a flow stage that hashes them is not
redone for a date alone. Other files count byte for byte, so their figure
equals that of 'cat FILE... | sha256sum'."""
import hashlib
import struct
import sys

# GDSII record types whose payload is only dates
GDS_DATE_RECORDS = {0x01, 0x05}  # BGNLIB, BGNSTR


def gds_without_dates(data, name):
    out = bytearray(data)
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            sys.exit(f"fingerprint: {name}: GDS record header cut short at byte {at}")
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            sys.exit(f"fingerprint: {name}: GDS record of length {length} at byte {at}")
        if kind in GDS_DATE_RECORDS:
            out[at + 4:at + length] = bytes(length - 4)
        at += length
        if kind == 0x04:  # ENDLIB; what follows is padding
            return bytes(out)
    sys.exit(f"fingerprint: {name}: no ENDLIB record")


def spef_without_dates(data):
    return b"".join(line for line in data.splitlines(keepends=True)
                    if not line.startswith(b"*DATE"))


def main(names):
    if not names:
        sys.exit("usage: fingerprint.py FILE...")
    digest = hashlib.sha256()
    for name in names:
        with open(name, "rb") as handle:
            data = handle.read()
        if name.endswith(".gds"):
            data = gds_without_dates(data, name)
        elif name.endswith(".spef"):
            data = spef_without_dates(data)
        digest.update(data)
    print(digest.hexdigest())


if __name__ == "__main__":
    main(sys.argv[1:])
