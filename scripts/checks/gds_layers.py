# Layers of the final GDS

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_verdict import Check

FORBIDDEN = ("M8", "M9", "V7", "V8", "V9", "Pad")


def read_layer_properties(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        number = re.match(r"^(\d+)/(\d+)@", source)
        words = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S+)", label)
        if number and words:
            names[(int(number[1]), int(number[2]))] = words[1]
    return names


def read_technology_map(path):
    names = {}
    text = ElementTree.parse(path).getroot().findtext(".//lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name.split(".")[0]
    return names


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-properties", required=True, help="the platform's .lyp")
    parser.add_argument("--technology", required=True, help="the platform's .lyt, for its LEF/DEF layer map")
    arguments = parser.parse_args()

    # Name every layer and datatype that the platform maps
    for path in (arguments.gds, arguments.layer_properties, arguments.technology):
        if not os.path.isfile(path):
            check.error(f"{path} not found")
    check.say(f"reading layer names from {arguments.layer_properties} and {arguments.technology}")
    names = read_technology_map(arguments.technology)
    names.update(read_layer_properties(arguments.layer_properties))
    if not names:
        check.error("no layer names found in the layer map")
    for name in FORBIDDEN:
        numbers = sorted(key for key, value in names.items() if value == name)
        text = ", ".join(f"{layer}/{datatype}" for layer, datatype in numbers)
        # Pad has no GDS number in the platform's maps. A Pad shape streamed under any number
        # lands on a layer that the map does not name, and unnamed layers fail below.
        check.say(f"forbidden {name}: {text or 'no GDS number in the map'}")

    # Count the shapes of each layer in every cell of the file
    check.say(f"reading {arguments.gds}")
    layout = kdb.Layout()
    layout.read(arguments.gds)
    if layout.cells() == 0:
        check.error(f"{arguments.gds} holds no cell")
    shapes = defaultdict(int)
    cells = defaultdict(int)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell in layout.each_cell():
            number = cell.shapes(index).size()
            if number:
                shapes[key] += number
                cells[key] += 1
    check.say(f"{layout.cells()} cells, top {', '.join(cell.name for cell in layout.top_cells())}")

    # List the layers and judge them
    forbidden = []
    unnamed = []
    for key in sorted(shapes):
        name = names.get(key)
        check.say(f"layer {key[0]}/{key[1]} {name or '(not in the map)'}: {shapes[key]} shapes in {cells[key]} cells")
        if name is None:
            unnamed.append(f"{key[0]}/{key[1]}")
        elif name in FORBIDDEN:
            forbidden.append(f"{name} {key[0]}/{key[1]} ({shapes[key]} shapes)")
    check.say(f"FIGURE layers_above_m7 {len(forbidden)}")
    check.say(f"FIGURE unnamed_layers {len(unnamed)}")
    if forbidden or unnamed:
        problems = forbidden + [f"unnamed layer {key}" for key in unnamed]
        check.failed(f"shapes above M7 or on layers the map does not name: {'; '.join(problems)}")
    check.passed(f"{len(shapes)} layers, none above M7")


if __name__ == "__main__":
    Check("gds_layers").run(main)
