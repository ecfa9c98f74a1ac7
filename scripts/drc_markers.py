#!/usr/bin/env python3
"""DRC markers by rule and by what they lie on"""

import argparse
import csv
import math
import os
import re
import sys

# Tags in order of priority: a marker counts once, under its first tag
CLASSES = ["grid", "signal", "pin", "macro", "cell", "fill", "none"]

METALS = [f"M{index}" for index in range(1, 10)]
CUTS = [f"V{index}" for index in range(0, 10)]
FRONT_END = {"WELL", "FIN", "GATE", "GCUT", "ACTIVE", "SDT", "NSELECT", "PSELECT",
             "LIG", "LISD", "SRAM", "VT"}

# Layers that only the kit's cell layouts draw, looked up by cell outline
CELL_LAYERS = FRONT_END | {"V0", "M1"}

# Cell classes that the flow inserts as fill
FILL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}

STACK = ["FEOL", "V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5",
         "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

BIN = 1.0

NUMBER = r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
MARKER_LINE = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")


def fail(message):
    print(f"drc_markers: {message}")
    sys.exit(1)


def say(message):
    print(f"drc_markers: {message}", flush=True)


def rule_layers(rule):
    """Layers named at the front of a rule, such as V7 and M8 in V7.M8.AUX.2."""
    layers = []
    for token in rule.split("."):
        name = token.upper()
        if name in METALS or name in CUTS or name in FRONT_END:
            layers.append(name)
        else:
            break
    return layers


def lookup_layers(layers):
    """Layer keys to search for a rule: DEF layers by name, front end as FEOL."""
    keys = set()
    for name in layers:
        keys.add("FEOL" if name in FRONT_END else name)
    return keys


# Markers

class Markers:
    def __init__(self, reach):
        self.reach = reach
        self.rules = []
        self.boxes = []
        self.tags = []
        self.bins = {}

    def add(self, rule, box, keys):
        index = len(self.rules)
        self.rules.append(rule)
        self.boxes.append(box)
        self.tags.append(set())
        x1, y1, x2, y2 = box
        reach = self.reach
        for key in keys:
            table = self.bins.setdefault(key, {})
            for bx in range(math.floor((x1 - reach) / BIN), math.floor((x2 + reach) / BIN) + 1):
                for by in range(math.floor((y1 - reach) / BIN), math.floor((y2 + reach) / BIN) + 1):
                    table.setdefault((bx, by), []).append(index)

    def touch(self, key, rect, tag):
        """Tag every marker on layer key that the rectangle touches."""
        table = self.bins.get(key)
        if not table:
            return
        x1, y1, x2, y2 = rect
        reach = self.reach
        seen = set()
        for bx in range(math.floor(x1 / BIN), math.floor(x2 / BIN) + 1):
            for by in range(math.floor(y1 / BIN), math.floor(y2 / BIN) + 1):
                for index in table.get((bx, by), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    mx1, my1, mx2, my2 = self.boxes[index]
                    if (mx1 - reach <= x2 and x1 <= mx2 + reach
                            and my1 - reach <= y2 and y1 <= my2 + reach):
                        self.tags[index].add(tag)


def read_windows(path):
    boxes = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if len(words) != 6:
                    raise ValueError
                boxes.append(tuple(float(word) for word in words[2:]))
            except ValueError:
                fail(f"{path}:{number}: expected 'ix iy x1 y1 x2 y2', got: {line.rstrip()}")
    if not boxes:
        fail(f"{path} lists no windows")
    return boxes


def read_markers(paths, windows, reach):
    markers = Markers(reach)
    seen = set()
    outside = 0
    for path in paths:
        count = 0
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                match = MARKER_LINE.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
                rule = match.group(1)
                x1, y1, x2, y2 = (float(match.group(index)) for index in range(2, 6))
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                layers = rule_layers(rule)
                if not layers:
                    fail(f"{path}:{number}: rule {rule} names no known layer")
                count += 1
                key = (rule,) + tuple(round(value, 5) for value in box)
                if key in seen:
                    continue
                seen.add(key)
                if windows:
                    cx = (box[0] + box[2]) / 2
                    cy = (box[1] + box[3]) / 2
                    if not any(wx1 <= cx <= wx2 and wy1 <= cy <= wy2 for wx1, wy1, wx2, wy2 in windows):
                        outside += 1
                        continue
                markers.add(rule, box, lookup_layers(layers))
        say(f"{path}: {count} markers")
    say(f"{len(seen)} distinct markers, {len(markers.rules)} kept"
        + (f", {outside} outside the listed windows" if windows else ""))
    return markers


# LEF

class Library:
    def __init__(self):
        self.widths = {}
        self.vias = {}
        self.masters = {}


def lef_lines(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()

    # Drop quoted property strings, which may hold keywords and span lines
    text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            yield line


def lef_rect(words):
    """RECT [MASK n] x1 y1 x2 y2 ; or POLYGON x y ... ; as a bounding box."""
    values = [word for word in words[1:] if word != ";"]
    if values and values[0] == "MASK":
        values = values[2:]
    numbers = [float(value) for value in values]
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(path, library):
    if not os.path.isfile(path):
        fail(f"missing LEF {path}")
    lines = list(lef_lines(path))
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[0] == "WIDTH" and len(inner) >= 2 and name not in library.widths:
                    if inner[-1] == ";" and len(inner) == 3:
                        library.widths[name] = float(inner[1])
        elif words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            shapes = []
            layer = None
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[0] == "LAYER":
                    layer = inner[1]
                elif inner[0] in ("RECT", "POLYGON"):
                    shapes.append((layer, lef_rect(inner)))
            library.vias[name] = shapes
        elif words[0] in ("VIARULE", "SITE") and len(words) >= 2:
            name = words[1]
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                index += 1
            index += 1
        elif words[0] == "MACRO":
            index = read_macro(lines, index, words[1], library)


def read_macro(lines, index, name, library):
    master = {"class": "", "size": (0.0, 0.0), "origin": (0.0, 0.0), "shapes": []}
    layer = None
    pending = None
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if words[:2] == ["END", name]:
            break
        if pending is not None:
            pending += words
            if words[-1] == ";":
                master["shapes"].append((layer, lef_rect(pending)))
                pending = None
            continue
        if words[0] == "CLASS":
            master["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            master["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if words[-1] == ";":
                master["shapes"].append((layer, lef_rect(words)))
            else:
                pending = words
    library.masters[name] = master
    return index


# Placement

def orient_point(x, y, width, height, orient):
    """A master's point in its placed frame, lower left at the origin."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FE":
        return height - y, width - x
    if orient == "FW":
        return y, x
    fail(f"unknown orientation {orient}")


def place_rect(rect, master, orient, x, y):
    width, height = master["size"]
    ox, oy = master["origin"]
    x1, y1 = orient_point(rect[0] + ox, rect[1] + oy, width, height, orient)
    x2, y2 = orient_point(rect[2] + ox, rect[3] + oy, width, height, orient)
    return (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))


def outline(master, orient, x, y):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def turn(x, y, orient):
    """A point turned about its own origin, as for a pin shape or a via."""
    turns = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
             "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}
    if orient not in turns:
        fail(f"unknown orientation {orient}")
    return turns[orient]


def stack_level(layer):
    return STACK.index("FEOL" if layer in FRONT_END else layer)


# DEF

def def_statements(handle, section):
    """Yield the statements of one DEF section as token lists, then stop at its END."""
    words = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words
            words = []
    fail(f"the DEF ends inside {section}")


def via_shapes(library, name):
    via = library.vias.get(name)
    if via is None:
        fail(f"via {name} is defined in neither the DEF nor the LEF")
    return via


def read_def_via(words, scale, library):
    """A DEF via, either as rectangles or from a via rule's parameters."""
    name = words[1]
    shapes = []
    params = {}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                values = [float(value) for value in words[index + 3:index + 11] if value not in "()"]
                x1, y1, x2, y2 = (value / scale for value in values[:4])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 11
                continue
            if key == "POLYGON":
                layer = words[index + 2]
                end = index + 3
                numbers = []
                while end < len(words) and words[end] not in ("+", ";"):
                    if words[end] not in ("(", ")"):
                        numbers.append(float(words[end]) / scale)
                    end += 1
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = end
                continue
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            params[key] = words[index + 2:end]
            index = end
            continue
        index += 1

    if "VIARULE" in params:
        cut_width, cut_height = (float(value) / scale for value in params["CUTSIZE"])
        bottom, cut, top = params["LAYERS"]
        space_x, space_y = (float(value) / scale for value in params["CUTSPACING"])
        enclosure = [float(value) / scale for value in params["ENCLOSURE"]]
        rows, columns = (int(value) for value in params.get("ROWCOL", ["1", "1"]))
        origin = [float(value) / scale for value in params.get("ORIGIN", ["0", "0"])]
        offset = [float(value) / scale for value in params.get("OFFSET", ["0", "0", "0", "0"])]
        array_width = columns * cut_width + (columns - 1) * space_x
        array_height = rows * cut_height + (rows - 1) * space_y
        cx, cy = origin
        half_x, half_y = array_width / 2, array_height / 2
        shapes.append((cut, (cx - half_x, cy - half_y, cx + half_x, cy + half_y)))
        bx, by = cx + offset[0], cy + offset[1]
        shapes.append((bottom, (bx - half_x - enclosure[0], by - half_y - enclosure[1],
                                bx + half_x + enclosure[0], by + half_y + enclosure[1])))
        tx, ty = cx + offset[2], cy + offset[3]
        shapes.append((top, (tx - half_x - enclosure[2], ty - half_y - enclosure[3],
                             tx + half_x + enclosure[2], ty + half_y + enclosure[3])))
    if not shapes:
        fail(f"DEF via {name} has neither rectangles nor a via rule")
    library.vias[name] = shapes


def wiring(words, start, scale, library, special, widths, shapes):
    """Read one wiring block (ROUTED, FIXED or COVER) from start; return the index after it."""
    index = start
    end = len(words)
    while index < end:

        # Segment header: layer, width for special wiring, options
        layer = words[index]
        index += 1
        width = None
        if special:
            width = float(words[index]) / scale
            index += 1
        taper = False
        while index < end:
            word = words[index]
            if word == "+" and index + 1 < end and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif word == "TAPER":
                taper = True
                index += 1
            elif word == "TAPERRULE":
                taper = True
                index += 2
            elif word in ("STYLE", "MASK"):
                index += 2
            else:
                break
        if width is None:
            width = library.widths.get(layer) if taper else widths.get(layer, library.widths.get(layer))
            if width is None:
                fail(f"layer {layer} has no width in the LEF")
        extension_default = 0.0 if special else width / 2

        # Points, rectangles and vias up to NEW, + or ;
        last = None
        previous = None
        after_via = False
        while index < end:
            word = words[index]
            if word == "(":
                if after_via:
                    fail(f"a {layer} wire goes on past a via, which this script does not follow")
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0]) / scale
                y = last[1] if values[1] == "*" else float(values[1]) / scale
                extension = float(values[2]) / scale if len(values) > 2 else extension_default
                point = (x, y, extension)
                if previous is not None:
                    segment(layer, width, previous, point, shapes)
                previous = point
                last = point
                index = close + 1
            elif word == "RECT":
                if last is None:
                    fail(f"a {layer} patch comes before any point")
                values = [float(value) / scale for value in words[index + 1:index + 7] if value not in "()"]
                x, y = last[0], last[1]
                shapes.append((layer, (x + values[0], y + values[1], x + values[2], y + values[3])))
                previous = None
                index += 7
            elif word == "VIRTUAL":
                if after_via:
                    fail(f"a {layer} wire goes on past a via, which this script does not follow")
                close = words.index(")", index)
                values = words[index + 2:close]
                x = last[0] if values[0] == "*" else float(values[0]) / scale
                y = last[1] if values[1] == "*" else float(values[1]) / scale
                last = (x, y, 0.0)
                previous = last
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word in ("NEW", "+", ";"):
                break
            else:
                if last is None:
                    fail(f"via {word} comes before any point")
                via = via_shapes(library, word)
                orient = "N"
                index += 1
                if index < end and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = words[index]
                    index += 1
                x, y = last[0], last[1]
                for via_layer, rect in via:
                    x1, y1 = turn(rect[0], rect[1], orient)
                    x2, y2 = turn(rect[2], rect[3], orient)
                    shapes.append((via_layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
                previous = None
                after_via = True
        if index < end and words[index] == "NEW":
            index += 1
            continue
        return index
    return index


def segment(layer, width, start, stop, shapes):
    half = width / 2
    x1, y1, _ = start
    x2, y2, _ = stop
    if y1 == y2:
        left, right = (start, stop) if x1 <= x2 else (stop, start)
        shapes.append((layer, (left[0] - left[2], y1 - half, right[0] + right[2], y1 + half)))
    elif x1 == x2:
        low, high = (start, stop) if y1 <= y2 else (stop, start)
        shapes.append((layer, (x1 - half, low[1] - low[2], x1 + half, high[1] + high[2])))
    else:
        shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))


def net_shapes(words, scale, library, special, rules):
    """Every wire, patch and via of one NETS or SPECIALNETS statement."""
    shapes = []
    widths = {}
    if "NONDEFAULTRULE" in words:
        rule = words[words.index("NONDEFAULTRULE") + 1]
        widths = rules.get(rule, {})
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = wiring(words, index + 2, scale, library, special, widths, shapes)
            continue
        if special and words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON"):
            layer = words[index + 2]
            end = index + 3
            numbers = []
            while end < len(words) and words[end] not in ("+", ";"):
                if words[end] not in ("(", ")"):
                    numbers.append(float(words[end]) / scale)
                end += 1
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index = end
            continue
        index += 1
    return shapes


def use_of(words):
    if "USE" in words:
        return words[words.index("USE") + 1]
    return "SIGNAL"


def read_def(path, library, markers):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    scale = None
    rules = {}
    counts = {}
    fill_names = set()
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            if keyword == "UNITS":
                scale = float(words[3])

            elif keyword == "VIAS":
                for statement in def_statements(handle, "VIAS"):
                    read_def_via(statement, scale, library)
                say(f"{path}: {words[1]} vias defined")

            elif keyword == "NONDEFAULTRULES":
                for statement in def_statements(handle, "NONDEFAULTRULES"):
                    name = statement[1]
                    rules[name] = {}
                    for index, word in enumerate(statement):
                        if word == "LAYER" and statement[index + 2] == "WIDTH":
                            rules[name][statement[index + 1]] = float(statement[index + 3]) / scale

            elif keyword == "COMPONENTS":
                total = int(words[1])
                placed = 0
                for statement in def_statements(handle, "COMPONENTS"):
                    name, master_name = statement[1], statement[2]
                    master = library.masters.get(master_name)
                    if master is None:
                        fail(f"component {name}: master {master_name} is in no LEF given")
                    for status in ("PLACED", "FIXED", "COVER"):
                        if status in statement:
                            at = statement.index(status)
                            x = float(statement[at + 2]) / scale
                            y = float(statement[at + 3]) / scale
                            orient = statement[at + 5]
                            break
                    else:
                        continue
                    place_component(master_name, master, x, y, orient, markers, counts, fill_names)
                    placed += 1
                    if placed % 100000 == 0:
                        say(f"components {placed}/{total}")
                say(f"{path}: {placed} of {total} components placed")

            elif keyword == "PINS":
                count = 0
                for statement in def_statements(handle, "PINS"):
                    tag = "grid" if use_of(statement) in ("POWER", "GROUND") else "pin"
                    for layer, rect in pin_shapes(statement, scale):
                        markers.touch(layer, rect, tag)
                        counts[tag] = counts.get(tag, 0) + 1
                    count += 1
                say(f"{path}: {count} pins")

            elif keyword in ("SPECIALNETS", "NETS"):
                special = keyword == "SPECIALNETS"
                total = int(words[1])
                count = 0
                for statement in def_statements(handle, keyword):
                    use = use_of(statement)
                    if special:
                        tag = "grid" if use in ("POWER", "GROUND") or statement[1] in ("VDD", "VSS") else "signal"
                    else:
                        tag = "signal"
                    for layer, rect in net_shapes(statement, scale, library, special, rules):
                        markers.touch(layer, rect, tag)
                        counts[tag] = counts.get(tag, 0) + 1
                    count += 1
                    if count % 10000 == 0:
                        say(f"{keyword.lower()} {count}/{total}")
                say(f"{path}: {count} {keyword.lower()}")

            elif keyword == "FILLS":
                count = 0
                for statement in def_statements(handle, "FILLS"):
                    for layer, rect in fill_shapes(statement, scale, library):
                        markers.touch(layer, rect, "fill")
                        count += 1
                counts["fill"] = counts.get("fill", 0) + count
                say(f"{path}: {count} metal fill shapes")

    if scale is None:
        fail(f"{path} has no UNITS line")
    return counts, fill_names


def place_component(name, master, x, y, orient, markers, counts, fill_names):
    box = outline(master, orient, x, y)
    kind = master["class"]

    # Register files: outline on every layer up to their own, pins and obstructions
    if kind.startswith("BLOCK"):
        levels = [stack_level(layer) for layer, _ in master["shapes"] if layer in STACK]
        if not levels:
            fail(f"macro {name} has no pin or obstruction on a layer of the stack")
        top = max(levels)
        for key in markers.bins:
            if stack_level(key) <= top:
                markers.touch(key, box, "macro")
        for layer, rect in master["shapes"]:
            if layer not in STACK:
                continue
            placed = place_rect(rect, master, orient, x, y)
            markers.touch(layer, placed, "macro")
            level = stack_level(layer)
            for neighbour in (STACK[level - 1], STACK[level + 1] if level + 1 < len(STACK) else None):
                if neighbour and neighbour.startswith("V"):
                    markers.touch(neighbour, placed, "macro")
        counts["macro"] = counts.get("macro", 0) + 1
        return

    # Kit cells: outline on the layers the layouts draw, LEF shapes above M1
    tag = "fill" if kind in FILL_CLASSES or kind.startswith("ENDCAP") else "cell"
    if tag == "fill":
        fill_names.add(name)
    for key in ("FEOL", "V0", "M1"):
        markers.touch(key, box, tag)
    for layer, rect in master["shapes"]:
        if layer not in CELL_LAYERS and layer in STACK:
            markers.touch(layer, place_rect(rect, master, orient, x, y), tag)
    counts[tag] = counts.get(tag, 0) + 1


def fill_shapes(words, scale, library):
    """Rectangles of one FILLS statement: - LAYER name ... RECT|POLYGON ..., or - VIA name ... points."""
    if len(words) < 3 or words[1] not in ("LAYER", "VIA"):
        fail("unparsed FILLS statement: " + " ".join(words[:8]))
    name = words[2]
    numbers = []
    shapes = []
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("RECT", "POLYGON", ";") and numbers:
            shapes.append(numbers)
            numbers = []
        if word == "+" and index + 1 < len(words) and words[index + 1] == "MASK":
            index += 3
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] == "OPC":
            index += 2
            continue
        if word not in ("(", ")", "RECT", "POLYGON", ";"):
            numbers.append(float(word) / scale)
        index += 1
    for values in shapes:
        xs, ys = values[0::2], values[1::2]
        if words[1] == "LAYER":
            yield name, (min(xs), min(ys), max(xs), max(ys))
        else:
            for x, y in zip(xs, ys):
                for layer, rect in via_shapes(library, name):
                    yield layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])


def pin_shapes(words, scale):
    """Rectangles of every port of one pin, placed."""
    ports = []
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PORT" or (word == "LAYER" and current is None):
            current = {"rects": [], "at": None}
            ports.append(current)
            if word == "PORT":
                index += 1
                continue
        if word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2
            values = [float(value) / scale for value in words[index:index + 8] if value not in "()"]
            current["rects"].append((layer, values[:4]))
            index += 8
            continue
        if word in ("PLACED", "FIXED", "COVER") and current is not None:
            current["at"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
            index += 6
            continue
        index += 1
    for port in ports:
        if port["at"] is None:
            continue
        x, y, orient = port["at"]
        for layer, (x1, y1, x2, y2) in port["rects"]:
            px1, py1 = turn(x1, y1, orient)
            px2, py2 = turn(x2, y2, orient)
            yield layer, (x + min(px1, px2), y + min(py1, py2), x + max(px1, px2), y + max(py1, py2))


# Report

def classify(markers):
    rows = {}
    for index, rule in enumerate(markers.rules):
        tags = markers.tags[index]
        row = rows.setdefault(rule, {"markers": 0, "combinations": {}, **{name: 0 for name in CLASSES}})
        row["markers"] += 1
        first = next((name for name in CLASSES if name in tags), "none")
        row[first] += 1
        combination = "+".join(name for name in CLASSES if name in tags) or "none"
        row["combinations"][combination] = row["combinations"].get(combination, 0) + 1
    return rows


def print_table(rows):
    header = ["rule", "layers", "markers"] + CLASSES
    lines = [header]
    totals = {name: 0 for name in ["markers"] + CLASSES}
    for rule in sorted(rows, key=lambda name: -rows[name]["markers"]):
        row = rows[rule]
        lines.append([rule, "+".join(rule_layers(rule)), str(row["markers"])] + [str(row[name]) for name in CLASSES])
        for name in totals:
            totals[name] += row[name]
    lines.append(["total", "", str(totals["markers"])] + [str(totals[name]) for name in CLASSES])
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    print()
    print("markers by rule, each counted under the first of " + ", ".join(CLASSES) + " that it touches")
    for line in lines:
        print("  ".join(cell.ljust(widths[0]) if column == 0 else cell.rjust(widths[column])
                        for column, cell in enumerate(line)))

    print()
    print("combinations of what each marker touches")
    for rule in sorted(rows, key=lambda name: -rows[name]["markers"]):
        combinations = rows[rule]["combinations"]
        text = ", ".join(f"{name} {count}" for name, count in
                         sorted(combinations.items(), key=lambda item: -item[1]))
        print(f"  {rule}: {text}")


def write_csv(path, rows):
    with open(path, "w", newline="", encoding="utf-8") as handle:
        writer = csv.writer(handle)
        writer.writerow(["rule", "layers", "markers"] + CLASSES + ["combinations"])
        for rule in sorted(rows, key=lambda name: -rows[name]["markers"]):
            row = rows[rule]
            combinations = ";".join(f"{name}:{count}" for name, count in
                                    sorted(row["combinations"].items(), key=lambda item: -item[1]))
            writer.writerow([rule, "+".join(rule_layers(rule)), row["markers"]]
                            + [row[name] for name in CLASSES] + [combinations])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--violations", action="append", default=[], help="violations.txt of a DRC run")
    parser.add_argument("--csv", help="write the table here")
    parser.add_argument("--windows", help="keep markers whose centre lies in these windows ('ix iy x1 y1 x2 y2' lines)")
    parser.add_argument("--near", type=float, default=0.001,
                        help="count shapes up to this far from a marker, in um (default: touching)")
    args = parser.parse_args()

    if not args.violations:
        fail("give at least one --violations file")
    if not args.lef:
        fail("give the technology LEF and the cell and macro LEFs with --lef")
    for path in args.violations + args.lef + [args.def_file] + ([args.windows] if args.windows else []):
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    windows = read_windows(args.windows) if args.windows else None
    if args.near < 0:
        fail("--near must not be negative")
    markers = read_markers(args.violations, windows, args.near)

    library = Library()
    for path in args.lef:
        read_lef(path, library)
        say(f"read {path}")
    say(f"{len(args.lef)} LEFs: {len(library.masters)} masters, {len(library.vias)} vias, "
        f"{len(library.widths)} layer widths")

    counts, fill_names = read_def(args.def_file, library, markers)
    say("shapes read: " + ", ".join(f"{name} {counts.get(name, 0)}" for name in CLASSES if name != "none"))
    if fill_names:
        say("fill cells: " + " ".join(sorted(fill_names)))

    rows = classify(markers)
    print_table(rows)
    if args.csv:
        write_csv(args.csv, rows)
        say(f"wrote {args.csv}")


if __name__ == "__main__":
    main()
