#!/usr/bin/env python3
import argparse
import os
import sys


class LefError(Exception):
    pass


def tokenize(text):
    tokens = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for word in line.split():
            if word.endswith(";") and word != ";":
                tokens.extend([word[:-1], ";"])
            else:
                tokens.append(word)
    return tokens


def statement(tokens, index):
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise LefError(f"statement {' '.join(tokens[index:index + 4])} has no closing ;")
    return tokens[index:end], end + 1


def skip_block(tokens, index, name):
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise LefError(f"block {name} has no END")


def read_tech_layers(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    layers = []
    index = 0
    while index < len(tokens):
        word = tokens[index].upper()
        if word == "LAYER":
            name = tokens[index + 1]
            layer = {"name": name, "type": None, "spacing": [], "width": None}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                words, index = statement(tokens, index)
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "WIDTH":
                    layer["width"] = float(words[1])
                elif words[0] == "SPACING":
                    layer["spacing"].append(float(words[1]))
                elif words[0] == "SPACINGTABLE" and words[1] == "TWOWIDTHS":
                    raise LefError(f"{path}: cannot read the TWOWIDTHS spacing table of {name}")
                elif words[0] == "SPACINGTABLE" and words[1] == "PARALLELRUNLENGTH":
                    lengths = 0
                    while words[2 + lengths] != "WIDTH":
                        lengths += 1
                    position = 2 + lengths
                    while position < len(words):
                        layer["spacing"].extend(float(value) for value in words[position + 2:position + 2 + lengths])
                        position += 2 + lengths
            index += 2
            layers.append(layer)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            index = skip_block(tokens, index + 1, word)
        elif word in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            index = skip_block(tokens, index + 2, tokens[index + 1])
        elif word == "END":
            index += 2
        else:
            index = statement(tokens, index)[1]
    return [layer for layer in layers if layer["type"] == "ROUTING"]


def to_dbu(value, units):
    scaled = float(value) * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise LefError(f"coordinate {value} is off the {1 / units} um grid")
    return round(scaled)


def to_micron(value, units):
    digits = len(str(units)) - 1
    text = f"{value / units:.{digits}f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def read_macro(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    if "MACRO" not in tokens:
        raise LefError(f"{path} has no MACRO")
    units = 1000
    if "DATABASE" in tokens:
        position = tokens.index("DATABASE")
        units = int(tokens[position + 2])
    index = tokens.index("MACRO") + 1
    macro = {"name": tokens[index], "origin": (0, 0), "size": None, "pins": {}, "units": units}
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == macro["name"]):
        word = tokens[index]
        if word == "PIN":
            name = tokens[index + 1]
            pin = {"use": "SIGNAL", "shapes": []}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "PORT":
                    index += 1
                    layer = None
                    while tokens[index] != "END":
                        words, index = statement(tokens, index)
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] == "RECT" and len(words) == 5 and layer:
                            pin["shapes"].append((layer, tuple(to_dbu(value, units) for value in words[1:])))
                        elif words[0] != "CLASS":
                            raise LefError(f"pin {name}: cannot handle {' '.join(words)}")
                    index += 1
                else:
                    words, index = statement(tokens, index)
                    if words[0] == "USE":
                        pin["use"] = words[1]
            index += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
        else:
            words, index = statement(tokens, index)
            if words[0] == "SIZE":
                macro["size"] = (to_dbu(words[1], units), to_dbu(words[3], units))
            elif words[0] == "ORIGIN":
                macro["origin"] = (to_dbu(words[1], units), to_dbu(words[2], units))
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']} has no SIZE")
    return macro


def subtract_bands(outline, holes):
    left, bottom, right, top = outline
    levels = sorted({bottom, top} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    growing = {}
    rects = []
    for low, high in zip(levels, levels[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and hole[3] >= high)
        free = set()
        position = left
        for start, end in spans:
            if start > position:
                free.add((position, start))
            position = max(position, end)
        if position < right:
            free.add((position, right))
        for span in [span for span in growing if span not in free]:
            rects.append((span[0], growing.pop(span), span[1], low))
        for span in free:
            growing.setdefault(span, low)
    rects.extend((span[0], start, span[1], top) for span, start in growing.items())
    return rects


def subtract(outline, holes):
    holes = [clip(hole, outline) for hole in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    by_rows = subtract_bands(outline, holes)
    flip = lambda rect: (rect[1], rect[0], rect[3], rect[2])
    by_columns = [flip(rect) for rect in subtract_bands(flip(outline), [flip(hole) for hole in holes])]
    return sorted(min(by_rows, by_columns, key=len), key=lambda rect: (rect[1], rect[0]))


def clip(rect, outline):
    return (max(rect[0], outline[0]), max(rect[1], outline[1]), min(rect[2], outline[2]), min(rect[3], outline[3]))


def opening(rect, outline, spacing, signal):
    left, bottom, right, top = rect
    grown = (left - spacing, bottom - spacing, right + spacing, top + spacing)
    if not signal:
        return grown

    # signal pins are opened through to the nearest die edge
    distances = [left - outline[0], bottom - outline[1], outline[2] - right, outline[3] - top]
    side = distances.index(min(distances))
    grown = list(grown)
    grown[side] = outline[side]
    return tuple(grown)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw_lef")
    parser.add_argument("output")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", required=True)
    args = parser.parse_args()

    routing = read_tech_layers(args.tech_lef)
    names = [layer["name"] for layer in routing]
    if args.top_layer not in names:
        raise LefError(f"{args.top_layer} is not a routing layer of {args.tech_lef}")
    blocked = routing[:names.index(args.top_layer) + 1]
    spacing = {}
    for layer in blocked:
        if not layer["spacing"]:
            raise LefError(f"{layer['name']} has no spacing rule in {args.tech_lef}")
        spacing[layer["name"]] = min(layer["spacing"])

    macro = read_macro(args.raw_lef)
    units = macro["units"]
    origin_x, origin_y = macro["origin"]
    width, height = macro["size"]
    outline = (-origin_x, -origin_y, width - origin_x, height - origin_y)

    # openings per layer
    openings = {name: [] for name in spacing}
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise LefError(f"pin {name} has no shape")
        signal = pin["use"] not in ("POWER", "GROUND")
        for layer, rect in pin["shapes"]:
            if layer not in spacing:
                raise LefError(f"pin {name} has a shape on {layer}, which is not obstructed")
            openings[layer].append(opening(rect, outline, to_dbu(spacing[layer], units), signal))

    lines = ["  OBS"]
    summary = []
    for layer in spacing:
        rects = subtract(outline, openings[layer])
        summary.append(f"{layer} {len(rects)} rects, {len(openings[layer])} openings")
        lines.append(f"    LAYER {layer} ;")
        lines.extend("      RECT " + " ".join(to_micron(value, units) for value in rect) + " ;" for rect in rects)
    lines.append("  END")

    # splice into the raw text so that pins stay exactly as written
    with open(args.raw_lef) as handle:
        raw = handle.read().splitlines()
    start = next((number for number, line in enumerate(raw) if line.strip() == "OBS"), None)
    if start is None:
        start = end = next(number for number, line in enumerate(raw) if line.split() == ["END", macro["name"]])
    else:
        end = next(number for number in range(start, len(raw)) if raw[number].strip() == "END") + 1
    source = os.path.basename(args.raw_lef)
    note = f"# generated by scripts/abstract_lef.py from {source}, written by write_abstract_lef"
    text = [note] + raw[:start] + lines + raw[end:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")

    print(f"abstract_lef: {args.output}: {len(macro['pins'])} pins, outline "
          + " ".join(to_micron(value, units) for value in outline))
    for line in summary:
        print(f"abstract_lef: {line}")


if __name__ == "__main__":
    try:
        main()
    except (LefError, OSError, ValueError) as error:
        sys.exit(f"abstract_lef: {error}")
    except IndexError:
        sys.exit("abstract_lef: a LEF file ends inside a section")
