#!/usr/bin/env python3
"""Where the ECO's cells stand: the top's south band from the routed DEF, release cells in grey and the
ECO's new cells in red, written as a PNG without other libraries."""
import re
import struct
import sys
import zlib

SCALE = 2.0
BAND_UM = 70.0


def main(def_path, out_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(die[2] / units * SCALE) + 1
    height = int(BAND_UM * SCALE) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    marked = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\( (\d+) (\d+) \)", components):
        if master.startswith(("FILLER", "DECAP", "TAPCELL", "tr_lane")):
            continue
        column = int(int(x) / units * SCALE)
        row = int(int(y) / units * SCALE)
        if row >= height or column >= width:
            continue
        new = name.startswith("eco_") or "lock_lost" in name or "lock_running" in name
        if new:
            marked.append((row, column))
        else:
            pixels[height - 1 - row][column] = (170, 170, 170)
    for row, column in marked:
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[height - 1 - row - dy][column + dx] = (220, 0, 0)
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(out_path, "wb").write(png)
    print(f"{len(marked)} ECO cells marked in {out_path}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
