#!/usr/bin/env python3
"""Held nets whose wires stand corner to corner too close to a routed wire.

The router of the held route checks its new wires against the held ones
for spacing along and across tracks, but not corner to corner: run r22.2
left 20 corner-to-corner violations of M2 and M3 (20 nm, the layers'
CORNERSPACING in the technology LEF; M2.S.6 and M3.S.6 of the sign-off
deck), each between a routed wire's end and a held one's. The scratch
session runs this after the router and releases the held nets named.

A pair counts when a routed rectangle and a held one on a listed layer
overlap on neither axis (they may meet on one), the distance between their facing
corners is under the layer's spacing, and each of those corners is a
corner of its net's outline (no other rectangle of the same net continues
either edge past it).

Inputs: --held and --routed, lines "NAME<tab>shape;shape;..." with a
shape "LAYER X1 Y1 X2 Y2" or "via NAME X Y" (flow/held_route.tcl);
--vias, lines "via NAME LAYER X1 Y1 X2 Y2" (other lines are skipped);
--layer LAYER SPACING, once for each layer. Output (--out): one line
"NAME<tab>REASON" for each held net named.
"""
import argparse
import sys
from collections import defaultdict

BUCKET = 1000


def read_vias(path):
    vias = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == 'via':
                if len(fields) != 7:
                    sys.exit('%s:%d: cannot read %r' % (path, number, line.strip()))
                vias[fields[1]].append((fields[2], *map(int, fields[3:7])))
    if not vias:
        sys.exit('%s: no via record' % path)
    return vias


def read_rects(path, vias, layers):
    """{net: {layer: [rect]}} for the listed layers"""
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line:
                continue
            if '\t' not in line:
                sys.exit('%s:%d: no tab' % (path, number))
            name, text = line.split('\t', 1)
            rects = defaultdict(list)
            for shape in filter(None, text.split(';')):
                fields = shape.split()
                if fields[0] == 'via':
                    if fields[1] not in vias or len(fields) != 4:
                        sys.exit('%s:%d: cannot read shape %r' % (path, number, shape))
                    x, y = int(fields[2]), int(fields[3])
                    for layer, a, b, c, d in vias[fields[1]]:
                        if layer in layers:
                            rects[layer].append((x + a, y + b, x + c, y + d))
                else:
                    if len(fields) != 5:
                        sys.exit('%s:%d: cannot read shape %r' % (path, number, shape))
                    if fields[0] in layers:
                        rects[fields[0]].append(tuple(map(int, fields[1:5])))
            nets[name] = rects
    if not nets:
        sys.exit('%s: no net' % path)
    return nets


def covered(point, rects, skip):
    x, y = point
    for rect in rects:
        if rect is not skip and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
            return True
    return False


def convex(rect, corner, toward, rects):
    """the corner of rect that faces toward (signs sx, sy) is a corner of the
    net's outline: no other rectangle of the net continues either edge"""
    cx, cy = corner
    sx, sy = toward
    return not (covered((cx + sx, cy - sy), rects, rect) or covered((cx - sx, cy + sy), rects, rect))


def pairs(held, routed, layers):
    grid = defaultdict(list)
    for name, by_layer in held.items():
        for layer, rects in by_layer.items():
            for rect in rects:
                for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                    for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                        grid[(layer, bx, by)].append((name, rect))
    for rname, by_layer in sorted(routed.items()):
        for layer, rects in by_layer.items():
            spacing = layers[layer]
            for r in rects:
                seen = set()
                for bx in range((r[0] - spacing) // BUCKET, (r[2] + spacing) // BUCKET + 1):
                    for by in range((r[1] - spacing) // BUCKET, (r[3] + spacing) // BUCKET + 1):
                        for hname, h in grid.get((layer, bx, by), ()):
                            if (hname, h) in seen:
                                continue
                            seen.add((hname, h))
                            dx = max(h[0] - r[2], r[0] - h[2])
                            dy = max(h[1] - r[3], r[1] - h[3])
                            # a pair that overlaps on an axis runs side by
                            # side, which the router checks; corners that only
                            # meet on an axis (dx or dy 0) count
                            if dx < 0 or dy < 0 or dx * dx + dy * dy >= spacing * spacing:
                                continue
                            sx = 1 if h[0] >= r[2] else -1
                            sy = 1 if h[1] >= r[3] else -1
                            rc = (r[2] if sx > 0 else r[0], r[3] if sy > 0 else r[1])
                            hc = (h[0] if sx > 0 else h[2], h[1] if sy > 0 else h[3])
                            if not convex(r, rc, (sx, sy), rects):
                                continue
                            if not convex(h, hc, (-sx, -sy), held[hname][layer]):
                                continue
                            yield hname, rname, layer, rc, hc, (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--held', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--vias', required=True)
    parser.add_argument('--layer', nargs=2, action='append', metavar=('LAYER', 'SPACING'), required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    layers = {layer: int(spacing) for layer, spacing in args.layer}
    vias = read_vias(args.vias)
    held = read_rects(args.held, vias, layers)
    routed = read_rects(args.routed, vias, layers)
    found = {}
    count = 0
    for hname, rname, layer, rc, hc, distance in pairs(held, routed, layers):
        count += 1
        found.setdefault(hname, '%s corner (%d %d) of its wire lies %.1f from the corner (%d %d) of routed net %s, under %d' % (
            layer, hc[0], hc[1], distance, rc[0], rc[1], rname, layers[layer]))
    with open(args.out, 'w') as out:
        for name in sorted(found):
            out.write('%s\t%s\n' % (name, found[name]))
    print('corner pairs under spacing: %d, held nets: %d' % (count, len(found)))


if __name__ == '__main__':
    main()
