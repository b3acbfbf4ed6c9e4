#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
BALANCE = 0.05
OUTPUT_PINS = {"QN", "Y", "H", "L", "GCLK"}


def fail(message):
    print(f"FAIL scan-shift: {message}")
    sys.exit(1)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
    body = text.split(");", 1)[1] if ");" in text else text
    for part in body.split(";"):
        match = statement.match(part)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        cell, name, pins = match.groups()
        nets = dict(connection.findall(pins))
        instances[name] = (cell, nets)
        for pin, net in nets.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return instances, drivers


# Back through buffers, delay cells and inverters
def trace_back(net, instances, drivers):
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return net, inversions
        name, pin = drivers[net]
        cell = instances[name][0]
        # HB cells are the hold stage's delay buffers (non-inverting, A to Y).
        if cell.startswith("BUF") or cell.startswith("HB"):
            net = instances[name][1].get("A", "")
        elif cell.startswith("INV"):
            net = instances[name][1].get("A", "")
            inversions += 1
        else:
            return name, inversions
    return None, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    arguments = parser.parse_args()

    instances, drivers = read_netlist(arguments.netlist)
    scan_flops = sorted(name for name, (cell, _) in instances.items() if cell.startswith("SDFH"))
    if not scan_flops:
        fail("no SDFH flops in the netlist")

    # LINKS
    previous = {}
    problems = []
    for flop in scan_flops:
        nets = instances[flop][1]
        source, inversions = trace_back(nets.get("SI", ""), instances, drivers)
        if source in instances and instances[source][0].startswith("SDFH"):
            previous[flop] = (source, inversions)
        elif source is not None and re.fullmatch(r"scan_in\[\d+\]", source):
            previous[flop] = (source, inversions)
        else:
            problems.append(f"{flop} SI comes from {source}")
        enable, inversions = trace_back(nets.get("SE", ""), instances, drivers)
        if enable != "scan_en" or inversions % 2:
            problems.append(f"{flop} SE comes from {enable} through {inversions} inverters")

    # CHAINS
    lengths = []
    parities = []
    on_chain = {}
    for chain in range(CHAINS):
        source, inversions = trace_back(f"scan_out[{chain}]", instances, drivers)
        length = 0
        while source in instances and source in previous and source not in on_chain:
            on_chain[source] = chain
            length += 1
            source, link_inversions = previous[source]
            inversions += link_inversions
        if source != f"scan_in[{chain}]":
            problems.append(f"chain {chain} ends at {source} after {length} flops, not at scan_in[{chain}]")
        lengths.append(length)
        parities.append((length + inversions) % 2)
        print(f"scan-shift: chain {chain:2d} holds {length} flops, scan_out {'inverted' if parities[-1] else 'true'}")

    stray = [flop for flop in scan_flops if flop not in on_chain]
    for flop in stray[:10]:
        problems.append(f"{flop} is on no chain")
    if len(stray) > 10:
        problems.append(f"{len(stray) - 10} more scan flops are on no chain")

    if min(lengths) == 0 or max(lengths) > (1 + BALANCE) * min(lengths):
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} are more than {BALANCE:.0%} apart")

    for problem in problems[:40]:
        print(f"scan-shift: {problem}")
    print(f"scan-shift: {len(scan_flops)} scan flops, {len(scan_flops) - len(stray)} on chains")

    with open(arguments.chain_file, "w") as handle:
        for length, parity in zip(lengths, parities):
            handle.write(f"{parity:01x}{length:04x}\n")

    if problems:
        fail(f"{len(problems)} problems in the chain structure")
    print(f"scan-shift: structure of {CHAINS} chains traced, lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
