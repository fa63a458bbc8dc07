import sys

import odb

# Sign-off's DRC at the top draws the SRAMs inside the partition's GDS as nothing, so the M4 of the
# partition grid's vias onto their supply pins stands alone and breaks M4.W.3 there. Each M4.W.3 marker
# must lie on an M4 supply pin of an SRAM of a placed partition; one anywhere else is the design's own.
RULE = "M4.W.3"
SLACK_UM = 0.001


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"check_sram_markers: FAIL, cannot read {path}")
    return database.getChip().getBlock()


# Partition coordinates to the top's, for the orientations that the floorplan uses
def place(rect, orient, offset):
    x0, y0, x1, y1 = rect
    ox, oy = offset
    if orient == "R0":
        return (x0 + ox, y0 + oy, x1 + ox, y1 + oy)
    if orient == "MY":
        return (ox - x1, y0 + oy, ox - x0, y1 + oy)
    if orient == "MX":
        return (x0 + ox, oy - y1, x1 + ox, oy - y0)
    if orient == "R180":
        return (ox - x1, oy - y1, ox - x0, oy - y0)
    sys.exit(f"check_sram_markers: FAIL, partition orientation {orient} is not handled")


def sram_pins(part):
    pins = []
    for inst in part.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                pins += [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                         for layer, rect in iterm.getGeometries() if layer.getName() == "M4"]
    return pins


def read_markers(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"check_sram_markers: FAIL, cannot read the DRC markers: {error}")
    markers = []
    others = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            box = tuple(float(value) for value in fields[1:])
        except ValueError:
            box = ()
        if len(fields) != 5 or len(box) != 4:
            sys.exit(f"check_sram_markers: FAIL, line {number} of {path} is not 'RULE x0 y0 x1 y1': {line!r}")
        if fields[0] == RULE:
            markers.append(box)
        else:
            others += 1
    return markers, others


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_sram_markers.py TOP_ODB PARTITION_ODB VIOLATIONS_TXT")
    top = read_block(sys.argv[1])
    part = read_block(sys.argv[2])
    markers, others = read_markers(sys.argv[3])
    dbu = top.getDbUnitsPerMicron()
    if part.getDbUnitsPerMicron() != dbu:
        sys.exit("check_sram_markers: FAIL, the two databases have different units")

    pins = sram_pins(part)
    if not pins:
        sys.exit("check_sram_markers: FAIL, no M4 supply pin of an SRAM found in the partition")
    placed = []
    for inst in top.getInsts():
        if inst.getMaster().getName() != part.getName() or not inst.isPlaced():
            continue
        transform = inst.getTransform()
        placed += [tuple(value / dbu for value in place(pin, transform.getOrient(), transform.getOffset()))
                   for pin in pins]
    if not placed:
        sys.exit(f"check_sram_markers: FAIL, no placed instance of {part.getName()} in the top")

    die = top.getDieArea()
    die = (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)
    elsewhere = []
    for box in markers:
        x0, y0, x1, y1 = min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])
        if not (die[0] <= x0 and die[1] <= y0 and x1 <= die[2] and y1 <= die[3]):
            sys.exit(f"check_sram_markers: FAIL, marker ({x0}, {y0}, {x1}, {y1}) lies outside the die")
        if not any(pin[0] - SLACK_UM <= x0 and pin[1] - SLACK_UM <= y0 and x1 <= pin[2] + SLACK_UM
                   and y1 <= pin[3] + SLACK_UM for pin in placed):
            elsewhere.append((x0, y0, x1, y1))

    for box in elsewhere[:10]:
        print(f"FAIL {RULE} marker at ({box[0]:.3f}, {box[1]:.3f}, {box[2]:.3f}, {box[3]:.3f}) is on no SRAM supply pin")
    pins_read = f"{len(placed)} SRAM supply pins in the top, {others} markers of other rules not read"
    if elsewhere:
        sys.exit(f"check_sram_markers: FAIL, {len(elsewhere)} of {len(markers)} {RULE} markers lie on no SRAM supply pin "
                 f"({pins_read})")
    print(f"check_sram_markers: PASS, all {len(markers)} {RULE} markers lie on SRAM supply pins ({pins_read})")


main()
