#!/usr/bin/env python3
# Pin map from a LEF abstract or an earlier pin map
import argparse
import re
import sys

STREAMS = ["s_pix", "m_pix", "s_hist", "m_hist"]


def read_lef(path):
    pins = {}
    size = None
    name = None
    use = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                name, use, layer = words[1], None, None
            elif name is not None and words[0] == "USE":
                use = words[1]
            elif name is not None and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and words[0] == "RECT":
                pins.setdefault(name, (use, []))[1].append((layer, [float(value) for value in words[1:5]]))
            elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None:
        sys.exit(f"pin_map: no SIZE in {path}")
    signals = {name: shapes for name, (use, shapes) in pins.items() if use == "SIGNAL"}
    for name, shapes in signals.items():
        if len(shapes) != 1:
            sys.exit(f"pin_map: {name} has {len(shapes)} shapes in {path}")
    print(f"pin_map: {len(signals)} signal pins of {len(pins)} in {path}, SIZE {size[0]} BY {size[1]}")
    return size, {name: shapes[0] for name, shapes in signals.items()}


def read_map(path):
    pins = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                sys.exit(f"pin_map: unparsed line in {path}: {line.strip()}")
            if words[0] in pins:
                sys.exit(f"pin_map: {words[0]} listed twice in {path}")
            pins[words[0]] = (words[1], [float(value) for value in words[2:]])
    if not pins:
        sys.exit(f"pin_map: no pin in {path}")
    print(f"pin_map: {len(pins)} signal pins in {path}")
    return pins


def edge(rect, width, height):
    x_min, y_min, x_max, y_max = rect
    if x_min <= 0:
        return "west"
    if x_max >= width:
        return "east"
    if y_max >= height:
        return "north"
    if y_min <= 0:
        return "south"
    return "inside"


def place_ready_pins(pins, width, height):
    """Move each stream's tready to the edge of the stream's other pins.

    A misplaced tready takes the slot of the other misplaced tready that sits on its
    stream's edge, so the two exchange slots and no other pin moves."""
    wrong = {}
    for stream in STREAMS:
        ready = f"{stream}_tready"
        if ready not in pins:
            sys.exit(f"pin_map: no {ready}")
        others = {edge(rect, width, height) for name, (layer, rect) in pins.items()
                  if name.startswith(f"{stream}_") and name != ready}
        if len(others) != 1:
            sys.exit(f"pin_map: the pins of {stream} other than tready are on {sorted(others)}")
        wanted = others.pop()
        found = edge(pins[ready][1], width, height)
        print(f"pin_map: {ready} on the {found} edge, {stream} on the {wanted} edge")
        if found != wanted:
            wrong[ready] = (found, wanted)

    moved = []
    for ready, (found, wanted) in sorted(wrong.items()):
        if ready in moved:
            continue
        partner = [other for other, (other_found, other_wanted) in wrong.items()
                   if other not in moved and other != ready and other_found == wanted and other_wanted == found]
        if not partner:
            sys.exit(f"pin_map: no free slot on the {wanted} edge for {ready}")
        other = partner[0]
        pins[ready], pins[other] = pins[other], pins[ready]
        moved += [ready, other]
        print(f"pin_map: {ready} and {other} exchanged slots")
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="a LEF abstract (.lef) or an earlier pin map")
    parser.add_argument("--describe", help="how the header names the source, by default its path")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the rectangles
    if args.source.endswith(".lef"):
        size, pins = read_lef(args.source)
        width, height = float(size[0]), float(size[1])
        origin = f"{args.describe or 'the LEF abstract ' + args.source} (SIZE {size[0]} BY {size[1]})"
    else:
        pins = read_map(args.source)
        width = max(rect[2] for layer, rect in pins.values())
        height = max(rect[3] for layer, rect in pins.values())
        origin = args.describe or f"the pin map {args.source}"

    # Put each tready on its stream's edge
    moved = place_ready_pins(pins, width, height)
    change = f", with {' and '.join(moved)} exchanged" if moved else ""

    # Write the map in natural order of the names
    with open(args.out, "w") as out:
        out.write("# mctf pin map\n")
        out.write(f"# Generated by scripts/pin_map.py from {origin}{change}. Each stream's tready is on its stream's edge.\n")
        out.write("# Each line: port, layer, and the pin rectangle in um (x_min y_min x_max y_max).\n")
        for name in sorted(pins, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
            layer, rect = pins[name]
            out.write(f"{name} {layer} " + " ".join(f"{value:.3f}" for value in rect) + "\n")
    print(f"pin_map: wrote {len(pins)} pins to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
