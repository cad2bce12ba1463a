#!/usr/bin/env python3
"""Hold the reset pins and stop requests of a flat netlist to synchronizer inputs in functional mode.

The timing views give these pins no arc, which is right only while, with test_mode and scan_en at
0, a reset pin clears nothing but reset synchronizer stages and a stop request feeds nothing but
the first stage of a data synchronizer. A functional register cleared by a reset pin, or any data
input reached from one, would need recovery or setup at the chip. A gate is followed when some value
of its free inputs lets the pin change its output, so the test bypass of each reset synchronizer is
stopped by test_mode.
"""
import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import Check, children_of, parse_liberty, read_structure  # noqa: E402

# synchronizer modules and their stages
RESET_SYNC = ("reset_sync", ("first_stage", "second_stage"))
DATA_SYNC = ("sync_cell", ("first_stage",))
DEFAULT_CONSTANTS = ("test_mode=0", "scan_en=0")


# cell functions

def function_tokens(text):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()&*|+^]", text)


def compile_function(text):
    tokens = function_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: 1 - inner(values)
        elif token == "(":
            node = or_expression()
            if take() != ")":
                raise ValueError("unbalanced function %s" % text)
        elif token in ("0", "1"):
            value = int(token)
            node = lambda values: value
        else:
            node = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            inner_node = node
            node = lambda values, inner=inner_node: 1 - inner(values)
        return node

    def xor_expression():
        node = primary()
        while peek() == "^":
            take()
            left, right = node, primary()
            node = lambda values, left=left, right=right: left(values) ^ right(values)
        return node

    def and_expression():
        node = xor_expression()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")", "^", "'")):
            if peek() in ("&", "*"):
                take()
            left, right = node, xor_expression()
            node = lambda values, left=left, right=right: left(values) & right(values)
        return node

    def or_expression():
        node = and_expression()
        while peek() in ("|", "+"):
            take()
            left, right = node, and_expression()
            node = lambda values, left=left, right=right: left(values) | right(values)
        return node

    node = or_expression()
    if position != len(tokens):
        raise ValueError("cannot read function %s" % text)
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    return node, names


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.async_pins = set()
        self.clock_pins = set()
        self.next_state = None   # (callable, input names)


def read_cells(path):
    library = parse_liberty(path)
    cells = {}
    for group in children_of(library, "cell"):
        cell = Cell(group[1][0])
        for pin in children_of(group, "pin"):
            direction = pin[2].get("direction")
            if direction == "input":
                cell.inputs.append(pin[1][0])
            elif direction == "output" and "function" in pin[2]:
                cell.outputs[pin[1][0]] = compile_function(pin[2]["function"])
            elif direction == "output":
                cell.outputs[pin[1][0]] = None
        for kind in ("ff", "latch", "statetable"):
            for state in children_of(group, kind):
                cell.sequential = True
                for attribute in ("clear", "preset"):
                    if attribute in state[2]:
                        cell.async_pins.update(compile_function(state[2][attribute])[1])
                for attribute in ("clocked_on", "enable"):
                    if attribute in state[2]:
                        cell.clock_pins.update(compile_function(state[2][attribute])[1])
                for attribute in ("next_state", "data_in"):
                    if attribute in state[2]:
                        cell.next_state = compile_function(state[2][attribute])
        if "clock_gating_integrated_cell" in group[2]:
            cell.sequential = True
        cells[cell.name] = cell
    return cells


def passes(function, names, pin, constants):
    """Whether some value of the free inputs lets pin change the function, others held at constants."""
    free = [name for name in names if name != pin and name not in constants]
    for values in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(constants)
        assignment.update(zip(free, values))
        assignment[pin] = 0
        low = function(assignment)
        assignment[pin] = 1
        if function(assignment) != low:
            return True
    return False


def settled(function, names, constants):
    free = [name for name in names if name not in constants]
    seen = set()
    for values in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(constants)
        assignment.update(zip(free, values))
        seen.add(function(assignment))
        if len(seen) > 1:
            return None
    return seen.pop()


# synchronizer instances

def rtl_instances(rtl_dir, top):
    modules = {}
    if os.path.isdir(rtl_dir):
        files = [os.path.join(rtl_dir, name) for name in sorted(os.listdir(rtl_dir)) if name.endswith((".sv", ".v"))]
    else:
        files = [rtl_dir]
    for file_name in files:
        text = open(file_name).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    paths = {}

    def walk(module, prefix):
        pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.M)
        for match in pattern.finditer(modules[module]):
            child, name = match.groups()
            if child in modules:
                path = prefix + name
                paths[path] = child
                walk(child, path + ".")

    if top not in modules:
        raise ValueError("no module %s in %s" % (top, rtl_dir))
    walk(top, "")
    return paths


def stage_of(instance_name, sync_paths, stages):
    for stage in stages:
        match = re.match(r"^(.*)\.%s(?:\$\S*|\[\d+\])?$" % stage, instance_name)
        if match and match.group(1) in sync_paths:
            return match.group(1), stage
    return None


class Design:
    def __init__(self, netlist, cells, constants):
        ports, buses, instances, aliases = read_structure(netlist)
        self.ports = ports
        self.cells = cells
        self.instances = instances
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = {}
        self.drivers = {}
        for index, (master, name, pins) in enumerate(instances):
            cell = cells.get(master)
            for pin, nets in pins.items():
                if len(nets) == 1 and nets[0] in buses and not nets[0].endswith("]"):
                    nets = ["%s[%d]" % (nets[0], bit) for bit in buses[nets[0]]]
                for net in nets:
                    net = find(net)
                    if cell is not None and pin in cell.outputs:
                        self.drivers[net] = (index, pin)
                    elif cell is not None and pin not in cell.inputs:
                        continue
                    else:
                        self.loads.setdefault(net, []).append((index, pin))
        self.output_ports = {find(self.port_bit(name, bit)) for name, direction in ports.items()
                             if direction != "input" for bit in buses.get(name, [None])}
        self.constants = self.propagate(constants, buses)

    @staticmethod
    def port_bit(name, bit):
        return name if bit is None else "%s[%d]" % (name, bit)

    def propagate(self, constants, buses):
        """Constant nets of the mode: the given ports, tie cells, and logic that they settle."""
        values = {}
        for net, value in constants.items():
            if net not in self.ports:
                raise ValueError("no port %s to hold at %d" % (net, value))
            values[self.find(net)] = value
        for net in list(self.loads) + list(self.drivers):
            literal = re.fullmatch(r"\d+'[bh]([01])", net)
            if literal:
                values[net] = int(literal.group(1))
        pending = [index for index, (master, _, _) in enumerate(self.instances)
                   if master in self.cells and not self.cells[master].sequential]
        while pending:
            changed = []
            for index in pending:
                master, _, pins = self.instances[index]
                cell = self.cells[master]
                known = {pin: values[self.find(pins[pin][0])] for pin in cell.inputs
                         if pin in pins and self.find(pins[pin][0]) in values}
                for output, compiled in cell.outputs.items():
                    if compiled is None or output not in pins:
                        continue
                    net = self.find(pins[output][0])
                    if net in values:
                        continue
                    value = settled(compiled[0], compiled[1], known)
                    if value is not None:
                        values[net] = value
                        changed.append(net)
            pending = sorted({index for net in changed for index, _ in self.loads.get(net, [])
                              if self.instances[index][0] in self.cells
                              and not self.cells[self.instances[index][0]].sequential})
        return values

    def known_inputs(self, index):
        master, _, pins = self.instances[index]
        cell = self.cells[master]
        return {pin: self.constants[self.find(pins[pin][0])] for pin in cell.inputs
                if pin in pins and self.find(pins[pin][0]) in self.constants}

    def trace(self, port):
        start = self.find(port)
        reached = []
        seen = {start}
        queue = [(start, 0)]
        gates = {"buffer": 0, "gate": 0, "stopped": []}
        while queue:
            net, inversions = queue.pop(0)
            if net in self.output_ports:
                reached.append(("output port", None, net, inversions))
            for index, pin in self.loads.get(net, []):
                master, name, pins = self.instances[index]
                cell = self.cells.get(master)
                if cell is None:
                    reached.append(("macro or unknown cell input", index, pin, inversions))
                    continue
                if cell.sequential:
                    if pin in cell.async_pins:
                        reached.append(("clear or set pin", index, pin, inversions))
                    elif pin in cell.clock_pins:
                        reached.append(("clock pin", index, pin, inversions))
                    elif cell.next_state and pin in cell.next_state[1]:
                        if passes(cell.next_state[0], cell.next_state[1], pin, self.known_inputs(index)):
                            reached.append(("data pin", index, pin, inversions))
                        else:
                            gates["stopped"].append((index, pin))
                    else:
                        reached.append(("register input", index, pin, inversions))
                    continue
                for output, compiled in cell.outputs.items():
                    if compiled is None or output not in pins:
                        continue
                    function, names = compiled
                    if pin not in names:
                        continue
                    known = self.known_inputs(index)
                    if not passes(function, names, pin, known):
                        gates["stopped"].append((index, pin))
                        continue
                    single = names == [pin]
                    inverted = single and function({pin: 0}) == 1
                    gates["buffer" if single else "gate"] += 1
                    target = self.find(pins[output][0])
                    if target not in seen:
                        seen.add(target)
                        queue.append((target, inversions + (1 if inverted else 0)))
        return reached, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist", help="flat netlist of the layout")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--rtl", default="rtl", help="RTL folder or file, for the synchronizer instances")
    parser.add_argument("--top", default="tambourin")
    parser.add_argument("--reset-pins", default="cclk_rst_n,sclk_rst_n,lclk_rst_n,pclk_rst_n")
    parser.add_argument("--sync-pins", default="stop_cclk_req,stop_sclk_req,stop_lclk_req,stop_pclk_req")
    parser.add_argument("--constant", action="append", help="PORT=VALUE of the mode (default %s)"
                        % " ".join(DEFAULT_CONSTANTS))
    parser.add_argument("--report", help="file to write the loads to")
    parser.add_argument("--expect-fail", help="failures that a bad input must give, exactly")
    options = parser.parse_args()

    constants = {}
    for item in options.constant or DEFAULT_CONSTANTS:
        name, _, value = item.partition("=")
        constants[name] = int(value)
    check = Check()
    cells = read_cells(options.liberty)
    paths = rtl_instances(options.rtl, options.top)
    reset_syncs = {path for path, module in paths.items() if module == RESET_SYNC[0]}
    data_syncs = {path for path, module in paths.items() if module == DATA_SYNC[0]}
    if not reset_syncs or not data_syncs:
        check.fail("rtl", "no instance of %s or of %s below %s" % (RESET_SYNC[0], DATA_SYNC[0], options.top))
    design = Design(options.netlist, cells, constants)
    lines = ["functional mode: %s; %d reset synchronizers and %d data synchronizers in the RTL"
             % (", ".join("%s = %d" % item for item in sorted(constants.items())),
                len(reset_syncs), len(data_syncs))]

    cleared = {}
    for port in [pin for pin in options.reset_pins.split(",") if pin]:
        if port not in design.ports:
            check.fail("reset_pins", "%s is not a port of the netlist" % port)
            continue
        reached, gates = design.trace(port)
        stages = {}
        for kind, index, pin, inversions in reached:
            name = design.instances[index][1] if index is not None else pin
            where = stage_of(name, reset_syncs, RESET_SYNC[1]) if kind == "clear or set pin" else None
            if where is None:
                check.fail("reset_pins", "%s reaches the %s %s/%s, which is no reset synchronizer stage"
                           % (port, kind, name, pin))
                continue
            if inversions % 2:
                check.fail("reset_pins", "%s reaches %s/%s inverted" % (port, name, pin))
            stages.setdefault(where[0], set()).add(where[1])
            cleared.setdefault(where[0], set()).add(port)
        for sync, found in sorted(stages.items()):
            missing = set(RESET_SYNC[1]) - found
            if missing:
                check.fail("reset_pins", "%s clears %s without its %s" % (port, sync, ", ".join(sorted(missing))))
        lines.append("%s: clears %d synchronizer stages directly, through %d buffers or inverters and %d "
                     "other gates; stopped at %d gate or register inputs by the mode's constants"
                     % (port, sum(len(found) for found in stages.values()), gates["buffer"], gates["gate"],
                        len(gates["stopped"])))
        for sync in sorted(stages):
            lines.append("  %s (%s)" % (sync, ", ".join(sorted(stages[sync]))))
        for index, pin in gates["stopped"]:
            master, name, _ = design.instances[index]
            held = ", ".join("%s = %d" % item for item in sorted(design.known_inputs(index).items()))
            lines.append("  stopped: %s %s/%s, with %s" % (master, name, pin, held))
    for sync in sorted(reset_syncs):
        if len(cleared.get(sync, ())) != 1:
            check.fail("reset_pins", "reset synchronizer %s is cleared by %s"
                       % (sync, " and ".join(sorted(cleared.get(sync, ()))) or "no reset pin"))

    for port in [pin for pin in options.sync_pins.split(",") if pin]:
        if port not in design.ports:
            check.fail("sync_pins", "%s is not a port of the netlist" % port)
            continue
        reached, gates = design.trace(port)
        firsts = []
        for kind, index, pin, inversions in reached:
            name = design.instances[index][1] if index is not None else pin
            where = stage_of(name, data_syncs, DATA_SYNC[1]) if kind == "data pin" else None
            if where is None:
                check.fail("sync_pins", "%s reaches the %s %s/%s, which is no synchronizer's first stage"
                           % (port, kind, name, pin))
                continue
            firsts.append("%s (%s/%s%s)" % (where[0], name, pin, ", inverted" if inversions % 2 else ""))
        if not firsts:
            check.fail("sync_pins", "%s reaches no synchronizer" % port)
        lines.append("%s: enters %s, through %d buffers or inverters and %d other gates"
                     % (port, ", ".join(firsts) or "nothing", gates["buffer"], gates["gate"]))

    for line in lines:
        print(line)
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines + ["FAIL %s: %s" % failure for failure in check.failures]) + "\n")

    return check.verdict("asynchronous pin check", options.expect_fail)


if __name__ == "__main__":
    sys.exit(main())
