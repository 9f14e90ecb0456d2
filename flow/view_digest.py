#!/usr/bin/env python3
# ----------------------------------------------------------------------
# view_digest.py  View digests without write times
# ----------------------------------------------------------------------
import hashlib
import os
import struct
import sys

VIEWS = [
    "final.gds", "leyburn_chip.lef", "leyburn_chip_slow.lib", "leyburn_chip_typ.lib",
    "leyburn_chip_fast.lib", "final.v", "final.spef", "final_slow.spef", "final_fast.spef",
    "leyburn_chip_func.sdc", "leyburn_chip_shift.sdc",
]

# GDS BGNLIB and BGNSTR carry two dates of six 16-bit words each
GDS_DATED = {0x0102, 0x0502}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: truncated record at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in GDS_DATED:
            if length != 28:
                sys.exit(f"{path}: dated record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    if dated == 0:
        sys.exit(f"{path}: no BGNLIB or BGNSTR record")
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    dropped = 0
    with open(path, "rb") as handle:
        for number, line in enumerate(handle):
            if number < 10 and line.startswith(b"*DATE "):
                dropped += 1
                continue
            digest.update(line)
    if dropped != 1:
        sys.exit(f"{path}: {dropped} *DATE lines in the header")
    return digest.hexdigest()


def content_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    return file_digest(path)


def digests(folder):
    table = {}
    for name in VIEWS:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            sys.exit(f"{path}: missing")
        table[name] = (os.path.getsize(path), file_digest(path), content_digest(path))
    return table


# ======================================================================
# Report or compare
# ======================================================================
if len(sys.argv) == 2:
    for name, (size, whole, content) in digests(sys.argv[1]).items():
        print(f"{name:<24} {size:>12,}  {whole[:16]}  {content[:16]}")
elif len(sys.argv) == 3:
    old = digests(sys.argv[1])
    new = digests(sys.argv[2])
    different = 0
    for name in VIEWS:
        same_bytes = old[name][1] == new[name][1]
        same_content = old[name][2] == new[name][2]
        verdict = "same bytes" if same_bytes else "same without write time" if same_content else "DIFFERENT"
        different += not same_content
        print(f"{name:<24} {verdict}")
    print(f"{different} of {len(VIEWS)} views differ without write time")
    sys.exit(1 if different else 0)
else:
    sys.exit("usage: view_digest.py FOLDER | view_digest.py OLD_FOLDER NEW_FOLDER")
