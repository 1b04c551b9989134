#!/usr/bin/env python3
# Held wiring of a metal-only ECO in DEF

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}
WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
CARRIED_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PROPERTY"}
FROZEN_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS")
ECO_RULE = "eco_held_spacing"


class EcoError(Exception):
    pass


def say(message):
    print(f"eco_def: {message}", flush=True)


# Technology

@dataclass
class Technology:
    order: list = field(default_factory=list)
    routing: dict = field(default_factory=dict)
    vias: dict = field(default_factory=dict)

    def width(self, layer):
        if layer not in self.routing:
            raise EcoError(f"layer {layer} is not a routing layer of the LEF")
        return self.routing[layer]["width"]

    def extension(self, layer):
        extension = self.routing[layer]["extension"]
        return self.routing[layer]["width"] // 2 if extension is None else extension

    def level(self, layer):
        return self.order.index(layer) if layer in self.order else -1


def read_technology(paths, units):
    technology = Technology()
    for path in paths:
        layer = via = None
        via_layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if via is not None:
                if keyword == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif keyword == "LAYER" and len(words) > 1:
                    via_layer = words[1]
                elif keyword == "RECT" and via_layer is not None:
                    box = tuple(round(float(value) * units) for value in words[1:5])
                    technology.vias[via].append((via_layer, box))
            elif layer is not None:
                settings = technology.routing.get(layer)
                if keyword == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif keyword == "TYPE" and words[1] == "ROUTING":
                    technology.routing[layer] = {"width": None, "extension": None, "spacing": None}
                elif settings is None:
                    continue
                elif keyword == "WIDTH" and len(words) == 3:
                    settings["width"] = round(float(words[1]) * units)
                elif keyword == "WIREEXTENSION":
                    settings["extension"] = round(float(words[1]) * units)
                elif keyword == "SPACING" and len(words) == 3 and settings["spacing"] is None:
                    settings["spacing"] = round(float(words[1]) * units)
                elif keyword == "WIDTH" and len(words) > 3 and settings["spacing"] is None:
                    settings["spacing"] = round(float(words[2]) * units)
            elif keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                technology.order.append(layer)
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                via_layer = None
                technology.vias[via] = []
    for name, settings in technology.routing.items():
        if settings["width"] is None or settings["spacing"] is None:
            raise EcoError(f"routing layer {name} has no WIDTH or SPACING in the LEF")
    if not technology.routing:
        raise EcoError("the LEF files define no routing layer")
    return technology


# Layout text

@dataclass
class Statement:
    name: str
    text: str
    tokens: list
    line: int


class Layout:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise EcoError(f"{path}: no such file")
        self.lines = self.path.read_text().splitlines(keepends=True)
        self.sections = {}
        self.units = 1000
        open_section = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if open_section is None and words[0] in SECTIONS:
                open_section = words[0]
                start = index
            elif open_section is not None and words[:2] == ["END", open_section]:
                self.sections[open_section] = (start, index)
                open_section = None
            elif open_section is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
        if open_section is not None:
            raise EcoError(f"{path}: section {open_section} has no END")
        if "NETS" not in self.sections:
            raise EcoError(f"{path}: no NETS section")
        self.nets = self.statements("NETS")
        self.special = self.statements("SPECIALNETS")
        self.rules = self.read_rules()
        self.vias = self.read_vias()

    def section_text(self, name):
        if name not in self.sections:
            return ""
        start, end = self.sections[name]
        return "".join(self.lines[start:end + 1])

    def statements(self, name):
        found = {}
        if name not in self.sections:
            return found
        start, end = self.sections[name]
        current = []
        first = None
        for index in range(start + 1, end):
            line = self.lines[index]
            words = line.split()
            if not current:
                if not words:
                    continue
                if words[0] != "-":
                    raise EcoError(f"{self.path}:{index + 1}: unparsed statement in {name}: {line.strip()}")
                first = index
            current.append(line)
            if words and words[-1] == ";":
                text = "".join(current)
                tokens = text.split()
                if len(tokens) < 3:
                    raise EcoError(f"{self.path}:{first + 1}: unparsed statement in {name}")
                found[tokens[1]] = Statement(tokens[1], text, tokens, first + 1)
                current = []
        if current:
            raise EcoError(f"{self.path}:{first + 1}: statement in {name} has no closing semicolon")
        return found

    def read_rules(self):
        rules = {}
        for rule in self.statements("NONDEFAULTRULES").values():
            layers = {}
            tokens = rule.tokens
            for index, token in enumerate(tokens):
                if token == "LAYER" and index > 0 and tokens[index - 1] == "+":
                    layer = tokens[index + 1]
                    layers[layer] = {"width": None, "extension": None, "spacing": None}
                    position = index + 2
                    while position < len(tokens) and tokens[position] not in ("+", ";"):
                        keyword = {"WIDTH": "width", "WIREEXT": "extension", "SPACING": "spacing"}.get(tokens[position])
                        if keyword:
                            layers[layer][keyword] = int(tokens[position + 1])
                        position += 1
            rules[rule.name] = layers
        return rules

    def read_vias(self):
        vias = {}
        for via in self.statements("VIAS").values():
            tokens = via.tokens
            layers = []
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    layers = tokens[index + 1:index + 4]
                elif token in ("RECT", "POLYGON") and tokens[index + 1] not in layers:
                    layers.append(tokens[index + 1])
            vias[via.name] = layers
        return vias


# Net statements

@dataclass
class Wiring:
    start: int
    end: int


def wiring_spans(statement, special):
    """Token ranges of the wiring options of a net statement."""
    types = SPECIAL_WIRE_TYPES if special else WIRE_TYPES
    tokens = statement.tokens
    spans = []
    index = 2
    while index < len(tokens) - 1:
        if tokens[index] == "+" and tokens[index + 1] in types | {"RECT", "POLYGON", "VIA"}:
            start = index
            index += 2
            while index < len(tokens) - 1:
                if tokens[index] == "+" and tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                index += 1
            spans.append(Wiring(start, index))
        else:
            index += 1
    return spans


def has_wiring(statement, special=False):
    return bool(wiring_spans(statement, special))


def options(statement, special=False):
    """Options outside the wiring, as (keyword, tokens) pairs, and the connection tokens."""
    tokens = statement.tokens
    wired = set()
    for span in wiring_spans(statement, special):
        wired.update(range(span.start, span.end))
    connections = []
    index = 2
    while index < len(tokens) - 1 and tokens[index] != "+":
        connections.append(tokens[index])
        index += 1
    found = []
    while index < len(tokens) - 1:
        if index in wired:
            index += 1
            continue
        if tokens[index] != "+":
            raise EcoError(f"line {statement.line}: unparsed option {tokens[index]} in net {statement.name}")
        keyword = tokens[index + 1]
        words = []
        index += 2
        while index < len(tokens) - 1 and tokens[index] != "+":
            words.append(tokens[index])
            index += 1
        found.append((keyword, words))
    return connections, found


def wiring_text(statement, special=False):
    """The wiring options of a statement as written, without the closing semicolon."""
    spans = wiring_spans(statement, special)
    if not spans:
        return ""
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|SHIELD|RECT|POLYGON|VIA)\b", statement.text)
    end = statement.text.rstrip().rstrip(";")
    return end[match.start():].rstrip()


# Geometry

class Reader:
    def __init__(self, statement, tokens):
        self.statement = statement
        self.tokens = tokens
        self.index = 0

    def fail(self, what):
        near = " ".join(self.tokens[max(0, self.index - 3):self.index + 4])
        raise EcoError(f"line {self.statement.line}: unparsed routing statement in net "
                       f"{self.statement.name} ({what}, near '{near}')")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        if not re.fullmatch(r"-?\d+", token):
            self.fail(f"{token} is not a whole number")
        return int(token)

    def point(self, previous):
        if self.take() != "(":
            self.fail("a point must start with '('")
        values = []
        while self.peek() != ")":
            token = self.take()
            if token == "*":
                if previous is None or len(values) > 1:
                    self.fail("'*' without a point before it")
                values.append(previous[len(values)])
            elif re.fullmatch(r"-?\d+", token):
                values.append(int(token))
            else:
                self.fail(f"{token} in a point")
        self.take()
        if len(values) not in (2, 3):
            self.fail("a point has two coordinates and an optional extension")
        return (values[0], values[1], values[2] if len(values) == 3 else None)


def segment_box(layer, start, end, width, extension):
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = extension if e1 is None else e1
    e2 = extension if e2 is None else e2
    low, high = width // 2, width - width // 2
    if y1 == y2 and x1 != x2:
        (xa, ea), (xb, eb) = sorted([(x1, e1), (x2, e2)])
        return ("box", layer, xa - ea, y1 - low, xb + eb, y1 + high)
    if x1 == x2 and y1 != y2:
        (ya, ea), (yb, eb) = sorted([(y1, e1), (y2, e2)])
        return ("box", layer, x1 - low, ya - ea, x1 + high, yb + eb)
    return None


def via_layers(name, technology, layout):
    if name in layout.vias:
        layers = layout.vias[name]
    elif name in technology.vias:
        layers = list(dict.fromkeys(layer for layer, _ in technology.vias[name]))
    else:
        return None
    return [layer for layer in layers if layer in technology.routing or layer in technology.order]


def via_metal(shape, technology):
    """Metal rectangles of a LEF via placed in the layout."""
    _, name, x, y = shape
    if name not in technology.vias:
        raise EcoError(f"via {name} has no shapes in the LEF")
    return [("box", layer, x + xl, y + yl, x + xh, y + yh)
            for layer, (xl, yl, xh, yh) in technology.vias[name] if layer in technology.routing]


def read_path(reader, layer, width_of, extension_of, technology, layout, shapes):
    """Read points, vias and patches after a layer name until NEW, + or the end."""
    previous = None
    while reader.peek() is not None and reader.peek() not in ("NEW", "+", ";"):
        token = reader.peek()
        if token == "(":
            point = reader.point(previous)
            if previous is not None:
                box = segment_box(layer, previous, point, width_of(layer), extension_of(layer))
                if box is None:
                    reader.fail("a segment must be horizontal or vertical and not empty")
                shapes.append(box)
            previous = point
        elif token == "RECT":
            reader.take()
            if previous is None or reader.take() != "(":
                reader.fail("RECT without a point before it")
            dx1, dy1, dx2, dy2 = (reader.number() for _ in range(4))
            if reader.take() != ")":
                reader.fail("RECT has four offsets")
            x, y = previous[0], previous[1]
            shapes.append(("box", layer, x + dx1, y + dy1, x + dx2, y + dy2))
        elif token == "VIRTUAL":
            reader.take()
            previous = reader.point(previous)
        elif token in ("MASK", "DO", "BY", "STEP"):
            reader.fail(f"{token} is not supported")
        else:
            name = reader.take()
            if previous is None:
                reader.fail(f"via {name} without a point")
            layers = [each for each in via_layers(name, technology, layout) or [] if each in technology.routing]
            if not layers:
                reader.fail(f"via {name} is defined in neither the LEF nor the DEF")
            if reader.peek() in ORIENTS:
                reader.fail(f"rotated via {name}")
            shapes.append(("via", name, previous[0], previous[1]))
            if layer in layers and len(layers) == 2:
                layer = layers[1] if layers[0] == layer else layers[0]
            elif layer not in layers:
                reader.fail(f"via {name} does not touch layer {layer}")


def net_rule(statement, layout):
    _, found = options(statement)
    for keyword, words in found:
        if keyword == "NONDEFAULTRULE":
            if words[0] not in layout.rules:
                raise EcoError(f"line {statement.line}: net {statement.name} names rule {words[0]}, "
                               f"which the DEF does not define")
            return words[0]
    return None


def regular_shapes(statement, technology, layout, ruled=None):
    """Shapes of a regular net's wiring, as the layout tool draws them.

    Shapes drawn under the net's own non-default rule, tapers left out, are
    also added to ruled where it is given.
    """
    rule_name = net_rule(statement, layout)
    shapes = []
    for span in wiring_spans(statement, special=False):
        reader = Reader(statement, statement.tokens[span.start + 2:span.end])
        while reader.peek() is not None:
            layer = reader.take()
            rule = layout.rules.get(rule_name)
            if reader.peek() == "TAPER":
                reader.take()
                rule = None
            elif reader.peek() == "TAPERRULE":
                reader.take()
                name = reader.take()
                if name not in layout.rules:
                    reader.fail(f"taper rule {name} is not defined")
                rule = layout.rules[name]
            if reader.peek() == "STYLE":
                reader.fail("STYLE is not supported")
            if layer not in technology.routing:
                reader.fail(f"{layer} is not a routing layer")

            def width_of(name, rule=rule):
                if rule and name in rule and rule[name]["width"] is not None:
                    return rule[name]["width"]
                return technology.width(name)

            def extension_of(name, rule=rule):
                if rule and name in rule and rule[name]["width"] is not None:
                    extension = rule[name]["extension"]
                    return rule[name]["width"] // 2 if extension is None else extension
                return technology.extension(name)

            first = len(shapes)
            read_path(reader, layer, width_of, extension_of, technology, layout, shapes)
            if ruled is not None and rule is not None and rule is layout.rules.get(rule_name):
                ruled.extend(shapes[first:])
            if reader.peek() == "NEW":
                reader.take()
            elif reader.peek() is not None:
                reader.fail("expected NEW")
    return shapes


def special_shapes(statement, technology, layout):
    """Shapes of a special net's wiring; special paths end flush with their points."""
    shapes = []
    for span in wiring_spans(statement, special=True):
        reader = Reader(statement, statement.tokens[span.start + 1:span.end])
        kind = reader.take()
        if kind == "RECT":
            layer = reader.take()
            (x1, y1, _), (x2, y2, _) = reader.point(None), reader.point(None)
            shapes.append(("box", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            continue
        if kind in ("POLYGON", "VIA"):
            reader.fail(f"{kind} in a special net is not supported")
        if kind == "SHIELD":
            reader.take()
        while reader.peek() is not None:
            layer = reader.take()
            width = reader.number()
            while reader.peek() == "+":
                reader.take()
                if reader.take() not in ("SHAPE", "STYLE"):
                    reader.fail("only SHAPE and STYLE may follow a special wire's width")
                reader.take()
            if layer not in technology.routing:
                reader.fail(f"{layer} is not a routing layer")
            read_path(reader, layer, lambda name, width=width: width, lambda name: 0, technology, layout, shapes)
            if reader.peek() == "NEW":
                reader.take()
            elif reader.peek() is not None:
                reader.fail("expected NEW")
    return shapes


def shape_layers(shape, technology, layout):
    if shape[0] == "box":
        return [shape[1]]
    return via_layers(shape[1], technology, layout) or []


def metal_boxes(shapes, technology):
    boxes = []
    for shape in shapes:
        boxes.extend(via_metal(shape, technology) if shape[0] == "via" else [shape])
    return boxes


def wire_length(shapes):
    total = 0
    for shape in shapes:
        if shape[0] == "box":
            total += max(shape[4] - shape[2], shape[5] - shape[3])
    return total


def rule_spacings(layout, technology, rule_name):
    """Extra spacing that a non-default rule asks on each layer beyond the LEF's own."""
    extra = {}
    for layer, settings in layout.rules.get(rule_name, {}).items():
        if layer in technology.routing and settings["spacing"] is not None:
            margin = settings["spacing"] - technology.routing[layer]["spacing"]
            if margin > 0:
                extra[layer] = (settings["spacing"], margin)
    return extra


# Hold conversion

def special_paths(shapes):
    """Special wiring that draws exactly the given shapes.

    The layout tool reads a special rectangle only when one side is even, so a
    box with two odd sides is drawn as two overlapping boxes one unit shorter.
    """
    drawn = []
    for shape in shapes:
        if shape[0] == "via":
            drawn.append(shape)
            continue
        _, layer, xl, yl, xh, yh = shape
        if xl >= xh or yl >= yh:
            raise EcoError(f"empty shape on {layer} at ( {xl} {yl} )")
        if (yh - yl) % 2 and (xh - xl) % 2:
            drawn.append(("box", layer, xl, yl, xh, yh - 1))
            drawn.append(("box", layer, xl, yl + 1, xh, yh))
        else:
            drawn.append(shape)
    return drawn


def special_line(shape):
    if shape[0] == "via":
        return None, f"( {shape[2]} {shape[3]} ) {shape[1]}"
    _, layer, xl, yl, xh, yh = shape
    across, along = yh - yl, xh - xl
    if across % 2 == 0 and (along >= across or along % 2):
        return layer, f"{across} ( {xl} {(yl + yh) // 2} ) ( {xh} {(yl + yh) // 2} )"
    return layer, f"{along} ( {(xl + xh) // 2} {yl} ) ( {(xl + xh) // 2} {yh} )"


def held_statement(statement, shapes, technology, layout):
    connections, found = options(statement)
    words = ["-", statement.name] + connections
    for keyword, values in found:
        if keyword == "NONDEFAULTRULE":
            continue
        if keyword not in CARRIED_OPTIONS:
            raise EcoError(f"line {statement.line}: net {statement.name} has option {keyword}, "
                           f"which a special net cannot hold")
        words += ["+", keyword] + values
    lines = ["    " + " ".join(words)]
    for index, shape in enumerate(shapes):
        layer, path = special_line(shape)
        if layer is None:
            layer, path = via_layers(shape[1], technology, layout)[0], f"0 {path}"
        lines.append(f"      {'NEW' if index else '+ FIXED'} {layer} {path}")
    return "\n".join(lines) + " ;\n"


def spacing_rule(layout, technology, held, floor=0):
    """Rule for the changed nets that keeps every held net's rule spacing.

    A special net carries no non-default rule, so the router would keep only
    the LEF spacing to a held clock net. The changed nets get the LEF widths
    with the largest spacing that a held net's rule asks on each layer instead,
    and at least floor (database units) where that is given.
    """
    spacing = {layer: floor for layer in technology.routing} if floor else {}
    for name in held:
        for layer, (value, _) in rule_spacings(layout, technology, net_rule(layout.nets[name], layout)).items():
            spacing[layer] = max(spacing.get(layer, 0), value)
    if not spacing:
        return None
    lines = [f"    - {ECO_RULE}\n"]
    for layer in technology.order:
        if layer in technology.routing:
            settings = technology.routing[layer]
            lines.append(f"      + LAYER {layer} WIDTH {settings['width']} "
                         f"SPACING {max(spacing.get(layer, 0), settings['spacing'])}\n")
    return "".join(lines) + "    ;\n", spacing


def read_net_list(path, layout, *others):
    file = Path(path)
    if not file.is_file():
        raise EcoError(f"{path}: no such net list")
    names = []
    for line in file.read_text().splitlines():
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        found = None
        for candidate in (name, name.replace("[", "\\[").replace("]", "\\]")):
            if any(candidate in each.nets or candidate in each.special for each in (layout,) + others):
                found = candidate
                break
        if found is None:
            raise EcoError(f"{path}: net {name} does not exist in {layout.path.name}")
        if found in layout.special:
            raise EcoError(f"{path}: net {name} is a special net")
        if found not in names:
            names.append(found)
    if not names:
        raise EcoError(f"{path}: the list names no net")
    return names


def rewrite_sections(layout, replacements):
    """Layout text with whole sections replaced by (count, statements), new ones before NETS."""
    lines = layout.lines
    out = []
    position = 0
    for name in sorted(replacements, key=lambda name: layout.sections.get(name, layout.sections["NETS"])[0]):
        count, body = replacements[name]
        if name in layout.sections:
            start, end = layout.sections[name]
            out += lines[position:start]
            head = re.sub(r"^(\s*" + name + r"\s+)\d+", lambda match: f"{match.group(1)}{count}", lines[start])
            out += [head] + body + [lines[end]]
            position = end + 1
        else:
            start = layout.sections["NETS"][0]
            out += lines[position:start]
            out += [f"{name} {count} ;\n"] + body + [f"END {name}\n"]
            position = start
    return "".join(out + lines[position:])


def clock_moat(layout, technology, changed, distance, layers, clearance):
    """Blockages round the held clock nets' wires on the given layers.

    The router keeps the changed nets' rule spacing against most held wires
    but not against all of them, and a changed net beside a clock wire adds
    to the clock's load. Each blockage ring reaches distance from a clock
    wire and stops at clearance from every held shape, clock wires included,
    which is more than any spacing that a held wire's width or rule asks, so
    that no blockage comes near a held wire.
    """
    import klayout.db as db
    clocks, held = {}, {}
    for name, statement in layout.nets.items():
        if name in changed:
            continue
        clock = re.search(r"\+\s*USE\s+CLOCK\b", statement.text) is not None
        for box in metal_boxes(regular_shapes(statement, technology, layout), technology):
            if box[1] in layers:
                shape = db.Box(box[2], box[3], box[4], box[5])
                held.setdefault(box[1], db.Region()).insert(shape)
                if clock:
                    clocks.setdefault(box[1], db.Region()).insert(shape)
    for statement in layout.special.values():
        for box in special_shapes(statement, technology, layout):
            if box[0] == "box" and box[1] in layers:
                held.setdefault(box[1], db.Region()).insert(db.Box(box[2], box[3], box[4], box[5]))
    lines = []
    for layer in layers:
        if layer not in clocks:
            continue
        ring = clocks[layer].sized(distance) - held[layer].sized(clearance)
        for polygon in ring.merged().decompose_trapezoids_to_region().each():
            box = polygon.bbox()
            if box.width() > 0 and box.height() > 0:
                lines.append(f"    - LAYER {layer} RECT ( {box.left} {box.bottom} ) ( {box.right} {box.top} ) ;\n")
    return lines


def hold(arguments):
    patched = Layout(arguments.patched)
    technology = read_technology(arguments.lef, patched.units)
    changed = read_net_list(arguments.nets, patched)
    say(f"{len(changed)} changed nets in {arguments.nets}")

    for name in changed:
        if has_wiring(patched.nets[name]):
            raise EcoError(f"changed net {name} still has wiring in {patched.path.name}")

    held = []
    unwired = 0
    shape_count = 0
    for name, statement in patched.nets.items():
        if name in changed:
            continue
        shapes = special_paths(regular_shapes(statement, technology, patched))
        if not shapes:
            unwired += 1
        shape_count += len(shapes)
        held.append(held_statement(statement, shapes, technology, patched))
    say(f"{len(held) - unwired} nets held as special wiring with {shape_count} shapes, "
        f"{unwired} unwired nets held without wiring")

    nets = [statement.text for name, statement in patched.nets.items() if name in changed]
    rules = [rule.text for rule in patched.statements("NONDEFAULTRULES").values()]
    replacements = {"SPECIALNETS": (len(patched.special) + len(held),
                                    [each.text for each in patched.special.values()] + held)}
    floor = round(arguments.spacing * patched.units) if arguments.spacing else 0
    found = spacing_rule(patched, technology, [name for name in patched.nets if name not in changed], floor)
    if found:
        if ECO_RULE in patched.rules:
            raise EcoError(f"{patched.path.name} already has a rule named {ECO_RULE}")
        text, spacing = found
        rules.append(text)
        replacements["NONDEFAULTRULES"] = (len(rules), rules)
        given = [name for name in changed if net_rule(patched.nets[name], patched) is None]
        nets = [re.sub(r"\s*;\s*$", f" + NONDEFAULTRULE {ECO_RULE} ;\n", text)
                if text.split()[1] in given else text for text in nets]
        say(f"{len(given)} changed nets keep the held nets' rule spacing "
            + ", ".join(f"{layer} {value}" for layer, value in sorted(spacing.items())))
    replacements["NETS"] = (len(nets), nets)
    if arguments.clock_moat:
        layers = arguments.moat_layers.split(",")
        for layer in layers:
            if layer not in technology.routing:
                raise EcoError(f"{layer} is not a routing layer")
        moat = clock_moat(patched, technology, changed, round(arguments.clock_moat * patched.units), layers,
                          round(arguments.moat_clearance * patched.units))
        kept, count = [], 0
        if "BLOCKAGES" in patched.sections:
            start, end = patched.sections["BLOCKAGES"]
            kept = patched.lines[start + 1:end]
            count = int(patched.lines[start].split()[1])
        replacements["BLOCKAGES"] = (count + len(moat), kept + moat)
        say(f"{len(moat)} blockages keep the changed nets {arguments.clock_moat} um from the held clock wires on "
            + ", ".join(layers))
    Path(arguments.output).write_text(rewrite_sections(patched, replacements))
    say(f"wrote {arguments.output}: {len(changed)} nets to route")
    return 0


# Splice

def layers_outside(shapes, technology, layout, low, high):
    outside = set()
    for shape in shapes:
        for layer in shape_layers(shape, technology, layout):
            if layer in technology.routing and \
                    not technology.level(low) <= technology.level(layer) <= technology.level(high):
                outside.add(layer)
    return sorted(outside)


def splice(arguments):
    patched = Layout(arguments.patched)
    routed = Layout(arguments.routed)
    technology = read_technology(arguments.lef, patched.units)
    changed = read_net_list(arguments.nets, patched)
    say(f"{len(changed)} changed nets in {arguments.nets}")
    for layer in (arguments.bottom, arguments.top):
        if layer not in technology.routing:
            raise EcoError(f"{layer} is not a routing layer of the LEF")

    # Check the routed scratch layout against the patched one
    if routed.section_text("COMPONENTS") != patched.section_text("COMPONENTS"):
        raise EcoError(f"the cells of {routed.path.name} differ from those of {patched.path.name}")
    extra = sorted(name for name in routed.nets if name not in changed and has_wiring(routed.nets[name]))
    if extra:
        raise EcoError(f"{routed.path.name} routes {len(extra)} nets outside the list, first {extra[0]}")
    for name, statement in patched.special.items():
        if name not in routed.special or set(special_shapes(statement, technology, patched)) != \
                set(special_shapes(routed.special[name], technology, routed)):
            raise EcoError(f"special net {name} changed in {routed.path.name}")
    held = 0
    for name, statement in patched.nets.items():
        if name in changed:
            continue
        expected = set(special_paths(regular_shapes(statement, technology, patched)))
        if name not in routed.special:
            raise EcoError(f"held net {name} is not a special net of {routed.path.name}")
        if set(special_shapes(routed.special[name], technology, routed)) != expected:
            raise EcoError(f"held net {name} changed in {routed.path.name}")
        held += 1
    say(f"{held} held nets and {len(patched.special)} special nets unchanged in {routed.path.name}")

    # Take each changed net's wiring into the patched layout
    replaced = {}
    for name in changed:
        if name not in routed.nets:
            raise EcoError(f"changed net {name} is missing from {routed.path.name}")
        statement = routed.nets[name]
        connections, found = options(statement)
        scratch_rule = ("NONDEFAULTRULE", [ECO_RULE]) in found
        found = [item for item in found if item != ("NONDEFAULTRULE", [ECO_RULE])]
        if (connections, found) != options(patched.nets[name]):
            raise EcoError(f"the pins or options of changed net {name} differ in {routed.path.name}")
        if not has_wiring(statement):
            if connections.count("(") > 1:
                raise EcoError(f"changed net {name} has no wiring in {routed.path.name}")
            say(f"net {name}: one pin, nothing to route")
            continue
        shapes = regular_shapes(statement, technology, routed)
        outside = layers_outside(shapes, technology, routed, arguments.bottom, arguments.top)
        if outside:
            raise EcoError(f"changed net {name} has wiring on {', '.join(outside)}")

        # Drop the tapers of the scratch rule, whose widths are the LEF's own
        wiring = wiring_text(statement)
        if scratch_rule:
            wiring = re.sub(r"\s+TAPER\b", "", wiring)
        head = patched.nets[name].text.rstrip().rstrip(";").rstrip()
        text = f"{head}\n      {wiring} ;\n"
        spliced = Statement(name, text, text.split(), patched.nets[name].line)
        if set(regular_shapes(spliced, technology, patched)) != set(shapes):
            raise EcoError(f"the wiring of net {name} would change its shapes in the patched layout")
        replaced[name] = text
        vias = sum(1 for shape in shapes if shape[0] == "via")
        say(f"net {name}: {wire_length(shapes) / routed.units:.1f} um of drawn wire, {vias} vias")

    nets = [replaced.get(name, statement.text) for name, statement in patched.nets.items()]
    Path(arguments.output).write_text(rewrite_sections(patched, {"NETS": (len(nets), nets)}))
    say(f"wrote {arguments.output}: {len(replaced)} nets spliced")
    return 0


# Compare

def distance(first, second):
    dx = max(0, second[2] - first[4], first[2] - second[4])
    dy = max(0, second[3] - first[5], first[3] - second[5])
    return (dx * dx + dy * dy) ** 0.5


def gap_centre(first, second):
    """Point halfway across the gap between two boxes, or the middle of their overlap."""
    x = (max(first[2], second[2]) + min(first[4], second[4])) / 2
    y = (max(first[3], second[3]) + min(first[5], second[5])) / 2
    return x, y


@dataclass
class Intrusion:
    net: str
    ruled: str
    clock: bool
    layer: str
    distance: float
    spacing: float
    x: float
    y: float


def rule_intrusions(layout, changed, technology):
    """Places where a changed net's metal lies inside another net's rule spacing.

    A place is a changed net, a ruled net and a layer. It is given by the
    closest pair of boxes, with their distance and the point between them.
    """
    bins = {}
    size = 10 * layout.units
    clocks = set()
    for name, statement in layout.nets.items():
        rule_name = net_rule(statement, layout)
        if name in changed or rule_name is None:
            continue
        if re.search(r"\+\s*USE\s+CLOCK\b", statement.text):
            clocks.add(name)
        extra = rule_spacings(layout, technology, rule_name)
        ruled = []
        regular_shapes(statement, technology, layout, ruled)
        for box in metal_boxes(ruled, technology):
            if box[1] in extra:
                spacing = extra[box[1]][0]
                for x in range((box[2] - spacing) // size, (box[4] + spacing) // size + 1):
                    for y in range((box[3] - spacing) // size, (box[5] + spacing) // size + 1):
                        bins.setdefault((box[1], x, y), []).append((name, spacing, box))
    closest = {}
    for name in changed:
        if name not in layout.nets:
            continue
        for box in metal_boxes(regular_shapes(layout.nets[name], technology, layout), technology):
            for x in range(box[2] // size, box[4] // size + 1):
                for y in range(box[3] // size, box[5] // size + 1):
                    for other, spacing, ruled in bins.get((box[1], x, y), []):
                        gap = distance(box, ruled)
                        if gap >= spacing:
                            continue
                        place = (name, other, box[1])
                        found = (gap, gap_centre(box, ruled), spacing)
                        if place not in closest or found[:2] < closest[place][:2]:
                            closest[place] = found
    units = layout.units
    return [Intrusion(name, other, other in clocks, layer, gap / units, spacing / units, x / units, y / units)
            for (name, other, layer), (gap, (x, y), spacing) in sorted(closest.items())]


def intrusion_message(intrusion):
    kind = "clock net" if intrusion.clock else "net"
    return (f"net {intrusion.net} lies inside the rule spacing of {kind} {intrusion.ruled} on {intrusion.layer}: "
            f"{intrusion.distance:.3f} um where the rule asks {intrusion.spacing:.3f} um, "
            f"at ({intrusion.x:.3f}, {intrusion.y:.3f}) um")


def compare(arguments):
    base = Layout(arguments.base)
    result = Layout(arguments.result)
    technology = read_technology(arguments.lef, base.units)
    changed = set(read_net_list(arguments.nets, base, result))
    if arguments.top not in technology.routing:
        raise EcoError(f"{arguments.top} is not a routing layer of the LEF")
    failures = []

    for name in FROZEN_SECTIONS:
        if base.section_text(name) != result.section_text(name):
            failures.append(f"section {name} differs")
    others = sorted(name for name in set(base.sections) | set(result.sections)
                    if name not in FROZEN_SECTIONS + ("NETS",) and base.section_text(name) != result.section_text(name))
    for name in others:
        say(f"note: section {name} differs")

    rewired = 0
    unchanged = 0
    for name in sorted(set(base.nets) | set(result.nets)):
        before, after = base.nets.get(name), result.nets.get(name)
        if name not in changed:
            if before is None or after is None:
                failures.append(f"net {name} outside the list is only in {'result' if before is None else 'base'}")
            elif before.text != after.text:
                failures.append(f"net {name} outside the list differs")
            continue
        if (wiring_text(before) if before else "") != (wiring_text(after) if after else ""):
            rewired += 1
        else:
            unchanged += 1
        upper = set()
        for statement, layout in ((before, base), (after, result)):
            if statement is not None:
                shapes = regular_shapes(statement, technology, layout)
                upper.add(frozenset(shape for shape in shapes if any(
                    technology.level(layer) > technology.level(arguments.top)
                    for layer in shape_layers(shape, technology, layout))))
        if len(upper) > 1:
            failures.append(f"net {name} changed its shapes above {arguments.top}")

    # Fail on metal of the changed nets inside a held net's rule spacing
    # Print every place, outside the cap on other failures, because each one
    # adds load to a clock net and needs its own reroute.
    intrusions = rule_intrusions(result, changed, technology)
    for intrusion in intrusions:
        say(f"FAIL {intrusion_message(intrusion)}")

    for failure in failures[:20]:
        say(f"FAIL {failure}")
    if len(failures) > 20:
        say(f"FAIL and {len(failures) - 20} more")
    say(f"{rewired} nets whose wiring differs, {unchanged} listed nets with their old wiring, "
        f"{len(changed)} in the list, {len(intrusions)} rule spacing intrusions")
    failed = bool(failures or intrusions)
    say(f"compare {result.path.name} against {base.path.name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Hold, splice and compare the wiring of a metal-only ECO in DEF")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold", help="write the scratch DEF with every other wired net held as special wiring")
    command.add_argument("patched", help="patched DEF, with the changed nets unrouted")
    command.add_argument("--nets", required=True, help="changed nets, one a line")
    command.add_argument("--lef", required=True, action="append", help="technology LEF")
    command.add_argument("-o", "--output", required=True, help="scratch DEF to write")
    command.add_argument("--clock-moat", type=float, default=0.0,
                         help="um round every held clock wire that the changed nets keep clear of, by blockages")
    command.add_argument("--moat-layers", default="Metal4,Metal5", help="layers of the clock moat, comma-separated")
    command.add_argument("--moat-clearance", type=float, default=1.0,
                         help="um between a moat blockage and any held shape")
    command.add_argument("--spacing", type=float, default=0.0,
                         help="least spacing in um between a changed net and any other wire, on every layer")
    command.set_defaults(run=hold)

    command = commands.add_parser("splice", help="put the changed nets' routes into the patched DEF")
    command.add_argument("patched", help="patched DEF, with the changed nets unrouted")
    command.add_argument("routed", help="routed scratch DEF")
    command.add_argument("--nets", required=True, help="changed nets, one a line")
    command.add_argument("--lef", required=True, action="append", help="technology LEF")
    command.add_argument("--bottom", default="Metal1", help="lowest layer a changed net may use")
    command.add_argument("--top", default="Metal5", help="highest layer a changed net may use")
    command.add_argument("-o", "--output", required=True, help="spliced DEF to write")
    command.set_defaults(run=splice)

    command = commands.add_parser("compare", help="check that only the listed nets changed their wiring")
    command.add_argument("base", help="DEF before the ECO")
    command.add_argument("result", help="DEF after the ECO")
    command.add_argument("--nets", required=True, help="changed nets, one a line")
    command.add_argument("--lef", required=True, action="append", help="technology LEF")
    command.add_argument("--top", default="Metal5", help="highest layer a changed net may use")
    command.set_defaults(run=compare)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except EcoError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
