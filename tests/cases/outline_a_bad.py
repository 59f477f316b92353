#!/usr/bin/env python3
# ============================================================================
# outline_a_bad.py : top DEF with one port moved by a track
# ============================================================================

import re
import sys

PLACE = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) ")
TRACKS = re.compile(r"^TRACKS (X|Y) -?\d+ DO \d+ STEP (\d+) LAYER (.+) ;")

source, target = sys.argv[1:3]
steps = {}
units = 1000
die = None
in_pins = False
moved = None
pin = []


def move(lines):
    """Moves the pin's place one track along its edge; None if it has no single shape."""
    text = " ".join(lines)
    if "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text:
        return None
    layers = [found.group(1) for found in map(LAYER.match, lines) if found]
    places = [index for index, line in enumerate(lines) if PLACE.match(line)]
    if len(layers) != 1 or len(places) != 1:
        return None
    head, x, y, tail = PLACE.match(lines[places[0]]).groups()
    x, y = int(x), int(y)
    low_x, low_y, high_x, high_y = die
    side = min((x - low_x, "west"), (high_x - x, "east"), (y - low_y, "south"), (high_y - y, "north"))[1]
    if side in ("west", "east"):
        step = steps[("Y", layers[0])]
        y += step
    else:
        step = steps[("X", layers[0])]
        x += step
    lines[places[0]] = f"{head}{x} {y}{tail}"
    return f"{lines[0].split()[1]} on {layers[0]} by one track ({step / units:.3f} um) along the {side} edge"


with open(source) as text, open(target, "w") as out:
    for line in text:
        line = line.rstrip("\n")
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif TRACKS.match(line):
            axis, step, layers = TRACKS.match(line).groups()
            for layer in layers.split():
                steps.setdefault((axis, layer), int(step))
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        if not in_pins or line.startswith("PINS ") or moved:
            out.write(line + "\n")
            continue
        pin.append(line)
        if line.endswith(";"):
            moved = move(pin)
            out.write("\n".join(pin) + "\n")
            pin = []

if not moved:
    sys.exit(f"no signal port with one shape and a place in {source}")
print(f"moved port {moved}")
