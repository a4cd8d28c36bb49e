#!/usr/bin/env python3
# usage: scan_chains.py NETLIST
import re
import sys

CHAINS = 8


def fail(message):
    print(f"FAIL scan_chains: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+kdtree_builder\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path} has no module kdtree_builder")

    instances = {}
    loads = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("(") or re.match(r"(input|output|inout|wire|reg|supply[01])\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                fail(f"unparsed assign: {statement[:80]}")
            name = f"assign {net_name(match.group(1))}"
            instances[name] = ("assign", {"A": net_name(match.group(2)), "Y": net_name(match.group(1))})
            loads.setdefault(net_name(match.group(2)), []).append((name, "A"))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, pins_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins_text):
            if net.strip():
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((net_name(name), pin))
    return instances, loads


def next_stage(net, end, instances, loads, inverters):
    """Scan inputs and scan_out reached from a net through buffers and inverters."""
    if net == end:
        return [(end, inverters)]
    found = []
    for name, pin in loads.get(net, []):
        master, pins = instances[name]
        if pin == "SI" and master.startswith("SDFH"):
            found.append((name, inverters))
        elif pin == "A" and re.match(r"(BUF|HB|INV|assign)", master) and "Y" in pins:
            found += next_stage(pins["Y"], end, instances, loads, inverters + master.startswith("INV"))
    return found


def main():
    if len(sys.argv) != 2:
        fail("usage: scan_chains.py NETLIST")
    instances, loads = read_netlist(sys.argv[1])
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    if not scan_flops:
        fail("no SDFH scan flop in the netlist")
    seen = set()

    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = []
        inverters = 0
        while True:
            found = next_stage(net, end, instances, loads, 0)
            if len(found) != 1:
                last = flops[-1] if flops else "scan_in"
                what = "breaks" if not found else f"forks into {len(found)} scan inputs"
                fail(f"chain {chain} {what} at net {net} after {last}")
            name, through = found[0]
            inverters += through
            if name == end:
                break
            if name in seen:
                fail(f"chain {chain} meets {name} a second time")
            seen.add(name)
            flops.append(name)
            net = instances[name][1].get("QN")
            if net is None:
                fail(f"chain {chain}: {name} has no QN net")
        if not flops:
            fail(f"chain {chain} holds no flop")
        # every SDFHx1 stage inverts through QN
        invert = (len(flops) + inverters) % 2
        print(f"chain {chain} length {len(flops)} invert {invert} first {flops[0]} last {flops[-1]}")

    missing = scan_flops - seen
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    print(f"scan_chains: {len(seen)} flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
