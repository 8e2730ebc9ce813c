#!/usr/bin/env python3
import argparse
import os
import re
import sys

# kit file and the cut copy, by the name that the platform folder gives it
FILES = (
    ("lef/asap7_tech_1x_201209.lef", "asap7_tech_m7.lef"),
    ("rcx_patterns.rules", "rcx_patterns.rules"),
    ("openRoad/make_tracks.tcl", "make_tracks.tcl"),
    ("setRC.tcl", "setRC.tcl"),
)


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"stack_note: {path}: no such file")
    with open(path) as stream:
        return stream.read()


def blocks(text):
    found = {}
    for kind, name in re.findall(r"^(LAYER|VIA|VIARULE)\s+(\S+)", text, re.MULTILINE):
        found.setdefault(kind, []).append(name)
    return found


def lines_gone(kit, cut):
    kept = {line.strip() for line in cut.splitlines()}
    return [line.strip() for line in kit.splitlines() if line.strip() and line.strip() not in kept]


def main():
    parser = argparse.ArgumentParser(description="What the stack cut took out of the kit's platform.")
    parser.add_argument("kit", help="the kit's platform folder")
    parser.add_argument("platform", help="the cut copy")
    parser.add_argument("output")
    args = parser.parse_args()

    texts = {cut: (read(os.path.join(args.kit, kit)), read(os.path.join(args.platform, cut))) for kit, cut in FILES}
    lines = [
        "bss_top stack cut",
        "",
        "bss_top is built with metal layers M1 to M7 of the ASAP7 kit. bss_top.cut_stack.tcl, the",
        "script that the flow runs first (tclsh cut_stack.tcl OUT_DIR, with FLOW_HOME set), reads",
        "the kit's platform and writes the copies below, which synthesis, layout, extraction and",
        "these views all used. It changes nothing in the kit, and the kit's DRC and LVS decks apply",
        "as they are. Every item below was found by comparing the kit's file with its copy.",
    ]

    kit, cut = texts["asap7_tech_m7.lef"]
    kit_blocks, cut_blocks = blocks(kit), blocks(cut)
    lines += ["", f"technology LEF, {FILES[0][0]} to asap7_tech_m7.lef"]
    for kind, label in (("LAYER", "layers"), ("VIA", "vias"), ("VIARULE", "via rules")):
        gone = [name for name in kit_blocks.get(kind, []) if name not in cut_blocks.get(kind, [])]
        lines.append(f"  {label} removed ({len(gone)}): {' '.join(gone) if gone else 'none'}")
    routing = [name for name in cut_blocks.get("LAYER", []) if re.fullmatch(r"M\d+", name)]
    lines.append(f"  metal layers kept: {' '.join(routing)}")

    kit, cut = texts["rcx_patterns.rules"]
    counts = [re.search(r"^LayerCount\s+(\d+)", text, re.MULTILINE) for text in (kit, cut)]
    sections = [len(re.findall(r"^Metal\s", text, re.MULTILINE)) for text in (kit, cut)]
    lines += ["", "extraction rules, rcx_patterns.rules",
              f"  layer count {counts[0].group(1) if counts[0] else '?'} to {counts[1].group(1) if counts[1] else '?'}",
              f"  sections removed: {sections[0] - sections[1]} of {sections[0]}, those on M8 or M9 "
              "or with a neighbour layer above M7"]

    for cut_name, label in (("make_tracks.tcl", "routing tracks, make_tracks.tcl"), ("setRC.tcl", "layer RC, setRC.tcl")):
        gone = lines_gone(*texts[cut_name])
        lines += ["", label] + [f"  removed: {line}" for line in gone]

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
