"""Inputs for make gds-same-cases: a small layout, the same with other dates, with one point moved, and cut short."""

import struct
import sys
from pathlib import Path


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def dates(year):
    return struct.pack(">12H", *([year, 12, 26, 0, 0, 0] * 2))


def layout(year, corner):
    points = [(corner, 0), (2000, 0), (2000, 1000), (0, 1000), (corner, 0)]
    return b"".join([
        record(0x0002, struct.pack(">H", 600)),
        record(0x0102, dates(year)),
        record(0x0206, b"case"),
        record(0x0305, bytes.fromhex("3E4189374BC6A7F0 3944B82FA09B5A54")),
        record(0x0502, dates(year)),
        record(0x0606, b"case"),
        record(0x0800),
        record(0x0D02, struct.pack(">h", 8)),
        record(0x0E02, struct.pack(">h", 0)),
        record(0x1003, b"".join(struct.pack(">ii", x, y) for x, y in points)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
original = layout(2026, 0)
(out / "case.gds").write_bytes(original)
(out / "dated.gds").write_bytes(layout(1999, 0))
(out / "moved.gds").write_bytes(layout(2026, 1))
(out / "short.gds").write_bytes(original[:len(original) // 2])
