#!/usr/bin/env python3
"""Writes the supply feed points under [power] in signoff/swd.toml from the bump array."""
import pathlib
import sys

# M9 MESH
# Straps of one rail repeat every 10.8 um and alternate with the other rail's. The first strap
# (VSS) starts 2.0 um into the core, which sits 1.08 um inside the die. A point 0.5 um into a
# 2.0 um strap lies on it whether pdngen's offset marks the strap's edge or its centre.
CORE_MARGIN = 1.08
STRAP_PITCH = 10.8
FIRST_STRAP = {"VSS": CORE_MARGIN + 2.0 + 0.5, "VDD": CORE_MARGIN + 2.0 + 5.4 + 0.5}

# BUMP ARRAY
# Rows 21.6 um apart take the rails in turn. A rail's bumps are 43.2 um apart in a row and move
# by 21.6 um from one of its rows to the next. Each 16 um pad is centred over the other rail's
# strap, so it covers two straps of its own rail, 5.4 um either side, and lands on each at three
# points 6 um apart.
ROW_PITCH = 21.6
FIRST_ROW = 10.8
BUMP_PITCH = 43.2
DIE = (149.58, 194.40)      # outline of run six-5 (runs six-1 to six-4: 150.12 x 194.94, the same points)
EDGE = 3.0                  # no point this close to the core's edge


def points(net):
    other = "VSS" if net == "VDD" else "VDD"
    rows = range(0 if net == "VDD" else 1, 20, 2)
    found = []
    for row in rows:
        y_centre = FIRST_ROW + row * ROW_PITCH
        shift = (row // 2) % 2 * (BUMP_PITCH / 2)
        x_centre = FIRST_STRAP[other] + STRAP_PITCH + shift
        while x_centre < DIE[0]:
            for x in (x_centre - STRAP_PITCH / 2, x_centre + STRAP_PITCH / 2):
                for y in (y_centre - 6.0, y_centre, y_centre + 6.0):
                    if CORE_MARGIN + EDGE <= x <= DIE[0] - CORE_MARGIN - EDGE and \
                       CORE_MARGIN + EDGE <= y <= DIE[1] - CORE_MARGIN - EDGE:
                        found.append((x, y))
            x_centre += BUMP_PITCH
    return found


def section():
    lines = [
        "# SUPPLY FEED POINTS",
        "# Written by scripts/feed_points.py from the bump array that it describes. Each rail has one",
        "# bump in 43.2 x 43.2 um, each landing on two M9 straps of its rail. The default, every M9",
        "# strap fed along its whole length, would hide the mesh's own drop.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        row = []
        for x, y in points(net):
            row.append(f'["M9", {x:.2f}, {y:.1f}]')
            if len(row) == 3:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("  " + ", ".join(row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


config = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "signoff/swd.toml")
text = config.read_text()
start = text.index("# SUPPLY FEED POINTS")
config.write_text(text[:start] + section())
