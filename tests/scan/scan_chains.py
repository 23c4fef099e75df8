import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SCAN_FLOP = re.compile(r"SDF[HL]x\d")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL':5} {item:22} {detail}")
    return ok


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module mdet")) + 2:text.index("endmodule")]
    loads = {}
    cells = {}
    aliases = {}
    flops = 0
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("wire", "input", "output"):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases.setdefault(match.group(2).strip(), []).append(match.group(1).strip())
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError(f"unparsed netlist statement: {statement[:120]}")
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if SCAN_FLOP.match(cell):
            flops += 1
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, cell, pin))
    return loads, cells, aliases, flops


# The scan elements that a net reaches through buffers and inverters. A flop's QN
# also feeds the function through gates of the same kinds, so every branch is followed
# and exactly one scan element must be found.
def scan_links(net, loads, cells, aliases, inversions=0, depth=0):
    if net is None:
        return []
    ports = aliases.get(net, []) + ([net] if net.startswith("scan_out[") else [])
    found = [("port", port, inversions) for port in ports if port.startswith("scan_out[")]
    if depth > 8:
        return found
    for name, cell, pin in loads.get(net, []):
        if SCAN_FLOP.match(cell) and pin == "SI":
            found.append(("flop", name, inversions))
        elif cell.startswith("DLL") and pin == "D":
            found.append(("latch", name, inversions))
        elif re.match(r"(BUF|HB|INV)", cell) and pin == "A":
            output = cells[name][1].get("Y")
            if output is not None:
                flip = 1 if cell.startswith("INV") else 0
                found += scan_links(output, loads, cells, aliases, inversions + flip, depth + 1)
    return found


def next_link(net, loads, cells, aliases):
    found = scan_links(net, loads, cells, aliases)
    if len(found) == 1:
        return found[0]
    return ("fork" if found else "open", net, 0)


def structure(netlist):
    loads, cells, aliases, flops = read_netlist(netlist)
    chains = []
    ok = True
    on_chains = 0
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        latches = 0
        while True:
            kind, name, buffered = next_link(net, loads, cells, aliases)
            inversions += buffered
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    ok = report(False, f"scan_chain_{chain}", f"ends on {name} after {length} flops") and ok
                break
            if kind in ("open", "fork"):
                ok = report(False, f"scan_chain_{chain}", f"{kind} at {name} after {length} flops") and ok
                break
            if kind == "latch":
                latches += 1
                net = cells[name][1].get("Q")
                continue
            length += 1
            inversions += 1
            net = cells[name][1].get("QN")
            if length > flops:
                ok = report(False, f"scan_chain_{chain}", "loops") and ok
                break
        chains.append((length, inversions % 2, latches))
        on_chains += length
    ok = report(ok and on_chains == flops, "scan_structure",
                f"{on_chains} of {flops} scan flops on {CHAINS} chains, lengths {' '.join(str(c[0]) for c in chains)}, "
                f"{sum(c[2] for c in chains)} lockup latches") and ok
    return ok, chains, flops


# TRIM
# With SE = 1 a scan flop ignores D, so the logic that reaches only D pins is left out
# of the shift simulation. A flop keeps its D cone unless its SE net is scan_en through
# buffers, so a mis-wired SE still shows.
def trim(netlist, trimmed):
    with open(netlist) as handle:
        text = handle.read()
    head = text.index(");", text.index("module mdet")) + 2
    tail = text.index("endmodule")
    statements = [statement for statement in text[head:tail].split(";") if statement.strip()]
    drivers = {}
    instances = {}
    aliases = {}
    loads = {}
    for index, statement in enumerate(statements):
        stripped = statement.strip()
        keyword = stripped.split(None, 1)[0]
        if keyword in ("wire", "input", "output"):
            continue
        match = ASSIGN.match(stripped)
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
            continue
        match = STATEMENT.match(stripped)
        if not match:
            raise ValueError(f"unparsed netlist statement: {stripped[:120]}")
        cell, name = match.group(1), match.group(2).strip()
        connections = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (index, cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, cell, pin))

    scan_enable = set()
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        if net in scan_enable:
            continue
        scan_enable.add(net)
        for name, cell, pin in loads.get(net, []):
            if re.match(r"(BUF|HB)", cell):
                pending.append(instances[name][2]["Y"])

    kept = set()
    pending = [aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]") for chain in range(CHAINS)]
    while pending:
        net = pending.pop()
        name = drivers.get(net)
        if name is None or name in kept:
            continue
        kept.add(name)
        _, cell, connections = instances[name]
        for pin, source in connections.items():
            if pin in OUTPUT_PINS:
                continue
            if SCAN_FLOP.match(cell) and pin == "D" and connections.get("SE") in scan_enable:
                continue
            pending.append(source)

    # OpenROAD may name a buffer after the net it drives, which Verilator refuses.
    wires = set()
    for statement in statements:
        fields = statement.split()
        if fields[0] == "wire":
            wires.add(fields[-1])
    renamed = {}
    for name in kept:
        index, cell, _ = instances[name]
        if name in wires:
            renamed[index] = re.sub(r"\s" + re.escape(name) + r"\s", f" {name}_cell ", statements[index], count=1)

    keep_index = {instances[name][0] for name in kept}
    with open(trimmed, "w") as handle:
        handle.write(text[:head])
        for index, statement in enumerate(statements):
            stripped = statement.strip()
            keyword = stripped.split(None, 1)[0]
            if keyword in ("wire", "input", "output", "assign") or index in keep_index:
                handle.write(renamed.get(index, statement) + ";")
        handle.write("\n" + text[tail:])
    flops = sum(1 for name in kept if SCAN_FLOP.match(instances[name][1]))
    print(f"trimmed netlist: {len(kept)} of {len(instances)} cells kept, {flops} scan flops")


# SHIFT TRACE
def read_trace(path):
    inputs = []
    outputs = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"unparsed trace line: {line.strip()}")
            inputs.append(int(fields[0], 16))
            outputs.append(int(fields[1], 16))
    return inputs, outputs


def bits(words, chain):
    return [(word >> chain) & 1 for word in words]


def matches(source, sink, delay, polarity):
    return all(sink[cycle] == source[cycle - delay] ^ polarity for cycle in range(delay, len(sink)))


# What a failing output does carry, for the message: the input, delay and polarity that fit.
def explain(inputs, sink, longest):
    for chain in range(CHAINS):
        source = bits(inputs, chain)
        for delay in range(longest + 1):
            for polarity in (0, 1):
                if matches(source, sink, delay, polarity):
                    return f"carries scan_in[{chain}] after {delay} cycles{', inverted' if polarity else ''}"
    return "carries no scan input at any delay up to " + str(longest)


def judge(chains, flops, trace):
    inputs, outputs = read_trace(trace)
    longest = max(length for length, _, _ in chains)
    ok = True
    shifted = 0
    for chain, (length, polarity, _) in enumerate(chains):
        item = f"scan_shift_{chain}"
        if len(inputs) < length + 256:
            ok = report(False, item, f"trace of {len(inputs)} cycles is too short for {length} flops") and ok
            continue
        sink = bits(outputs, chain)
        if matches(bits(inputs, chain), sink, length, polarity):
            compared = len(inputs) - length
            shifted += length
            ok = report(True, item, f"scan_in[{chain}] returns after {length} cycles"
                        f"{', inverted' if polarity else ''}, {compared} bits compared") and ok
        else:
            detail = explain(inputs, sink, min(longest + 64, len(inputs) - 256))
            ok = report(False, item, f"expected scan_in[{chain}] after {length} cycles, {detail}") and ok
    ok = report(shifted == flops, "scan_shift_total", f"{shifted} of {flops} scan flops shifted through") and ok
    return ok


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("structure", "trim", "judge"):
        print("usage: scan_chains.py structure NETLIST CHAINS_FILE | trim NETLIST TRIMMED | judge CHAINS_FILE TRACE")
        return 2
    if sys.argv[1] == "trim":
        trim(sys.argv[2], sys.argv[3])
        return 0
    if sys.argv[1] == "structure":
        ok, chains, flops = structure(sys.argv[2])
        with open(sys.argv[3], "w") as handle:
            handle.write(f"{flops}\n")
            for length, polarity, latches in chains:
                handle.write(f"{length} {polarity} {latches}\n")
        return 0 if ok else 1
    with open(sys.argv[2]) as handle:
        flops = int(handle.readline())
        chains = [tuple(int(field) for field in line.split()) for line in handle]
    if len(chains) != CHAINS:
        report(False, "scan_shift", f"{len(chains)} chains in {sys.argv[2]}, {CHAINS} wanted")
        return 1
    return 0 if judge(chains, flops, sys.argv[3]) else 1


if __name__ == "__main__":
    sys.exit(main())
