"""Writes a small top DEF, and a LEF of its blocks, with cells other than link repeaters in the channel."""
import sys

UM = 1000
LANE = (1150.0, 1421.28)
CHANNEL = 50.0
ROW_Y = LANE[1] + 15.12

# name, master, x, y, {pin: net}
CELLS = [
    ("u_link_buffer", "sg13g2_buf_1", 500.0, ROW_Y, {"A": "fft_valid", "X": "link_in"}),
    ("u_out_buffer", "sg13g2_buf_2", 600.0, ROW_Y, {"A": "beat", "X": "dm_valid"}),
    ("u_link_diode", "sg13g2_antennanp", 700.0, ROW_Y, {"A": "link_in"}),
    ("u_logic", "sg13g2_nand2_1", 800.0, ROW_Y, {"A": "link_in", "B": "beat", "Y": "spare"}),
    ("u_clock_buffer", "sg13g2_buf_4", 900.0, ROW_Y, {"A": "clk", "X": "clock_leaf"}),
    ("u_stray_diode", "sg13g2_antennanp", 1000.0, ROW_Y, {"A": "clock_leaf"}),
    ("u_beat", "sg13g2_dfrbpq_1", 1300.0, 700.0, {"D": "link_in", "CLK": "clock_leaf", "Q": "beat"}),
]
PORTS = [("fft_valid", "INPUT", 0.36, ROW_Y), ("dm_valid", "OUTPUT", 2000.0 - 0.36, ROW_Y), ("clk", "INPUT", 1000.0, 0.36)]


def dbu(value):
    return int(round(value * UM))


def main(def_path, lef_path):
    with open(lef_path, "w") as lef:
        lef.write(f"MACRO pgt_lane\n  CLASS BLOCK ;\n  SIZE {LANE[0]} BY {LANE[1]} ;\nEND pgt_lane\n")

    die_h = 2 * LANE[1] + CHANNEL
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN pgt_top ;",
        f"UNITS DISTANCE MICRONS {UM} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(2000)} {dbu(die_h)} ) ;",
        f"ROW ROW_0 CoreSite 0 {dbu(ROW_Y)} N DO 4166 BY 1 STEP 480 0 ;",
        f"COMPONENTS {len(CELLS) + 2} ;",
        f"    - u_lane_south pgt_lane + FIXED ( 0 0 ) N ;",
        f"    - u_lane_north pgt_lane + FIXED ( 0 {dbu(LANE[1] + CHANNEL)} ) N ;",
    ]
    for name, master, x, y, _ in CELLS:
        lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(PORTS)} ;")
    for name, direction, x, y in PORTS:
        lines += [
            f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
            "      + PORT",
            f"        + LAYER Metal3 ( -360 -105 ) ( 360 105 )",
            f"        + PLACED ( {dbu(x)} {dbu(y)} ) N ;",
        ]
    lines.append("END PINS")

    nets = {}
    for name, _, _, _, pins in CELLS:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(f"( {name} {pin} )")
    for name, _, _, _ in PORTS:
        nets.setdefault(name, []).insert(0, f"( PIN {name} )")
    lines.append(f"NETS {len(nets)} ;")
    for net, pins in nets.items():
        lines.append(f"    - {net} {' '.join(pins)} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    with open(def_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
