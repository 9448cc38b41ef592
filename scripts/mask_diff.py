# ============================================================================
# mask_diff.py  Layers that differ between two GDS files
# ============================================================================

import re
import sys

import klayout.db as kdb


def layer_names(lyp):
    names = {}
    text = open(lyp).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split()[3:])
    return names


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mask_diff.py BEFORE.gds AFTER.gds LAYERS.lyp")
    before, after = kdb.Layout(), kdb.Layout()
    before.read(sys.argv[1])
    after.read(sys.argv[2])
    names = layer_names(sys.argv[3])

    # Deep regions keep the cell hierarchy, so unchanged cells cost nothing.
    store = kdb.DeepShapeStore()
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    changed = []
    print(f"{'layer':>9}  {'name':<16} {'before':>10} {'after':>10} {'xor um2':>10}")
    for layer, datatype in keys:
        regions = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            top = layout.top_cell()
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        count = [region.count() for region in regions]
        name = names.get((layer, datatype), "")
        print(f"{layer:>5}/{datatype:<3}  {name:<16} {count[0]:>10} {count[1]:>10} {area:>10.4f}")
        if not difference.is_empty():
            changed.append(f"{layer}/{datatype} {name}".strip())
    print("changed: " + (", ".join(changed) if changed else "none"))


if __name__ == "__main__":
    main()
