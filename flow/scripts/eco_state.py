#!/usr/bin/env python3
"""State of a routed repair round, read from the last 'eco repaired:' block of its log.

usage: eco_state.py 5_4_eco.log

The block is the one that eco.tcl prints after its last extraction: worst setup and hold
slack (ps), setup and hold TNS, and the slew and capacitance misses on extracted wires.
Exit 0 when the round left nothing to repair (both slacks at or above 0, no slew or
capacitance miss), 1 when another round is due, and 2 when the block is missing or a
line of it cannot be read, which stops make.
"""

import re
import sys

PATTERNS = {
    "setup": re.compile(r"^worst slack max (\S+)$"),
    "hold": re.compile(r"^worst slack min (\S+)$"),
    "setup_tns": re.compile(r"^tns max (\S+)$"),
    "hold_tns": re.compile(r"^tns min (\S+)$"),
    "slew": re.compile(r"^slew misses (\d+)$"),
    "capacitance": re.compile(r"^capacitance misses (\d+)$"),
}


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"eco_state: cannot read {sys.argv[1]}: {error}")
        return 2
    starts = [i for i, line in enumerate(lines) if line.strip() == "eco repaired:"]
    if not starts:
        print(f"eco_state: no 'eco repaired:' block in {sys.argv[1]}")
        return 2
    block = lines[starts[-1] + 1:starts[-1] + 1 + len(PATTERNS)]
    figures = {}
    for line in block:
        for name, pattern in PATTERNS.items():
            match = pattern.match(line.strip())
            if match:
                figures[name] = float(match.group(1))
                break
        else:
            print(f"eco_state: unparsed line in the block: {line!r}")
            return 2
    missing = [name for name in PATTERNS if name not in figures]
    if missing:
        print(f"eco_state: block lacks {', '.join(missing)}")
        return 2
    print("eco_state: setup {setup:.2f} ps, hold {hold:.2f} ps, slew misses {slew:.0f}, "
          "capacitance misses {capacitance:.0f}".format(**figures))
    clean = (figures["setup"] >= 0 and figures["hold"] >= 0
             and figures["slew"] == 0 and figures["capacitance"] == 0)
    print("eco_state: " + ("nothing left to repair" if clean else "another round is due"))
    return 0 if clean else 1


if __name__ == "__main__":
    sys.exit(main())
