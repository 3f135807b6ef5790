# ----------------------------------------------------------------------
# gds_dates.py  Write dates of a GDS stream set to zero
# ----------------------------------------------------------------------

import struct
import sys

# KLayout stamps the library and every structure with the time of writing,
# and the kit's seal ring and fill scripts leave that on. The dates are
# zeroed as KLayout does with its time stamps off, so that two builds of
# one commit stream the same bytes.
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24

source, target = sys.argv[1], sys.argv[2]
with open(source, "rb") as stream:
    data = bytearray(stream.read())

offset = 0
dated = 0
ended = False
while offset + 4 <= len(data):
    length, record = struct.unpack_from(">HH", data, offset)
    if length < 4 or offset + length > len(data):
        break
    if record in (BGNLIB, BGNSTR):
        if length < 4 + DATE_BYTES:
            break
        data[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)
        dated += 1
    offset += length
    if record == ENDLIB:
        ended = True
        break

if not ended or dated == 0:
    print(f"[ERROR] {source}: no GDS stream up to ENDLIB at byte {offset}")
    sys.exit(1)
with open(target, "wb") as stream:
    stream.write(data)
print(f"[INFO] wrote {target}, {dated} dates zeroed")
