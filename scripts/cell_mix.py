import argparse
import os
import re
import sys

import odb

SKIPPED_TYPES = {"CORE_WELLTAP": "tap", "CORE_SPACER": "fill or decap"}
SKIPPED_NAMES = (("TAPCELL", "tap"), ("FILLER", "fill or decap"), ("DECAP", "fill or decap"))
HOLD_BUFFER = re.compile(r"hold\d+$")
THRESHOLD = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def skipped_kind(master):
    kind = SKIPPED_TYPES.get(master.getType())
    if kind is None:
        kind = next((label for prefix, label in SKIPPED_NAMES if master.getName().startswith(prefix)), None)
    if kind is None and master.getType().startswith("ENDCAP"):
        kind = "tap"
    return kind


def threshold_of(name):
    suffix = name[name.rfind("_"):]
    if suffix not in THRESHOLD:
        raise ValueError(f"cell {name} has no ASAP7 threshold suffix")
    return THRESHOLD[suffix]


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(
        description="Hold-buffer area, SLVT share and utilization over the L-shaped core.",
        usage="openroad -python -no_init -exit scripts/cell_mix.py [options] DATABASE.odb")
    parser.add_argument("database")
    parser.add_argument("--hold-max", type=float, default=10.0, help="percent of standard-cell area")
    parser.add_argument("--slvt-max", type=float, default=25.0, help="percent of standard-cell count")
    parser.add_argument("--util-max", type=float, help="percent; utilization is only reported without it")
    parser.add_argument("--notch-x", type=float, default=0.6, help="notch starts at this fraction of the die width")
    parser.add_argument("--notch-y", type=float, default=0.55, help="notch starts at this fraction of the die height")
    options = parser.parse_args()

    # The reader aborts the whole process on a missing file, so check first.
    if not os.path.isfile(options.database):
        print(f"cell_mix: cannot read {options.database}", file=sys.stderr)
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, options.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"cell_mix: no design in {options.database}", file=sys.stderr)
        return 1
    micron = block.getDbUnitsPerMicron()

    # CELL COUNTS
    skipped = {}
    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    macros = 0
    hold_cells = 0
    hold_area = 0.0
    thresholds = {}
    try:
        for inst in block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight() / micron**2
            if master.isBlock():
                macros += 1
                macro_area += area
                continue
            kind = skipped_kind(master)
            if kind:
                skipped[kind] = skipped.get(kind, 0) + 1
                continue
            cells += 1
            cell_area += area
            threshold = threshold_of(master.getName())
            thresholds[threshold] = thresholds.get(threshold, 0) + 1
            if HOLD_BUFFER.match(inst.getName()):
                hold_cells += 1
                hold_area += area
    except ValueError as error:
        print(f"cell_mix: {error}", file=sys.stderr)
        return 1
    if cells == 0:
        print(f"cell_mix: no standard cells in {options.database}", file=sys.stderr)
        return 1

    # L-SHAPED CORE
    die = block.getDieArea()
    core = block.getCoreArea()
    if die.dx() == 0 or core.dx() * core.dy() == 0:
        print("cell_mix: the design has no die or no rows", file=sys.stderr)
        return 1
    core_box = [value / micron for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    notch_box = [(die.xMin() + options.notch_x * die.dx()) / micron,
                 (die.yMin() + options.notch_y * die.dy()) / micron,
                 die.xMax() / micron, die.yMax() / micron]

    # On a rectilinear die the notch corner is the outline's one vertex on neither edge of its
    # bounding box, and the core keeps the die's margin from it
    outline = block.getDieAreaPolygon().getPoints() if hasattr(block, "getDieAreaPolygon") else []
    inner = [point for point in outline
             if point.getX() not in (die.xMin(), die.xMax()) and point.getY() not in (die.yMin(), die.yMax())]
    if len(inner) == 1:
        margin = (die.xMax() - core.xMax()) / micron
        notch_box = [inner[0].getX() / micron - margin, inner[0].getY() / micron - margin,
                     die.xMax() / micron, die.yMax() / micron]
    full_core = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    notch = overlap_area(core_box, notch_box)
    l_core = full_core - notch

    hold_pct = 100.0 * hold_area / cell_area
    slvt_pct = 100.0 * thresholds.get("SLVT", 0) / cells
    util_pct = 100.0 * (cell_area + macro_area) / l_core

    # REPORT
    print(f"Cell mix of {block.getName()} ({options.database})")
    left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())) or "none found"
    print(f"Tap, fill and decap cells are left out of every count and area ({left_out}).")
    print(f"standard cells  {cells}, {cell_area:.1f} um2 "
          + ", ".join(f"{name} {count}" for name, count in sorted(thresholds.items())))
    print(f"macros          {macros}, {macro_area:.1f} um2")
    print()

    misses = []
    hold_result = "PASS" if hold_pct <= options.hold_max else "FAIL"
    print(f"hold buffers    {hold_pct:5.1f}% of standard-cell area ({hold_cells} cells named hold*, "
          f"{hold_area:.1f} um2), limit {options.hold_max:g}%: {hold_result}")
    slvt_result = "PASS" if slvt_pct <= options.slvt_max else "FAIL"
    print(f"SLVT cells      {slvt_pct:5.1f}% of standard cells ({thresholds.get('SLVT', 0)} cells ending _SL), "
          f"limit {options.slvt_max:g}%: {slvt_result}")
    if options.util_max is None:
        util_result = "reported only"
    else:
        util_result = "PASS" if util_pct <= options.util_max else "FAIL"
        util_result = f"limit {options.util_max:g}%: {util_result}"
    print(f"utilization     {util_pct:5.1f}% ({cell_area:.1f} + {macro_area:.1f} um2 over {l_core:.1f} um2, "
          f"the core of {full_core:.1f} um2 less {notch:.1f} um2 of notch), {util_result}")
    print(f"FIGURE hold_buffer_area_pct {hold_pct:.2f}")
    print(f"FIGURE slvt_cell_pct {slvt_pct:.2f}")
    print(f"FIGURE utilization_pct {util_pct:.2f}")

    for name, result in (("hold buffers", hold_result), ("SLVT", slvt_result), ("utilization", util_result)):
        if result.endswith("FAIL"):
            misses.append(name)
    if misses:
        print("cell_mix: FAIL: " + ", ".join(misses))
        return 1
    print("cell_mix: PASS")
    return 0


sys.exit(main())
