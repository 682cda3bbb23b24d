#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# The abstract of a routed block covers each used layer with one obstruction
# over the whole block, which shuts in its edge pins. On the pin layers, a
# notch is cut above each pin's inner end, as wide as the pin plus a spacing
# on each side, so that the top's router can reach the pin on its own layer
# from outside the block.


class LefError(Exception):
    pass


def parse_pins(lines):
    pins = defaultdict(list)
    name = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[layer].append(tuple(float(value) for value in words[1:5]))
    return pins


def cut(rect, notches):
    # The obstruction is split into the part under the notches' lowest end
    # and, above it, the pieces between the notches.
    x0, y0, x1, y1 = rect
    if not notches:
        return [rect]
    bottom = min(notch[1] for notch in notches)
    pieces = [(x0, y0, x1, bottom)]
    left = x0
    for nx0, ny0, nx1, ny1 in sorted(notches):
        if nx0 > left:
            pieces.append((left, bottom, nx0, y1))
        if ny0 > bottom:
            pieces.append((max(nx0, left), bottom, nx1, ny0))
        left = max(left, nx1)
    if left < x1:
        pieces.append((left, bottom, x1, y1))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def rewrite(text, layers, spacing):
    lines = text.splitlines()
    pins = parse_pins(lines)
    out = []
    in_obs = False
    layer = None
    cut_layers = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"] and layer in layers and pins.get(layer):
            rect = tuple(float(value) for value in words[1:5])
            notches = []
            for px0, py0, px1, py1 in pins[layer]:
                if px1 <= rect[0] or px0 >= rect[2] or py1 <= rect[1] or py0 >= rect[3]:
                    continue
                notches.append((px0 - spacing, py0, px1 + spacing, rect[3]))
            if notches:
                merged = []
                for notch in sorted(notches):
                    if merged and notch[0] <= merged[-1][2]:
                        last = merged[-1]
                        merged[-1] = (last[0], min(last[1], notch[1]), max(last[2], notch[2]), last[3])
                    else:
                        merged.append(notch)
                indent = line[:len(line) - len(line.lstrip())]
                for piece in cut(rect, merged):
                    out.append(indent + "RECT  " + " ".join(f"{value:.3f}" for value in piece) + " ;")
                cut_layers.add(layer)
                continue
        out.append(line)
    missing = [name for name in layers if pins.get(name) and name not in cut_layers]
    if missing:
        raise LefError(f"no obstruction over the pins of {', '.join(missing)}")
    return "\n".join(out) + "\n", {name: len(pins.get(name, [])) for name in layers}


def main():
    parser = argparse.ArgumentParser(description="Opens ways to a block abstract's edge pins through its obstructions.")
    parser.add_argument("lef")
    parser.add_argument("--layers", nargs="+", default=["M3", "M5"])
    parser.add_argument("--spacing", type=float, default=0.1, help="um beside each pin")
    args = parser.parse_args()
    path = Path(args.lef)
    try:
        text, counts = rewrite(path.read_text(), args.layers, args.spacing)
    except (LefError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    path.write_text(text)
    for layer, count in counts.items():
        print(f"{path.name}: {count} pins on {layer} opened")
    return 0


if __name__ == "__main__":
    sys.exit(main())
