"""TopMetal2 spacing between wide lines with a long parallel run (the kit's TM2.bR), measured with KLayout."""

import pathlib
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACING_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
# Pairs up to this far apart are measured, so the closest one is reported even when it passes
SEARCH_UM = 25.0


def read(path, lefs, layer_map):
    layout = db.Layout()
    if path.suffix == ".def":
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = [str(lef) for lef in lefs]
        options.lefdef_config.map_file = str(layer_map)
        options.lefdef_config.read_lef_with_def = False
        layout.read(str(path), options)
    else:
        layout.read(str(path))
    return layout


def inside_wide(edge, wide, step):
    """Whether the line on the inner side of an edge is wide where the edge runs."""
    middle = edge.p1 + (edge.p2 - edge.p1) * 0.5
    length = edge.length()
    normal_x = (edge.p2.y - edge.p1.y) / length
    normal_y = -(edge.p2.x - edge.p1.x) / length
    x = int(round(middle.x + normal_x * step))
    y = int(round(middle.y + normal_y * step))
    probe = db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))
    return not wide.interacting(probe).is_empty()


def main():
    path = pathlib.Path(sys.argv[1])
    layer_map = pathlib.Path(sys.argv[2])
    lefs = [pathlib.Path(name).resolve() for name in sys.argv[3:]]
    if not path.is_file() or path.stat().st_size == 0:
        print(f"ERROR missing layout {path}")
        return 2

    layout = read(path, lefs, layer_map)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"ERROR {path} has {len(tops)} top cells")
        return 2
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        print(f"ERROR {path} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
        return 2
    metal = db.Region(tops[0].begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"ERROR {path} has no TopMetal2 shapes")
        return 2

    unit = layout.dbu
    half = int(round(WIDE_UM / 2 / unit)) + 1
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(int(round(SEARCH_UM / unit)), False, db.Metrics.Projection, None,
                              int(round(RUN_UM / unit)) + 1, None)

    closest = None
    closest_any = None
    misses = []
    step = max(2, int(round(0.01 / unit)))
    for pair in pairs.each():
        if closest_any is None or pair.distance() * unit < closest_any:
            closest_any = pair.distance() * unit
        if not (inside_wide(pair.first, wide, step) or inside_wide(pair.second, wide, step)):
            continue
        distance = pair.distance() * unit
        if closest is None or distance < closest[0]:
            closest = (distance, pair)
        if distance < SPACING_UM:
            misses.append((distance, pair))

    bounds = metal.bbox()
    print(f"TM2 layout {path}")
    print(f"TM2 lines {metal.count()} merged shapes, {wide.count()} wider than {WIDE_UM} um, "
          f"over {bounds.width() * unit:.1f} x {bounds.height() * unit:.1f} um")
    if closest_any is not None:
        print(f"TM2 closest pair of any width running over {RUN_UM} um side by side: {closest_any:.3f} um")
    if closest is None:
        print(f"TM2 closest none: no wide line runs beside another over {RUN_UM} um within {SEARCH_UM} um")
    else:
        box = closest[1].bbox()
        print(f"TM2 closest {closest[0]:.3f} um at ({box.left * unit:.2f}, {box.bottom * unit:.2f})")
    for distance, pair in sorted(misses, key=lambda item: item[0])[:20]:
        box = pair.bbox()
        print(f"TM2 violation {distance:.3f} um at ({box.left * unit:.2f}, {box.bottom * unit:.2f}) "
              f"to ({box.right * unit:.2f}, {box.top * unit:.2f})")
    print(f"TM2 violations {len(misses)}")
    print("DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
