#!/usr/bin/env python3
import argparse
import glob
import sys

from layout_files import CannotRun, kit_path, points, read_def, read_lef, run

UTILIZATION = (48.5, 51.5)
SHAPE = (1.8, 2.2)
PLACED = {"PLACED", "FIXED", "FIRM", "COVER"}
TURNED = {"E", "W", "FE", "FW"}


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def clip(box, limit):
    clipped = (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))
    if clipped[0] >= clipped[2] or clipped[1] >= clipped[3]:
        return None
    return clipped


def die_box(path, corners):
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    rectangle = len(corners) == 2 or (len(corners) == 4 and len(xs) == 2 and len(ys) == 2)
    return (xs[0], ys[0], xs[-1], ys[-1]), rectangle


def core_box(path, layout, sites):
    if not layout["rows"]:
        raise CannotRun(f"{path}: no ROW statement, so the core is not known")
    boxes = []
    for row in layout["rows"]:
        if row["site"] not in sites or sites[row["site"]] is None:
            raise CannotRun(f"{path}: site {row['site']} of row {row['name']} is not in the LEF files")
        width, height = (value * layout["units"] for value in sites[row["site"]])
        boxes.append((row["x"], row["y"],
                      row["x"] + (row["count_x"] - 1) * row["step_x"] + width,
                      row["y"] + (row["count_y"] - 1) * row["step_y"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description="Starting utilization and outline shape of a floorplan DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: every LEF of the kit)")
    args = parser.parse_args()

    try:
        lefs = args.lef or sorted(glob.glob(kit_path("lef", "*.lef")))
        if not lefs:
            raise CannotRun("no LEF files")
        _, sites, macros = read_lef(lefs)
        layout = read_def(args.def_file, ["COMPONENTS"], optional=["BLOCKAGES"])
        units = layout["units"]
        die, rectangle = die_box(args.def_file, layout["die"])
        core = core_box(args.def_file, layout, sites)

        cell_area = tap_area = 0.0
        cell_count = tap_count = left_out = 0
        taken, macro_area, macro_count, unplaced = [], 0.0, 0, []
        missing = set()
        for tokens in layout["sections"]["COMPONENTS"]:
            if tokens[0] != "-" or len(tokens) < 3:
                raise CannotRun(f"{args.def_file}: cannot read component '{' '.join(tokens)}'")
            name, master = tokens[1], tokens[2]
            entry = macros.get(master)
            if entry is None or entry["size"] is None or entry["class"] is None:
                missing.add(master)
                continue
            width, height = entry["size"]
            kind = entry["class"]
            if kind.startswith(("BLOCK", "PAD", "RING")):
                macro_count += 1
                macro_area += width * height
                status = next((index for index, token in enumerate(tokens) if token in PLACED), None)
                if status is None:
                    unplaced.append(name)
                    continue
                x, y = points(tokens[status + 1:status + 5])[0]
                if tokens[status + 5] in TURNED:
                    width, height = height, width
                box = clip((x, y, x + width * units, y + height * units), core)
                if box:
                    taken.append(box)
            elif kind == "CORE WELLTAP":
                tap_count += 1
                tap_area += width * height
            elif kind.startswith("CORE SPACER"):
                left_out += 1
            elif kind.startswith(("CORE", "ENDCAP")):
                cell_count += 1
                cell_area += width * height
            else:
                left_out += 1
        if missing:
            raise CannotRun(f"no LEF SIZE or CLASS for {', '.join(sorted(missing)[:5])}"
                            + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))

        hard, soft = 0, 0
        for tokens in layout["sections"]["BLOCKAGES"]:
            if tokens[:2] != ["-", "PLACEMENT"]:
                continue
            if "SOFT" in tokens or "PARTIAL" in tokens:
                soft += 1
                continue
            for index, token in enumerate(tokens):
                if token == "RECT":
                    (x1, y1), (x2, y2) = points(tokens[index + 1:index + 9])
                    box = clip((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), core)
                    if box:
                        taken.append(box)
                        hard += 1
                elif token == "POLYGON":
                    raise CannotRun(f"{args.def_file}: polygon placement blockages are not read")
    except CannotRun as error:
        print(f"outline: cannot run: {error}")
        return 2

    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    taken_area = union_area(taken) / units ** 2 if taken else 0.0
    unplaced_area = sum(macros[tokens[2]]["size"][0] * macros[tokens[2]]["size"][1]
                        for tokens in layout["sections"]["COMPONENTS"] if tokens[1] in unplaced)
    free_area = core_area - taken_area - unplaced_area
    standard_area = cell_area + tap_area
    failed = []

    print(f"outline: {args.def_file}")
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um, area {die_width * die_height:.1f} um2"
          + ("" if rectangle else ", not a rectangle"))
    print(f"outline: core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um "
          f"(bounding box of the rows), area {core_area:.1f} um2")
    print(f"outline: free area {free_area:.1f} um2: the core less {macro_count} macros and {hard} hard placement "
          f"blockages ({taken_area + unplaced_area:.1f} um2 together, overlaps counted once); "
          f"{soft} soft or partial blockages not subtracted")
    if unplaced:
        print(f"outline: note: {len(unplaced)} unplaced macros are subtracted at their full area")
    if free_area <= 0:
        print("outline: cannot run: no free area in the core")
        return 2

    # the plan's measure: cells, taps and macros over the core
    utilization = 100.0 * (standard_area + macro_area) / core_area
    verdict = "PASS" if UTILIZATION[0] <= utilization <= UTILIZATION[1] else "FAIL"
    if verdict == "FAIL":
        failed.append("utilization")
    print(f"outline: starting utilization {standard_area:.1f} um2 of standard cells ({cell_count} cells and "
          f"{tap_count} taps at their LEF SIZE; {left_out} fill, decap or other cells left out) and "
          f"{macro_area:.1f} um2 of macros over the core, "
          f"{utilization:.1f}% (bounds {UTILIZATION[0]:.1f} to {UTILIZATION[1]:.1f}%): {verdict}")
    print(f"outline: for reference, standard cells over the free area: "
          f"{100.0 * standard_area / free_area:.1f}% (not judged)")

    ratio = die_width / die_height
    verdict = "PASS" if rectangle and SHAPE[0] <= ratio <= SHAPE[1] else "FAIL"
    if verdict == "FAIL":
        failed.append("shape")
    print(f"outline: shape, die width over height {ratio:.3f}"
          f"{'' if rectangle else ' (the die is not a rectangle)'} (bounds {SHAPE[0]} to {SHAPE[1]}): {verdict}")

    print(f"outline: {'FAIL on ' + ' and '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    run(main, "outline")
