#!/usr/bin/env python3
"""Placement picture from a placed DEF: cell density in grey, macros in colour."""
import re
import os
import subprocess
import sys
import tempfile

MACRO_SIZE = {"fakeram7_64x256": (33.25, 46.8), "fakeram_256x64": (16.72, 42.0)}
SCALE = 3.0

def main(def_path, png_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    density = [[0] * width for _ in range(height)]
    macros = []
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        x = int(x) / units
        y = int(y) / units
        if master in MACRO_SIZE:
            macros.append((x, y) + MACRO_SIZE[master])
        elif "TAP" not in master and "FILLER" not in master:
            column = min(int(x * SCALE), width - 1)
            row = min(int((die[3] - y) * SCALE), height - 1)
            density[row][column] += 1

    # Each cell darkens its pixel, three or more give black
    pixels = bytearray()
    for row in density:
        for count in row:
            pixels.append(max(0, 255 - 110 * count))
    pgm = os.path.join(tempfile.mkdtemp(), "density.pgm")
    with open(pgm, "wb") as handle:
        handle.write(b"P5 %d %d 255\n" % (width, height))
        handle.write(pixels)

    draw = []
    for x, y, macro_width, macro_height in macros:
        left = x * SCALE
        top = (die[3] - y - macro_height) * SCALE
        right = (x + macro_width) * SCALE
        bottom = (die[3] - y) * SCALE
        draw += ["-fill", "#5b8fd9", "-stroke", "#1d3f73", "-draw", "rectangle %d,%d %d,%d" % (left, top, right, bottom)]
    subprocess.run(["convert", pgm, "-bordercolor", "#888888", "-border", "1"] + draw + [png_path], check=True)

if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
