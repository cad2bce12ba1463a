#!/usr/bin/env python3
"""Check that the hand-off views agree with each other and with the RTL top."""
import argparse
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
SPEF_SCALE = {"slow": "1.12", "fast": "0.88"}
MODES = ("func", "shift", "capture")
CLOCKS = ("cclk", "sclk", "lclk", "pclk")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
CLOCK_PIN = ("minimum_period", "max_clock_tree_path", "min_clock_tree_path")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

# Reset pins and stop requests enter synchronizers alone, so they carry no timing group. An
# acknowledge carries clock-to-output arcs on its own domain's clock and nothing else.
RESET_PIN = re.compile(r"(?:\w+_)?rst_n$")
STOP_REQUEST = re.compile(r"stop_(\w+)_req$")
ACKNOWLEDGE = re.compile(r"stop_(\w+)_ack$")
STATIC_PINS = ("test_mode", "scan_en")

# netlist with supplies
SUPPLY_PORTS = {"VDD": "inout", "VSS": "inout"}
SUPPLY_PIN = re.compile(r"^(VDD|VSS)\w*!?$")
INSTANCE_CLASSES = (("fill", re.compile(r"_fill_")), ("decap", re.compile(r"_decap_")),
                    ("tap", re.compile(r"tap")), ("antenna diode", re.compile(r"antenna")),
                    ("macro", re.compile(r"^(?!sg13g2_)")), ("logic", re.compile(r"")))
REPORTED = 10


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, name, message):
        self.failures.append((name, message))
        print("FAIL %s: %s" % (name, message))

    def verdict(self, title, expect_fail=None):
        if not expect_fail:
            print("%s %s" % (title, "failed" if self.failures else "passed"))
            return 1 if self.failures else 0
        expected = {line.strip() for line in open(expect_fail) if line.strip()}
        found = {"%s: %s" % failure for failure in self.failures}
        for line in sorted(expected - found):
            print("the checker let through: %s" % line)
        for line in sorted(found - expected):
            print("the checker reported more than expected: %s" % line)
        if expected != found:
            return 1
        print("%s rejected the bad input as expected" % title)
        return 0


def view_files(views, top):
    files = {
        "gds": "%s.gds" % top,
        "lef": "%s.lef" % top,
        "netlist": "%s.v" % top,
        "pg_netlist": "%s_pg.v" % top,
    }
    for corner, full_name in CORNERS.items():
        files["lib_" + corner] = "%s_%s.lib" % (top, full_name)
        files["spef_" + corner] = "%s_%s.spef" % (top, corner)
    for mode in MODES:
        files["sdc_" + mode] = "%s_%s.sdc" % (top, mode)
    return {key: os.path.join(views, name) for key, name in files.items()}


def present(path):
    return os.path.isfile(path) and os.path.getsize(path) > 0


# ports as {name: (direction, width)}

def add_port(ports, name, direction, width):
    ports[name] = (direction.lower(), width)


def bit_ports(bits):
    ports = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        old_direction, width = ports.get(base, (direction, 0))
        if old_direction != direction:
            direction = "mixed"
        ports[base] = (direction, width + 1)
    return ports


def read_rtl(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);" % top, text, re.S)
    if not match:
        raise ValueError("no module %s in %s" % (top, path))
    header = match.group(1)
    ports = {}
    direction, width = None, 1
    for item in header.split(","):
        item = item.strip()
        declared = re.match(r"(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:signed\s*)?"
                            r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)$", item)
        if declared:
            direction = declared.group(1)
            width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(2) else 1
            add_port(ports, declared.group(4), direction, width)
        elif re.fullmatch(r"\w+", item) and direction:
            add_port(ports, item, direction, width)
    return ports


def read_netlist(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"\s*(wire|endmodule)\b", line):
                break
            declared = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if declared:
                width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(2) else 1
                for name in declared.group(4).split(","):
                    add_port(ports, name.strip().lstrip("\\"), declared.group(1), width)
    return ports


# flat netlist: ports, buses, instances as (master, name, {pin: nets}) and assignments

def netlist_identifiers(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][01]", text)


def clean_name(name):
    return name[1:] if name.startswith("\\") else name


def read_structure(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.S)
    if not module:
        raise ValueError("no module in %s" % path)
    body = text[module.end():]
    ports = {}
    buses = {}
    instances = []
    aliases = []
    for statement in re.split(r";(?=\s|$)", body):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        declared = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declared:
            for name in netlist_identifiers(declared.group(4)):
                name = clean_name(name)
                if declared.group(2):
                    high, low = int(declared.group(2)), int(declared.group(3))
                    buses[name] = range(min(high, low), max(high, low) + 1)
                if declared.group(1) != "wire":
                    ports[name] = declared.group(1)
            continue
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases.append((clean_name(assign.group(1)), clean_name(assign.group(2))))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError("%s: cannot read '%s'" % (path, statement[:80]))
        master, name, connections = instance.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\\\S+|\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            pins[clean_name(pin)] = [clean_name(net) for net in netlist_identifiers(nets)]
        instances.append((master, clean_name(name), pins))
    return ports, buses, instances, aliases


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] != macro["name"]:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    return macro


# Liberty: groups of (type, arguments, attributes, children)

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+', text)


def parse_liberty(path):
    tokens = liberty_tokens(open(path).read())
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child_attributes, grandchildren = group_body()
                    position += 1
                    children.append((name, arguments, child_attributes, grandchildren))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name] = arguments
            else:
                raise ValueError("%s: cannot read Liberty near '%s'" % (path, name))
        return attributes, children

    _, children = group_body()
    if len(children) != 1 or children[0][0] != "library":
        raise ValueError("%s: no single library group" % path)
    return children[0]


def children_of(group, kind):
    return [child for child in group[3] if child[0] == kind]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group[1][0] if group[1] else "", {})
        self.variables = []
        self.axes = []
        for number in (1, 2):
            variable = template.get("variable_%d" % number)
            index = group[2].get("index_%d" % number, template.get("index_%d" % number))
            if variable and index:
                self.variables.append(variable)
                self.axes.append([float(value) for value in index[0].split(",")])
        rows = group[2]["values"]
        self.values = [[float(value) for value in row.split(",")] for row in rows]

    def points(self):
        if len(self.axes) == 2:
            return [({self.variables[0]: x, self.variables[1]: y}, self.values[i][j])
                    for i, x in enumerate(self.axes[0]) for j, y in enumerate(self.axes[1])]
        if len(self.axes) == 1:
            return [({self.variables[0]: x}, self.values[0][i]) for i, x in enumerate(self.axes[0])]
        return [({}, self.values[0][0])]

    def at(self, point):
        def bracket(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            value = min(max(value, axis[0]), axis[-1])
            low = max(i for i in range(len(axis) - 1) if axis[i] <= value or i == 0)
            high = low + 1
            return low, high, (value - axis[low]) / (axis[high] - axis[low])

        if len(self.axes) == 2:
            i0, i1, fx = bracket(self.axes[0], point.get(self.variables[0], 0.0))
            j0, j1, fy = bracket(self.axes[1], point.get(self.variables[1], 0.0))
            v = self.values
            return ((1 - fx) * (1 - fy) * v[i0][j0] + fx * (1 - fy) * v[i1][j0]
                    + (1 - fx) * fy * v[i0][j1] + fx * fy * v[i1][j1])
        if len(self.axes) == 1:
            i0, i1, fx = bracket(self.axes[0], point.get(self.variables[0], 0.0))
            return (1 - fx) * self.values[0][i0] + fx * self.values[0][i1]
        return self.values[0][0]


def read_liberty_view(path, top):
    library = parse_liberty(path)
    templates = {}
    for template in children_of(library, "lu_table_template"):
        templates[template[1][0]] = {key: value for key, value in template[2].items()}
    cells = [cell for cell in children_of(library, "cell") if cell[1] and cell[1][0] == top]
    if not cells:
        raise ValueError("%s: no cell %s" % (path, top))
    bits = {}
    arcs = {}
    groups = {}
    pins = [(pin, None) for pin in children_of(cells[0], "pin")]
    for bus in children_of(cells[0], "bus"):
        pins += [(pin, bus) for pin in children_of(bus, "pin")]
    for pin, bus in pins:
        name = pin[1][0]
        direction = pin[2].get("direction") or (bus[2].get("direction") if bus else None)
        bits[name] = direction
        for timing in children_of(pin, "timing"):
            kind = timing[2].get("timing_type", "combinational")
            groups.setdefault(name, []).append((kind, timing[2].get("related_pin", "-")))
            if kind not in CLOCK_TO_OUTPUT + CLOCK_PIN:
                continue
            # the model writer puts early times in the groups that carry an sdf_cond
            edge = "early" if "sdf_cond" in timing[2] else "late"
            for table in timing[3]:
                if table[0] in TABLES:
                    key = (name, timing[2].get("related_pin", "-"), kind, edge, table[0])
                    arcs[key] = Table(table, templates)
    conditions = (float(library[2].get("nom_voltage", "nan")), float(library[2].get("nom_temperature", "nan")))
    return bit_ports(bits), arcs, conditions, groups


def compare_ports(check, name, reference, found):
    for port, (direction, width) in sorted(reference.items()):
        if port not in found:
            check.fail(name, "%s missing" % port)
        elif found[port] != (direction, width):
            check.fail(name, "%s is %s [%d], the RTL's %s [%d]" % (port, found[port][0], found[port][1], direction, width))
    for port in sorted(set(found) - set(reference)):
        check.fail(name, "%s is not a port of the RTL" % port)


def read_def_head(path):
    """Die size and placed signal pins, in microns, read up to the end of the DEF's pins."""
    units = 1000.0
    die = None
    text = []
    in_pins = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                x1, y1, x2, y2 = (int(value) for value in re.findall(r"-?\d+", line)[:4])
                die = ((x2 - x1) / units, (y2 - y1) / units)
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text.append(line)
    pins = {}
    for block in re.split(r"^\s*- ", "".join(text), flags=re.M)[1:]:
        name = block.split()[0].replace("\\", "")
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not shape or not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        a1, b1, a2, b2 = (int(value) for value in shape.groups()[1:])
        boxes = {
            "N": (x + a1, y + b1, x + a2, y + b2),
            "S": (x - a2, y - b2, x - a1, y - b1),
            "E": (x + b1, y - a2, x + b2, y - a1),
            "W": (x - b2, y + a1, x - b1, y + a2),
            "FN": (x - a2, y + b1, x - a1, y + b2),
            "FS": (x + a1, y - b2, x + a2, y - b1),
        }
        box = boxes.get(place.group(3))
        if box:
            pins[name] = (shape.group(1), tuple(round(value / units, 3) for value in box))
    return die, pins


def check_lef(check, path, rtl_ports, def_file, top):
    macro = read_lef(path)
    if macro["name"] != top:
        check.fail("lef_pins", "the abstract's macro is %s" % macro["name"])
    signals = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    compare_ports(check, "lef_pins", rtl_ports, bit_ports(signals))

    for name, pin in sorted(macro["pins"].items()):
        allowed = SIGNAL_LAYERS if pin["use"] == "SIGNAL" else (SUPPLY_LAYER,)
        wrong = sorted({layer for layer, _ in pin["shapes"] if layer not in allowed})
        if not pin["shapes"]:
            check.fail("lef_layers", "pin %s has no shape" % name)
        if wrong:
            check.fail("lef_layers", "pin %s on %s" % (name, ", ".join(wrong)))
        for layer, box in pin["shapes"]:
            covering = [block for block in macro["obstructions"].get(layer, [])
                        if block[0] <= box[0] and block[1] <= box[1] and block[2] >= box[2] and block[3] >= box[3]]
            if pin["use"] == "SIGNAL" and covering:
                check.fail("lef_layers", "pin %s lies inside an obstruction on %s" % (name, layer))
    supplies = {pin["use"] for pin in macro["pins"].values()}
    for use in ("POWER", "GROUND"):
        if use not in supplies:
            check.fail("lef_layers", "no %s pin" % use.lower())
    for layer in sorted(set(macro["obstructions"]) - set(SIGNAL_LAYERS)):
        check.fail("lef_layers", "obstruction on %s" % layer)
    for layer in SIGNAL_LAYERS:
        if layer not in macro["obstructions"]:
            check.fail("lef_layers", "no obstruction on %s" % layer)

    print("lef: %d signal pins, %d supply pins, obstructions on %s"
          % (len(signals), len(macro["pins"]) - len(signals), ", ".join(sorted(macro["obstructions"]))))

    if def_file and not present(def_file):
        check.fail("files", "%s is missing or empty" % def_file)
    elif def_file:
        die, layout_pins = read_def_head(def_file)
        if die is None or macro["size"] is None:
            check.fail("lef_size", "no die area in %s or no SIZE in the abstract" % def_file)
        elif abs(die[0] - macro["size"][0]) > 1e-3 or abs(die[1] - macro["size"][1]) > 1e-3:
            check.fail("lef_size", "abstract %.3f x %.3f um, die %.3f x %.3f um" % (macro["size"] + die))
        for name in sorted(signals):
            shape = layout_pins.get(name)
            if shape is None:
                check.fail("lef_pins", "%s has no placed pin in the layout" % name)
            elif shape not in [(layer, tuple(round(value, 3) for value in box))
                               for layer, box in macro["pins"][name]["shapes"]]:
                check.fail("lef_pins", "%s lies at %s %s in the layout, elsewhere in the abstract" % ((name,) + shape))


def check_gds(check, path, lef_path, top):
    try:
        import klayout.db
    except ImportError:
        check.fail("gds", "no klayout module to read %s" % path)
        return
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        check.fail("gds", "top cells %s, expected %s" % (", ".join(tops), top))
        return
    box = layout.top_cell().dbbox()
    size = read_lef(lef_path)["size"] if present(lef_path) else None
    if size is None or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
        check.fail("gds", "top cell spans %.3f x %.3f um, the abstract %s" % (box.width(), box.height(), size))
    print("gds: top cell %s, %.3f x %.3f um" % (top, box.width(), box.height()))


def check_liberty(check, files, rtl_ports, top):
    arcs = {}
    for corner in CORNERS:
        ports, arcs[corner], conditions, groups = read_liberty_view(files["lib_" + corner], top)
        compare_ports(check, "%s_pins" % corner, rtl_ports, ports)
        if conditions != CORNER_CONDITIONS[corner]:
            check.fail("corner", "%s view is characterized at %.2f V, %.0f C" % ((corner,) + conditions))
        check_pin_rules(check, corner, rtl_ports, groups)

    outputs = {key[0] for key in arcs["slow"] if key[2] in CLOCK_TO_OUTPUT}
    for port, (direction, width) in sorted(rtl_ports.items()):
        bits = [port] if width == 1 else ["%s[%d]" % (port, bit) for bit in range(width)]
        for bit in bits:
            if direction == "output" and bit not in outputs:
                check.fail("clock_to_output", "%s has no clock-to-output arc in the slow view" % bit)
    ratios = []
    for key, slow in sorted(arcs["slow"].items()):
        name = "%s from %s (%s, %s %s)" % key
        group = "clock_to_output" if key[2] in CLOCK_TO_OUTPUT else "clock_pins"
        fast = arcs["fast"].get(key)
        if fast is None:
            check.fail(group, "%s missing from the fast view" % name)
            continue
        for point, slow_value in slow.points():
            fast_value = fast.at(point)
            if group == "clock_to_output":
                ratios.append(fast_value / slow_value if slow_value > 0 else float("inf"))
            if fast_value >= slow_value:
                check.fail(group, "%s: fast %.3f ns, slow %.3f ns" % (name, fast_value, slow_value))
                break
    for key in sorted(set(arcs["fast"]) - set(arcs["slow"])):
        check.fail("clock_to_output", "%s from %s (%s, %s %s) only in the fast view" % key)
    if ratios:
        print("liberty: %d tables on clock pins and outputs, fast to slow ratio %.2f to %.2f on %d outputs"
              % (len(arcs["slow"]), min(ratios), max(ratios), len(outputs)))


def pin_rule(port, direction):
    if direction == "input" and RESET_PIN.match(port):
        return "reset pin", None
    if direction == "input" and STOP_REQUEST.match(port):
        return "stop request", None
    if direction == "output" and ACKNOWLEDGE.match(port):
        return "acknowledge", ACKNOWLEDGE.match(port).group(1)
    if direction == "input" and port in STATIC_PINS:
        return "static pin", None
    return None


def check_pin_rules(check, corner, rtl_ports, groups):
    held = {}
    for port, (direction, width) in sorted(rtl_ports.items()):
        rule = pin_rule(port, direction)
        if rule is None:
            continue
        name, clock = rule
        held[name] = held.get(name, 0) + 1
        found = []
        for bit in ([port] if width == 1 else ["%s[%d]" % (port, bit) for bit in range(width)]):
            found += groups.get(bit, [])
        if name in ("reset pin", "stop request", "static pin"):
            for kind, related in sorted(set(found)):
                check.fail("static_pins" if name == "static pin" else "async_pins",
                           "%s %s has %s to %s in the %s view" % (name, port, kind, related, corner))
            continue
        for kind, related in sorted(set(found)):
            if kind not in CLOCK_TO_OUTPUT:
                check.fail("async_pins", "acknowledge %s has %s to %s in the %s view, not a clock-to-output arc"
                           % (port, kind, related, corner))
            elif related != clock:
                check.fail("async_pins", "acknowledge %s has %s to %s in the %s view, not on its own clock %s"
                           % (port, kind, related, corner, clock))
        if (CLOCK_TO_OUTPUT[0], clock) not in found and (CLOCK_TO_OUTPUT[1], clock) not in found:
            check.fail("async_pins", "acknowledge %s has no clock-to-output arc on %s in the %s view"
                       % (port, clock, corner))
    print("liberty %s: asynchronous and static pin rules applied to %d reset pins, %d stop requests, "
          "%d acknowledges and %d static pins"
          % (corner, held.get("reset pin", 0), held.get("stop request", 0), held.get("acknowledge", 0),
             held.get("static pin", 0)))


def instance_class(master):
    return next(name for name, pattern in INSTANCE_CLASSES if pattern.search(master))


def report_some(check, name, messages):
    for message in messages[:REPORTED]:
        check.fail(name, message)
    if len(messages) > REPORTED:
        check.fail(name, "%d more like these" % (len(messages) - REPORTED))


def check_pg_netlist(check, files, rtl_ports):
    ports, _, instances, _ = read_structure(files["pg_netlist"])
    pg_bits = read_netlist(files["pg_netlist"])
    extra = sorted(name for name, direction in ports.items() if direction == "inout" and name not in SUPPLY_PORTS)
    for name in extra:
        check.fail("pg_pins", "%s is a supply port beside %s" % (name, " and ".join(sorted(SUPPLY_PORTS))))
    signals = {name: value for name, value in pg_bits.items() if name not in SUPPLY_PORTS and name not in extra}
    for name, direction in sorted(SUPPLY_PORTS.items()):
        if ports.get(name) != direction:
            check.fail("pg_pins", "supply port %s is %s, expected %s" % (name, ports.get(name, "missing"), direction))
    references = []
    if present(files["netlist"]):
        references.append(("the timing netlist", read_netlist(files["netlist"])))
    if present(files["lef"]):
        macro = read_lef(files["lef"])
        references.append(("the abstract", bit_ports({name: pin["direction"] for name, pin in macro["pins"].items()
                                                      if pin["use"] == "SIGNAL"})))
        supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] != "SIGNAL")
        if supplies != sorted(SUPPLY_PORTS):
            check.fail("pg_pins", "the abstract's supply pins are %s, the netlist's %s"
                       % (", ".join(supplies), ", ".join(sorted(SUPPLY_PORTS))))
    if not references:
        compare_ports(check, "pg_pins", rtl_ports, signals)
    for reference_name, reference in references:
        for port in sorted(set(signals) | set(reference)):
            if signals.get(port) != reference.get(port):
                check.fail("pg_pins", "%s is %s in the supply netlist, %s in %s"
                           % (port, "%s [%d]" % signals[port] if port in signals else "missing",
                              "%s [%d]" % reference[port] if port in reference else "missing", reference_name))

    wrong_net = []
    unsupplied = []
    signal_on_supply = []
    classes = {}
    for master, name, pins in instances:
        classes[instance_class(master)] = classes.get(instance_class(master), 0) + 1
        supplied = set()
        for pin, nets in sorted(pins.items()):
            expected = ("VDD" if pin.startswith("VDD") else "VSS") if SUPPLY_PIN.match(pin) else None
            for net in nets:
                if expected and net != expected:
                    wrong_net.append("%s/%s on %s, not %s" % (name, pin, net, expected))
                elif expected:
                    supplied.add(expected)
                elif net in SUPPLY_PORTS:
                    signal_on_supply.append("signal pin %s/%s on %s" % (name, pin, net))
        for supply in sorted(set(SUPPLY_PORTS) - supplied):
            unsupplied.append("%s (%s) has no %s connection" % (name, master, supply))
    report_some(check, "pg_instances", wrong_net)
    report_some(check, "pg_instances", unsupplied)
    report_some(check, "pg_instances", signal_on_supply)

    compared = ""
    if present(files["netlist"]):
        _, _, timing_instances, _ = read_structure(files["netlist"])
        timing = {name: (master, pins) for master, name, pins in timing_instances}
        supplied = {name: (master, pins) for master, name, pins in instances}
        differences = []
        for name in sorted(set(timing) | set(supplied)):
            if name not in supplied:
                differences.append("%s (%s) only in the timing netlist" % (name, timing[name][0]))
                continue
            if name not in timing:
                differences.append("%s (%s) only in the supply netlist" % (name, supplied[name][0]))
                continue
            (master, pins), (timing_master, timing_pins) = supplied[name], timing[name]
            if master != timing_master:
                differences.append("%s is %s, %s in the timing netlist" % (name, master, timing_master))
            signal_pins = {pin: nets for pin, nets in pins.items() if not SUPPLY_PIN.match(pin)}
            if signal_pins != timing_pins:
                differences.append("%s connects its signal pins unlike the timing netlist" % name)
        report_some(check, "pg_instances", differences)
        compared = ", %d in the timing netlist" % len(timing)
    print("pg netlist: %d instances (%s)%s; ports %s beside %d signal ports"
          % (len(instances), ", ".join("%s %d" % (name, classes.get(name, 0)) for name, _ in INSTANCE_CLASSES),
             compared, " and ".join(sorted(SUPPLY_PORTS)), len(signals)))


def check_spef(check, files):
    for corner, scale in SPEF_SCALE.items():
        unit = None
        with open(files["spef_" + corner]) as spef:
            for number, line in enumerate(spef):
                if line.startswith("*C_UNIT"):
                    unit = line.split()[1]
                    break
                if number > 50:
                    break
        if unit != scale:
            check.fail("spef_corner", "%s SPEF has C_UNIT %s, expected %s" % (corner, unit, scale))


def check_sdc(check, files):
    for mode in MODES:
        if not present(files["sdc_" + mode]):
            continue
        text = open(files["sdc_" + mode]).read()
        clocks = set(re.findall(r"create_clock\s+-name\s+(\w+)", text))
        for clock in CLOCKS:
            if clock not in clocks:
                check.fail("sdc_clocks", "%s SDC creates no clock %s" % (mode, clock))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--rtl", required=True, help="RTL file with the top module")
    parser.add_argument("--top", default="tambourin", help="top module, macro and cell name")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the abstract's size")
    parser.add_argument("--expect-fail", help="failures that a bad input must give, exactly")
    options = parser.parse_args()

    check = Check()
    files = view_files(options.views, options.top)
    for path in sorted(files.values()):
        if not present(path):
            check.fail("files", "%s is missing or empty" % path)

    rtl_ports = read_rtl(options.rtl, options.top)
    if present(files["gds"]):
        check_gds(check, files["gds"], files["lef"], options.top)
    if present(files["lef"]):
        check_lef(check, files["lef"], rtl_ports, options.def_file, options.top)
    if present(files["lib_slow"]) and present(files["lib_fast"]):
        check_liberty(check, files, rtl_ports, options.top)
    if present(files["netlist"]):
        compare_ports(check, "netlist_pins", rtl_ports, read_netlist(files["netlist"]))
    if present(files["pg_netlist"]):
        check_pg_netlist(check, files, rtl_ports)
    if present(files["spef_slow"]) and present(files["spef_fast"]):
        check_spef(check, files)
    check_sdc(check, files)

    return check.verdict("views check", options.expect_fail)


if __name__ == "__main__":
    sys.exit(main())
