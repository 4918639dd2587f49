# ------------------------------------------------------------------------------
# wire_changes.py : base nets whose routed wires differ
# ------------------------------------------------------------------------------
"""Usage, under openroad -python:
    wire_changes.py digest DATABASE.odb OUTPUT.tsv
    wire_changes.py compare BASE.tsv RESULT.tsv PATCH_NETS.txt
"""

import hashlib
import sys


# ==============================================================================
# Digest
# ==============================================================================
def digest(database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    with open(output, "w") as table:
        for net in block.getNets():
            pins = []
            for iterm in net.getITerms():
                inst = iterm.getInst()
                x, y = inst.getLocation()
                pins.append("%s/%s@%s,%d,%d,%s" % (inst.getName(), iterm.getMTerm().getName(),
                                                  inst.getMaster().getName(), x, y, inst.getOrient()))
            pins += ["port:" + bterm.getName() for bterm in net.getBTerms()]
            shapes = []
            wire = net.getWire()
            if wire is not None:
                paths = odb.dbWirePathItr()
                path = odb.dbWirePath()
                path_shape = odb.dbWirePathShape()
                paths.begin(wire)
                while paths.getNextPath(path):
                    while paths.getNextShape(path_shape):
                        shape = path_shape.shape
                        box = shape.getBox()
                        if shape.isVia():
                            label = "V " + (shape.getTechVia() or shape.getVia()).getName()
                        else:
                            label = "S " + shape.getTechLayer().getName()
                        shapes.append("%s %d %d %d %d" % (label, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            length = wire.getLength() if wire is not None else 0
            table.write("%s\t%s\t%d\t%s\t%s\t%d\t%d\n" % (
                net.getName(), net.getSigType(), int(net.isSpecial()),
                hashlib.md5("\n".join(sorted(pins)).encode()).hexdigest(),
                hashlib.md5("\n".join(sorted(shapes)).encode()).hexdigest() if shapes else "-",
                len(shapes), length))


# ==============================================================================
# Compare
# ==============================================================================
def load(path):
    nets = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit("wire_changes: %s line %d is not understood" % (path, number))
            name, kind, special, pins, shapes, count, length = fields
            nets[name] = dict(kind=kind, special=special == "1", pins=pins, shapes=shapes,
                              count=int(count), length=int(length))
    if not nets:
        sys.exit("wire_changes: %s holds no nets" % path)
    return nets


def compare(base_path, result_path, patch_path):
    base = load(base_path)
    result = load(result_path)
    with open(patch_path) as names:
        patch = {line.strip() for line in names if line.strip()}
    missing_patch = patch - result.keys()
    if missing_patch:
        sys.exit("wire_changes: %d patch nets are not in %s" % (len(missing_patch), result_path))

    compared = changed = clock = pins_changed = removed = 0
    for name, old in base.items():
        if name in patch or old["special"] or old["kind"] in ("POWER", "GROUND"):
            continue
        new = result.get(name)
        if new is None:
            removed += 1
            continue
        compared += 1
        if new["shapes"] != old["shapes"] or new["special"]:
            changed += 1
            clock += old["kind"] == "CLOCK"
            pins_changed += new["pins"] != old["pins"]

    unrouted = sum(1 for name in patch if result[name]["count"] == 0)
    length = sum(result[name]["length"] for name in patch) / 1000.0
    print("base nets compared      %d (%d removed by the patch)" % (compared, removed))
    print("base nets with new wires %d (clock %d, pins changed %d)" % (changed, clock, pins_changed))
    print("patch nets              %d (unrouted %d, wire %.1f um)" % (len(patch), unrouted, length))


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "digest":
        digest(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    else:
        sys.exit(__doc__)
