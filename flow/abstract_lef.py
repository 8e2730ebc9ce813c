#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

UNITS = 1000
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    sys.exit(f"abstract_lef: {message}")


def nm(value):
    return round(float(value) * UNITS)


def um(value):
    text = f"{value / UNITS:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


# routing layers of the technology in their order, with their pitch in nm
def routing_layers(path):
    with open(path) as stream:
        text = stream.read()
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.MULTILINE):
            continue
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.MULTILINE)
        if not pitch:
            fail(f"{path}: layer {name} has no PITCH")
        layers.append((name, max(nm(value) for value in pitch.groups() if value)))
    if not layers:
        fail(f"{path}: no routing layers")
    return layers


# header lines, size and pins of the abstract as written, without the tool's
# vias and obstructions
def read_abstract(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    header, pins = [], {}
    macro, size, foreign = None, None, None
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        if macro is None:
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "VIA":
                while lines[index].split()[:2] != ["END", words[1]]:
                    index += 1
                index += 1
            else:
                header.append(lines[index - 1])
            continue
        if words[0] == "FOREIGN":
            foreign = words[1:4]
        elif words[0] == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": [], "vias": 0}
            layer = None
            while lines[index].split()[:2] != ["END", words[1]]:
                inner = lines[index].split()
                index += 1
                if not inner:
                    continue
                if inner[0] == "DIRECTION":
                    pin["direction"] = inner[1]
                elif inner[0] == "USE":
                    pin["use"] = inner[1]
                elif inner[0] == "LAYER":
                    layer = inner[1]
                elif inner[0] == "RECT":
                    pin["shapes"].append((layer, tuple(nm(value) for value in inner[1:5])))
                elif inner[0] == "VIA":
                    pin["vias"] += 1
            index += 1
            pins[words[1]] = pin
        elif words[0] == "OBS":
            while lines[index].split() != ["END"]:
                index += 1
            index += 1
        elif words[:2] == ["END", macro]:
            break
    if macro is None or size is None:
        fail(f"{path}: no macro with a SIZE")
    if foreign and foreign[1:] != ["0", "0"]:
        fail(f"{path}: the macro's origin is not at 0 0")
    return header, macro, size, pins


# one square on each feed point, as wide as the M7 strap that carries it
def supply_shapes(net, pin, points):
    shapes = []
    for layer, x, y in points:
        x, y = nm(x), nm(y)
        found = None
        for shape_layer, (left, bottom, right, top) in pin["shapes"]:
            if shape_layer == layer and left <= x <= right and bottom <= y <= top:
                found = (left, bottom, right, top)
                break
        if found is None:
            fail(f"no {layer} shape of {net} under the feed point ({um(x)}, {um(y)})")
        half = min(found[2] - found[0], found[3] - found[1]) // 2
        square = (x - half, y - half, x + half, y + half)
        if square[0] < found[0] or square[2] > found[2] or square[1] < found[1] or square[3] > found[3]:
            fail(f"the {net} pin at ({um(x)}, {um(y)}) does not fit on its strap")
        shapes.append((layer, square))
    return shapes


# the outline without the given boxes, as rectangles in bands of y
def outline_less(size, holes):
    width, height = size
    edges = sorted({0, height} | {value for box in holes for value in (box[1], box[3]) if 0 < value < height})
    open_boxes, boxes = {}, []
    for bottom, top in zip(edges, edges[1:]):
        cuts = sorted((box[0], box[2]) for box in holes if box[1] <= bottom and box[3] >= top)
        spans, start = [], 0
        for left, right in cuts:
            if left > start:
                spans.append((start, left))
            start = max(start, right)
        if start < width:
            spans.append((start, width))
        still_open = {}
        for span in spans:
            if span in open_boxes:
                still_open[span] = (open_boxes.pop(span)[0], top)
            else:
                still_open[span] = (bottom, top)
        for span, (low, high) in open_boxes.items():
            boxes.append((span[0], low, span[1], high))
        open_boxes = still_open
    for span, (low, high) in open_boxes.items():
        boxes.append((span[0], low, span[1], high))
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def pin_lines(name, direction, use, shapes):
    lines = [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
    layer = None
    for shape_layer, box in shapes:
        if shape_layer != layer:
            lines.append(f"      LAYER {shape_layer} ;")
            layer = shape_layer
        lines.append("        RECT  " + " ".join(um(value) for value in box) + " ;")
    lines += ["    END", f"  END {name}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="The block's abstract, trimmed to the outline, with supply pins on the feed points.")
    parser.add_argument("abstract", help="LEF from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("sources", help="sign-off's feed points (TOML)")
    parser.add_argument("tech", help="technology LEF of the cut stack")
    parser.add_argument("output")
    args = parser.parse_args()

    layers = routing_layers(args.tech)
    header, macro, size, pins = read_abstract(args.abstract)
    with open(args.sources, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLIES.values()}
    for name, pin in signals.items():
        if pin["vias"]:
            fail(f"signal pin {name} has vias")
        if not pin["shapes"]:
            fail(f"signal pin {name} has no shape")
    supplies = {}
    for net in SUPPLIES:
        if net not in pins or not sources.get(net):
            fail(f"no {net} in the abstract or no feed points for it")
        supplies[net] = supply_shapes(net, pins[net], sources[net])

    # Each pin is kept clear of the obstruction by one pitch of its layer, so
    # that the router can reach it.
    pitch = dict(layers)
    holes = {name: [] for name in pitch}
    for shapes in [pin["shapes"] for pin in signals.values()] + list(supplies.values()):
        for layer, box in shapes:
            if layer not in pitch:
                fail(f"a pin lies on {layer}, which is no routing layer of {args.tech}")
            grown = (box[0] - pitch[layer], box[1] - pitch[layer], box[2] + pitch[layer], box[3] + pitch[layer])
            holes[layer].append((max(grown[0], 0), max(grown[1], 0), min(grown[2], size[0]), min(grown[3], size[1])))

    lines = [line for line in header if line.strip()] + [""]
    lines += [f"MACRO {macro}", "  CLASS BLOCK ;", f"  FOREIGN {macro} 0 0 ;", "  ORIGIN 0 0 ;",
              f"  SIZE {um(size[0])} BY {um(size[1])} ;"]
    for net, use in SUPPLIES.items():
        lines += pin_lines(net, "INOUT", use, supplies[net])
    for name in sorted(signals):
        pin = signals[name]
        lines += pin_lines(name, pin["direction"], pin["use"] or "SIGNAL", pin["shapes"])
    lines.append("  OBS")
    for layer, _ in layers:
        lines.append(f"    LAYER {layer} ;")
        for box in outline_less(size, holes[layer]):
            lines.append("      RECT  " + " ".join(um(value) for value in box) + " ;")
    lines += ["  END", f"END {macro}", "", "END LIBRARY"]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"abstract_lef: {macro}, {len(signals)} signal pins, "
          + ", ".join(f"{net} on {len(shapes)} feed points" for net, shapes in supplies.items())
          + f", obstructions on {' '.join(layer for layer, _ in layers)}")


if __name__ == "__main__":
    main()
