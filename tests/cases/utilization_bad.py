#!/usr/bin/env python3
# Tile layout 3.5 points over the utilization target

import sys

DBU = 1000
DIE = 30000
MARGIN = 1080
ROW_HEIGHT = 270
SITE_WIDTH = 54
KEEPOUT = 12150
FLOP_WIDTH = 1080
FILL_SHARE = 0.535

# Lay out rows and the keep-out
rows = (DIE - 2 * MARGIN) // ROW_HEIGHT
sites = (DIE - 2 * MARGIN) // SITE_WIDTH
keepout_x = DIE - KEEPOUT
keepout_y = DIE - KEEPOUT
core = (rows * ROW_HEIGHT) * (sites * SITE_WIDTH)
overlap = (MARGIN + rows * ROW_HEIGHT - keepout_y) * (MARGIN + sites * SITE_WIDTH - keepout_x)
flops = int(FILL_SHARE * (core - overlap) / (FLOP_WIDTH * ROW_HEIGHT))

# Place flops outside the keep-out, with taps and fill that must not count
components = []
placed = 0
for row in range(rows):
    y = MARGIN + row * ROW_HEIGHT
    components.append(f"- tap_{row} TAPCELL_ASAP7_75t_R + PLACED ( {MARGIN} {y} ) N ;")
    components.append(f"- fill_{row} DECAPx10_ASAP7_75t_R + PLACED ( {MARGIN + 270} {y} ) N ;")
    x = MARGIN + 1080
    while placed < flops and x + FLOP_WIDTH <= MARGIN + sites * SITE_WIDTH:
        if not (x + FLOP_WIDTH > keepout_x and y + ROW_HEIGHT > keepout_y):
            components.append(f"- flop_{placed} DFFHQNx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
            placed += 1
        x += FLOP_WIDTH

# Write the DEF
lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN utilization_bad ;",
    f"UNITS DISTANCE MICRONS {DBU} ;",
    f"DIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;",
]
for row in range(rows):
    orientation = "N" if row % 2 == 0 else "FS"
    lines.append(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * ROW_HEIGHT} {orientation} DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")
lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]
lines += ["BLOCKAGES 1 ;", f"- PLACEMENT RECT ( {keepout_x} {keepout_y} ) ( {DIE} {DIE} ) ;", "END BLOCKAGES"]
lines += ["END DESIGN", ""]
with open(sys.argv[1], "w") as stream:
    stream.write("\n".join(lines))
print(f"case: {placed} flops, {rows} taps and {rows} decaps on a {DIE / DBU:g} um die, written to {sys.argv[1]}")
