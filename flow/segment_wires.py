# Each net's wire rewritten as one path per segment and via, as detailed_route writes it

import sys

import odb

Decoder = odb.dbWireDecoder


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), box))
            else:
                shapes.append(("wire", shape.getTechLayer().getName(), box))
    return sorted(shapes)


def other_layer(via, layer):
    bottom = via.getBottomLayer()
    return via.getTopLayer() if bottom.getName() == layer.getName() else bottom


def decode(wire):
    steps = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return steps
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT):
            steps.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif opcode == Decoder.RULE:
            steps.append(("rule", decoder.getRule()))
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            steps.append(("point", x, y, None))
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            steps.append(("point", x, y, extension))
        elif opcode == Decoder.TECH_VIA:
            steps.append(("via", decoder.getTechVia(), True))
        elif opcode == Decoder.VIA:
            steps.append(("via", decoder.getVia(), False))
        elif opcode == Decoder.RECT:
            steps.append(("rect", *decoder.getRect()))
        elif opcode in (Decoder.ITERM, Decoder.BTERM):
            continue
        else:
            raise RuntimeError(f"opcode {opcode} is not handled")


def start_path(encoder, layer, wire_type, rule):
    if rule is None:
        encoder.newPath(layer, wire_type)
    else:
        encoder.newPath(layer, wire_type, rule)


def add_point(encoder, point):
    x, y, extension = point
    if extension is None:
        encoder.addPoint(x, y)
    else:
        encoder.addPoint(x, y, extension)


def encode(wire, steps):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    layer = wire_type = rule = point = None
    for step in steps:
        kind = step[0]
        if kind == "path":
            _, layer, wire_type = step
            rule = point = None
        elif kind == "rule":
            rule = step[1]
        elif kind == "point":
            if point is not None and point[:2] != step[1:3]:
                start_path(encoder, layer, wire_type, rule)
                add_point(encoder, point)
                add_point(encoder, step[1:])
            point = step[1:]
        elif kind == "via":
            _, via, tech = step
            start_path(encoder, layer, wire_type, rule)
            add_point(encoder, (point[0], point[1], None))
            if tech:
                encoder.addTechVia(via)
            else:
                encoder.addVia(via)
            layer = other_layer(via, layer)
            point = (point[0], point[1], None)
        elif kind == "rect":
            start_path(encoder, layer, wire_type, rule)
            add_point(encoder, (point[0], point[1], None))
            encoder.addRect(*step[1:])
    encoder.end()


def main(source, target):
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()

    # Every net, checked against its old shapes
    rewritten = 0
    mismatched = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        before = wire_shapes(wire)
        encode(wire, decode(wire))
        # Extraction orders only the wires not marked as ordered, and an
        # ordered mark left on a split wire breaks its RC network.
        net.setWireOrdered(False)
        if wire_shapes(wire) != before:
            mismatched.append(net.getName())
        rewritten += 1

    print(f"Rewrote the wires of {rewritten} nets, {len(mismatched)} with changed shapes")
    if mismatched:
        for name in mismatched[:20]:
            print(f"  shapes changed on {name}")
        sys.exit(1)
    odb.write_db(database, target)


main(sys.argv[1], sys.argv[2])
