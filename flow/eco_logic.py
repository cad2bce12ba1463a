"""Flat gate netlists of the kit's cells: reading, bit-parallel simulation and cones for equivalence proofs."""
import os
import random
import re
import shlex
import subprocess

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
LEF_FILES = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
             os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
             os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")]

STRAP = re.compile(r"\.u_revision_bit(\d+)\.u_(high|low)$")
ROOT_GATE = re.compile(r"u_gate\.u_cell$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class EcoError(Exception):
    pass


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "logic"
        self.evaluate = {}

    def drive_free(self):
        return re.sub(r"_\d+$", "", self.name)


def _python_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"v['\1']", text)


class Library:
    def __init__(self, liberty=CELL_LIBERTY, lef_files=LEF_FILES):
        self.cells = {}
        self._read_lef(lef_files)
        self._read_liberty(liberty)

    def _read_lef(self, lef_files):
        for path in lef_files:
            cell = None
            pin = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        cell = self.cells.setdefault(words[1], Cell(words[1]))
                        if words[1].startswith("RM_"):
                            cell.kind = "macro"
                    elif words[0] == "PIN" and cell is not None:
                        pin = words[1]
                    elif words[0] == "DIRECTION" and pin is not None:
                        if words[1] == "INPUT":
                            cell.inputs.append(pin)
                        elif words[1] == "OUTPUT":
                            cell.outputs.append(pin)
                        pin = None
                    elif words[0] == "END" and cell is not None and len(words) > 1 and words[1] == cell.name:
                        cell = None

    def _read_liberty(self, liberty):
        text = open(liberty).read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            if name not in self.cells:
                continue
            cell = self.cells[name]
            if re.search(r"\bff\s*\(", chunk):
                cell.kind = "register"
            elif "clock_gating_integrated_cell" in chunk:
                cell.kind = "clock_gate"
            elif re.search(r"\blatch\s*\(", chunk):
                cell.kind = "latch"
            for pin, body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", chunk, re.S):
                found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if found and cell.kind == "logic":
                    cell.functions[pin] = found.group(1)
            for pin, expression in cell.functions.items():
                if expression.strip() in ("0", "1"):
                    cell.kind = "tie"
                cell.evaluate[pin] = eval("lambda v, mask: (%s) & mask" % _python_function(expression))

    def cell(self, name):
        if name not in self.cells:
            raise EcoError("cell %s is in neither the kit's LEF nor its Liberty" % name)
        return self.cells[name]


# netlists

def _unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-F_xz]+|[{},]")


def _expression(text):
    """Bits of a connection, most significant first."""
    bits = []
    for token in _TOKEN.findall(text):
        if token in "{},":
            continue
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-F_]+)$", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            bits += ["1'b%d" % ((value >> index) & 1) for index in reversed(range(width))]
        else:
            bits.append(_unescape(re.sub(r"\s+", "", token) if not token.startswith("\\") else token))
    return bits


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, library):
        self.library = library
        self.top = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self._loads = None
        self._drivers = None

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        buses = {}
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            rest = words[1] if len(words) > 1 else ""
            if keyword == "module":
                self.top = rest.split("(")[0].strip()
            elif keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = match.group(3) if match else rest
                for name in names.split(","):
                    name = _unescape(name)
                    if not name:
                        continue
                    if match:
                        high, low = int(match.group(1)), int(match.group(2))
                        step = 1 if high >= low else -1
                        bits = ["%s[%d]" % (name, index) for index in range(high, low - step, -step)]
                        buses[name] = bits
                    else:
                        bits = [name]
                    if keyword == "input":
                        self.inputs += bits
                    elif keyword == "output":
                        self.outputs += bits
            elif keyword == "assign":
                left, right = rest.split("=", 1)
                left_bits = self._bits(_expression(left), buses)
                right_bits = self._bits(_expression(right), buses)
                for target, source in zip(left_bits, right_bits):
                    self.alias[target] = source
            elif keyword in ("endmodule", "module"):
                continue
            else:
                match = re.match(r"\s*(\\\S+|\S+)\s*\((.*)\)\s*$", rest, re.S)
                if not match:
                    continue
                cell = self.library.cell(keyword)
                instance = Instance(_unescape(match.group(1)), cell)
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S*)*?)\)\s*(?=,|$)", match.group(2), re.S):
                    bits = self._bits(_expression(expression), buses)
                    if not bits:
                        continue
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        width = len(bits)
                        for index, bit in enumerate(bits):
                            instance.pins["%s[%d]" % (pin, width - 1 - index)] = bit
                self.instances[instance.name] = instance
        if self.alias:
            for instance in self.instances.values():
                for pin, net in instance.pins.items():
                    instance.pins[pin] = self.resolve(net)
        return self

    @staticmethod
    def _bits(bits, buses):
        out = []
        for bit in bits:
            if bit in buses:
                out += buses[bit]
            else:
                out.append(bit)
        return out

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def invalidate(self):
        self._loads = None
        self._drivers = None

    def drivers(self):
        if self._drivers is None:
            drivers = {}
            for port in self.inputs:
                drivers.setdefault(port, []).append(("port", port))
            for instance in self.instances.values():
                for pin in instance.cell.outputs:
                    net = instance.pins.get(pin)
                    if net is not None:
                        drivers.setdefault(net, []).append((instance.name, pin))
            self._drivers = drivers
        return self._drivers

    def driver(self, net):
        found = self.drivers().get(net, [])
        if len(found) > 1:
            raise EcoError("net %s has %d drivers: %s" % (net, len(found), ", ".join("%s/%s" % d for d in found)))
        return found[0] if found else None

    def check_drivers(self):
        for net, found in self.drivers().items():
            if len(found) > 1:
                raise EcoError("net %s has %d drivers: %s" % (net, len(found), ", ".join("%s/%s" % d for d in found)))

    def loads(self):
        if self._loads is None:
            loads = {}
            for instance in self.instances.values():
                for pin, net in instance.pins.items():
                    if pin not in instance.cell.outputs:
                        loads.setdefault(net, []).append((instance.name, pin))
            for port in self.outputs:
                loads.setdefault(self.resolve(port), []).append(("port", port))
            self._loads = loads
        return self._loads

    def output_net(self, port):
        return self.resolve(port)


# leaves and endpoints

def is_spare(name):
    return name.startswith("spare_")


class Model:
    """Leaves (register outputs, ports, SRAM outputs, revision straps) and endpoints (next states and
    the pins that sequential cells and ports read) of one netlist."""

    def __init__(self, netlist, aliases=None):
        self.netlist = netlist
        self.aliases = aliases or {}
        self.leaf_of_net = {}
        self.registers = {}
        self.endpoints = {}
        self._build()

    def register_name(self, instance):
        return register_key(self.aliases.get(instance.name, instance.name))

    def _build(self):
        netlist = self.netlist
        for port in netlist.inputs:
            self.leaf_of_net[port] = ("port:" + port, False)
        for instance in netlist.instances.values():
            kind = instance.cell.kind
            if kind == "register":
                if is_spare(instance.name) and instance.name not in self.aliases:
                    continue
                key = self.register_name(instance)
                self.registers[key] = instance
                if "Q" in instance.pins:
                    self.leaf_of_net[instance.pins["Q"]] = ("reg:" + key, False)
                if "Q_N" in instance.pins:
                    self.leaf_of_net[instance.pins["Q_N"]] = ("reg:" + key, True)
            elif kind == "macro":
                for pin in instance.cell.outputs:
                    for bit_pin, net in instance.pins.items():
                        if bit_pin == pin or bit_pin.startswith(pin + "["):
                            self.leaf_of_net[net] = ("macro:%s/%s" % (instance.name, bit_pin), False)
            elif kind == "tie" and STRAP.search(instance.name):
                for pin in instance.cell.outputs:
                    if pin in instance.pins:
                        self.leaf_of_net[instance.pins[pin]] = ("strap:" + instance.name, False)
            elif kind == "latch":
                raise EcoError("latch %s: latches are not handled" % instance.name)

        for key, instance in self.registers.items():
            gates = self.clock_gates(instance)
            data = instance.pins.get("D")
            self.endpoints["reg:" + key] = ("register", data, gates, "reg:" + key)
            if "RESET_B" in instance.pins:
                self.endpoints["reset:" + key] = ("net", instance.pins["RESET_B"], [], None)
        for instance in netlist.instances.values():
            if instance.cell.kind == "macro":
                for bit_pin, net in instance.pins.items():
                    base = bit_pin.split("[")[0]
                    if base in instance.cell.inputs and not base.endswith("CLK"):
                        self.endpoints["macro:%s/%s" % (instance.name, bit_pin)] = ("net", net, [], None)
            elif instance.cell.kind == "clock_gate" and ROOT_GATE.search(instance.name):
                self.endpoints["gate:" + instance.name] = ("net", instance.pins.get("GATE"), [], None)
        for port in netlist.outputs:
            if port.startswith("scan_out"):
                continue
            self.endpoints["out:" + port] = ("net", netlist.output_net(port), [], None)

    def clock_path(self, instance, pin="CLK"):
        """Cells from a clock pin back to its port: inferred and root clock gates, buffers and inverters."""
        netlist = self.netlist
        path = []
        net = instance.pins.get(pin)
        for _ in range(200):
            driver = netlist.driver(net)
            if driver is None:
                return path, net
            name, out = driver
            if name == "port":
                return path, out
            source = netlist.instances[name]
            path.append(source)
            if source.cell.kind == "clock_gate":
                net = source.pins.get("CLK")
            elif source.cell.kind == "logic" and len(source.cell.inputs) == 1:
                net = source.pins.get(source.cell.inputs[0])
            else:
                return path, net
        raise EcoError("clock path of %s does not end" % instance.name)

    def clock_gates(self, instance):
        path, _ = self.clock_path(instance)
        return [cell.pins.get("GATE") for cell in path
                if cell.cell.kind == "clock_gate" and not ROOT_GATE.search(cell.name)]

    def clock_root(self, instance):
        path, port = self.clock_path(instance)
        roots = [cell.name for cell in path if cell.cell.kind == "clock_gate" and ROOT_GATE.search(cell.name)]
        return (roots[0] if roots else "-", port)


def patterns(width):
    """Half of the patterns uniform, a quarter mostly low and a quarter mostly high, so that wide
    comparisons and reductions see both values."""
    half, quarter = width // 2, width // 4
    uniform = random.getrandbits(half)
    low = random.getrandbits(quarter) & random.getrandbits(quarter) & random.getrandbits(quarter)
    high = random.getrandbits(quarter) | random.getrandbits(quarter) | random.getrandbits(quarter)
    return uniform | (low << half) | (high << (half + quarter))


class Simulator:
    """Values of nets for random leaf values, 'width' patterns at once."""

    def __init__(self, model, leaf_values, width):
        self.model = model
        self.netlist = model.netlist
        self.values = {}
        self.mask = (1 << width) - 1
        self.leaf_values = leaf_values
        self.width = width
        self.drivers = self.netlist.drivers()

    def leaf_value(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = patterns(self.width)
        return self.leaf_values[key]

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            ready = self._try(current, stack)
            if ready is not None:
                values[current] = ready
                stack.pop()
        return values[net]

    def _try(self, net, stack):
        if net in ("1'b0", None):
            return 0
        if net == "1'b1":
            return self.mask
        leaf = self.model.leaf_of_net.get(net)
        if leaf is not None:
            value = self.leaf_value(leaf[0])
            return (~value & self.mask) if leaf[1] else value
        found = self.drivers.get(net)
        if not found:
            return 0
        if len(found) > 1:
            raise EcoError("net %s has %d drivers" % (net, len(found)))
        name, pin = found[0]
        instance = self.netlist.instances[name]
        cell = instance.cell
        if cell.kind == "tie":
            return cell.evaluate[pin]({}, self.mask)
        if cell.kind != "logic":
            return self.leaf_value("opaque:%s/%s" % (name, pin))
        arguments = {}
        missing = False
        for input_pin in cell.inputs:
            source = instance.pins.get(input_pin)
            if source in self.values:
                arguments[input_pin] = self.values[source]
            elif source is None:
                arguments[input_pin] = 0
            else:
                stack.append(source)
                missing = True
        if missing:
            return None
        return cell.evaluate[pin](arguments, self.mask)

    def endpoint(self, key):
        kind, net, gates, hold = self.model.endpoints[key]
        data = self.value(net) if net is not None else 0
        if kind == "register" and gates:
            enable = self.mask
            for gate in gates:
                enable &= self.value(gate)
            held = self.leaf_value(hold)
            data = (data & enable) | (held & ~enable & self.mask)
        return data


# gate-level cones of chosen endpoints, for proofs in the equivalence checker

class ConeWriter:
    """Kit cells of the cones behind chosen nets. Signals are internal names (prefix and a number),
    constants, or the keys of leaves, which prove_pairs turns into shared inputs."""

    def __init__(self, model, prefix):
        self.model = model
        self.netlist = model.netlist
        self.prefix = prefix
        self.cells = []
        self.names = {}
        self.inputs = set()
        self.count = 0
        self.drivers = self.netlist.drivers()

    def fresh(self):
        self.count += 1
        return "%s%d" % (self.prefix, self.count)

    def add(self, cell, pins):
        self.cells.append((cell, pins))

    def signal(self, net):
        """Signal of a net, emitting its cone."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            pending = self._emit(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.names[net]

    def _emit(self, net):
        if net in ("1'b0", None):
            self.names[net] = "1'b0"
            return None
        if net == "1'b1":
            self.names[net] = "1'b1"
            return None
        leaf = self.model.leaf_of_net.get(net)
        if leaf is not None:
            self.inputs.add(leaf[0])
            if leaf[1]:
                name = self.fresh()
                self.add("sg13g2_inv_1", {"A": leaf[0], "Y": name})
                self.names[net] = name
            else:
                self.names[net] = leaf[0]
            return None
        found = self.drivers.get(net)
        if not found:
            self.names[net] = "1'b0"
            return None
        instance_name, pin = found[0]
        instance = self.netlist.instances[instance_name]
        cell = instance.cell
        if cell.kind == "tie":
            self.names[net] = "1'b1" if cell.evaluate[pin]({}, 1) else "1'b0"
            return None
        if cell.kind != "logic":
            key = "opaque:%s/%s" % (instance_name, pin)
            self.inputs.add(key)
            self.names[net] = key
            return None
        sources = [instance.pins.get(input_pin) for input_pin in cell.inputs]
        pending = [source for source in sources if source is not None and source not in self.names]
        if pending:
            return pending
        pins = {input_pin: self.names[source] if source is not None else "1'b0"
                for input_pin, source in zip(cell.inputs, sources)}
        for output in cell.outputs:
            driven = instance.pins.get(output)
            name = self.fresh()
            pins[output] = name
            if driven is not None and driven not in self.names:
                self.names[driven] = name
        self.names.setdefault(net, pins[pin])
        self.add(cell.name, pins)
        return None

    def endpoint(self, key):
        kind, net, gates, hold = self.model.endpoints[key]
        data = self.signal(net)
        if kind != "register" or not gates:
            return data
        enables = [self.signal(gate) for gate in gates]
        enable = enables[0]
        for other in enables[1:]:
            joined = self.fresh()
            self.add("sg13g2_and2_1", {"A": enable, "B": other, "X": joined})
            enable = joined
        self.inputs.add(hold)
        folded = self.fresh()
        self.add("sg13g2_mux2_1", {"A0": hold, "A1": data, "S": enable, "X": folded})
        return folded

    def module(self, name, inputs, outputs):
        """Verilog of the cones, with leaves renamed by 'inputs' and 'outputs' as (port, signal)."""
        def word(signal):
            return inputs.get(signal, signal)
        wires = [pins[pin] for cell, pins in self.cells for pin in self.netlist.library.cells[cell].outputs]
        lines = ["module %s(%s);" % (name, ", ".join(list(inputs.values()) + [port for port, _ in outputs]))]
        lines += ["  input %s;" % port for port in inputs.values()]
        lines += ["  output %s;" % port for port, _ in outputs]
        lines += ["  wire %s;" % wire for wire in wires]
        for index, (cell, pins) in enumerate(self.cells):
            connections = ", ".join(".%s(%s)" % (pin, word(signal)) for pin, signal in pins.items())
            lines.append("  %s c%d (%s);" % (cell, index, connections))
        lines += ["  assign %s = %s;" % (port, word(signal)) for port, signal in outputs]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def prove_pairs(pairs, work, prover):
    """Prove each pair of (label, writer_a, signal_a, writer_b, signal_b) equal; return the labels not proved.
    Side b is the reference. 'prover' is the command of the equivalence checker's helper, which gets the
    work folder and writes there the outputs that it did not prove."""
    if not pairs:
        return []
    os.makedirs(work, exist_ok=True)
    sides = []
    for position in (1, 3):
        writers = []
        for pair in pairs:
            if all(pair[position] is not other for other in writers):
                writers.append(pair[position])
        if len(writers) != 1:
            raise EcoError("each side of a proof takes its cones from one netlist")
        sides.append(writers[0])
    candidate, golden = sides
    leaves = sorted(candidate.inputs | golden.inputs)
    inputs = {key: "in_%d" % index for index, key in enumerate(leaves)}
    ports = ["pair_%d" % index for index in range(len(pairs))]
    with open(os.path.join(work, "golden.v"), "w") as handle:
        handle.write(golden.module("cones", inputs, [(port, pair[4]) for port, pair in zip(ports, pairs)]))
    with open(os.path.join(work, "candidate.v"), "w") as handle:
        handle.write(candidate.module("cones", inputs, [(port, pair[2]) for port, pair in zip(ports, pairs)]))
    with open(os.path.join(work, "pairs.tsv"), "w") as handle:
        handle.write("".join("%s\t%s\n" % (port, pair[0]) for port, pair in zip(ports, pairs)))

    result = os.path.join(work, "unproved.txt")
    if os.path.exists(result):
        os.remove(result)
    command = shlex.split(prover) + [work]
    try:
        run = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise EcoError("the equivalence checker could not start (%s): %s" % (prover, error))
    with open(os.path.join(work, "prover.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(result):
        raise EcoError("the proof of %d pairs failed (exit %d): %s" %
                       (len(pairs), run.returncode, (run.stdout + run.stderr)[-2000:]))
    label = dict(zip(ports, [pair[0] for pair in pairs]))
    unproved = open(result).read().split()
    unknown = [port for port in unproved if port not in label]
    if unknown:
        raise EcoError("the proof names outputs that were not asked for: %s" % ", ".join(unknown[:10]))
    return [label[port] for port in unproved]
