#!/usr/bin/env python3
# ==============================================================================
# compare_builds.py    Compare the saved results of two build folders
# ==============================================================================
# Usage: python3 scripts/compare_builds.py BUILD_A BUILD_B [LEVEL...]
#
# For each level (dvse_lane and dvse_top unless named), every stage netlist
# and database that BUILD_A holds (1_synth.v, the .odb of each stage and
# repair session, final.odb, final.v, final.def), the lane's final views and
# the level's hand-off files are compared with the same file in BUILD_B:
# byte for byte, except SPEF without its *DATE line and GDS with the date
# fields of its BGNLIB and BGNSTR records cleared (scripts/gds_nodate_md5.py).
# Prints one line per file (same, DIFF, or MISSING when BUILD_B lacks it)
# and exits 1 if any file differs or is missing, 2 if BUILD_A holds no file
# to compare.
import hashlib
import os
import re
import sys



def gds_digest(path):
    # Same rule as scripts/gds_nodate_md5.py
    import struct
    digest = hashlib.md5()
    data = open(path, "rb").read()
    position = 0
    dated = 0
    while position < len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length == 0:
            break
        chunk = data[position:position + length]
        if record in (0x0102, 0x0502):
            chunk = chunk[:4] + b"\0" * (length - 4)
            dated += 1
        digest.update(chunk)
        position += length
    if not dated:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record, not a GDS stream")
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for line in file:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    return file_digest(path)


def files_of(build, level):
    found = []
    folder = os.path.join(build, level)
    if os.path.isdir(folder):
        for name in sorted(os.listdir(folder)):
            if re.fullmatch(r"1_synth\.v|\d[\w+.-]*\.odb|final\.(odb|v|def|gds|spef)", name):
                found.append(os.path.join(level, name))
        views = os.path.join(folder, "final_views")
        if os.path.isdir(views):
            for name in sorted(os.listdir(views)):
                if not name.startswith("."):
                    found.append(os.path.join(level, "final_views", name))
    handoff = os.path.join(build, "handoff", level)
    if os.path.isdir(handoff):
        for name in sorted(os.listdir(handoff)):
            if not name.startswith("."):
                found.append(os.path.join("handoff", level, name))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: compare_builds.py BUILD_A BUILD_B [LEVEL...]")
    first, second = sys.argv[1], sys.argv[2]
    levels = sys.argv[3:] or ["dvse_lane", "dvse_top"]
    compared = 0
    status = 0
    for level in levels:
        for relative in files_of(first, level):
            other = os.path.join(second, relative)
            if not os.path.isfile(other):
                print(f"MISSING  {relative}")
                status = 1
                continue
            same = digest(os.path.join(first, relative)) == digest(other)
            print(f"{'same' if same else 'DIFF':<8} {relative}")
            compared += 1
            if not same:
                status = 1
    if compared == 0 and status == 0:
        print("no file to compare")
        return 2
    print(f"{compared} files compared")
    return status


if __name__ == "__main__":
    sys.exit(main())
