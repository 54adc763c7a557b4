#!/usr/bin/env python3
"""Held nets whose wires of 1.0 touch a new cell of the ECO.

The held route keeps every wire of 1.0 that is not in its route set as
special wiring, and the router checks its new wires against those, but it
checks no fixed shape against another: a held wire of 1.0 that crosses a
shape of a cell placed by the ECO (a pin or an obstruction, where 1.0 had
fill) is left as it is, and sign-off's LVS reads it as a short (run r22.2:
43 shorts). The held route releases such nets before it routes.

Inputs, written by flow/eco_route_held_stage.tcl:
  --shapes   the held nets' shapes, "NAME<tab>shape;shape;..." with a
             shape "LAYER X1 Y1 X2 Y2" or "via NAME X Y" (held_route.tcl)
  --geometry lines "via NAME LAYER X1 Y1 X2 Y2" (a via's boxes about its
             origin), "spacing LAYER S" (the layer's minimum spacing), and
             "cell INST KIND NET LAYER X1 Y1 X2 Y2" (a new cell's pin or
             obstruction box in the design's coordinates; NET is "-" for an
             obstruction)
Output (--out): "NAME<tab>REASON" for each held net with a shape on a
layer of a new cell's box that overlaps the box grown by the layer's
spacing, and that is not the box's own net.
"""
import argparse
import sys
from collections import defaultdict

BUCKET = 2000  # database units a grid bucket


def read_geometry(path):
    vias = defaultdict(list)
    spacing = {}
    boxes = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == 'via':
                    name, layer = fields[1], fields[2]
                    vias[name].append((layer, *map(int, fields[3:7])))
                elif fields[0] == 'spacing':
                    spacing[fields[1]] = int(fields[2])
                elif fields[0] == 'cell':
                    inst, kind, net, layer = fields[1:5]
                    boxes[layer].append((inst, kind, net, *map(int, fields[5:9])))
                else:
                    raise ValueError('unknown record')
            except (ValueError, IndexError) as error:
                sys.exit('%s:%d: cannot read %r (%s)' % (path, number, line.strip(), error))
    for layer in boxes:
        if layer not in spacing:
            sys.exit('%s: no spacing for layer %s, which a new cell uses' % (path, layer))
    if not boxes:
        sys.exit('%s: no new cell box' % path)
    return vias, spacing, boxes


def index_boxes(boxes, spacing):
    grid = {}
    for layer, items in boxes.items():
        cells = defaultdict(list)
        grow = spacing[layer]
        for inst, kind, net, x1, y1, x2, y2 in items:
            grown = (x1 - grow, y1 - grow, x2 + grow, y2 + grow)
            for bx in range(grown[0] // BUCKET, grown[2] // BUCKET + 1):
                for by in range(grown[1] // BUCKET, grown[3] // BUCKET + 1):
                    cells[(bx, by)].append((grown, inst, kind, net))
        grid[layer] = cells
    return grid


def hits(grid, layer, box):
    cells = grid.get(layer)
    if not cells:
        return
    x1, y1, x2, y2 = box
    seen = set()
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            for item in cells.get((bx, by), ()):
                grown = item[0]
                key = id(item)
                if key in seen:
                    continue
                seen.add(key)
                # overlap with a positive area: a box that only abuts the
                # grown box stands at exactly the spacing
                if x1 < grown[2] and x2 > grown[0] and y1 < grown[3] and y2 > grown[1]:
                    yield item


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--shapes', required=True)
    parser.add_argument('--geometry', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    vias, spacing, boxes = read_geometry(args.geometry)
    grid = index_boxes(boxes, spacing)
    found = {}
    nets = 0
    with open(args.shapes) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line:
                continue
            if '\t' not in line:
                sys.exit('%s:%d: no tab' % (args.shapes, number))
            name, text = line.split('\t', 1)
            nets += 1
            for shape in filter(None, text.split(';')):
                fields = shape.split()
                if fields[0] == 'via':
                    if fields[1] not in vias:
                        sys.exit('%s:%d: via %s has no definition' % (args.shapes, number, fields[1]))
                    x, y = int(fields[2]), int(fields[3])
                    parts = [(layer, (x + a, y + b, x + c, y + d))
                             for layer, a, b, c, d in vias[fields[1]]]
                else:
                    if len(fields) != 5:
                        sys.exit('%s:%d: cannot read shape %r' % (args.shapes, number, shape))
                    parts = [(fields[0], tuple(map(int, fields[1:5])))]
                for layer, box in parts:
                    for grown, inst, kind, net in hits(grid, layer, box):
                        if net == name or name in found:
                            continue
                        found[name] = '%s shape %s of its wire lies within %d of %s %s of new cell %s' % (
                            layer, ' '.join(map(str, box)), spacing[layer], kind,
                            '' if net == '-' else '(net %s)' % net, inst)
                if name in found:
                    break
    if nets == 0:
        sys.exit('%s: no held net' % args.shapes)
    with open(args.out, 'w') as out:
        for name in sorted(found):
            out.write('%s\t%s\n' % (name, found[name].replace('  ', ' ')))
    print('held nets read: %d; touching a new cell: %d' % (nets, len(found)))


if __name__ == '__main__':
    main()
