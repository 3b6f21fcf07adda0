#!/usr/bin/env python3
# Grid case for the track-share check

# M6 straps alone take 28.0% of the M6 tracks and M7 straps 25.6% of the M7 tracks, both under
# the limit. The via stacks that tie the M1 rails to the M7 straps take M6 to 31.4%.

import sys

UNITS = 1000
SIZE = 10800
ROW = 270
PITCH = 64
STACK = (("M1", "VIA12"), ("M2", "VIA23"), ("M3", "VIA34"), ("M4", "VIA45"), ("M5", "VIA56"), ("M6", "tie_m6_m7"))
M7_STRAPS = [(net, 900 + 1800 * index) for index, net in enumerate(["VDD", "VSS"] * 3)]
M6_STRAPS = [(net, 1215 + 2160 * index) for index, net in enumerate(["VDD", "VSS", "VDD", "VSS", "VDD"])]


def net_lines(net):
    lines = []
    rails = [y for y in range(0, SIZE + 1, ROW) if (y // ROW) % 2 == (net == "VSS")]
    for y in rails:
        lines.append(f"NEW M1 18 + SHAPE FOLLOWPIN ( 0 {y} ) ( {SIZE} {y} )")
    for strap_net, x in M7_STRAPS:
        if strap_net == net:
            lines.append(f"NEW M7 288 + SHAPE STRIPE ( {x} 0 ) ( {x} {SIZE} )")
            for y in rails:
                lines += [f"NEW {layer} 0 + SHAPE STRIPE ( {x} {y} ) {via}" for layer, via in STACK]
    for strap_net, y in M6_STRAPS:
        if strap_net == net:
            lines.append(f"NEW M6 416 + SHAPE STRIPE ( 0 {y} ) ( {SIZE} {y} )")
    return lines


output = [
    "VERSION 5.8 ;",
    "DIVIDERCHAR \"/\" ;",
    "BUSBITCHARS \"[]\" ;",
    "DESIGN grid_case ;",
    f"UNITS DISTANCE MICRONS {UNITS} ;",
    f"DIEAREA ( 0 0 ) ( {SIZE} {SIZE} ) ;",
]
for index in range(SIZE // ROW):
    output.append(f"ROW ROW_{index} asap7sc7p5t 0 {index * ROW} {'FS' if index % 2 else 'N'} DO 200 BY 1 STEP 54 0 ;")
output += [
    f"TRACKS Y 32 DO {SIZE // PITCH} STEP {PITCH} LAYER M6 ;",
    f"TRACKS X 32 DO {SIZE // PITCH} STEP {PITCH} LAYER M7 ;",
    "VIAS 1 ;",
    "- tie_m6_m7 + VIARULE M7_M6widePWR1p152 + CUTSIZE 288 32 + LAYERS M6 V6 M7 + CUTSPACING 34 34 + ENCLOSURE 0 0 0 0 ;",
    "END VIAS",
    "SPECIALNETS 2 ;",
]
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lines = net_lines(net)
    lines[0] = "+ ROUTED " + lines[0][len("NEW "):]
    output.append(f"- {net} ( * {net} ) + USE {use}")
    output += ["  " + line for line in lines]
    output.append(" ;")
output += ["END SPECIALNETS", "END DESIGN"]

with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(output) + "\n")
print(f"grid_case: wrote {sys.argv[1]}")
