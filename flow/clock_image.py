#!/usr/bin/env python3
"""Clock tree picture from the CSV written by clock_tree_dump.tcl."""
import csv
import os
import subprocess
import sys
import tempfile
import zlib

SCALE = 3.6
MARGIN = 12
LEGEND_WIDTH = 230
SINK_KINDS = ("flop", "sram")
CLUSTER_COLOURS = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4",
                   "#42a5b5", "#f032e6", "#8fa31c", "#9a6324", "#008080"]


def main(csv_path, png_path):
    rows = list(csv.DictReader(open(csv_path)))
    die = next(row for row in rows if row["kind"] == "die")
    die_height = float(die["height"])

    def point(row):
        x = float(row["x"]) + float(row["width"]) / 2
        y = float(row["y"]) + float(row["height"]) / 2
        return MARGIN + x * SCALE, MARGIN + (die_height - y) * SCALE

    def box(row):
        left = MARGIN + float(row["x"]) * SCALE
        top = MARGIN + (die_height - float(row["y"]) - float(row["height"])) * SCALE
        return left, top, left + float(row["width"]) * SCALE, top + float(row["height"]) * SCALE

    # Tree roles
    nodes = {row["name"]: row for row in rows if row["kind"] in ("buffer", "gate") + SINK_KINDS}
    port = next(row for row in rows if row["kind"] == "port")
    children = {}
    for row in nodes.values():
        children.setdefault(row["parent"], []).append(row["name"])
    drivers = [name for name, row in nodes.items() if row["kind"] not in SINK_KINDS]
    leaves = {name for name in drivers if any(nodes[child]["kind"] in SINK_KINDS for child in children.get(name, []))}
    bottoms = {name for name in drivers if name not in leaves and any(child in leaves for child in children.get(name, []))}
    port_buffers = set(children.get(port["name"], []))
    depth = {}
    for name in drivers:
        steps = 0
        parent = name
        while parent != port["name"]:
            parent = nodes[parent]["parent"]
            steps += 1
        depth[name] = steps
    uppers = [name for name in drivers if name not in leaves | bottoms | port_buffers]
    upper_depths = sorted({depth[name] for name in uppers})

    width = int(2 * MARGIN + float(die["width"]) * SCALE + LEGEND_WIDTH)
    height = int(2 * MARGIN + die_height * SCALE)
    draw = ["viewbox 0 0 %d %d" % (width, height), "fill white", "rectangle 0,0 %d,%d" % (width, height)]

    # Die and SRAM outlines
    draw += ["stroke #b0b0b0", "stroke-width 1.5", "fill none", "rectangle %.1f,%.1f %.1f,%.1f" % box(die)]
    draw += ["stroke-width 1", "fill #ececec"]
    for row in rows:
        if row["kind"] == "macro":
            draw.append("rectangle %.1f,%.1f %.1f,%.1f" % box(row))

    # Leaf clusters, one colour each, so that neighbouring clusters stand apart
    draw += ["stroke-width 0.6", "fill none"]
    for name in sorted(leaves):
        colour = CLUSTER_COLOURS[zlib.crc32(name.encode()) % len(CLUSTER_COLOURS)]
        draw.append("stroke %s" % colour)
        x, y = point(nodes[name])
        for child in children[name]:
            draw.append("line %.1f,%.1f %.1f,%.1f" % ((x, y) + point(nodes[child])))

    # Bottom buffers to leaf drivers
    draw += ["stroke #8c8c8c", "stroke-width 0.7"]
    for name in bottoms:
        x, y = point(nodes[name])
        for child in children[name]:
            draw.append("line %.1f,%.1f %.1f,%.1f" % ((x, y) + point(nodes[child])))

    # Upper levels and the port buffer, wider towards the root
    for name in uppers + sorted(port_buffers):
        rank = len(upper_depths) - upper_depths.index(depth[name]) if name in uppers else len(upper_depths)
        draw += ["stroke #1a3f8a", "stroke-width %.1f" % (0.8 + 0.6 * rank)]
        x, y = point(nodes[name])
        for child in children[name]:
            draw.append("line %.1f,%.1f %.1f,%.1f" % ((x, y) + point(nodes[child])))
    x, y = point(port)
    for name in port_buffers:
        draw.append("line %.1f,%.1f %.1f,%.1f" % ((x, y) + point(nodes[name])))

    # Markers
    draw += ["stroke none", "fill #202020"]
    for name in leaves:
        x, y = point(nodes[name])
        draw.append("circle %.1f,%.1f %.1f,%.1f" % (x, y, x + 1.6, y))
    draw += ["stroke #202020", "stroke-width 1", "fill #ffb000"]
    for name in bottoms:
        x, y = point(nodes[name])
        draw.append("circle %.1f,%.1f %.1f,%.1f" % (x, y, x + 3.5, y))
    draw.append("fill #2060d0")
    for name in uppers:
        x, y = point(nodes[name])
        size = 4 + 3 * (len(upper_depths) - upper_depths.index(depth[name]))
        draw.append("rectangle %.1f,%.1f %.1f,%.1f" % (x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    draw.append("fill #d02020")
    for name in port_buffers:
        x, y = point(nodes[name])
        draw.append("polygon %.1f,%.1f %.1f,%.1f %.1f,%.1f" % (x - 6, y - 7, x + 8, y, x - 6, y + 7))
    x, y = point(port)
    draw += ["stroke none", "fill #d02020", "font DejaVu-Sans-Bold", "font-size 13",
             "text %.1f,%.1f '%s'" % (x + 2, y - 12, port["name"])]

    # Legend
    counts = {
        "port buffer": "port",
        "root buffer": "root",
        "upper levels (%d)" % (len(uppers) - 1): "upper",
        "bottom buffers (%d)" % len(bottoms): "bottom",
        "leaf drivers (%d)" % len(leaves): "leaf",
        "leaf driver to flop or SRAM": "sink",
        "SRAM": "sram",
    }
    left = width - LEGEND_WIDTH + 10
    top = MARGIN + 10
    draw += ["stroke none", "fill #202020", "font DejaVu-Sans-Bold", "font-size 15",
             "text %d,%d 'Clock tree of clk'" % (left, top + 12), "font DejaVu-Sans", "font-size 13"]
    for index, (label, symbol) in enumerate(counts.items()):
        x = left + 8
        y = top + 42 + 24 * index
        if symbol == "leaf":
            draw += ["stroke none", "fill #202020", "circle %d,%d %.1f,%d" % (x, y, x + 1.6, y)]
        elif symbol == "bottom":
            draw += ["stroke #202020", "stroke-width 1", "fill #ffb000", "circle %d,%d %.1f,%d" % (x, y, x + 3.5, y)]
        elif symbol == "root":
            size = 4 + 3 * len(upper_depths)
            draw += ["stroke #202020", "stroke-width 1", "fill #2060d0",
                     "rectangle %.1f,%.1f %.1f,%.1f" % (x - size / 2, y - size / 2, x + size / 2, y + size / 2)]
        elif symbol == "upper":
            draw += ["stroke #202020", "stroke-width 1", "fill #2060d0", "rectangle %d,%d %d,%d" % (x - 4, y - 4, x + 4, y + 4)]
        elif symbol == "port":
            draw += ["stroke #202020", "stroke-width 1", "fill #d02020",
                     "polygon %d,%d %d,%d %d,%d" % (x - 6, y - 7, x + 8, y, x - 6, y + 7)]
        elif symbol == "sink":
            draw += ["stroke %s" % CLUSTER_COLOURS[0], "stroke-width 1", "line %d,%d %d,%d" % (x - 8, y + 4, x + 8, y - 4)]
        else:
            draw += ["stroke #b0b0b0", "stroke-width 1", "fill #ececec", "rectangle %d,%d %d,%d" % (x - 7, y - 6, x + 7, y + 6)]
        draw += ["stroke none", "fill #202020", "text %d,%d '%s'" % (x + 18, y + 5, label)]
    draw.append("text %d,%d '%d flops, %d SRAMs'" % (left, top + 42 + 24 * len(counts) + 10,
                                                  sum(row["kind"] == "flop" for row in nodes.values()),
                                                  sum(row["kind"] == "sram" for row in nodes.values())))

    mvg = os.path.join(tempfile.mkdtemp(), "clock.mvg")
    with open(mvg, "w") as handle:
        handle.write("\n".join(draw) + "\n")
    subprocess.run(["convert", "mvg:" + mvg, "-depth", "8", "PNG24:" + png_path], check=True)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
