#!/usr/bin/env python3
"""Transmit-bus wire by layer and band"""

import re
import sys
from collections import defaultdict
from pathlib import Path


def segments(route, dbu):
    """Yield (layer, length, mean y) for each straight piece of a DEF route."""
    for piece in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\))+)", route):
        layer = piece.group(1)
        last_x = last_y = None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", piece.group(2)):
            x = last_x if x == "*" else int(x) / dbu
            y = last_y if y == "*" else int(y) / dbu
            if last_x is not None:
                yield layer, abs(x - last_x) + abs(y - last_y), (y + last_y) / 2
            last_x, last_y = x, y


def main():
    if len(sys.argv) != 4:
        print("usage: bus_layers.py DEF PARTITION_BOTTOM_UM PARTITION_TOP_UM")
        return 2
    path, bottom, top = Path(sys.argv[1]), float(sys.argv[2]), float(sys.argv[3])
    dbu = None
    usage = defaultdict(float)
    nets = 0
    text = path.read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match or "\nNETS " not in text:
        print(f"bus_layers: {path} has no units or no NETS section")
        return 1
    dbu = float(match.group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]

    # Data nets of the transmit pipe: its ports, and the D and QN pins of its
    # registers. Clock and scan nets of the same registers are left out.
    data_pin = re.compile(r"\(\s*(?:PIN\s+txb_\S+|\S*u_tx_pipe\S*\s+(?:D|QN))\s*\)")
    for net in body.split(";"):
        if not data_pin.search(net):
            continue
        nets += 1
        for layer, length, y in segments(net, dbu):
            band = "under the partitions" if y < bottom else "over the partitions" if y < top else "north of the partitions"
            usage[band, layer] += length
    if nets == 0:
        print("bus_layers: no transmit-bus net found")
        return 1

    print(f"bus_layers: {nets} nets of the transmit bus in {path}")
    layers = sorted({layer for _, layer in usage}, key=lambda name: int(name[1:]))
    print(f"{'band':24}" + "".join(f"{layer:>9}" for layer in layers))
    for band in ("under the partitions", "over the partitions", "north of the partitions"):
        print(f"{band:24}" + "".join(f"{usage[band, layer]:9.0f}" for layer in layers))
    return 0


if __name__ == "__main__":
    sys.exit(main())
