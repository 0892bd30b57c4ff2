#!/usr/bin/env python3
# ============================================================================
# layout_targets.py  Floorplan and cell mix targets on the final layout
# ============================================================================

import argparse
import sys
from collections import Counter

import layout
import rows

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

UTILIZATION = {"shp_bank": 62.0, "shp_selector": 68.0}
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX = 12.0
KEEPOUT_SIZE = (30.0, 30.0)
KEEPOUT_OFFSET = (0.0, 35.0)
KEEPOUT_LAYERS = ["M%d" % n for n in range(1, 8)]
SLVT_MAX = 25.0
PARTITIONS = {"shp_bank", "shp_selector"}
FLAVORS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}

# Edge of each top-level port group, first match wins
TOP_SIDES = [("act_", "west"), ("rq_", "west"), ("dep_", "west"), ("egr_", "east"),
             ("reg_", "north"), ("clk", "south"), ("rst_n", "south"), ("scan_", "south")]


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def cell_area(design, library):
    area = 0.0
    for component in design["components"].values():
        master = library["masters"].get(component["master"])
        if master is None or master["size"] is None:
            raise layout.LayoutError("no LEF size for master %s" % component["master"])
        if layout.is_physical(master) or layout.is_block(master):
            continue
        area += master["size"][0] * master["size"][1]
    return area


def utilization(level, stage, design, library):
    """Standard cells over the rows, which leave out the macros and their
    halos. Taps, fill and decap are not counted."""
    percent = 100.0 * cell_area(design, library) / layout.row_area(design, library["sites"])
    measured = "%.1f%%" % percent
    if stage == "start":
        target = UTILIZATION[level]
        limit = "%.0f%% within %.0f points" % (target, UTILIZATION_TOLERANCE)
        return rows.judged("utilization_start", level, limit, measured,
                           abs(percent - target) <= UTILIZATION_TOLERANCE)
    return rows.row("utilization_final", level, "none, reported", measured, "report")


# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

def flavor_counts(design, library):
    counts = Counter()
    for component in design["components"].values():
        master = library["masters"].get(component["master"])
        if master is None:
            raise layout.LayoutError("no LEF for master %s" % component["master"])
        if layout.is_physical(master) or layout.is_block(master):
            continue
        for suffix, flavor in FLAVORS.items():
            if component["master"].endswith(suffix):
                counts[flavor] += 1
                break
        else:
            raise layout.LayoutError("cell %s has no threshold flavor" % component["master"])
    return counts


def slvt_row(level, counts):
    cells = sum(counts.values())
    if cells == 0:
        raise layout.LayoutError("no cells counted at %s" % level)
    percent = 100.0 * counts["SLVT"] / cells
    measured = "%.1f%% of %d cells" % (percent, cells)
    return rows.judged("slvt_share", level, "at most %.0f%%" % SLVT_MAX, measured, percent <= SLVT_MAX)


# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

def partition_boxes(design, library, partitions):
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] in partitions:
            box = layout.footprint(component, library, design["dbu"])
            if box is None:
                raise layout.LayoutError("partition %s is not placed" % name)
            boxes[name] = (component["master"], box)
    return boxes


def channels(design, library, partitions):
    """Gaps between facing partitions with no third one between them. The
    spine between the west and east bank columns holds the top's own logic,
    so it is not a plain channel."""
    boxes = partition_boxes(design, library, partitions)
    die = layout.die_box(design)
    center_x = (die[0] + die[2]) / 2
    found = []
    names = sorted(boxes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            master_a, a = boxes[first]
            master_b, b = boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                low = max(a[other], b[other])
                high = min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                left, right = (a, b) if a[axis] < b[axis] else (b, a)
                gap = right[axis] - left[axis + 2]
                if gap < 0:
                    continue
                between = [left[axis + 2], right[axis]]
                region = [0, 0, 0, 0]
                region[axis], region[axis + 2] = between
                region[other], region[other + 2] = low, high
                if any(layout.overlaps(box, region) for name, (_, box) in boxes.items()
                       if name not in (first, second)):
                    continue
                spine = (axis == 0 and master_a == master_b and
                         min(a[2], b[2]) <= center_x <= max(a[0], b[0]))
                if not spine:
                    found.append((gap, first, second))
    return found


def channel_row(design, library, partitions):
    found = channels(design, library, partitions)
    if not found:
        raise layout.LayoutError("no two partitions face each other")
    gap, first, second = max(found)
    measured = "%.2f um widest, %s to %s, %d channels" % (gap, first, second, len(found))
    return rows.judged("channel_width", "shp_top", "at most %.0f um" % CHANNEL_MAX, measured,
                       gap <= CHANNEL_MAX + 0.001)


# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

def keepout_box(design):
    die = layout.die_box(design)
    center_x = (die[0] + die[2]) / 2 + KEEPOUT_OFFSET[0]
    center_y = (die[1] + die[3]) / 2 + KEEPOUT_OFFSET[1]
    width, height = KEEPOUT_SIZE
    return (center_x - width / 2, center_y - height / 2, center_x + width / 2, center_y + height / 2)


def keepout_rows(design, library):
    box = keepout_box(design)
    dbu = design["dbu"]
    where = "box %.2f %.2f %.2f %.2f" % box

    cells = [name for name, component in design["components"].items()
             if component["x"] is not None and layout.overlaps(layout.footprint(component, library, dbu), box)]
    blocked = any(not soft and layout.covers(area, box) for soft, area in design["blockages"])
    note = "" if blocked else "no hard placement blockage covers it"
    measured = "%d in the box, such as %s" % (len(cells), cells[0]) if cells else "none in the box"
    result = [rows.judged("keepout_cells", "shp_top", "no instance in the %s" % where, measured,
                          not cells and blocked, note)]

    shapes = Counter()
    example = {}
    for kind in ("wires", "special"):
        for layer, shape, net in layout.route_boxes(design, library, kind):
            if layer in KEEPOUT_LAYERS and layout.overlaps(shape, box):
                shapes[layer] += 1
                example.setdefault(layer, net)
    for name, pin in design["pins"].items():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer in KEEPOUT_LAYERS and layout.overlaps((x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu), box):
                shapes[layer] += 1
                example.setdefault(layer, name)
    missing = [layer for layer in KEEPOUT_LAYERS
               if not any(name == layer and layout.covers(area, box) for name, area in design["obstructions"])]
    note = "no routing blockage on %s" % " ".join(missing) if missing else ""
    if shapes:
        measured = ", ".join("%d on %s (%s)" % (shapes[layer], layer, example[layer]) for layer in sorted(shapes))
    else:
        measured = "0 shapes on M1 to M7"
    result.append(rows.judged("keepout_metal", "shp_top", "no M1 to M7 shape in the keep-out", measured,
                              not shapes and not missing, note))
    return result


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

def pin_edge(design, pin):
    dbu = design["dbu"]
    die = [v * dbu for v in layout.die_box(design)]
    edges = set()
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        if x0 <= die[0]:
            edges.add("west")
        if x1 >= die[2]:
            edges.add("east")
        if y0 <= die[1]:
            edges.add("south")
        if y1 >= die[3]:
            edges.add("north")
    return edges


def pin_side_row(design):
    wrong = []
    checked = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((edge for prefix, edge in TOP_SIDES if name.startswith(prefix)), None)
        if side is None:
            wrong.append("%s has no rule" % name)
            continue
        edges = pin_edge(design, pin)
        checked += 1
        if edges != {side}:
            wrong.append("%s on %s, not %s" % (name, " ".join(sorted(edges)) or "no edge", side))
    measured = "%d of %d ports off their edge" % (len(wrong), checked + len(wrong))
    note = "; ".join(wrong[:3])
    return rows.judged("pin_sides", "shp_top", "queue manager west, credit east, register north",
                       measured, not wrong and checked > 0, note)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and cell mix targets on the final layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--floorplan", help="DEF of the same run's floorplan")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder")
    parser.add_argument("--partition", action="append", default=[],
                        help="NAME:COPIES:DEF of a partition, for the count over all levels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = []

    def attempt(target, check):
        try:
            found = check()
            result.extend(found if isinstance(found, list) else [found])
        except (layout.LayoutError, OSError, ValueError, KeyError, IndexError) as error:
            result.append(rows.row(target, args.level, "runs", "cannot run: %s" % error, "error"))

    loaded = {}

    def load():
        loaded["library"] = layout.read_lef(layout.lef_files(args.lef))
        loaded["final"] = layout.read_def(args.final, routes=args.level == "shp_top")
        loaded["counts"] = flavor_counts(loaded["final"], loaded["library"])
        return slvt_row(args.level, loaded["counts"])

    attempt("slvt_share", load)
    if "counts" not in loaded:
        others = {"shp_top": ["channel_width", "keepout_cells", "keepout_metal", "pin_sides"]}.get(
            args.level, ["utilization_start", "utilization_final"])
        for target in others:
            result.append(rows.row(target, args.level, "runs", "cannot run: the final layout was not read", "error"))
        rows.write(args.out, result)
        return 0
    library = loaded["library"]
    final = loaded["final"]

    if args.level in UTILIZATION:
        def start():
            if not args.floorplan:
                raise layout.LayoutError("no floorplan DEF for the starting utilization")
            return utilization(args.level, "start", layout.read_def(args.floorplan), library)

        attempt("utilization_start", start)
        attempt("utilization_final", lambda: utilization(args.level, "final", final, library))

    if args.level == "shp_top":
        attempt("channel_width", lambda: channel_row(final, library, PARTITIONS))
        attempt("keepout", lambda: keepout_rows(final, library))
        attempt("pin_sides", lambda: pin_side_row(final))

        def all_levels():
            total = Counter(loaded["counts"])
            for spec in args.partition:
                name, copies, path = spec.split(":", 2)
                block = flavor_counts(layout.read_def(path), library)
                for flavor, number in block.items():
                    total[flavor] += int(copies) * number
            return slvt_row("all_levels", total)

        if args.partition:
            attempt("slvt_share", all_levels)
    rows.write(args.out, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
