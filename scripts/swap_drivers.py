#!/usr/bin/env python3
# ============================================================================
# swap_drivers.py
# Netlist copy with two nets' drivers swapped
# ============================================================================

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 5:
        print("usage: swap_drivers.py NETLIST COPY NET NET")
        return 2
    source, copy, first, second = sys.argv[1:]
    text = Path(source).read_text()
    pins = [f".Y({first})", f".Y({second})"]
    for pin in pins:
        if text.count(pin) != 1:
            print(f"swap_drivers: {pin} is found {text.count(pin)} times, not once")
            return 1
    text = text.replace(pins[0], ".Y(SWAPPED)").replace(pins[1], pins[0]).replace(".Y(SWAPPED)", pins[1])
    Path(copy).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
