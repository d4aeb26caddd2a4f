#!/usr/bin/env python3
# A 200 x 60 um top with small stand-ins for the partitions. u_slice0, u_xfer and u_slice3 stand as the
# top's floorplan places them. u_slice2 is east of u_xfer but not mirrored, and a buffer sits 0.5 um east
# of u_slice0, away from the side where an SRAM's halo would lie.
import sys

out = sys.argv[1]
WIDTH = 200000
HEIGHT = 60000
ROW = 270
SITE = 54

masters = {"hn_tag_slice": (30, 40), "hn_xfer": (40, 40)}
lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']
for name, (width, height) in masters.items():
    lef += [
        f"MACRO {name}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width} BY {height} ;",
        "  SYMMETRY X Y ;",
        "  PIN clk",
        "    DIRECTION INPUT ;",
        "    USE SIGNAL ;",
        "    PORT",
        "      LAYER M5 ;",
        f"        RECT {width / 2:.3f} 0.000 {width / 2 + 0.024:.3f} 0.192 ;",
        "    END",
        "  END clk",
        f"END {name}",
    ]
lef.append("END LIBRARY")
with open(f"{out}/bad_top.lef", "w") as file:
    file.write("\n".join(lef) + "\n")

lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN libby_hn ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;",
]
for row in range(HEIGHT // ROW):
    orient = "FS" if row % 2 else "N"
    lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {orient} DO {WIDTH // SITE} BY 1 STEP {SITE} 0 ;")

lines += [
    "COMPONENTS 5 ;",
    "- u_slice0 hn_tag_slice + FIXED ( 2160 10260 ) N ;",
    "- u_xfer hn_xfer + FIXED ( 80028 10260 ) N ;",
    "- u_slice2 hn_tag_slice + FIXED ( 125172 10260 ) N ;",
    "- u_slice3 hn_tag_slice + FIXED ( 162972 10260 ) FN ;",
    "- u_buffer BUFx2_ASAP7_75t_L + PLACED ( 32670 20250 ) N ;",
    "END COMPONENTS",
    "END DESIGN",
]
with open(f"{out}/bad_top.def", "w") as file:
    file.write("\n".join(lines) + "\n")
