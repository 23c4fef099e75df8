import collections
import re
import sys

# Latest arrival per unit from an OpenSTA endpoint report.
arrivals = collections.defaultdict(list)
for line in open(sys.argv[1]):
    match = re.match(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
    if match:
        unit = re.sub(r"\[.*", "", re.split(r"[./]", match.group(1))[0])
        arrivals[unit].append(float(match.group(3)))
if not arrivals:
    sys.exit("no endpoint in the report")

print(f"{'unit':28s} {'endpoints':>9s} {'latest':>8s} {'over 650':>8s}")
for unit, values in sorted(arrivals.items(), key=lambda item: -max(item[1])):
    print(f"{unit:28s} {len(values):9d} {max(values):8.1f} {sum(value > 650 for value in values):8d}")
