#!/usr/bin/env python3
# ==============================================================================
# gds_nodate_md5.py    MD5 of a GDS stream with its date fields cleared
# ==============================================================================
# A GDS stream carries the time it was written in the BGNLIB and BGNSTR
# records. This digest clears those records' dates and hashes the rest, so
# that two streams of one layout written at different times compare equal.
#   python3 scripts/gds_nodate_md5.py A.gds B.gds
import sys, hashlib, struct
def digest(path):
    h = hashlib.md5(); data = open(path, 'rb').read(); i = 0; n = 0
    while i < len(data):
        length, rtype = struct.unpack('>HH', data[i:i+4])
        rec = data[i:i+length]
        if rtype in (0x0102, 0x0502):   # BGNLIB, BGNSTR: dates only
            rec = rec[:4] + b'\0' * (length - 4); n += 1
        h.update(rec); i += length
        if length == 0: break
    return h.hexdigest(), n
if len(sys.argv) < 2:
    sys.exit("usage: gds_nodate_md5.py GDS...")
for p in sys.argv[1:]:
    md5, dated = digest(p)
    if not dated:
        sys.exit(f"{p}: no BGNLIB or BGNSTR record, not a GDS stream")
    print(md5, dated, p)
