#!/usr/bin/env python3
# A 24 x 50 um slice that breaks every rule of the floorplan check: an SRAM at 58% utilization with its
# pins to the west edge, a scan flop in its keep-out with SI open, 300 pins on the north edge, the clock
# on the north edge, the scan input on M7, supply pins on M4 and a supply strap on M6.

WIDTH = 24000
HEIGHT = 50000
ROW = 270
SITE = 54

lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN hn_tag_slice ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;",
]
for row in range(HEIGHT // ROW):
    orient = "FS" if row % 2 else "N"
    lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {orient} DO {WIDTH // SITE} BY 1 STEP {SITE} 0 ;")

lines += [
    "COMPONENTS 2 ;",
    "- u_memory fakeram_256x64 + FIXED ( 6000 1080 ) N ;",
    "- u_flop SDFHx1_ASAP7_75t_L + PLACED ( 4860 20250 ) N ;",
    "END COMPONENTS",
]

pins = [
    "- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 12012 50000 ) S ;",
    "- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 0 ) ( 16 192 ) + FIXED ( 23004 50000 ) S ;",
    "- scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 23100 50000 ) S ;",
    "- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 0 40008 ) E ;",
    "- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 0 40104 ) E ;",
]
for bit in range(300):
    x = 12 + 48 * (bit + 2)
    pins.append(f"- data[{bit}] + NET data[{bit}] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( {x} {HEIGHT} ) S ;")
lines.append(f"PINS {len(pins)} ;")
lines += pins
lines.append("END PINS")

lines += [
    "SPECIALNETS 2 ;",
    f"- VDD ( * VDD ) + ROUTED M6 288 ( 0 30000 ) ( {WIDTH} 30000 ) + USE POWER ;",
    "- VSS ( * VSS ) + USE GROUND ;",
    "END SPECIALNETS",
]

nets = ["- clk ( PIN clk ) ( u_flop CLK ) ;", "- scan_in ( PIN scan_in ) ;", "- scan_out ( PIN scan_out ) ( u_flop QN ) ;"]
nets += [f"- data[{bit}] ( PIN data[{bit}] ) ;" for bit in range(300)]
lines.append(f"NETS {len(nets)} ;")
lines += nets
lines += ["END NETS", "END DESIGN"]

print("\n".join(lines))
