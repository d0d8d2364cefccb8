#!/usr/bin/env python3
# IR drop map of one rail

import argparse
import csv
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="Draws one rail's drop from an IR folder as a PNG.")
parser.add_argument("ir_dir", help="folder with RAIL.voltage.csv and, if written, RAIL.layers.csv")
parser.add_argument("rail", choices=("VDD", "VSS"))
parser.add_argument("output", help="PNG to write")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size in um")
parser.add_argument("--pixel", type=float, default=1.0, help="pixel size in um")
parser.add_argument("--red", type=float, required=True, help="drop in % of the supply drawn red")
parser.add_argument("--scale", type=int, default=1, help="enlargement of the picture")
parser.add_argument("--fill", type=int, default=0, help="passes that give an empty pixel its neighbours' worst")
parser.add_argument("--supply", type=float, default=0.7)
options = parser.parse_args()

# take the worst drop in each pixel, from every node and every instance
columns = int(options.die[0] / options.pixel + 0.999)
rows = int(options.die[1] / options.pixel + 0.999)
worst = {}


def mark(x, y, drop):
    key = (min(rows - 1, int(y / options.pixel)), min(columns - 1, int(x / options.pixel)))
    if drop > worst.get(key, -1.0):
        worst[key] = drop


voltage_path = os.path.join(options.ir_dir, f"{options.rail}.voltage.csv")
with open(voltage_path) as table:
    for row in csv.DictReader(table):
        voltage = float(row["Voltage"])
        mark(float(row["X location"]), float(row["Y location"]), options.supply - voltage if options.rail == "VDD" else voltage)
node_path = os.path.join(options.ir_dir, f"{options.rail}.layers.csv")
if os.path.exists(node_path):
    with open(node_path) as table:
        for row in csv.DictReader(table):
            mark(float(row["X location"]), float(row["Y location"]), float(row["Drop"]))
if not worst:
    sys.exit(f"ir_map: nothing to draw in {options.ir_dir}")

# fill the gaps between grid nodes
for _ in range(options.fill):
    grown = {}
    for row in range(rows):
        for column in range(columns):
            if (row, column) in worst:
                continue
            around = [worst[(row + i, column + j)] for i in (-1, 0, 1) for j in (-1, 0, 1) if (row + i, column + j) in worst]
            if around:
                grown[(row, column)] = max(around)
    worst.update(grown)

# Colours run from blue through green to red at the chosen drop, white above
# it, and black where no node lies.
image = bytearray()
for row in range(rows - 1, -1, -1):
    for column in range(columns):
        if (row, column) not in worst:
            image += bytes((0, 0, 0))
            continue
        level = 100 * worst[(row, column)] / options.supply / options.red
        if level > 1.0:
            image += bytes((255, 255, 255))
        elif level < 0.5:
            image += bytes((0, int(510 * max(level, 0.0)), int(255 * (1 - 2 * max(level, 0.0)))))
        else:
            image += bytes((int(510 * (level - 0.5)), int(255 * (2 - 2 * level)), 0))

# write it through a PPM
# ImageMagick's date chunks are left out, so equal voltages give an equal file.
ppm = options.output + ".ppm"
with open(ppm, "wb") as picture:
    picture.write(f"P6\n{columns} {rows}\n255\n".encode() + bytes(image))
subprocess.run(["convert", ppm, "-scale", f"{100 * options.scale}%", "-define", "png:exclude-chunks=date,time", options.output], check=True)
os.remove(ppm)
top = max(worst.values())
print(f"ir_map: {options.output}, {columns} x {rows} pixels of {options.pixel} um, red at {options.red}%, worst {100 * top / options.supply:.3f}%")
