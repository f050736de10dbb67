#!/usr/bin/env python3
import argparse
import sys


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def cut_rect(rect, notch_x, notch_y):
    """Parts of a rectangle outside the notch (x >= notch_x and y <= notch_y)."""
    x0, y0, x1, y1 = rect
    if x1 <= notch_x or y0 >= notch_y:
        return [rect]
    parts = []
    if x0 < notch_x:
        parts.append((x0, y0, notch_x, y1))
    if y1 > notch_y:
        parts.append((max(x0, notch_x), max(y0, notch_y), x1, y1))
    return parts


def main():
    parser = argparse.ArgumentParser(description="Cut the notch out of a block abstract.")
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="south-west corner x and north edge y of the notch, um")
    parser.add_argument("--free-layers", nargs="*", default=[],
                        help="layers left without obstruction")
    args = parser.parse_args()
    notch_x, notch_y = args.notch

    with open(args.lef_in) as lef:
        lines = lef.read().split("\n")

    width = height = None
    section = None
    layer = None
    pin_shapes_in_notch = []
    obstructions = {}
    obs_order = []
    output = []
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
        if words[:1] == ["PIN"]:
            section = ("PIN", words[1])
        elif words[:1] == ["OBS"]:
            section = ("OBS",)
            continue
        elif section == ("OBS",) and words[:1] == ["END"]:
            section = None
            output.append(None)
            continue
        elif words[:1] == ["END"] and section and section[0] == "PIN" and words[1:2] == [section[1]]:
            section = None

        if section == ("OBS",):
            if words[:1] == ["LAYER"]:
                layer = words[1]
                if layer not in obstructions:
                    obstructions[layer] = []
                    obs_order.append(layer)
            elif words[:1] == ["RECT"] and words[-1] == ";":
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
            elif words:
                sys.exit(f"lef_notch: unexpected line in OBS: {line.strip()}")
            continue

        if section and section[0] == "PIN" and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if x1 > notch_x and y0 < notch_y:
                pin_shapes_in_notch.append(section[1])
        output.append(line)

    if width is None or not obstructions or None not in output:
        sys.exit("lef_notch: no SIZE or no OBS section in " + args.lef_in)
    if pin_shapes_in_notch:
        sys.exit("lef_notch: pin shapes in the notch: " + " ".join(sorted(set(pin_shapes_in_notch))))

    obs = ["  OBS"]
    for name in obs_order:
        if name in args.free_layers:
            continue
        rects = [part for rect in obstructions[name] for part in cut_rect(rect, notch_x, notch_y)]
        if not rects:
            continue
        obs.append(f"    LAYER {name} ;")
        obs.extend("      RECT " + " ".join(fmt(value) for value in rect) + " ;" for rect in rects)
    outline = [0, 0, notch_x, 0, notch_x, notch_y, width, notch_y, width, height, 0, height]
    obs.append("    LAYER OVERLAP ;")
    obs.append("      POLYGON " + " ".join(fmt(value) for value in outline) + " ;")
    obs.append("  END")

    position = output.index(None)
    output[position:position + 1] = obs
    with open(args.lef_out, "w") as lef:
        lef.write("\n".join(output))


if __name__ == "__main__":
    main()
