#!/usr/bin/env python3
import argparse
import re
import sys


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.words = []
        for line in text.splitlines():
            line = line.split("#", 1)[0]
            for word in line.split():
                if word.endswith(";") and word != ";":
                    self.words.extend([word[:-1], ";"])
                else:
                    self.words.append(word)
        self.index = 0
        self.path = path

    def peek(self, ahead=0):
        if self.index + ahead >= len(self.words):
            raise LefError(f"{self.path} ends early")
        return self.words[self.index + ahead]

    def done(self):
        return self.index >= len(self.words)

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.peek())
            self.index += 1
        self.index += 1
        if not words:
            raise LefError(f"{self.path}: empty statement near word {self.index}")
        return words

    def skip_to_end(self, name):
        while not (self.peek() == "END" and self.peek(1) == name):
            self.index += 1
        self.index += 2


def number(word, units):
    try:
        scaled = float(word) * units
    except ValueError:
        raise LefError(f"{word} is not a number")
    if abs(scaled - round(scaled)) > 1e-6:
        raise LefError(f"{word} is off the manufacturing database grid")
    return round(scaled)


def microns(rect, units):
    return " ".join(f"{value / units:g}" for value in rect)


def read_tech(path):
    tokens = Tokens(path)
    layers = []
    while not tokens.done():
        word = tokens.peek().upper()
        if word == "LAYER":
            name = tokens.peek(1)
            tokens.index += 2
            layer = {"name": name, "type": None, "spacing": []}
            while not (tokens.peek() == "END" and tokens.peek(1) == name):
                words = tokens.statement()
                key = words[0].upper()
                if key == "TYPE":
                    layer["type"] = words[1].upper()
                elif key == "SPACING":
                    layer["spacing"].append(float(words[1]))
                elif key == "SPACINGTABLE" and words[1].upper() == "TWOWIDTHS":
                    raise LefError(f"{path}: cannot read the TWOWIDTHS spacing table of {name}")
                elif key == "SPACINGTABLE" and words[1].upper() == "PARALLELRUNLENGTH":
                    columns = words.index("WIDTH") - 2
                    for position in range(words.index("WIDTH"), len(words), columns + 2):
                        layer["spacing"].extend(float(value) for value in words[position + 2:position + 2 + columns])
            tokens.index += 2
            layers.append(layer)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.index += 1
            tokens.skip_to_end(word)
        elif word in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens.peek(1)
            tokens.index += 2
            tokens.skip_to_end(name)
        elif word == "END":
            tokens.index += 2
        else:
            tokens.statement()
    return layers


def read_geometry(tokens, units, owner, allow_class):
    shapes = []
    layer = None
    while tokens.peek() != "END":
        words = tokens.statement()
        key = words[0].upper()
        if key == "LAYER" and len(words) == 2:
            layer = words[1]
        elif key == "RECT" and len(words) == 5 and layer:
            x1, y1, x2, y2 = (number(word, units) for word in words[1:])
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if rect[0] == rect[2] or rect[1] == rect[3]:
                raise LefError(f"{owner}: RECT {' '.join(words[1:])} has no area")
            shapes.append((layer, rect))
        elif key == "CLASS" and allow_class:
            pass
        else:
            raise LefError(f"{owner}: cannot check the statement {' '.join(words)}")
    tokens.index += 1
    return shapes


def read_lef(path):
    tokens = Tokens(path)
    units = None
    macros = []
    while not tokens.done():
        word = tokens.peek()
        if word == "UNITS":
            tokens.index += 1
            while tokens.peek() != "END":
                words = tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
            tokens.index += 2
        elif word == "PROPERTYDEFINITIONS":
            tokens.index += 1
            tokens.skip_to_end(word)
        elif word == "MACRO":
            if units is None:
                raise LefError(f"{path}: no DATABASE MICRONS ahead of the MACRO")
            macros.append(read_macro(tokens, units))
        elif word == "END" and tokens.peek(1) == "LIBRARY":
            tokens.index += 2
        else:
            tokens.statement()
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} MACRO sections, expected one")
    return macros[0], units


def read_macro(tokens, units):
    name = tokens.peek(1)
    tokens.index += 2
    macro = {"name": name, "size": None, "origin": (0, 0), "pins": {}, "obs": None}
    while not (tokens.peek() == "END" and tokens.peek(1) == name):
        word = tokens.peek()
        if word == "PIN":
            pin_name = tokens.peek(1)
            tokens.index += 2
            pin = {"use": "SIGNAL", "shapes": []}
            while not (tokens.peek() == "END" and tokens.peek(1) == pin_name):
                if tokens.peek() == "PORT":
                    tokens.index += 1
                    pin["shapes"].extend(read_geometry(tokens, units, f"pin {pin_name}", True))
                else:
                    words = tokens.statement()
                    if words[0] == "USE":
                        pin["use"] = words[1]
            tokens.index += 2
            if pin_name in macro["pins"]:
                raise LefError(f"pin {pin_name} is defined twice")
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            tokens.index += 1
            if macro["obs"] is None:
                macro["obs"] = []
            macro["obs"].extend(read_geometry(tokens, units, "OBS", False))
        else:
            words = tokens.statement()
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (number(words[1], units), number(words[3], units))
            elif words[0] == "ORIGIN":
                macro["origin"] = (number(words[1], units), number(words[2], units))
    tokens.index += 2
    return macro


def read_die_area(path, units):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?DIE_AREA\s*[:?]?=\s*(.+)", line)
            if found:
                values = found.group(1).split()
                if len(values) != 4:
                    raise LefError(f"{path}: DIE_AREA is not four numbers")
                return tuple(number(value, units) for value in values)
    raise LefError(f"{path} sets no DIE_AREA")


def distance_below(first, second, limit):
    gap_x = max(first[0] - second[2], second[0] - first[2], 0)
    gap_y = max(first[1] - second[3], second[1] - first[3], 0)
    return gap_x < limit and gap_y < limit


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def uncovered(outline, shapes):
    left, bottom, right, top = outline
    levels = sorted({bottom, top} | {min(max(shape[1], bottom), top) for shape in shapes}
                    | {min(max(shape[3], bottom), top) for shape in shapes})
    holes = []
    for low, high in zip(levels, levels[1:]):
        spans = sorted((shape[0], shape[2]) for shape in shapes if shape[1] <= low and shape[3] >= high)
        position = left
        for start, end in spans + [(right, right)]:
            if start > position:
                holes.append((position, low, min(start, right), high))
            position = max(position, end)
            if position >= right:
                break
    return holes


EDGE_NAMES = ("west", "south", "east", "north")


def count(pairs, noun):
    number = len({name for name, rect in pairs})
    return f"{number} {noun}" + ("s" if number > 1 else "")


def example(pairs, units):
    names = sorted({name for name, rect in pairs})
    shown = ", ".join(names[:4]) + (", ..." if len(names) > 4 else "")
    return f"{shown}, first by {microns(pairs[0][1], units)}"


def nearest_edge(rect, outline):
    distances = [rect[0] - outline[0], rect[1] - outline[1], outline[2] - rect[2], outline[3] - rect[3]]
    return distances.index(min(distances))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--flow-config", required=True)
    args = parser.parse_args()

    # layers and rules
    tech = read_tech(args.tech_lef)
    names = [layer["name"] for layer in tech]
    routing = [layer for layer in tech if layer["type"] == "ROUTING"]
    routing_names = [layer["name"] for layer in routing]
    if args.top_layer not in routing_names:
        raise LefError(f"{args.top_layer} is not a routing layer of {args.tech_lef}")
    blocked = routing_names[:routing_names.index(args.top_layer) + 1]
    above = names[names.index(args.top_layer) + 1:]
    for layer in routing[:len(blocked)]:
        if not layer["spacing"]:
            raise LefError(f"{layer['name']} has no spacing rule in {args.tech_lef}")

    macro, units = read_lef(args.lef)
    spacing = {layer["name"]: number(min(layer["spacing"]), units) for layer in routing[:len(blocked)]}
    failures = []

    # outline
    if macro["size"] is None:
        raise LefError(f"{args.lef}: macro {macro['name']} has no SIZE")
    width, height = macro["size"]
    outline = (-macro["origin"][0], -macro["origin"][1], width - macro["origin"][0], height - macro["origin"][1])
    die = read_die_area(args.flow_config, units)
    if (die[2] - die[0], die[3] - die[1]) != (width, height):
        failures.append(f"SIZE {width / units:g} BY {height / units:g} is not the DIE_AREA of {args.flow_config} "
                        f"({microns(die, units)})")

    # pins
    if not macro["pins"]:
        raise LefError(f"{args.lef}: macro {macro['name']} has no PIN")
    if macro["obs"] is None:
        raise LefError(f"{args.lef}: macro {macro['name']} has no OBS")
    supply_uses = {pin["use"] for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    if supply_uses != {"POWER", "GROUND"}:
        failures.append("the abstract lacks a POWER or a GROUND pin")
    openings = {layer: [] for layer in blocked}
    pin_shapes = {layer: [] for layer in blocked}
    for name, pin in macro["pins"].items():
        signal = pin["use"] not in ("POWER", "GROUND")
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        for layer, rect in pin["shapes"]:
            if layer in above:
                failures.append(f"pin {name} has a shape on {layer}")
                continue
            if layer not in blocked:
                failures.append(f"pin {name} is on {layer}, which is not a routing layer up to {args.top_layer}")
                continue
            gap = spacing[layer]
            opening = [rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap]
            edge = None
            if signal:
                side = nearest_edge(rect, outline)
                opening[side] = outline[side]
                edge = EDGE_NAMES[side]
            pin_shapes[layer].append((name, rect, tuple(opening), edge))
            openings[layer].append(tuple(opening))

    # obstructions
    obstructions = {layer: [] for layer in blocked}
    for layer, rect in macro["obs"]:
        if layer in above:
            failures.append(f"obstruction on {layer} ({microns(rect, units)})")
        elif layer not in names:
            failures.append(f"obstruction on {layer}, which the technology LEF does not define")
        elif layer in blocked:
            obstructions[layer].append(rect)
            if rect[0] < outline[0] or rect[1] < outline[1] or rect[2] > outline[2] or rect[3] > outline[3]:
                failures.append(f"{layer} obstruction {microns(rect, units)} is outside the outline")

    for layer in blocked:
        gap = spacing[layer]
        rects = obstructions[layer]
        if not rects:
            failures.append(f"no obstruction on {layer}")
            continue
        close = []
        cut_off = []
        for name, shape, opening, edge in pin_shapes[layer]:
            for rect in rects:
                if distance_below(rect, shape, gap):
                    close.append((name, rect))
                elif edge and overlaps(rect, opening):
                    cut_off.append((name, rect))
        if close:
            failures.append(f"{layer} obstruction comes within {gap / units:g} um of {count(close, 'pin')} "
                            f"({example(close, units)})")
        if cut_off:
            failures.append(f"{layer} obstruction lies between the die edge and {count(cut_off, 'pin')} "
                            f"({example(cut_off, units)})")

        holes = uncovered(outline, rects + openings[layer])
        if holes:
            area = sum((hole[2] - hole[0]) * (hole[3] - hole[1]) for hole in holes) / units / units
            edges = [EDGE_NAMES[side] for side in range(4) if any(hole[side] == outline[side] for hole in holes)]
            where = f", reaching the {', '.join(edges)} edge" if edges else ""
            failures.append(f"{layer} is not obstructed over {area:g} um2{where} (first gap {microns(holes[0], units)})")

    if failures:
        for failure in failures[:40]:
            print(f"check_lef: {args.lef}: {failure}")
        if len(failures) > 40:
            print(f"check_lef: {args.lef}: {len(failures) - 40} more problems")
        sys.exit(f"check_lef: FAIL {args.lef}: {len(failures)} problem" + ("s" if len(failures) > 1 else ""))

    signals = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    counts = ", ".join(f"{layer} {len(obstructions[layer])}" for layer in blocked)
    print(f"check_lef: PASS {args.lef}: {len(macro['pins'])} pins ({signals} signal), "
          f"obstruction rectangles {counts}")


if __name__ == "__main__":
    try:
        main()
    except (LefError, OSError) as error:
        sys.exit(f"check_lef: FAIL {error}")
