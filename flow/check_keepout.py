#!/usr/bin/env python3
"""Keep-out check of the final GDS and the abstract."""
import argparse
import re
import sys

SIZE_UM = 150.0

# The top cell's outline layer covers the whole die
OUTLINE_LAYERS = {(189, 4)}

# The kit's cells draw NWell and the implants past their outline, so the
# cells that end at the keep-out's edge reach into it by up to 0.24 um on
# these layers. Anything deeper, or on any other layer, fails.
OVERHANG_LAYERS = {(31, 0): "NWell", (14, 0): "pSD", (7, 0): "nSD"}
OVERHANG_UM = 0.3


# keep-out at a third of the die's width and half its height
def keepout(width, height):
    x, y = width / 3.0, height / 2.0
    half = SIZE_UM / 2.0
    return (round(x - half, 3), round(y - half, 3), round(x + half, 3), round(y + half, 3))


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


# every shape of the merged GDS, hierarchy flattened, on every layer
def check_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    area = keepout(die.width(), die.height())
    box = db.DBox(*area).to_itype(layout.dbu)
    inner = box.enlarged(-round(OVERHANG_UM / layout.dbu), -round(OVERHANG_UM / layout.dbu))
    print("GDS %s: die %.2f x %.2f um, keep-out (%.2f, %.2f) to (%.2f, %.2f)" % ((path, die.width(), die.height()) + area))
    misses = []
    tolerated = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        shapes = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
        texts = [text for text in db.Texts(top.begin_shapes_rec_overlapping(index, box)).each()
                 if box.enlarged(-1, -1).contains(text.position())]
        if texts:
            misses.append("%d text(s) on %s in the keep-out, first '%s'" % (len(texts), info, texts[0].string))
        if shapes.is_empty():
            continue
        if key in OUTLINE_LAYERS:
            continue
        if key in OVERHANG_LAYERS:
            deep = shapes & db.Region(inner)
            if deep.is_empty():
                tolerated += shapes.count()
                continue
            shapes = deep
        first = shapes.bbox()
        misses.append("%d shape(s) on %s in the keep-out, within (%.3f, %.3f) to (%.3f, %.3f)" % (
            shapes.count(), info, first.left * layout.dbu, first.bottom * layout.dbu,
            first.right * layout.dbu, first.top * layout.dbu))
    print("GDS: %d well and implant shapes of the edge cells within %.1f um of the edge" % (tolerated, OVERHANG_UM))
    return misses


# every pin and obstruction rectangle of the abstract
def check_lef(path):
    misses = []
    width = height = None
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                section, pin = "pin", words[1]
            elif words[0] == "OBS":
                section, pin = "obstruction", None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and section:
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", " ".join(words[1:]))]
                xs, ys = numbers[0::2], numbers[1::2]
                if width is None:
                    sys.exit("check_keepout: no SIZE before the shapes of %s" % path)
                area = keepout(width, height)
                if overlaps((min(xs), min(ys), max(xs), max(ys)), area):
                    owner = "pin %s" % pin if pin else "obstruction"
                    misses.append("%s on %s (%.3f, %.3f) to (%.3f, %.3f) lies in the keep-out" % (
                        owner, layer, min(xs), min(ys), max(xs), max(ys)))
    if width is None:
        sys.exit("check_keepout: %s has no SIZE" % path)
    print("Abstract %s: %.2f x %.2f um, keep-out (%.2f, %.2f) to (%.2f, %.2f)" % ((path, width, height) + keepout(width, height)))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    args = parser.parse_args()
    if not args.gds and not args.lef:
        sys.exit("check_keepout: give --gds, --lef or both")
    misses = []
    if args.gds:
        misses += check_gds(args.gds)
    if args.lef:
        misses += check_lef(args.lef)
    for miss in misses:
        print("FAIL: " + miss)
    if misses:
        print("Keep-out check: %d misses" % len(misses))
        sys.exit(1)
    print("Keep-out check: all passed")


if __name__ == "__main__":
    main()
