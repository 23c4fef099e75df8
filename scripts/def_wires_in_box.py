"""Counts routing points of a DEF's nets and special nets that lie inside a box.

Usage: def_wires_in_box.py DEF LEFT BOTTOM RIGHT TOP (database units)

Every point of a ROUTED, FIXED, COVER or NEW segment is tested, with '*' taken from the
point before it. The box is open, so a point on its edge is outside. For a box in a corner
of the die, a segment that reaches into the box has a point inside it. Prints the count and
the first nets found, and exits 0 when none lies inside.
"""
import re
import sys

path, left, bottom, right, top = sys.argv[1], *(int(value) for value in sys.argv[2:6])
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
section = None
net = None
inside = 0
nets = []
with open(path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
            section = None
            continue
        if section is None:
            continue
        if words[0] == "-":
            net = words[1]
        if not any(key in words for key in ("ROUTED", "FIXED", "COVER", "NEW")):
            continue
        x = y = None
        for x_text, y_text in point.findall(line):
            x = x if x_text == "*" else int(x_text)
            y = y if y_text == "*" else int(y_text)
            if left < x < right and bottom < y < top:
                inside += 1
                if net not in nets:
                    nets.append(net)
if section is not None:
    sys.exit(f"{path}: {section} section not closed")
print(f"{inside} routing points inside, nets: {' '.join(nets[:5])}")
sys.exit(1 if inside else 0)
