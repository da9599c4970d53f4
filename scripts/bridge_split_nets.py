"""Bridge collinear wire segments of the named nets: bridge_split_nets.py IN.odb OUT.odb NET...

OpenRCX loses the join where two collinear paths of a net meet end to end at a via, and then extracts
the net in two parts. A path over both segments, on the same layer and width, adds no metal and gives
the extractor the join.
"""
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
D = odb.dbWireDecoder

for name in sys.argv[3:]:
    net = block.findNet(name)
    segments = []
    decoder = D()
    decoder.begin(net.getWire())
    layer = None
    last = None

    # segments as routed
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            layer, last = decoder.getLayer(), None
        elif op == D.POINT:
            point = tuple(decoder.getPoint())
            if last is not None and point != last:
                segments.append((layer.getName(), last, point))
            last = point
        elif op == D.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()

    # pairs that meet end to end on one line
    bridges = []
    for i, (layer_a, a0, a1) in enumerate(segments):
        for layer_b, b0, b1 in segments[i + 1:]:
            if layer_a != layer_b:
                continue
            for end in (a0, a1):
                if end in (b0, b1):
                    far_a = a1 if end == a0 else a0
                    far_b = b1 if end == b0 else b0
                    if (far_a[0] == end[0] == far_b[0] or far_a[1] == end[1] == far_b[1]) and far_a != far_b:
                        bridges.append((layer_a, far_a, far_b))

    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    for layer, a, b in bridges:
        encoder.newPath(tech.findLayer(layer), "ROUTED")
        encoder.addPoint(*a)
        encoder.addPoint(*b)
    encoder.end()
    print(f"{name}: {len(segments)} segments, {len(bridges)} bridges {bridges}")

odb.write_db(database, sys.argv[2])
