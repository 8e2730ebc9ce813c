#!/usr/bin/env python3
import argparse
import re
import tomllib

from layout_files import CannotRun, lef_tokens, open_text, read_lef, run, statements

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def technology_layers(path):
    layers, _, _ = read_lef([path])
    if not any(layer["type"] == "ROUTING" for layer in layers.values()):
        raise CannotRun(f"{path}: no routing layers")
    return {name: layer["type"] for name, layer in layers.items()}


def read_abstract(path):
    macros = {}
    stream = lef_tokens(path)
    for token in stream:
        if token != "MACRO":
            continue
        name = next(stream, None)
        body = []
        for inner in stream:
            body.append(inner)
            if len(body) >= 2 and body[-2] == "END" and body[-1] == name:
                body = body[:-2]
                break
        else:
            raise CannotRun(f"{path}: MACRO {name} has no END")
        macros[name] = macro_parts(path, name, body)
    if len(macros) != 1:
        raise CannotRun(f"{path}: {len(macros)} macros, where one is expected")
    return next(iter(macros.items()))


# size, pins with their shapes by layer, and the obstruction's shapes by layer
def macro_parts(path, name, body):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    index = 0
    top = []
    while index < len(body):
        token = body[index]
        if token == "PIN":
            pin_name = body[index + 1]
            end = index + 2
            while end + 1 < len(body) and not (body[end] == "END" and body[end + 1] == pin_name):
                end += 1
            macro["pins"][pin_name] = pin_parts(body[index + 2:end])
            index = end + 2
        elif token == "OBS":
            end = body.index("END", index)
            macro["obstructions"] = shapes_by_layer(statements(body[index + 1:end]))
            index = end + 1
        else:
            top.append(token)
            index += 1
    for line in statements(top):
        if line and line[0] == "SIZE":
            macro["size"] = (float(line[1]), float(line[3]))
    if macro["size"] is None:
        raise CannotRun(f"{path}: {name} has no SIZE")
    return macro


def pin_parts(tokens):
    pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
    ports = []
    for line in statements(tokens):
        while line and line[0] in ("PORT", "END"):
            line = line[1:]
        if not line:
            continue
        if line[0] == "DIRECTION":
            pin["direction"] = line[1]
        elif line[0] == "USE":
            pin["use"] = line[1]
        else:
            ports.append(line)
    pin["shapes"] = shapes_by_layer(ports)
    return pin


def shapes_by_layer(lines):
    shapes, layer = {}, None
    for line in lines:
        if line[0] == "LAYER":
            layer = line[1]
            shapes.setdefault(layer, [])
        elif line[0] == "RECT":
            shapes.setdefault(layer, []).append(tuple(float(value) for value in line[1:5]))
        elif line[0] in ("POLYGON", "VIA"):
            shapes.setdefault(layer if line[0] == "POLYGON" else "via " + line[-1], []).append(None)
    return shapes


# ports of the top module, one entry for each bit
def netlist_ports(path, top):
    with open_text(path) as stream:
        text = stream.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        raise CannotRun(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise CannotRun(f"{path}: module {top} has no endmodule")
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
            text[start.end():end], re.MULTILINE):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind.upper()
            else:
                ports[name] = kind.upper()
    if not ports:
        raise CannotRun(f"{path}: module {top} declares no ports")
    return ports


def on_edge(box, size):
    left, bottom, right, top = box
    inside = left >= 0 and bottom >= 0 and right <= size[0] and top <= size[1]
    touches = left == 0 or bottom == 0 or right == size[0] or top == size[1]
    return inside and touches


def main():
    parser = argparse.ArgumentParser(description="A block's LEF abstract against its netlist and technology.")
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--tech", required=True, help="technology LEF that the block is built on")
    parser.add_argument("--sources", help="feed points (TOML) that the supply pins must cover")
    args = parser.parse_args()

    technology = technology_layers(args.tech)
    routing = [name for name, kind in technology.items() if kind == "ROUTING"]
    name, macro = read_abstract(args.lef)
    ports = netlist_ports(args.netlist, name)
    size = macro["size"]
    faults = []

    # pins against the netlist's ports
    signals = {pin: data for pin, data in macro["pins"].items() if data["use"] not in SUPPLIES.values()}
    for port in sorted(set(ports) - set(signals)):
        faults.append(f"port {port} has no pin")
    for pin in sorted(set(signals) - set(ports)):
        faults.append(f"pin {pin} is no port of the netlist")
    for pin in sorted(set(signals) & set(ports)):
        if signals[pin]["direction"] != ports[pin]:
            faults.append(f"pin {pin} is {signals[pin]['direction']}, the port is {ports[pin]}")
        boxes = [box for shapes in signals[pin]["shapes"].values() for box in shapes]
        if not boxes:
            faults.append(f"pin {pin} has no shape")
        elif not any(box and on_edge(box, size) for box in boxes):
            faults.append(f"pin {pin} does not lie on the outline's edge")

    # supply pins
    for net, use in SUPPLIES.items():
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] != use:
            faults.append(f"no {net} pin of USE {use}")
            continue
        if set(pin["shapes"]) != {routing[-1]}:
            faults.append(f"{net} has shapes on {' '.join(sorted(pin['shapes']))}, not on {routing[-1]} alone")
        if args.sources:
            with open(args.sources, "rb") as stream:
                points = tomllib.load(stream).get("power", {}).get("sources", {}).get(net, [])
            if not points:
                raise CannotRun(f"{args.sources}: no feed points for {net}")
            boxes = [box for box in pin["shapes"].get(routing[-1], []) if box]
            missed = [point for point in points
                      if not any(box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3] for box in boxes)]
            if missed:
                faults.append(f"{len(missed)} of {len(points)} {net} feed points have no pin shape, "
                              f"the first at ({missed[0][1]}, {missed[0][2]})")

    # layers against the technology
    used = set(macro["obstructions"])
    for pin in macro["pins"].values():
        used |= set(pin["shapes"])
    for layer in sorted(used):
        if layer.startswith("via "):
            faults.append(f"the abstract places the via {layer[4:]}")
        elif layer not in technology:
            faults.append(f"layer {layer} is not in {args.tech}")
        elif technology[layer] not in ("ROUTING", "CUT"):
            faults.append(f"layer {layer} is of type {technology[layer]}")
    for layer in routing:
        if not macro["obstructions"].get(layer):
            faults.append(f"no obstruction on {layer}")
    for layer, boxes in macro["obstructions"].items():
        outside = [box for box in boxes if box is None or box[0] < 0 or box[1] < 0
                   or box[2] > size[0] or box[3] > size[1]]
        if outside:
            faults.append(f"{len(outside)} obstructions on {layer} leave the outline")

    print(f"lef: {args.lef}, macro {name}, {size[0]} x {size[1]} um, {len(signals)} signal pins, "
          f"{len(ports)} ports in {args.netlist}")
    print(f"lef: layers used {' '.join(sorted(used))}; routing layers of {args.tech}: {' '.join(routing)}")
    for fault in faults:
        print(f"lef: {fault}")
    print(f"lef: {len(faults)} faults: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    run(main, "lef")
