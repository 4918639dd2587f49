# ------------------------------------------------------------------------------
# topmetal2.py : TopMetal2 shapes and TM2.bR spacing in a GDS
# ------------------------------------------------------------------------------

import argparse
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"topmetal2: {message}")
    sys.exit(2)


def layer_number(properties, name):
    for entry in properties.iter("properties"):
        if entry.findtext("name") == name:
            source = entry.findtext("source", "")
            layer, _, datatype = source.partition("@")[0].partition("/")
            if layer.isdigit() and datatype.isdigit():
                return int(layer), int(datatype)
            fail(f"the kit's layer {name} has the source '{source}'")
    fail(f"the kit's layer properties have no {name}")


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, when the GDS has several")
arguments = parser.parse_args()

# Kit layers and rule values
tech = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
layers_file = os.path.join(tech, "sg13g2.lyp")
rules_file = os.path.join(tech, "drc", "rule_decks", "sg13g2_tech_default.json")
for path in (layers_file, rules_file):
    if not os.path.isfile(path):
        fail(f"no kit file {path}")

properties = ElementTree.parse(layers_file).getroot()
topmetal2 = layer_number(properties, "TopMetal2.drawing")
inductor = layer_number(properties, "IND.drawing")

with open(rules_file) as handle:
    rules = json.load(handle).get("drc_rules", {})
try:
    space = float(rules["TM2_bR"])
    wide = float(rules["TM2_bR_w"])
    run = float(rules["TM2_bR_cr"])
except (KeyError, TypeError, ValueError):
    fail(f"{rules_file} has no TM2_bR, TM2_bR_w and TM2_bR_cr values")

print(f"topmetal2: TopMetal2 is {topmetal2[0]}/{topmetal2[1]}, TM2.bR {space:g} um "
      f"between lines where one is wider than {wide:g} um over a run of more than {run:g} um")

# Layout
if not os.path.isfile(arguments.gds):
    fail(f"no GDS {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"{arguments.gds} cannot be read: {error}")

if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top}")
else:
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        names = ", ".join(layout.cell(index).name for index in tops)
        fail(f"{arguments.gds} has {len(tops)} top cells ({names}); name one with --top")
    top = layout.cell(tops[0])
print(f"topmetal2: {arguments.gds}, top cell {top.name}")

failed = 0

# ==============================================================================
# Shapes on any TopMetal2 datatype
# ==============================================================================
# Shapes inside every instance are counted, fill, pins and labels included,
# because the chip's grid owns the whole layer above the block.
total = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != topmetal2[0]:
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    print(f"     {info.layer}/{info.datatype}: {count} shapes")
    total += count

if total:
    failed += 1
    print(f"FAIL TopMetal2 shapes: {total}")
else:
    print("PASS TopMetal2 shapes: 0")

# ==============================================================================
# TM2.bR
# ==============================================================================
# Pairs closer than the rule are found on the merged layer, and a pair counts
# where a wide part of one line runs beside the other for more than the rule's
# length. The kit's own TM2.bR expression, a separation between the layer and
# its wide parts, marks nothing on two wide lines 3 um apart, so it is not
# reused here.
def region(layer):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def side_by_side(edge, other):
    length = edge.length()
    along = [((point.x - edge.p1.x) * edge.dx() + (point.y - edge.p1.y) * edge.dy()) / length
             for point in (other.p1, other.p2)]
    return min(length, max(along)) - max(0.0, min(along))


dbu = layout.dbu
lines = region(topmetal2).merged()
half = round(wide / 2 / dbu)

# Wide parts as the deck finds them, inductor areas left out, grown by one
# database unit so that their own edges count as inside
wide_parts = (lines - region(inductor)).sized(-half).sized(half).sized(1)

markers = []
for pair in lines.space_check(round(space / dbu), False, db.Metrics.Projection).each():
    longest = 0.0
    for edge, other in ((pair.first, pair.second), (pair.second, pair.first)):
        for part in db.Edges([edge]).inside_part(wide_parts).each():
            longest = max(longest, side_by_side(part, other))
    if longest * dbu > run:
        markers.append((pair, longest * dbu))

if markers:
    failed += 1
    print(f"FAIL TM2.bR: {len(markers)} markers")
    for pair, length in markers[:10]:
        box = pair.bbox()
        print(f"     {pair.distance() * dbu:.3f} um apart over {length:.3f} um at "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
else:
    print(f"PASS TM2.bR: 0 markers on {lines.count()} TopMetal2 polygons")

sys.exit(1 if failed else 0)
