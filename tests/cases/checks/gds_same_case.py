"""Inputs for make gds-same-cases: a small layout, the same with other dates, with one point moved, and cut short."""

import struct
import sys
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("case")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 2000, 1000))
layout.write(str(out / "case.gds"))
data = bytearray((out / "case.gds").read_bytes())

# Dates: every BGNLIB and BGNSTR field set to another year
dated = bytearray(data)
offset = 0
while offset < len(dated):
    length, record = struct.unpack(">HH", dated[offset:offset + 4])
    if record in (0x0102, 0x0502):
        for field in range(offset + 4, offset + length, 12):
            dated[field:field + 2] = struct.pack(">H", 1999)
    offset += length
(out / "dated.gds").write_bytes(bytes(dated))

# Moved: the first XY record's first coordinate one unit further
moved = bytearray(data)
offset = 0
while offset < len(moved):
    length, record = struct.unpack(">HH", moved[offset:offset + 4])
    if record == 0x1003:
        value = struct.unpack(">i", moved[offset + 4:offset + 8])[0]
        moved[offset + 4:offset + 8] = struct.pack(">i", value + 1)
        break
    offset += length
(out / "moved.gds").write_bytes(bytes(moved))

(out / "short.gds").write_bytes(bytes(data[:len(data) // 2]))
