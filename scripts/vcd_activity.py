#!/usr/bin/env python3
# usage: vcd_activity.py RUN.vcd ACTIVITY.tcl
# Writes 'dict set activity NET {DENSITY DUTY}' for each top-level net of the dumped scope,
# with toggles per second and the share of time high, from the first dump to $dumpoff.

import re
import sys

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"FAIL vcd_activity: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: vcd_activity.py RUN.vcd ACTIVITY.tcl")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    header, _, body = text.partition("$enddefinitions")
    scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not scale or scale.group(2) not in UNITS:
        fail("no timescale in the dump")
    tick = int(scale.group(1)) * UNITS[scale.group(2)]

    # signals of the innermost scope only, bit by bit
    signals = {}
    for code_width, code, name, bits in re.findall(r"\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)\s*(\[\d+:\d+\])?\s*\$end", header):
        width = int(code_width)
        name = name.replace("\\", "")
        if bits:
            high, low = map(int, bits[1:-1].split(":"))
            names = [f"{name}[{index}]" for index in range(high, low - (1 if high >= low else -1), -1 if high >= low else 1)]
        else:
            names = [name]
        if len(names) != width:
            fail(f"{name}: width {width} and range {bits} disagree")
        signals.setdefault(code, names)
    if not signals:
        fail("the dump holds no signal")

    state = {code: ["x"] * len(names) for code, names in signals.items()}
    toggles = {code: [0] * len(names) for code, names in signals.items()}
    high = {code: [0] * len(names) for code, names in signals.items()}
    since = {code: 0 for code in signals}
    start = None
    now = 0

    def change(code, value):
        value = value.lower().rjust(len(signals[code]), value[0] if value[0] in "xz" else "0")
        for bit, new in enumerate(value[-len(signals[code]):]):
            old = state[code][bit]
            if old == "1":
                high[code][bit] += now - since[code]
            if {old, new} == {"0", "1"}:
                toggles[code][bit] += 1
            state[code][bit] = new
        since[code] = now

    end = None
    for token in re.finditer(r"#(\d+)|\$dumpoff|([01xzXZ])(\S+)|[bB]([01xzXZ]+)\s+(\S+)", body):
        if token.group(0) == "$dumpoff":
            end = now
            break
        if token.group(1) is not None:
            now = int(token.group(1))
            if start is None:
                start = now
                since = {code: now for code in signals}
        elif token.group(2) is not None and token.group(3) in signals:
            change(token.group(3), token.group(2))
        elif token.group(4) is not None and token.group(5) in signals:
            change(token.group(5), token.group(4))
    if start is None or end is None or end <= start:
        fail("the dump has no window that ends at $dumpoff")
    for code in signals:
        for bit in range(len(signals[code])):
            if state[code][bit] == "1":
                high[code][bit] += end - since[code]

    seconds = (end - start) * tick
    with open(sys.argv[2], "w") as output:
        for code, names in signals.items():
            for bit, name in enumerate(names):
                density = toggles[code][bit] / seconds
                duty = high[code][bit] / (end - start)
                output.write(f"dict set activity {{{name}}} {{{density:.6g} {duty:.6g}}}\n")
    print(f"vcd_activity: {sum(map(len, signals.values()))} nets over {seconds * 1e9:.1f} ns")


if __name__ == "__main__":
    main()
