#!/usr/bin/env python3
"""Splits the failing paths of a report from scripts/path_depth.tcl by unit into cell,
buffer and wire delay, logic levels and delay in cells that drive ten loads or more."""
import collections
import re
import sys

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
OUTPUT = re.compile(r"/(Y|QN|Q|CON|SN|GCLK)$")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        endpoint = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not endpoint or not slack:
            raise SystemExit("unparsed path: " + block.splitlines()[0])
        yield endpoint.group(1), float(slack.group(1)), block


def split(block):
    cell = buffer = wire = fanout_delay = 0.0
    levels = 0
    for line in block.splitlines():
        point = POINT.match(line)
        if not point:
            continue
        fanout, delay, _, pin, master = point.groups()
        delay = float(delay)
        if pin.endswith("/CLK"):
            continue
        if not OUTPUT.search(pin):
            wire += delay
        elif master.startswith(("BUF", "HB")):
            buffer += delay
        else:
            cell += delay
            levels += 1
            if fanout and int(fanout) >= 10:
                fanout_delay += delay
    return cell, buffer, wire, levels, fanout_delay


def main():
    units = collections.defaultdict(list)
    for endpoint, slack, block in paths(open(sys.argv[1]).read()):
        if slack >= 0:
            continue
        unit = endpoint.split(".")[0] if "." in endpoint else "ports"
        units[unit].append((slack, *split(block)))
    if not units:
        raise SystemExit("no failing path in the report")
    print(f"{'unit':18} {'failing':>7} {'worst':>8} {'cell':>7} {'buffer':>7} {'wire':>7} {'levels':>6} {'fanout':>7}")
    for unit, rows in sorted(units.items(), key=lambda item: min(row[0] for row in item[1])):
        count = len(rows)
        mean = [sum(row[index] for row in rows) / count for index in range(1, 6)]
        print(f"{unit:18} {count:7d} {min(row[0] for row in rows):8.1f} {mean[0]:7.1f} {mean[1]:7.1f} {mean[2]:7.1f} {mean[3]:6.1f} {mean[4]:7.1f}")


main()
