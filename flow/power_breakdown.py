#!/usr/bin/env python3
"""Power of a sign-off run by kind, by unit and by register clock gating, as reStructuredText tables."""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import Check, read_structure  # noqa: E402

KINDS = (("power_mw", "total"), ("clock_power_mw", "clock network"), ("sequential_power_mw", "registers"),
         ("combinational_power_mw", "combinational logic"), ("macro_power_mw", "SRAM macros"),
         ("internal_power_mw", "internal"), ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage"))
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.01
QUIET_SHARE = 0.01
LARGEST_CELLS = 10

# clock port and the controller that holds its root gate
DOMAINS = (("cclk", "u_core_clock"), ("sclk", "u_sample_clock"), ("lclk", "u_link_clock"),
           ("pclk", "u_register_clock"))
CLOCKS = [port for port, _ in DOMAINS]

# (order, row, instance path, rule shown); the first match wins, so a unit stands before the
# rest of its parent
UNITS = (
    (10, "filter engine {}", r"u_core_domain\.u_engines\.g_engine\[(\d+)\]\.",
     "``u_core_domain.u_engines.g_engine[{}]``"),
    (11, "shared basis registers", r"u_core_domain\.u_engines\.u_basis\.", "``u_core_domain.u_engines.u_basis``"),
    (12, "engine array, rest", r"u_core_domain\.u_engines\.", "``u_core_domain.u_engines``"),
    (13, "dispatcher", r"u_core_domain\.u_dispatcher\.", "``u_core_domain.u_dispatcher``"),
    (14, "ensemble tracker", r"u_core_domain\.u_tracker\.", "``u_core_domain.u_tracker``"),
    (15, "packer", r"u_core_domain\.u_packer\.", "``u_core_domain.u_packer``"),
    (17, "beam {} ensemble SRAMs", r"u_core_domain\.g_beam\[(\d+)\]\.u_memory\.g_macro\[\d+\]\.u_sram\.",
     "``u_core_domain.g_beam[{}].u_memory.g_macro[*].u_sram``"),
    (16, "beam {} ensemble memory", r"u_core_domain\.g_beam\[(\d+)\]\.u_memory\.",
     "``u_core_domain.g_beam[{}].u_memory``"),
    (18, "core domain, rest", r"u_core_domain\.", "``u_core_domain``"),
    (20, "input FIFO", r"u_input_fifo\.", "``u_input_fifo``"),
    (22, "output FIFO SRAMs", r"u_output_fifo\.g_macro\[\d+\]\.u_sram\.",
     "``u_output_fifo.g_macro[*].u_sram``"),
    (21, "output FIFO", r"u_output_fifo\.", "``u_output_fifo``"),
    (30, "beam {} demodulator", r"u_sample_domain\.g_beam\[(\d+)\]\.", "``u_sample_domain.g_beam[{}]``"),
    (31, "oscillator", r"u_sample_domain\.u_oscillator\.", "``u_sample_domain.u_oscillator``"),
    (32, "sample domain, rest", r"u_sample_domain\.", "``u_sample_domain``"),
    (40, "register file", r"u_register_file\.", "``u_register_file``"),
    (41, "core configuration receiver", r"u_core_config\.", "``u_core_config``"),
    (42, "sample configuration receiver", r"u_sample_config\.", "``u_sample_config``"),
    (60, "clock control", r"u_(?:core|sample|link|register)_clock\.", "``u_*_clock`` but the root gates"),
    (61, "cable interface", r"u_cable_interface\.", "``u_cable_interface``"),
)
CLOCK_TREE_ORDER = 50
CLOCK_GATES_ORDER = 51

# names that synthesis and the router give outside the hierarchy
LOOSE = (
    (62, "synthesized logic outside the hierarchy", r"_\d+_", "``_N_``"),
    (63, "repair buffers", r"(?:rebuffer|load_slew|fanout|max_cap)\d+",
     "``rebuffer*``, ``load_slew*``, ``fanout*``, ``max_cap*``"),
    (64, "hold buffers", r"hold\d+", "``hold*``"),
    (65, "port buffers", r"(?:input|output|scan_port)\d+", "``input*``, ``output*``, ``scan_port*``"),
)
ANTENNA = (66, "antenna diodes")
PHYSICAL = (67, "fill, decap and tie cells")

SEVERAL = "several units"
PORTS = "output ports"
UNLOADED = "no load"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.clock_pins = set()
        self.flop = False
        self.gate = False

    def direction(self, pin):
        if pin in self.inputs:
            return "input"
        return "output" if pin in self.outputs else None

    def buffer(self):
        if self.flop or self.gate or self.clock_pins or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        (source,) = self.inputs
        function = re.sub(r"[\s()]", "", next(iter(self.outputs.values())) or "")
        return function in (source, "!" + source, source + "'")

    def physical(self):
        return not self.inputs and not self.outputs

    def antenna(self):
        return bool(self.inputs) and not self.outputs and not self.clock_pins

    def tie(self):
        return not self.inputs and bool(self.outputs)


# Pin directions, clock pins and register groups are read by keyword, without the group nesting,
# because the kit's SRAM libraries close the address bus group early and a strict reader stops there.
LIBERTY_ITEM = re.compile(r'\b(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*)"?\s*\)\s*\{'
                          r'|\b(direction|clock|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(paths, check):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            check.fail("files", "%s is missing" % path)
            continue
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells[name] = Cell(name)
                pin = None
            elif cell is None:
                continue
            elif group in ("ff", "latch"):
                cell.flop = True
            elif group == "bus" or (group == "pin" and "[" not in name):
                pin = name
            elif attribute == "clock_gating_integrated_cell":
                cell.gate = True
            elif pin is None or group == "pin":
                continue
            elif attribute == "direction" and value.strip() == "input":
                cell.inputs.add(pin)
            elif attribute == "direction" and value.strip() in ("output", "inout"):
                cell.outputs.setdefault(pin, None)
            elif attribute == "function" and pin in cell.outputs:
                cell.outputs[pin] = value
            elif attribute == "clock" and value.strip() == "true":
                cell.clock_pins.add(pin)
    return cells


def read_figures(path, check):
    if not os.path.isfile(path):
        check.fail("files", "%s is missing" % path)
        return {}
    figures = json.load(open(path)).get("figures", {})
    found = {}
    for key, _ in KINDS:
        if isinstance(figures.get(key), (int, float)):
            found[key] = float(figures[key])
        else:
            check.fail("figures", "report.json has no figure %s" % key)
    return found


def read_instances(path, check):
    instances = {}
    if not os.path.isfile(path):
        check.fail("files", "%s is missing" % path)
        return instances
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != list(COLUMNS):
            check.fail("instances", "unexpected header")
            return instances
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                check.fail("instances", "line %d not parsed" % number)
                continue
            if fields[0] in instances:
                check.fail("instances", "%s listed twice" % fields[0])
            instances[fields[0]] = (fields[1], [value * 1000 for value in watts])
    return instances


# toggle rate per second and duty, by pin as instance.pin
def read_activity(path, check):
    activity = {}
    if not os.path.isfile(path):
        check.fail("files", "%s is missing" % path)
        return activity
    entry = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as text:
        for number, line in enumerate(text, 1):
            # the command's own loop that applies the rates follows the data
            if line.startswith("foreach "):
                break
            match = entry.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                check.fail("activity", "line %d not parsed" % number)
    return activity


class Netlist:
    def __init__(self, path, cells, check):
        ports, buses, instances, aliases = read_structure(path)
        canonical = {}

        def find(net):
            while canonical.get(net, net) != net:
                net = canonical[net]
            return net

        for left, right in aliases:
            canonical[find(left)] = find(right)

        def bits(net):
            if net in buses and not re.search(r"\[\d+\]$", net):
                return ["%s[%d]" % (net, index) for index in buses[net]]
            return [net]

        self.master = {}
        self.outputs = defaultdict(list)
        self.sinks = defaultdict(list)
        unknown = set()
        for master, name, pins in instances:
            self.master[name] = master
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    check.fail("netlist", "%s has no pin %s in the libraries" % (master, pin))
                    continue
                for net in nets:
                    if re.fullmatch(r"\d+'[bh]\w+", net):
                        continue
                    for bit in bits(net):
                        bit = find(bit)
                        if direction == "output":
                            self.outputs[name].append(bit)
                        else:
                            self.sinks[bit].append((name, pin))
        for master in sorted(unknown):
            check.fail("netlist", "cell %s is in no library" % master)

        self.port_nets = {}
        self.output_ports = set()
        for port, direction in ports.items():
            for bit in bits(port):
                self.port_nets[bit] = find(bit)
                if direction == "output":
                    self.output_ports.add(find(bit))


# clock network, traced forward from the clock ports through buffers, inverters and clock gates
class Clocks:
    def __init__(self, netlist, cells, check):
        self.tree = {}
        self.gates = {}
        self.registers = {}
        roots = {"%s.u_gate.u_cell" % control: port for port, control in DOMAINS}
        reached = {}
        work = []
        for port in CLOCKS:
            if port not in netlist.port_nets:
                check.fail("clocks", "no clock port %s" % port)
                continue
            work.append((netlist.port_nets[port], port, False))
        while work:
            net, port, gated = work.pop()
            if net in reached:
                if reached[net] != port:
                    check.fail("clocks", "net %s is reached from %s and %s" % (net, reached[net], port))
                continue
            reached[net] = port
            for name, pin in netlist.sinks.get(net, ()):
                cell = cells[netlist.master[name]]
                if cell.gate and pin in cell.clock_pins:
                    self.gates[name] = port
                    if name in roots and roots[name] != port:
                        check.fail("clocks", "root gate %s is clocked from %s" % (name, port))
                    behind = gated or name not in roots
                    work.extend((output, port, behind) for output in netlist.outputs[name])
                elif pin in cell.clock_pins:
                    self.registers[name] = (port, gated)
                elif cell.buffer():
                    self.tree[name] = port
                    work.extend((output, port, gated) for output in netlist.outputs[name])
        for root, port in roots.items():
            if root not in self.gates:
                check.fail("clocks", "root gate %s is not clocked from %s" % (root, port))
        self.roots = roots


class Row:
    def __init__(self, order, label, rule, index=-1):
        self.order = order
        self.index = index
        self.label = label
        self.rule = rule
        self.power = [0.0, 0.0, 0.0, 0.0]
        self.count = 0
        self.flops = 0
        self.gated = 0
        self.macros = 0
        self.macro_power = 0.0
        self.quiet = 0
        self.quiet_power = 0.0

    def add(self, power):
        self.power = [total + value for total, value in zip(self.power, power)]
        self.count += 1


class Breakdown:
    def __init__(self):
        self.rows = {}

    def row(self, order, label, rule, index=-1):
        if label not in self.rows:
            self.rows[label] = Row(order, label, rule, index)
        return self.rows[label]

    def ordered(self):
        return sorted(self.rows.values(), key=lambda row: (row.order, row.index, row.label))


def clock_row(breakdown, order, kind, port):
    index = CLOCKS.index(port)
    return breakdown.row(order, "%s, %s" % (kind, port), "traced from ``%s``" % port, index)


# row of an instance, or None and the reason
def attribute(name, master, cells, clocks, breakdown):
    if name in clocks.roots:
        return clock_row(breakdown, CLOCK_TREE_ORDER, "clock tree", clocks.roots[name]), None
    if name in clocks.tree:
        return clock_row(breakdown, CLOCK_TREE_ORDER, "clock tree", clocks.tree[name]), None
    if name in clocks.gates:
        return clock_row(breakdown, CLOCK_GATES_ORDER, "register clock gates", clocks.gates[name]), None
    cell = cells.get(master)
    if cell is None:
        return None, "its cell %s is in no library" % master
    if cell.gate or name.startswith("clkbuf"):
        return None, "it is reached from no clock port"
    if cell.physical():
        return breakdown.row(*PHYSICAL, "cells without signal pins"), None
    if cell.antenna():
        return breakdown.row(*ANTENNA, "cells with one input and no output"), None
    if "." in name:
        for order, label, pattern, hierarchy in UNITS:
            match = re.match(pattern, name)
            if match:
                index = int(match.group(1)) if match.groups() else -1
                return breakdown.row(order, label.format(index), hierarchy.format(index), index), None
        return None, "its hierarchy is no unit's"
    if cell.tie():
        return breakdown.row(*PHYSICAL, "cells without signal pins"), None
    for order, label, pattern, rule in LOOSE:
        if re.fullmatch(pattern, name):
            return breakdown.row(order, label, rule), None
    return None, "its name is no unit's"


# unit of the registers, gates and ports that each instance outside the hierarchy feeds
def trace_logic(netlist, owner, loose):
    reach = {}

    def merge(first, second):
        if first is None or first == second:
            return second
        if second is None:
            return first
        return SEVERAL

    def targets(name):
        for net in netlist.outputs[name]:
            if net in netlist.output_ports:
                yield PORTS, None
            for sink, _ in netlist.sinks.get(net, ()):
                if sink in loose:
                    yield None, sink
                elif sink in owner:
                    yield owner[sink].label, None

    for start in sorted(loose):
        if start in reach:
            continue
        reach[start] = None
        stack = [(start, targets(start), None)]
        while stack:
            name, pending, found = stack[-1]
            for label, sink in pending:
                if sink is None:
                    found = merge(found, label)
                elif sink in reach:
                    found = merge(found, reach[sink])
                else:
                    stack[-1] = (name, pending, found)
                    reach[sink] = None
                    stack.append((sink, targets(sink), None))
                    break
            else:
                stack.pop()
                reach[name] = found
                if stack:
                    parent, parent_pending, parent_found = stack[-1]
                    stack[-1] = (parent, parent_pending, merge(parent_found, found))
    return reach


# reStructuredText

def list_table(title, header, rows):
    lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(("   %s %s" % ("* -" if number == 0 else "  -", cell)).rstrip())
    lines.append("")
    return lines


def milliwatts(value):
    return "%.3f" % (round(value, 3) + 0.0)


def count(value):
    return "{:,}".format(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("netlist", help="Verilog netlist of the same layout")
    parser.add_argument("--liberty", action="append", required=True, help="library for pin directions")
    parser.add_argument("--out", help="reStructuredText file, else standard output")
    parser.add_argument("--expect-fail", help="failures that a bad input must give, exactly")
    options = parser.parse_args()

    check = Check()
    figures = read_figures(os.path.join(options.run, "report.json"), check)
    instances = read_instances(os.path.join(options.run, "power", "instances.tsv"), check)
    activity = read_activity(os.path.join(options.run, "activity", "activity.tcl"), check)
    cells = read_cells(options.liberty, check)
    if not os.path.isfile(options.netlist):
        check.fail("files", "%s is missing" % options.netlist)
        return check.verdict("power breakdown", options.expect_fail)
    netlist = Netlist(options.netlist, cells, check)
    clocks = Clocks(netlist, cells, check)

    # every instance of the netlist has its power, and every cell with signal pins is in the netlist
    for name in sorted(set(netlist.master) - set(instances)):
        check.fail("instances", "%s of the netlist has no power" % name)
    for name, (master, _) in sorted(instances.items()):
        if name not in netlist.master and not (master in cells and cells[master].physical()):
            check.fail("instances", "%s is not in the netlist" % name)
        elif name in netlist.master and netlist.master[name] != master:
            check.fail("instances", "%s is %s in the netlist and %s in the power table" %
                       (name, netlist.master[name], master))

    # units
    breakdown = Breakdown()
    for port in CLOCKS:
        clock_row(breakdown, CLOCK_TREE_ORDER, "clock tree", port)
        clock_row(breakdown, CLOCK_GATES_ORDER, "register clock gates", port)
    owner = {}
    for name, (master, power) in instances.items():
        row, reason = attribute(name, master, cells, clocks, breakdown)
        if row is None:
            check.fail("units", "%s belongs to no unit: %s" % (name, reason))
            continue
        owner[name] = row
        row.add(power)
        cell = cells[master]
        if cell.clock_pins and not cell.flop and not cell.gate:
            row.macros += 1
            row.macro_power += power[3]

    # registers, their clock gating and their activity
    stopped = 0
    for name, row in owner.items():
        cell = cells.get(instances[name][0])
        if cell is None or not cell.flop:
            continue
        row.flops += 1
        if name not in clocks.registers:
            check.fail("clocks", "register %s is clocked from no clock port" % name)
            continue
        row.gated += clocks.registers[name][1]
        clock_rates = [activity.get("%s.%s" % (name, pin)) for pin in cell.clock_pins]
        output_rates = [activity.get("%s.%s" % (name, pin)) for pin in cell.outputs]
        if None in clock_rates + output_rates:
            check.fail("activity", "no toggle rate for a pin of %s" % name)
            continue
        cycles = max(rate for rate, _ in clock_rates) / 2
        if cycles == 0:
            stopped += 1
        elif max(rate for rate, _ in output_rates) < QUIET_SHARE * cycles:
            row.quiet += 1
            row.quiet_power += instances[name][1][3]

    # logic outside the hierarchy, by the unit it feeds
    loose_labels = {label for _, label, _, _ in LOOSE}
    loose = {name for name, row in owner.items() if row.label in loose_labels and name in netlist.master}
    reach = trace_logic(netlist, owner, loose)
    fed = defaultdict(lambda: [0.0, 0])
    for name in loose:
        target = reach.get(name) or UNLOADED
        fed[target][0] += instances[name][1][3]
        fed[target][1] += 1

    rows = breakdown.ordered()
    total = sum(row.power[3] for row in rows)
    kind_of = {}
    for name, row in owner.items():
        cell = cells[instances[name][0]]
        if row.order in (CLOCK_TREE_ORDER, CLOCK_GATES_ORDER):
            kind_of[name] = "clock_power_mw"
        elif cell.flop:
            kind_of[name] = "sequential_power_mw"
        elif cell.clock_pins and not cell.gate:
            kind_of[name] = "macro_power_mw"
        else:
            kind_of[name] = "combinational_power_mw"

    lines = []
    if "power_mw" in figures:
        share = {key: "%.1f" % (100 * value / figures["power_mw"]) for key, value in figures.items()}
        kinds = [[label, "``%s``" % key, milliwatts(figures[key]), share[key]]
                 for key, label in KINDS if key in figures]
        lines += list_table("Power by kind", ["Kind", "Figure", "Power (mW)", "Share (%)"], kinds)

    table = [[row.label, row.rule, milliwatts(row.power[3]), milliwatts(row.power[0]), milliwatts(row.power[1]),
              milliwatts(row.power[2]), count(row.count), count(row.flops)] for row in rows]
    table.append(["sum of the rows", "", milliwatts(total), milliwatts(sum(row.power[0] for row in rows)),
                  milliwatts(sum(row.power[1] for row in rows)), milliwatts(sum(row.power[2] for row in rows)),
                  count(sum(row.count for row in rows)), count(sum(row.flops for row in rows))])
    lines += list_table("Power by unit", ["Unit", "Selected by", "Total (mW)", "Internal (mW)", "Switching (mW)",
                                          "Leakage (mW)", "Instances", "Flops"], table)
    if "power_mw" in figures:
        difference = total - figures["power_mw"]
        lines += ["The rows sum to %.4f mW against ``power_mw`` of %.4f mW, a difference of %+.4f mW." %
                  (total, figures["power_mw"], round(difference, 4) + 0.0), ""]
        if abs(difference) > TOLERANCE_MW:
            check.fail("sum", "the rows sum to %.4f mW and power_mw is %.4f mW" % (total, figures["power_mw"]))

    subtotals = []
    for title, labels in (("ensemble SRAMs", [row.label for row in rows if row.label.endswith("ensemble SRAMs")]),
                          ("filter engines", [row.label for row in rows if row.label.startswith("filter engine")]),
                          ("clock trees", [row.label for row in rows if row.label.startswith("clock tree")]),
                          ("register clock gates",
                           [row.label for row in rows if row.label.startswith("register clock gates")])):
        group = [breakdown.rows[label] for label in labels]
        subtotals.append([title, milliwatts(sum(row.power[3] for row in group)),
                          count(sum(row.count for row in group)), count(sum(row.flops for row in group)),
                          count(sum(row.macros for row in group)), milliwatts(sum(row.macro_power for row in group))])
    lines += list_table("Subtotals", ["Group", "Total (mW)", "Instances", "Flops", "SRAM macros",
                                      "SRAM macros alone (mW)"], subtotals)

    # the kinds again, from the instances
    if set(figures) >= {key for key, _ in KINDS}:
        sums = defaultdict(float)
        for name, kind in kind_of.items():
            sums[kind] += instances[name][1][3]
        again = [[label, milliwatts(sums[key]), milliwatts(figures[key]), milliwatts(sums[key] - figures[key])]
                 for key, label in KINDS[1:5]]
        lines += list_table("Kinds from the instances", ["Kind", "Instances (mW)", "Figure (mW)",
                                                         "Difference (mW)"], again)

    flop_rows = [row for row in rows if row.flops]
    gating = [[row.label, count(row.flops), count(row.gated), "%.1f" % (100.0 * row.gated / row.flops),
               count(row.quiet), milliwatts(row.quiet_power)] for row in flop_rows]
    flops = sum(row.flops for row in flop_rows)
    gated = sum(row.gated for row in flop_rows)
    gating.append(["all", count(flops), count(gated), "%.1f" % (100.0 * gated / flops) if flops else "-",
                   count(sum(row.quiet for row in flop_rows)),
                   milliwatts(sum(row.quiet_power for row in flop_rows))])
    lines += list_table("Flops and register clock gating",
                        ["Unit", "Flops", "Behind a register clock gate", "Share (%)",
                         "Quiet flops", "Quiet flops' power (mW)"], gating)
    lines += ["A flop is quiet when its output toggles less than %d%% as often as its clock has cycles. %s" %
              (round(100 * QUIET_SHARE), "%s flops had no clock edge in the run and are not counted." % count(stopped)
               if stopped else "Every flop had clock edges in the run."), ""]

    own = {row.label: row.power[3] for row in rows}
    logic = [[label, milliwatts(power), count(number), milliwatts(own[label] + power) if label in own else "-"]
             for label, (power, number) in sorted(fed.items(), key=lambda item: -item[1][0])]
    lines += list_table("Logic outside the hierarchy, by the unit it feeds",
                        ["Unit fed", "Logic (mW)", "Instances", "Unit with its logic (mW)"], logic)

    types = defaultdict(lambda: [0.0, 0])
    for master, power in instances.values():
        types[master][0] += power[3]
        types[master][1] += 1
    largest = sorted(types.items(), key=lambda item: -item[1][0])[:LARGEST_CELLS]
    lines += list_table("Largest cell types",
                        ["Cell", "Instances", "Total (mW)", "Mean per instance (uW)"],
                        [[master, count(number), milliwatts(power), "%.2f" % (1000 * power / number)]
                         for master, (power, number) in largest])

    text = "\n".join(lines)
    if options.out:
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        with open(options.out, "w") as out:
            out.write(text)
    if not options.expect_fail:
        print(text)
    return check.verdict("power breakdown", options.expect_fail)


if __name__ == "__main__":
    sys.exit(main())
