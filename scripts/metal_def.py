#!/usr/bin/env python3
"""Wiring of a metal-only change in DEF: the router's scratch layout, and the splice of its result into the patch."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
BIN = 1000


class CannotRun(Exception):
    pass


def read_tech(path):
    """Layers in order with their type, routing widths and the vias' shapes, in database units."""
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    with open(path) as handle:
        text = re.sub(r'"[^"]*"', " ", handle.read())
    tech = {"layers": [], "kind": {}, "width": {}, "vias": {}}
    layer = via = None
    skip = None
    for line in text.split("\n"):
        words = line.split("#")[0].split()
        if not words:
            continue
        if skip:
            if words[0] == "END" and words[1:2] == [skip]:
                skip = None
            continue
        if words[0] in ("VIARULE", "PROPERTYDEFINITIONS", "SITE", "NONDEFAULTRULE"):
            skip = words[1] if words[0] != "PROPERTYDEFINITIONS" else "PROPERTYDEFINITIONS"
        elif words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
            tech["layers"].append(layer)
        elif words[0] == "VIA" and len(words) >= 2:
            via = {"name": words[1], "shapes": [], "current": None}
        elif via is not None and words[0] == "LAYER":
            via["current"] = words[1]
        elif via is not None and words[0] == "RECT":
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            via["shapes"].append((via["current"], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] == "END" and via is not None and words[1:2] == [via["name"]]:
            tech["vias"][via["name"]] = via["shapes"]
            via = None
        elif layer and words[0] == "TYPE":
            tech["kind"].setdefault(layer, words[1])
        elif layer and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and layer not in tech["width"]:
            tech["width"][layer] = round(float(words[1]) * 1000)
        elif layer and words[0] == "END" and words[1:2] == [layer]:
            layer = None
    routing = [name for name in tech["layers"] if tech["kind"].get(name) == "ROUTING"]
    if not routing or not tech["vias"]:
        raise CannotRun("%s has no routing layers or no vias" % path)
    for name in routing:
        if name not in tech["width"]:
            raise CannotRun("%s gives routing layer %s no width" % (path, name))
    return tech


def via_layers(tech, vias, name):
    shapes = vias.get(name) or tech["vias"].get(name)
    if not shapes:
        raise CannotRun("via %s is in neither the technology LEF nor the DEF's VIAS" % name)
    return {layer for layer, _ in shapes}


def read_macros(paths, masters):
    """Sizes and pin shapes of the named masters from the cell LEFs."""
    sizes, pins = {}, defaultdict(lambda: defaultdict(list))
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun("%s is missing" % path)
        macro = pin = layer = None
        obstruction = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                    pin = None
                    obstruction = False
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "PIN":
                    pin, obstruction = words[1], False
                elif words[0] == "OBS":
                    pin, obstruction = None, True
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin and not obstruction:
                    x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                    pins[macro][pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif words[0] == "POLYGON" and pin and not obstruction:
                    raise CannotRun("%s: pin %s of %s is a polygon" % (path, pin, macro))
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    missing = sorted(set(masters) - set(sizes))
    if missing:
        raise CannotRun("no LEF holds %s" % ", ".join(missing))
    return sizes, pins


def place_cell(rect, orient, x, y, size):
    """A master's rectangle placed at (x, y) in a DEF orientation, the placement being the lower left corner."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        return x + x1, y + y1, x + x2, y + y2
    if orient == "S":
        return x + width - x2, y + height - y2, x + width - x1, y + height - y1
    if orient == "FN":
        return x + width - x2, y + y1, x + width - x1, y + y2
    if orient == "FS":
        return x + x1, y + height - y2, x + x2, y + height - y1
    raise CannotRun("orientation %s is not handled" % orient)


def place_pin(rect, orient, x, y):
    """A port's rectangle about its own origin, placed at (x, y) in a DEF orientation."""
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
    }
    if orient not in turned:
        raise CannotRun("pin orientation %s is not handled" % orient)
    a, b, c, d = turned[orient]
    return x + a, y + b, x + c, y + d


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Net:
    """One entry of a DEF's NETS section: its connections, attributes and wiring elements."""

    def __init__(self, lines):
        tokens = " ".join(lines).split()
        if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
            raise CannotRun("unread net entry: %s" % lines[0].strip()[:120])
        self.name = tokens[1]
        wiring = len(tokens) - 1
        for index in range(2, len(tokens) - 1):
            if tokens[index] == "+" and tokens[index + 1] in WIRING:
                wiring = index
                break
        self.head = tokens[:wiring]
        self.wiring = tokens[wiring:-1]
        self.connections = []
        index = 2
        while index < wiring and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise CannotRun("net %s: unread connection at %s" % (self.name, " ".join(tokens[index:index + 6])))
            self.connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        self.attributes = tokens[index:wiring]
        self.use = self.attribute("USE")
        self.rule = self.attribute("NONDEFAULTRULE")
        self._elements = None

    def attribute(self, key):
        for index in range(len(self.attributes) - 1):
            if self.attributes[index] == "+" and self.attributes[index + 1] == key:
                return self.attributes[index + 2]
        return None

    def elements(self, tech, vias):
        if self._elements is None:
            self._elements = parse_wiring(self.name, self.wiring, tech, vias)
        return self._elements


def parse_wiring(name, tokens, tech, vias):
    """Wiring statements as elements: ('S', layer, x1, y1, e1, x2, y2, e2, taper), ('V', via, x, y) and
    ('R', layer, x, y, dx1, dy1, dx2, dy2); an extension of None is the default of half the width."""
    elements = []
    index, count = 0, len(tokens)

    def fail(reason):
        raise CannotRun("net %s: %s at '%s'" % (name, reason, " ".join(tokens[index:index + 8])))

    while index < count:
        if tokens[index] == "+" and index + 1 < count and tokens[index + 1] in WIRING:
            index += 2
        elif tokens[index] == "NEW":
            index += 1
        else:
            fail("unread wiring")
        if index >= count:
            fail("wiring ends early")
        layer = tokens[index]
        index += 1
        taper = False
        if index < count and tokens[index] == "TAPER":
            taper = True
            index += 1
        elif index < count and tokens[index] in ("TAPERRULE", "STYLE", "MASK"):
            fail("unhandled wiring option")
        point = None
        while index < count and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                try:
                    close = tokens.index(")", index)
                except ValueError:
                    fail("unclosed point")
                values = tokens[index + 1:close]
                if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                    fail("unread point")
                try:
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else None
                except ValueError:
                    fail("unread point")
                new = (x, y, extension)
                if point is not None:
                    if point[0] != x and point[1] != y:
                        fail("diagonal wire")
                    first, second = sorted([point, new], key=lambda item: (item[0], item[1]))
                    elements.append(("S", layer, first[0], first[1], first[2], second[0], second[1], second[2], taper))
                point = new
                index = close + 1
            elif word == "RECT":
                if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail("unread patch")
                try:
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                except ValueError:
                    fail("unread patch")
                elements.append(("R", layer, point[0], point[1], dx1, dy1, dx2, dy2))
                index += 7
            elif word in ("VIRTUAL", "MASK"):
                fail("unhandled wiring word")
            else:
                if point is None:
                    fail("via without a point")
                layers = via_layers(tech, vias, word)
                elements.append(("V", word, point[0], point[1]))
                metals = [name for name in tech["layers"] if name in layers and tech["kind"].get(name) == "ROUTING"]
                if layer not in metals or len(metals) != 2:
                    fail("via %s does not join %s" % (word, layer))
                layer = metals[1] if layer == metals[0] else metals[0]
                point = (point[0], point[1], None)
                index += 1
    return elements


class Layout:
    """A DEF read as lines, with its sections and the entries of each."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CannotRun("%s is missing" % path)
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        open_sections = {}
        for index, line in enumerate(self.lines):
            if not line or line[0] in " \t":
                continue
            words = line.split()
            if words[0] == "END" and len(words) > 1 and words[1] in open_sections:
                self.sections[words[1]] = (open_sections.pop(words[1]), index)
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
                open_sections[words[0]] = index
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in self.sections:
                raise CannotRun("%s has no %s section" % (path, name))
        units = [line for line in self.lines[:50] if line.startswith("UNITS DISTANCE MICRONS")]
        if not units or units[0].split()[3] != "1000":
            raise CannotRun("%s is not in 1000 units a micron" % path)
        self._nets = None
        self.vias = self.read_vias()
        self.rules = self.read_rules()

    def entries(self, section):
        if section not in self.sections:
            return
        start, end = self.sections[section]
        first = None
        for index in range(start + 1, end):
            line = self.lines[index]
            if first is None:
                if not line.strip():
                    continue
                if not line.lstrip().startswith("- "):
                    raise CannotRun("%s:%d: unread line in %s: %s" % (self.path, index + 1, section, line.strip()[:80]))
                first = index
            if line.rstrip().endswith(";"):
                yield first, index + 1
                first = None
        if first is not None:
            raise CannotRun("%s: the last entry of %s has no end" % (self.path, section))

    def read_vias(self):
        vias = {}
        for first, last in self.entries("VIAS"):
            tokens = " ".join(self.lines[first:last]).split()
            shapes = []
            if "LAYERS" in tokens:
                at = tokens.index("LAYERS")
                shapes = [(layer, None) for layer in tokens[at + 1:at + 4]]
            for index, word in enumerate(tokens):
                if word == "RECT" and tokens[index - 1] == "+":
                    values = [int(value) for value in tokens[index + 3:index + 5] + tokens[index + 7:index + 9]]
                    shapes.append((tokens[index + 1], (min(values[0], values[2]), min(values[1], values[3]),
                                                       max(values[0], values[2]), max(values[1], values[3]))))
            vias[tokens[1]] = shapes
        return vias

    def read_rules(self):
        """Widths of each non-default rule by layer."""
        rules = {}
        if "NONDEFAULTRULES" not in self.sections:
            return rules
        start, end = self.sections["NONDEFAULTRULES"]
        tokens = " ".join(self.lines[start + 1:end]).split()
        rule = None
        for index, word in enumerate(tokens):
            if word == "-":
                rule = tokens[index + 1]
                rules[rule] = {}
            elif word == "LAYER" and rule and tokens[index + 2] == "WIDTH":
                rules[rule][tokens[index + 1]] = int(tokens[index + 3])
        return rules

    def nets(self):
        """Every net by name, with the range of its lines."""
        if self._nets is None:
            self._nets = {}
            for first, last in self.entries("NETS"):
                words = self.lines[first].split()
                self._nets[words[1]] = (first, last)
        return self._nets

    def net(self, name):
        first, last = self.nets()[name]
        return Net(self.lines[first:last])

    def components(self, names):
        """Master, place and orientation of the named instances."""
        wanted, found = set(names), {}
        for first, last in self.entries("COMPONENTS"):
            words = self.lines[first].split()
            if words[1] not in wanted:
                continue
            text = " ".join(self.lines[first:last])
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if not place:
                raise CannotRun("%s: %s is not placed" % (self.path, words[1]))
            found[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
        missing = sorted(wanted - set(found))
        if missing:
            raise CannotRun("%s has no instance %s" % (self.path, missing[0]))
        return found

    def ports(self, names):
        """Shapes of the named ports."""
        wanted, shapes = set(names), defaultdict(list)
        for first, last in self.entries("PINS"):
            tokens = " ".join(self.lines[first:last]).split()
            if tokens[1] not in wanted:
                continue
            pending = []
            for index, word in enumerate(tokens):
                if word == "LAYER" and tokens[index - 1] == "+":
                    values = [int(value) for value in tokens[index + 3:index + 5] + tokens[index + 7:index + 9]]
                    pending.append((tokens[index + 1], values))
                elif word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                    for layer, values in pending:
                        rect = (min(values[0], values[2]), min(values[1], values[3]),
                                max(values[0], values[2]), max(values[1], values[3]))
                        shapes[tokens[1]].append((layer, place_pin(rect, orient, x, y)))
                    pending = []
        missing = sorted(wanted - set(shapes))
        if missing:
            raise CannotRun("%s has no placed port %s" % (self.path, missing[0]))
        return shapes


def metals_of(tech, layers):
    return [name for name in tech["layers"] if name in layers and tech["kind"].get(name) == "ROUTING"]


def segment_width(tech, layout, net, layer, taper):
    if net.rule and not taper:
        width = layout.rules.get(net.rule, {}).get(layer)
        if width:
            return width
    return tech["width"][layer]


def element_shapes(element, tech, layout, net):
    """The rectangles that an element draws, with their layers."""
    kind = element[0]
    if kind == "S":
        _, layer, x1, y1, e1, x2, y2, e2, taper = element
        half = segment_width(tech, layout, net, layer, taper) // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            return [(layer, (x1 - e1, y1 - half, x2 + e2, y1 + half))]
        return [(layer, (x1 - half, y1 - e1, x1 + half, y2 + e2))]
    if kind == "R":
        _, layer, x, y, dx1, dy1, dx2, dy2 = element
        return [(layer, (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))]
    _, via, x, y = element
    shapes = layout.vias.get(via) or tech["vias"].get(via)
    if not shapes or any(rect is None for _, rect in shapes):
        raise CannotRun("net %s: no shapes for via %s" % (net.name, via))
    return [(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])) for layer, rect in shapes]


def element_layers(element, tech, layout):
    if element[0] == "V":
        return via_layers(tech, layout.vias, element[1])
    return {element[1]}


def element_text(element, tech, layout):
    """A wiring statement for one element, without its ROUTED or NEW."""
    def point(x, y, extension):
        return "( %d %d )" % (x, y) if extension is None else "( %d %d %d )" % (x, y, extension)

    if element[0] == "S":
        _, layer, x1, y1, e1, x2, y2, e2, taper = element
        return "%s%s %s %s" % (layer, " TAPER" if taper else "", point(x1, y1, e1), point(x2, y2, e2))
    if element[0] == "R":
        _, layer, x, y, dx1, dy1, dx2, dy2 = element
        return "%s ( %d %d ) RECT ( %d %d %d %d )" % (layer, x, y, dx1, dy1, dx2, dy2)
    _, via, x, y = element
    return "%s ( %d %d ) %s" % (metals_of(tech, via_layers(tech, layout.vias, via))[0], x, y, via)


def net_lines(name, connections, attributes, elements, tech, layout):
    """A NETS entry."""
    lines = ["    - %s %s %s" % (name, " ".join("( %s %s )" % connection for connection in connections),
                                 " ".join(attributes))]
    for index, element in enumerate(elements):
        lines.append("      %s %s" % ("+ ROUTED" if index == 0 else "NEW", element_text(element, tech, layout)))
    lines[-1] += " ;"
    return lines


def special_lines(name, connections, use, drawn, tech, layout, net):
    """A SPECIALNETS entry whose wiring stands as drawn: segments and patches as rectangles, vias as vias or, where
    a via is given with layers, as rectangles on those layers alone."""
    lines = ["    - %s %s%s" % (name, " ".join("( %s %s )" % connection for connection in connections),
                                " + USE %s" % use if use else "")]
    vias, rects = [], []
    for element, layers in drawn:
        if element[0] == "V" and layers is None:
            _, via, x, y = element
            vias.append("%s 0 ( %d %d ) %s" % (metals_of(tech, via_layers(tech, layout.vias, via))[0], x, y, via))
            continue
        for layer, rect in element_shapes(element, tech, layout, net):
            if layers is None or layer in layers:
                rects.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, *rect))
    for index, text in enumerate(vias):
        lines.append("      %s %s" % ("+ ROUTED" if index == 0 else "NEW", text))
    lines += ["      " + text for text in rects]
    lines.append("      ;")
    return lines


class Grid:
    """Rectangles by layer in bins, for the pairs that touch."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, rect, owner):
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins[(layer, bx, by)].append((rect, owner))

    def owners(self, layer, rect):
        found = set()
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                for other, owner in self.bins.get((layer, bx, by), ()):
                    if touching(rect, other):
                        found.add(owner)
        return found


def neighbours_of(shapes):
    """For each list of shapes, the other lists whose rectangles touch one of its own on the same layer."""
    grid = Grid()
    for index, own in enumerate(shapes):
        for layer, rect in own:
            grid.add(layer, rect, index)
    neighbours = []
    for index, own in enumerate(shapes):
        found = set()
        for layer, rect in own:
            found |= grid.owners(layer, rect)
        found.discard(index)
        neighbours.append(found)
    return grid, neighbours


def pin_shapes(layout, connections, cell_lefs):
    """Shapes of instance pins and ports, by connection."""
    instances = {inst for inst, _ in connections if inst != "PIN"}
    ports = {pin for inst, pin in connections if inst == "PIN"}
    placed = layout.components(instances) if instances else {}
    sizes, pins = read_macros(cell_lefs, {entry[0] for entry in placed.values()})
    port_shapes = layout.ports(ports) if ports else {}
    shapes = {}
    for inst, pin in connections:
        if inst == "PIN":
            shapes[(inst, pin)] = port_shapes[pin]
            continue
        master, x, y, orient = placed[inst]
        if pin not in pins[master]:
            raise CannotRun("%s (%s) has no pin %s with shapes" % (inst, master, pin))
        shapes[(inst, pin)] = [(layer, place_cell(rect, orient, x, y, sizes[master]))
                               for layer, rect in pins[master][pin]]
    return shapes


class Changed:
    """A net whose pins the patch changed: its wiring pruned to what still serves its pins, and the parts into which
    its held wiring splits the rest."""

    def __init__(self, net, lost, tech, layout, held, shapes_of_pins):
        self.net, self.lost = net, lost
        self.tech, self.layout, self.held = tech, layout, held
        self.pins = shapes_of_pins
        self.metal = {name for name in tech["layers"] if tech["kind"].get(name) == "ROUTING"}
        self.counts = {}
        self.prune()

    def shapes(self, element):
        return [(layer, rect) for layer, rect in element_shapes(element, self.tech, self.layout, self.net)
                if layer in self.metal]

    def is_held(self, element):
        return bool(element_layers(element, self.tech, self.layout) & self.held)

    def prune(self):
        """Drops every element that reaches a pin the net lost, every branch then left leading to no pin of the net
        and the free ends of segments. Elements on held layers stay."""
        elements = self.net.elements(self.tech, self.layout.vias)
        shapes = [self.shapes(element) for element in elements]
        held = [self.is_held(element) for element in elements]
        grid, neighbours = neighbours_of(shapes)

        def reaching(connections):
            found = set()
            for connection in connections:
                for layer, rect in self.pins[connection]:
                    found |= grid.owners(layer, rect)
            return found

        live = reaching(self.net.connections)
        removed = reaching(self.lost)
        if any(held[index] for index in removed):
            raise CannotRun("net %s: its wiring on a held layer reaches a pin that the patch removed" % self.net.name)

        # branches that end in no pin of the net, from their free end inwards
        queue = list(range(len(elements)))
        while queue:
            index = queue.pop()
            if index in removed or held[index] or index in live or len(neighbours[index] - removed) > 1:
                continue
            removed.add(index)
            queue.extend(neighbours[index] - removed)

        # pieces that reach no pin of the net
        for piece in pieces(range(len(elements)), neighbours, removed):
            if piece & live:
                continue
            if any(held[index] for index in piece):
                raise CannotRun("net %s: its wiring on a held layer is left without a pin of the net" % self.net.name)
            removed |= piece

        # free segment ends drawn back to the last element or pin that they meet
        pin_rects = [rect for connection in self.net.connections for rect in self.pins[connection]]
        self.kept, trimmed = [], 0
        for index, element in enumerate(elements):
            if index in removed:
                continue
            if element[0] == "S" and not held[index] and (element[2] == element[5]) != (element[3] == element[6]):
                others = [(elements[other], shapes[other]) for other in neighbours[index] - removed]
                new = trim(element, shapes[index][0], others, pin_rects)
                if new != element:
                    trimmed += 1
                    element = new
            self.kept.append(element)
        self.counts = {"before": len(elements), "removed": len(removed), "trimmed": trimmed,
                       "held": sum(1 for element in self.kept if self.is_held(element))}

    def pads(self):
        """The held vias that reach down to a layer below the held ones, with the shape they have there as a patch."""
        found = []
        for element in self.kept:
            if element[0] != "V" or not self.is_held(element):
                continue
            for layer, rect in element_shapes(element, self.tech, self.layout, self.net):
                if layer in self.metal and layer not in self.held:
                    _, via, x, y = element
                    found.append((element, ("R", layer, x, y, rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y)))
        return found

    def split(self):
        """Parts of the wiring below the held layers, each a net of its own for the router, since it may join them
        only through the held wiring. A held via that reaches below the held layers gives its part a port of the
        via's shape there, so that the router keeps the wiring to it. Each pin of the net goes with the part that
        reaches it, or else with the nearest part."""
        below = [element for element in self.kept if not self.is_held(element)]
        pads = self.pads()
        connections = list(self.net.connections)
        nodes = below + [patch for _, patch in pads]
        shapes = [self.shapes(node) for node in nodes] + [self.pins[connection] for connection in connections]
        _, neighbours = neighbours_of(shapes)

        # a pin is metal of the net, so it joins whatever wiring it touches
        groups, loose = [], []
        for piece in pieces(range(len(shapes)), neighbours, set()):
            if all(index >= len(nodes) for index in piece):
                loose += [connections[index - len(nodes)] for index in piece]
            else:
                groups.append(sorted(piece))
        if not groups:
            groups = [[]]
        for connection in loose:
            rects = [rect for _, rect in self.pins[connection]]
            centre = (sum(rect[0] + rect[2] for rect in rects) / (2 * len(rects)),
                      sum(rect[1] + rect[3] for rect in rects) / (2 * len(rects)))
            best = min(range(len(groups)), key=lambda number: min(
                [gap(centre, rect) for index in groups[number] for _, rect in shapes[index]] or [0]))
            groups[best].append(len(nodes) + connections.index(connection))

        self.parts = []
        for piece in groups:
            elements = [nodes[index] for index in piece if index < len(below)]
            ports = [nodes[index] for index in piece if len(below) <= index < len(nodes)]
            pins = [connections[index - len(nodes)] for index in piece if index >= len(nodes)]
            if ports and not elements and not pins:
                _, layer, x, y = ports[0][:4]
                raise CannotRun("net %s: its held wiring ends on %s at (%.3f, %.3f) um, where it served only pins that "
                                "the patch removed" % (self.net.name, layer, x / 1000, y / 1000))
            self.parts.append((elements, pins, ports))
        self.fixed = [element for element in self.kept if self.is_held(element)]
        self.obstacles = []
        for element in self.fixed:
            layers = None
            if element[0] == "V" and element in {via for via, _ in pads}:
                # DEF draws a cut only inside a via, so such a via stands as its held metal alone, which is all
                # that the router below it can meet, and its port stands for the rest
                layers = {layer for layer in element_layers(element, self.tech, self.layout)
                          if layer in self.held and layer in self.metal}
            self.obstacles.append((element, layers))
        return self.parts


def pieces(indices, neighbours, removed):
    """Connected groups of the indices not removed."""
    seen, found = set(), []
    for start in indices:
        if start in removed or start in seen:
            continue
        piece, stack = {start}, [start]
        while stack:
            for other in neighbours[stack.pop()] - removed - piece:
                piece.add(other)
                stack.append(other)
        seen |= piece
        found.append(piece)
    return found


def gap(point, rect):
    return max(rect[0] - point[0], 0, point[0] - rect[2]) + max(rect[1] - point[1], 0, point[1] - rect[3])


def trim(element, own, neighbours, pin_rects):
    """A segment drawn back to the outermost points at which it meets the other elements and pins."""
    _, layer, x1, y1, e1, x2, y2, e2, taper = element
    rect = own[1]
    horizontal = y1 == y2
    start, end = (x1, x2) if horizontal else (y1, y2)
    axis = 0 if horizontal else 1
    points = []
    for other, other_rects in neighbours:
        if not any(other_layer == layer and touching(rect, other_rect) for other_layer, other_rect in other_rects):
            continue
        if other[0] == "V":
            points.append(other[2 + axis])
        elif other[0] == "S":
            points.extend([other[2 + axis], other[5 + axis]])
        else:
            for other_layer, other_rect in other_rects:
                if other_layer == layer and touching(rect, other_rect):
                    points.append((max(rect[axis], other_rect[axis]) + min(rect[axis + 2], other_rect[axis + 2])) // 2)
    for pin_layer, pin_rect in pin_rects:
        if pin_layer == layer and touching(rect, pin_rect):
            points.append((max(rect[axis], pin_rect[axis]) + min(rect[axis + 2], pin_rect[axis + 2])) // 2)
    points = [min(max(point, start), end) for point in points]
    if len(points) < 2:
        return element
    low, high = min(points), max(points)
    if high <= low or (low == start and high == end):
        return element
    if low > start:
        start, e1 = low, None
    if high < end:
        end, e2 = high, None
    if horizontal:
        return ("S", layer, start, y1, e1, end, y2, e2, taper)
    return ("S", layer, x1, start, e1, x2, end, e2, taper)


def settle_ports(elements, ports, tech, layout, net):
    """A routed part's wiring made to meet each port of a held via at the via's point. The router takes a port as
    reached once its wire touches it, but a wire end off a via or pin counts as a dead end, and a via joined to
    wiring by patches alone as an open: so a segment across the via's point is split there, an overhang that ends
    on nothing is drawn as a patch, and where no wire ends at the point, one is drawn to it from the nearest point
    of the wiring on the port's layer. The metal stays as the router drew it, but for that wire."""
    for layer, px, py, *pad in ports:
        ends = defaultdict(int)
        for element in elements:
            if element[0] == "S" and element[1] == layer:
                ends[(element[2], element[3])] += 1
                ends[(element[5], element[6])] += 1
            elif element[0] == "V" and layer in element_layers(element, tech, layout):
                ends[(element[2], element[3])] += 1
        settled = []
        for element in elements:
            if element[0] != "S" or element[1] != layer:
                settled.append(element)
                continue
            _, _, x1, y1, e1, x2, y2, e2, taper = element
            rect = element_shapes(element, tech, layout, net)[0][1]
            on_line = (y1 == y2 == py and x1 <= px <= x2) or (x1 == x2 == px and y1 <= py <= y2)
            if not touching(rect, pad) or not on_line or (x1, y1) == (x2, y2):
                settled.append(element)
                continue
            half = segment_width(tech, layout, net, layer, taper) // 2
            for (ox, oy, extension), inward in (((x1, y1, e1), -1), ((x2, y2, e2), 1)):
                if (ox, oy) == (px, py):
                    continue
                inside = pad[0] <= ox <= pad[2] and pad[1] <= oy <= pad[3]
                if inside and ends[(ox, oy)] <= 1:
                    # an overhang that ends on nothing, drawn as the patch that covers it
                    extension = half if extension is None else extension
                    if oy == py:
                        cover = (min(ox, px) - (extension if ox < px else half), rect[1],
                                 max(ox, px) + (extension if ox > px else half), rect[3])
                    else:
                        cover = (rect[0], min(oy, py) - (extension if oy < py else half),
                                 rect[2], max(oy, py) + (extension if oy > py else half))
                    settled.append(("R", layer, px, py, *relative(cover, px, py)))
                else:
                    first, second = sorted([(ox, oy, extension), (px, py, None)], key=lambda point: point[:2])
                    settled.append(("S", layer, first[0], first[1], first[2], second[0], second[1], second[2], taper))
        elements = settled
        points, near = set(), set()
        for element in elements:
            if element[0] == "S" and element[1] == layer:
                own = {(element[2], element[3]), (element[5], element[6])}
            elif element[0] == "V" and layer in element_layers(element, tech, layout):
                own = {(element[2], element[3])}
            else:
                continue
            points |= own
            if any(shape_layer == layer and touching(rect, pad)
                   for shape_layer, rect in element_shapes(element, tech, layout, net)):
                near |= own
        if (px, py) in points or not near:
            continue
        qx, qy = min(near, key=lambda point: (point[0] != px and point[1] != py,
                                              abs(point[0] - px) + abs(point[1] - py)))
        if qx != px and qy != py:
            elements.append(("S", layer, min(qx, px), qy, None, max(qx, px), qy, None, False))
            qx = px
        first, second = sorted([(qx, qy), (px, py)])
        elements.append(("S", layer, first[0], first[1], None, second[0], second[1], None, False))
    return elements


def relative(rect, x, y):
    return rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y


def read_touched(path):
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise CannotRun("%s names no net" % path)
    return names


def with_nets(layout, specials, special_count, nets, net_count):
    """The layout's lines with its SPECIALNETS and NETS sections given anew."""
    lines = layout.lines
    start, end = layout.sections["NETS"]
    if "SPECIALNETS" in layout.sections:
        special_start, special_end = layout.sections["SPECIALNETS"]
        if special_end > start:
            raise CannotRun("%s has its SPECIALNETS after its NETS" % layout.path)
        head = lines[:special_start]
        middle = lines[special_end + 1:start]
    else:
        head, middle = lines[:start], []
    return (head + ["SPECIALNETS %d ;" % special_count] + specials + ["END SPECIALNETS"] + middle
            + ["NETS %d ;" % net_count] + nets + ["END NETS"] + lines[end + 1:])


def special_section(layout):
    if "SPECIALNETS" not in layout.sections:
        return [], 0
    start, end = layout.sections["SPECIALNETS"]
    return layout.lines[start + 1:end], int(layout.lines[start].split()[1])


def write_lines(path, lines):
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(path + ".new", path)


def part_name(name, number, taken):
    if number == 0:
        return name
    candidate = "%s__part%d" % (name, number)
    if candidate in taken:
        raise CannotRun("a net is already named %s" % candidate)
    return candidate


def scratch(args):
    tech = read_tech(args.tech)
    held = set(args.hold.split())
    unknown = held - set(tech["layers"])
    if unknown:
        raise CannotRun("held layers not in %s: %s" % (args.tech, " ".join(sorted(unknown))))
    base, patched = Layout(args.base), Layout(args.patched)
    touched = read_touched(args.touched)
    base_nets, patched_nets = base.nets(), patched.nets()
    missing = [name for name in touched if name not in patched_nets]
    if missing:
        raise CannotRun("%s has no net %s" % (args.patched, missing[0]))

    # every net whose pins changed must be among the changed nets
    for name, (first, last) in patched_nets.items():
        if name in touched:
            continue
        if name not in base_nets:
            raise CannotRun("net %s is new but not among the changed nets" % name)
        base_first, base_last = base_nets[name]
        if patched.lines[first:last] != base.lines[base_first:base_last]:
            if Net(patched.lines[first:last]).connections != Net(base.lines[base_first:base_last]).connections:
                raise CannotRun("the pins of net %s changed, but it is not among the changed nets" % name)

    nets, lost = {}, {}
    connections = set()
    for name in touched:
        nets[name] = patched.net(name)
        before = set(base.net(name).connections) if name in base_nets else set()
        lost[name] = sorted(before - set(nets[name].connections))
        connections |= set(nets[name].connections) | set(lost[name])
    shapes = pin_shapes(patched, connections, args.lef)
    changed = {name: Changed(nets[name], lost[name], tech, patched, held, shapes) for name in touched}

    # the patched layout with the changed nets pruned
    lines = []
    for name, (first, last) in patched_nets.items():
        if name in changed:
            net = nets[name]
            lines += net_lines(name, net.connections, net.attributes, changed[name].kept, tech, patched)
        else:
            lines += patched.lines[first:last]
    specials, special_count = special_section(patched)
    write_lines(args.pruned, with_nets(patched, specials, special_count, lines, len(patched_nets)))

    # the scratch layout: each part of a changed net a net of its own, every other net special
    scratch_nets, plan, report, ports = [], {}, [], []
    for name in touched:
        item, net = changed[name], nets[name]
        parts = item.split()
        plan[name] = {"parts": [], "fixed": item.fixed, "ports": []}
        for number, (elements, pins, pads) in enumerate(parts):
            part = part_name(name, number, patched_nets)
            plan[name]["parts"].append(part)
            for pad in pads:
                port = "%s__port%d" % (name, len(ports))
                _, layer, x, y, dx1, dy1, dx2, dy2 = pad
                ports.append("    - %s + NET %s + DIRECTION INOUT + USE SIGNAL + PORT + LAYER %s ( %d %d ) ( %d %d )"
                             " + FIXED ( %d %d ) N ;" % (port, part, layer, dx1, dy1, dx2, dy2, x, y))
                pins = pins + [("PIN", port)]
                plan[name]["ports"].append([layer, x, y, x + dx1, y + dy1, x + dx2, y + dy2])
            scratch_nets += net_lines(part, pins, net.attributes, elements, tech, patched)
        if item.obstacles:
            if name + "__held" in patched_nets:
                raise CannotRun("a net is already named %s__held" % name)
            specials += special_lines(name + "__held", [], None, item.obstacles, tech, patched, net)
            special_count += 1
        gained = set(net.connections) - (set(base.net(name).connections) if name in base_nets else set())
        counts = item.counts
        report.append("%-28s %4d %4d %6d %8d %7d %7d %7d %5d" % (
            name, len(net.connections), len(lost[name]), len(gained), counts["before"], counts["removed"],
            counts["trimmed"], counts["held"], len(parts)))
    for name, (first, last) in patched_nets.items():
        if name in changed:
            continue
        net = Net(patched.lines[first:last])
        drawn = [(element, None) for element in net.elements(tech, patched.vias)]
        specials += special_lines(name, net.connections, net.use, drawn, tech, patched, net)
        special_count += 1
    routed_parts = sum(len(entry["parts"]) for entry in plan.values())
    lines = with_nets(patched, specials, special_count, scratch_nets, routed_parts)
    start = lines.index("END PINS")
    count = [index for index in range(start) if lines[index].startswith("PINS ")]
    if len(count) != 1:
        raise CannotRun("%s has no single PINS section" % args.patched)
    lines[count[0]] = "PINS %d ;" % (int(lines[count[0]].split()[1]) + len(ports))
    write_lines(args.output, lines[:start] + ports + lines[start:])
    with open(args.parts, "w") as handle:
        json.dump(plan, handle, indent=1)

    with open(args.report, "w") as handle:
        handle.write("%-28s %4s %4s %6s %8s %7s %7s %7s %5s\n" % (
            "changed net", "pins", "lost", "gained", "elements", "removed", "trimmed", "held", "parts"))
        handle.write("\n".join(report) + "\n")
    print("scratch layout: %d parts of %d changed nets to route, %d nets held as special nets"
          % (routed_parts, len(touched), special_count))


def joined(net, elements, tech, layout, shapes_of_pins):
    """The pieces into which a net's wiring and pins fall, each pin counting as metal of the net."""
    metal = {name for name in tech["layers"] if tech["kind"].get(name) == "ROUTING"}
    nodes = [[(layer, rect) for layer, rect in element_shapes(element, tech, layout, net) if layer in metal]
             for element in elements]
    nodes += [shapes_of_pins[connection] for connection in net.connections]
    _, neighbours = neighbours_of(nodes)
    return pieces(range(len(nodes)), neighbours, set())


def splice(args):
    tech = read_tech(args.tech)
    pruned, routed = Layout(args.pruned), Layout(args.routed)
    if not os.path.isfile(args.parts):
        raise CannotRun("%s is missing" % args.parts)
    with open(args.parts) as handle:
        try:
            plan = json.load(handle)
        except ValueError:
            raise CannotRun("%s is no JSON" % args.parts)
    pruned_nets, routed_nets = pruned.nets(), routed.nets()
    missing = sorted(set(plan) - set(pruned_nets))
    if missing:
        raise CannotRun("%s has no net %s" % (args.pruned, missing[0]))

    # the held wiring as drawn, and the routed wiring of each part, which must join every pin of the net
    connections = {tuple(connection) for name in plan for connection in Net(
        pruned.lines[pruned_nets[name][0]:pruned_nets[name][1]]).connections}
    shapes = pin_shapes(pruned, connections, args.lef)
    lines, opens = [], []
    for name, (first, last) in pruned_nets.items():
        if name not in plan:
            lines += pruned.lines[first:last]
            continue
        net = Net(pruned.lines[first:last])
        elements = [tuple(element) for element in plan[name]["fixed"]]
        pins = []
        for part in plan[name]["parts"]:
            if part not in routed_nets:
                raise CannotRun("%s has no net %s" % (args.routed, part))
            routed_net = routed.net(part)
            pins += [connection for connection in routed_net.connections if connection[0] != "PIN"
                     or not connection[1].startswith(name + "__port")]
            elements += settle_ports(routed_net.elements(tech, routed.vias), plan[name]["ports"], tech, pruned, net)
        if sorted(pins) != sorted(net.connections):
            raise CannotRun("the parts of net %s in %s hold other pins than the net" % (name, args.routed))
        count = len(joined(net, elements, tech, pruned, shapes))
        if count > 1 or (count == 0 and len(net.connections) > 1):
            opens.append("%s (%d pieces)" % (name, count))
        lines += net_lines(name, net.connections, net.attributes, elements, tech, pruned)
    if opens:
        raise CannotRun("changed nets left open: %s" % ", ".join(opens))
    specials, special_count = special_section(pruned)
    write_lines(args.output, with_nets(pruned, specials, special_count, lines, len(pruned_nets)))
    print("spliced %d routed parts of %d nets into %s"
          % (sum(len(entry["parts"]) for entry in plan.values()), len(plan), os.path.basename(args.output)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("scratch", help="prune the changed nets and write the router's scratch layout")
    first.add_argument("base", help="DEF of the layout before the patch")
    first.add_argument("patched", help="DEF written after the patch, with every wire as it stood")
    first.add_argument("touched", help="the changed nets, one a line")
    first.add_argument("--pruned", required=True, help="patched DEF with the changed nets pruned")
    first.add_argument("-o", "--output", required=True, help="scratch DEF")
    first.add_argument("--parts", required=True, help="the scratch nets of each changed net")
    first.add_argument("--report", required=True)
    second = commands.add_parser("splice", help="put the routed parts' wiring into the pruned DEF")
    second.add_argument("pruned")
    second.add_argument("routed")
    second.add_argument("--parts", required=True)
    second.add_argument("-o", "--output", required=True)
    for command in (first, second):
        command.add_argument("--tech", required=True, help="technology LEF")
        command.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    first.add_argument("--hold", required=True, help="held layers, as one list")
    args = parser.parse_args()
    try:
        scratch(args) if args.command == "scratch" else splice(args)
    except CannotRun as reason:
        print("FAIL %s" % reason)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
