#!/usr/bin/env python3
import os
import sys

UNITS = 1000
SITE = (54, 270)
CELL = ("DFFHQNx1_ASAP7_75t_R", 1080 * 270)
TAP = ("TAPCELL_ASAP7_75t_R", 108 * 270)
RAM = ("fakeram7_64x21", 5510, 11200)

# the kit's track offsets and pitches in nm
TRACKS = {
    "M4": ((9, 36), (12, 48)),
    "M5": ((12, 48), (12, 48)),
    "M6": ((12, 48), (16, 64)),
    "M7": ((16, 64), (16, 64)),
}


def header(width, height):
    return [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN fixture ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
    ]


def rows(width, height):
    lines = []
    for index in range(height // SITE[1]):
        orientation = "FS" if index % 2 else "N"
        lines.append(f"ROW ROW_{index} asap7sc7p5t 0 {index * SITE[1]} {orientation} "
                     f"DO {width // SITE[0]} BY 1 STEP {SITE[0]} 0 ;")
    return lines


def tracks(width, height, layers=TRACKS):
    lines = []
    for layer, ((x_offset, x_pitch), (y_offset, y_pitch)) in layers.items():
        lines.append(f"TRACKS X {x_offset} DO {(width - x_offset) // x_pitch + 1} STEP {x_pitch} LAYER {layer} ;")
        lines.append(f"TRACKS Y {y_offset} DO {(height - y_offset) // y_pitch + 1} STEP {y_pitch} LAYER {layer} ;")
    return lines


def stripes(layer, width, offset, spacing, pitch, extent, length, vertical):
    # VSS follows each VDD one width and spacing on, as pdngen lays them
    nets = {"VDD": [], "VSS": []}
    start = offset
    while start + width <= extent:
        for net, left in (("VDD", start), ("VSS", start + width + spacing)):
            centre = left + width // 2
            if left + width > extent:
                continue
            if vertical:
                nets[net].append(f"{layer} {width} + SHAPE STRIPE ( {centre} 0 ) ( * {length} )")
            else:
                nets[net].append(f"{layer} {width} + SHAPE STRIPE ( 0 {centre} ) ( {length} * )")
        start += pitch
    return nets


def special_nets(width, height, m7):
    nets = {"VDD": [], "VSS": []}
    for index in range(height // SITE[1] + 1):
        net = "VSS" if index % 2 == 0 else "VDD"
        nets[net].append(f"M1 18 + SHAPE FOLLOWPIN ( 0 {index * SITE[1]} ) ( {width} {index * SITE[1]} )")
    plan = (
        ("M5", 120, 1500, 72, 5400, width, height, True),
        ("M6", 544, 2700, 4856, 10800, height, width, False),
        ("M7", *m7, width, height, True),
    )
    for layer, strap, offset, spacing, pitch, extent, length, vertical in plan:
        for net, wires in stripes(layer, strap, offset, spacing, pitch, extent, length, vertical).items():
            nets[net] += wires
    nets["VDD"].append("M6 0 + SHAPE STRIPE ( 10000 2972 ) M6_M7_via")
    lines = [f"SPECIALNETS {len(nets)} ;"]
    for net, wires in nets.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        lines.append(f"      + ROUTED {wires[0]}")
        lines += [f"      NEW {wire}" for wire in wires[1:]]
        lines.append("    ;")
    lines.append("END SPECIALNETS")
    return lines


def strap_def(path, m7=(1000, 9000, 9000, 20000), layers=TRACKS):
    # m7 holds width, offset, spacing and pitch in nm
    width, height = 40000, 20250
    text = header(width, height) + tracks(width, height, layers)
    text += special_nets(width, height, m7) + ["END DESIGN"]
    write(path, text)


def floorplan_def(path, columns, row_count, utilization, components=True):
    width, height = columns * SITE[0], row_count * SITE[1]
    ram_box = (0, 0, RAM[1], RAM[2])
    blockage = (width - 8000, height - 8000, width - 4000, height - 4000)
    free = width * height - RAM[1] * RAM[2] - (blockage[2] - blockage[0]) * (blockage[3] - blockage[1])
    taps = [(0, index * SITE[1] * 4) for index in range(row_count // 4)]
    cells = round((utilization * free - len(taps) * TAP[1]) / CELL[1])
    text = header(width, height) + rows(width, height)
    if components:
        text.append(f"COMPONENTS {1 + len(taps) + cells} ;")
        text.append(f"    - u_ram {RAM[0]} + FIXED ( {ram_box[0]} {ram_box[1]} ) N ;")
        for index, (x, y) in enumerate(taps):
            text.append(f"    - tap_{index} {TAP[0]} + SOURCE DIST + FIXED ( {x + RAM[1] + 2000} {y} ) N ;")
        for index in range(cells):
            text.append(f"    - cell_{index} {CELL[0]} ;")
        text.append("END COMPONENTS")
    text += [
        "BLOCKAGES 2 ;",
        f"    - PLACEMENT RECT ( {blockage[0]} {blockage[1]} ) ( {blockage[2]} {blockage[3]} ) ;",
        f"    - PLACEMENT + SOFT RECT ( 20000 0 ) ( 24000 {height} ) ;",
        "END BLOCKAGES",
        "END DESIGN",
    ]
    write(path, text)


def netlist(path, slvt, others, truncated=False):
    # two copies of a submodule hold one SLVT and one RVT cell each
    lines = [
        "module part (a, y);",
        "  input a;",
        "  output y;",
        "  wire n;",
        "  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n));",
        "  BUFx2_ASAP7_75t_R u_buf (.A(n), .Y(y));",
        "endmodule",
        "",
        "module fixture (clk, a, y);",
        "  input clk;",
        "  input [1:0] a;",
        "  output [1:0] y;",
        "  wire [15:0] q;",
        "  part \\u_part[0] (.a(a[0]), .y(y[0]));",
        "  part \\u_part[1] (.a(a[1]), .y(y[1]));",
    ]
    for index in range(slvt - 2):
        lines.append(f"  DFFHQNx1_ASAP7_75t_SL u_slvt_{index} (.CLK(clk), .D(q[{index}]), .QN(q[{index + 1}]));")
    for index in range(others - 2):
        flavour = "L" if index % 2 else "R"
        lines.append(f"  NAND2xp5_ASAP7_75t_{flavour} u_gate_{index} (.A(q[0]), .B(q[1]), .Y());")
    for index in range(6):
        lines.append(f"  TAPCELL_ASAP7_75t_R u_tap_{index} ();")
    for index in range(4):
        lines.append(f"  FILLER_ASAP7_75t_R u_fill_{index} ();")
    lines.append("  // a memory is left out of the count")
    lines.append("  fakeram7_64x21 u_ram (.clk(clk));")
    if not truncated:
        lines.append("endmodule")
    write(path, lines)


def component_def(path, slvt, others):
    cells = [("SL", slvt), ("R", others)]
    lines = header(10000, 10000) + [f"COMPONENTS {slvt + others + 3} ;"]
    for flavour, count in cells:
        for index in range(count):
            lines.append(f"    - u_{flavour}_{index} INVx1_ASAP7_75t_{flavour} + PLACED ( 0 0 ) N ;")
    lines.append("    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;")
    lines.append("    - u_decap DECAPx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;")
    lines.append("    - u_ram fakeram7_64x21 + FIXED ( 0 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    write(path, lines)


def gds_files(folder, real):
    import klayout.db as db

    def build(extra):
        layout = db.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("fixture")
        child = layout.create_cell("part")
        for number, datatype in ((19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (65, 0), (70, 0), (70, 251)):
            child.shapes(layout.layer(number, datatype)).insert(db.Box(0, 0, 400, 4000))
        top.shapes(layout.layer(100, 0)).insert(db.Box(0, 0, 40000, 20000))
        top.shapes(layout.layer(235, 5)).insert(db.Box(0, 0, 40000, 20000))
        for x in (4000, 20000):
            top.insert(db.CellInstArray(child.cell_index(), db.Trans(x, 4000)))
        if extra:
            child.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 400, 400))
            top.shapes(layout.layer(75, 0)).insert(db.Box(8000, 8000, 8200, 8200))
        return layout

    build(False).write(os.path.join(folder, "layers_clean.gds"))
    build(True).write(os.path.join(folder, "layers_m8.gds"))

    if real:
        layout = db.Layout()
        layout.read(real)
        top = layout.top_cells()[0]
        top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 4000, 400))
        layout.write(os.path.join(folder, "real_m8.gds"))


def technology_lef(path):
    lines = ["VERSION 5.8 ;", "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", "",
             "LAYER LVTN", "  TYPE IMPLANT ;", "END LVTN", ""]
    for index in range(1, 8):
        direction = "HORIZONTAL" if index % 2 else "VERTICAL"
        lines += [f"LAYER M{index}", "  TYPE ROUTING ;", f"  DIRECTION {direction} ;", "  PITCH 0.048 ;",
                  "  WIDTH 0.024 ;", f"END M{index}", ""]
        if index < 7:
            lines += [f"LAYER V{index}", "  TYPE CUT ;", f"END V{index}", ""]
    write(path, lines + ["END LIBRARY"])


def abstract_lef(path, drop=None, moved=None, extra_layer=None, feeds_off=False, truncated=False):
    # a 20 x 10 um block; VDD and VSS on M7 squares at the feed points of
    # lef_feeds.toml
    pins = [
        ("clk", "INPUT", "M5", (4.0, 0.0, 4.024, 0.084)),
        ("a[0]", "INPUT", "M4", (0.0, 5.0, 0.084, 5.024)),
        ("a[1]", "INPUT", "M4", (0.0, 5.096, 0.084, 5.12)),
        ("y", "OUTPUT", "M4", (19.916, 5.0, 20.0, 5.024)),
    ]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO fixture", "  CLASS BLOCK ;",
             "  FOREIGN fixture 0 0 ;", "  ORIGIN 0 0 ;", "  SIZE 20 BY 10 ;"]
    offset = 3.0 if feeds_off else 0.0
    for net, use, x in (("VDD", "POWER", 5.0), ("VSS", "GROUND", 15.0)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M7 ;",
                  f"        RECT  {x - 0.272} {5.0 + offset - 0.272} {x + 0.272} {5.0 + offset + 0.272} ;",
                  "    END", f"  END {net}"]
    for name, direction, layer, box in pins:
        if name == drop:
            continue
        if name == moved:
            box = (box[0] - 2.0, box[1], box[2] - 2.0, box[3])
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  " + " ".join(str(value) for value in box) + " ;",
                  "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in [f"M{index}" for index in range(1, 8)] + ([extra_layer] if extra_layer else []):
        lines += [f"    LAYER {layer} ;", "      RECT  0 0.2 20 9.8 ;"]
    lines.append("  END")
    if not truncated:
        lines += ["END fixture", "", "END LIBRARY"]
    write(path, lines)


def lef_files(folder):
    technology_lef(os.path.join(folder, "tech_m7.lef"))
    write(os.path.join(folder, "lef_ports.v"), [
        "module fixture (clk, a, y);", "  input clk;", "  input [1:0] a;", "  output y;", "endmodule"])
    write(os.path.join(folder, "lef_feeds.toml"), [
        "[power]", 'sources.VDD = [["M7", 5.000, 5.000]]', 'sources.VSS = [["M7", 15.000, 5.000]]'])
    abstract_lef(os.path.join(folder, "lef_clean.lef"))
    abstract_lef(os.path.join(folder, "lef_no_pin.lef"), drop="a[1]")
    abstract_lef(os.path.join(folder, "lef_inside.lef"), moved="y")
    abstract_lef(os.path.join(folder, "lef_m8.lef"), extra_layer="M8")
    abstract_lef(os.path.join(folder, "lef_feeds_off.lef"), feeds_off=True)
    abstract_lef(os.path.join(folder, "lef_truncated.lef"), truncated=True)


# Cells of 0.04 mW on a 200 um die: spread on a 10 um raster (16 in a 40 um
# square, 0.64 mW), or 100 of them packed into one 20 um square (4 mW).
def density_files(folder):
    write(os.path.join(folder, "density_cells.lef"), [
        "VERSION 5.8 ;", f"MACRO {CELL[0]}", "  SIZE 1.08 BY 0.27 ;", f"END {CELL[0]}", "END LIBRARY"])
    spread = [(f"spread_{i}", 5 + 10 * (i % 20), 5 + 10 * (i // 20)) for i in range(400)]
    packed = [(f"packed_{i}", 100 + 2 * (i % 10), 100 + 2 * (i // 10)) for i in range(100)]
    for name, cells in (("density_spread", spread), ("density_packed", packed)):
        lines = header(200 * UNITS, 200 * UNITS) + [f"COMPONENTS {len(cells)} ;"]
        lines += [f"    - {cell} {CELL[0]} + PLACED ( {x * UNITS} {y * UNITS} ) N ;" for cell, x, y in cells]
        write(os.path.join(folder, name + ".def"), lines + ["END COMPONENTS", "END DESIGN"])
        os.makedirs(os.path.join(folder, name, "power"), exist_ok=True)
        os.makedirs(os.path.join(folder, name, "ir"), exist_ok=True)
        table = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        table += [f"{cell}\t{CELL[0]}\t3e-05\t1e-05\t0.0\t4e-05" for cell, _, _ in cells]
        write(os.path.join(folder, name, "power", "instances.tsv"), table)
        for net, volts in (("VDD", 0.695), ("VSS", 0.004)):
            rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
            rows += [f"{cell},{net},M1,{x + 0.5},{y},{volts}" for cell, x, y in cells]
            write(os.path.join(folder, name, "ir", f"{net}.voltage.csv"), rows)
    write(os.path.join(folder, "density_short.tsv"),
          ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"] +
          [f"{cell}\t{CELL[0]}\t3e-05\t1e-05\t0.0\t4e-05" for cell, _, _ in spread[1:]])


def write(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    folder = sys.argv[1]
    real = sys.argv[2] if len(sys.argv) > 2 else None
    os.makedirs(folder, exist_ok=True)

    gds_files(folder, real)
    lef_files(folder)
    density_files(folder)

    strap_def(os.path.join(folder, "straps_plan.def"))
    strap_def(os.path.join(folder, "straps_m7_wide.def"), m7=(2850, 1000, 7150, 20000))
    no_m7 = {layer: pitches for layer, pitches in TRACKS.items() if layer != "M7"}
    strap_def(os.path.join(folder, "straps_no_tracks.def"), layers=no_m7)

    netlist(os.path.join(folder, "vt_30.v"), slvt=3, others=7)
    netlist(os.path.join(folder, "vt_40.v"), slvt=4, others=6)
    netlist(os.path.join(folder, "vt_truncated.v"), slvt=3, others=7, truncated=True)
    component_def(os.path.join(folder, "vt_30.def"), slvt=30, others=70)
    component_def(os.path.join(folder, "vt_40.def"), slvt=40, others=60)

    floorplan_def(os.path.join(folder, "outline_plan.def"), columns=889, row_count=89, utilization=0.48)
    floorplan_def(os.path.join(folder, "outline_full.def"), columns=889, row_count=89, utilization=0.70)
    floorplan_def(os.path.join(folder, "outline_sparse.def"), columns=889, row_count=89, utilization=0.45)
    floorplan_def(os.path.join(folder, "outline_square.def"), columns=630, row_count=126, utilization=0.50)
    floorplan_def(os.path.join(folder, "outline_no_components.def"), columns=889, row_count=89,
                  utilization=0.50, components=False)


if __name__ == "__main__":
    main()
