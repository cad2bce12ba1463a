#!/usr/bin/env python3
"""List the registers that another domain's reset sets or clears, and hold their fan-out to one synchronizer.

Such a register changes at the moment a partner's reset pin falls, with no relation to its own clock. Its
output may therefore enter one flip-flop only, the first stage of a synchronizer on the consuming clock,
besides its own hold loop, the asynchronous set or clear of other registers, and registers that the same
reset net sets or clears with it (the stages of a reset synchronizer). Logic that reaches several registers
of a clock controller from it can capture the change on one of them and miss it on another.

Registers without reset that keep state through their own domain's reset meet the same hazard from that reset:
at the edge that the reset meets, some of their bits can take the value before the clear and others the value
after it. Four rules hold them, each for a reset pin:

- kept registers (the sample domain's waiting ensemble starts, both FIFOs' storage and published pointers, the
  write port pins of the output FIFO's macros and the registers that feed them) take their next state only from
  registers that the reset does not clear, and the reset net may not reach their data inputs;
- macro pins that change a macro's content are driven only by kept registers;
- an answer offered to the far side of a FIFO is captured at one edge and offered at the next: it may take a
  pointer that the reset clears, but it changes only while its offer flag is low and stays low at that edge, which
  is proved for every bit over all values of the registers that its logic reads, so a capture that the reset meets
  is never offered;
- every other register without reset in the core and link domains that takes its next state from registers that
  the reset clears is listed with its class: a one-bit decision, a staged word that a decision passes on an edge
  later only if the reset has not met it, or a register that is written again before it is read after every reset.
  The classes of the last two rest on the reasons given here, which the check does not prove; the list makes a new
  register of this kind fail until it is classed.

The rules judge one register stage, by structure, not a timed split: a kept register fed by a staged word is safe
only because the decision that passes the word on is taken an edge later.

The RTL is elaborated with the kit's cells and macros as black boxes and flattened.
"""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
]

CLOCK_DOMAINS = {"cclk": "core", "sclk": "sample", "lclk": "link", "pclk": "register"}
RESET_DOMAINS = {"cclk_rst_n": "core", "sclk_rst_n": "sample", "lclk_rst_n": "link", "pclk_rst_n": "register"}
CLOCK_GATE = "sg13g2_slgcp_1"

# Registers kept through their own domain's reset, by the reset pin. The input FIFO's published write pointer is
# left out: it takes the acceptance of a write, and only one of its bits can change at an edge.
KEPT = {
    "sclk_rst_n": [f"u_sample_domain.{name}" for name in
                   ("total", "run_head", "run_used", "run_count", "run_number", "run_length", "close_pending",
                    "ensemble_open", "running_prior")]
                  + [f"u_input_fifo.{name}" for name in ("memory", "write_answer", "write_gray_prior")],
    "cclk_rst_n": [f"u_output_fifo.{name}" for name in
                   ("issue_data", "issue_pointer", "macro_write_enable", "macro_write_address", "macro_write_data",
                    "write_published")]
                  + ["u_input_fifo.read_gray"],
    "lclk_rst_n": ["u_output_fifo.read_published"],
}

# Write port pins of macros, which change the macro's content, by the reset pin of the port's domain.
MACRO_PINS = {
    "cclk_rst_n": [(f"u_output_fifo.g_macro[{index}].u_sram.u_macro", ("A_MEN", "A_WEN", "A_ADDR", "A_DIN", "A_BM"))
                   for index in (0, 1)],
}

# Answers offered to the far side, each with its offer flag, by the reset pin.
OFFERED = {
    "cclk_rst_n": [("u_output_fifo.core_answer_pointer", "u_output_fifo.core_answer"),
                   ("u_output_fifo.core_answer_position", "u_output_fifo.core_answer"),
                   ("u_input_fifo.read_answer", "u_input_fifo.read_answer_ready")],
    "lclk_rst_n": [("u_output_fifo.link_answer_pointer", "u_output_fifo.link_answer")],
}

# Domains whose registers without reset are classed, with their reset pin.
CLASSED_DOMAINS = {"core": "cclk_rst_n", "link": "lclk_rst_n"}

# The other registers without reset in those domains that take their next state from registers that the reset
# clears, by name pattern: class and reason.
ENGINE = "u_core_domain.u_engines.g_engine[*].u_engine."
CLASSES = [
    ("u_output_fifo.stage_valid", "decision", "takes the write's acceptance; the issue decision is an edge later"),
    ("u_output_fifo.issue_valid", "decision", "issues a staged word only while core_aligned is still high"),
    ("u_output_fifo.write_adopt_pending", "decision", "applies the adoption of the held answer"),
    ("u_output_fifo.release_step", "decision", "takes an entry's release for the published read pointer"),
    ("u_output_fifo.read_adopt_pending", "decision", "applies the adoption of the held answer"),
    ("u_input_fifo.read_step", "decision", "takes a read for the published read pointer"),
    ("u_input_fifo.read_adopt_pending", "decision", "applies the adoption of the held answer"),
    ("u_output_fifo.stage_data", "staged",
     "issued an edge later only if core_aligned, which a reset that met the staging edge has cleared, is high"),
    ("u_output_fifo.macro_read_enable", "refilled",
     "a read changes no entry, and its data is taken only under capture_valid, which the link reset clears"),
    ("u_output_fifo.macro_read_address", "refilled",
     "a read changes no entry, and its data is taken only under capture_valid, which the link reset clears"),
    ("u_output_fifo.queue_data", "refilled",
     "a slot is read only while queue_count, which the link reset clears, counts it, and is written when counted"),
    ("u_core_config.config_data", "refilled",
     "read only under config_valid, which the core reset clears and which rises at the edge that loads it"),
    ("u_core_domain.g_beam[*].u_memory.g_macro[*].u_sram.*", "refilled",
     "an ensemble memory entry that an unflagged frame reads is written after the last core reset, and read data "
     "is taken only under the wrapper's capture flag, which the core reset clears"),
    ("u_core_domain.u_dispatcher.load_data", "refilled",
     "taken by an engine only under the dispatcher's load valid, which the core reset clears"),
    (ENGINE + "*", "refilled",
     "an engine's operands, sums and results are loaded for each gate before its valid flags, which the core "
     "reset clears, let them be used"),
    ("u_core_domain.u_engines.order_engine", "refilled",
     "read only between the dispatcher's load and the result that it orders, under flags that the core reset clears"),
    ("u_core_domain.u_engines.result_*", "refilled",
     "passed on only under the result valid flag, which the core reset clears"),
    ("u_core_domain.u_engines.u_basis.read_coefficients*", "refilled",
     "read by an engine for a gate only after the basis read that loads it, under flags that the core reset clears"),
    ("u_core_domain.u_packer.words", "refilled",
     "loaded with a record before the packer's word count, which the core reset clears, selects them"),
    ("u_core_domain.u_tracker.entry", "refilled",
     "taken only under the tracker's entry valid flag, which the core reset clears and which rises when it loads"),
]

# functional mode: the reset synchronizers' test bypass passes the synchronizer
HELD_LOW = {"test_mode", "scan_en"}

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
ENABLE_FLOPS = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$dffsre", "$aldffe"}
ASYNC_PINS = ("ARST", "SET", "CLR", "ALOAD", "AD")
DATA_PINS = ("D", "EN", "SRST")
PASS_CELLS = {"$not", "$pos", "$buf"}


def elaborate(files, top, out):
    script = [f"read_liberty -lib {path}" for path in LIBERTY]
    script += [
        "read_slang --ignore-assertions --top " + top + " " + " ".join(str(path) for path in files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"write_json {out}",
    ]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode:
        sys.exit("elaboration failed:\n" + (result.stdout + result.stderr)[-3000:])


def rank(name):
    """Names given in the RTL first, and among them the register's own, deepest in the hierarchy."""
    return (not name.startswith("$"), name.count("."))


class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                self.ports[bit] = name
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in self.names or rank(label) > rank(self.names[bit]):
                    self.names[bit] = label
        self.flops = []
        self.driver = {}
        self.readers = {}
        self.macros = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            directions = cell.get("port_directions", {})
            if kind in FLOPS:
                for index, q in enumerate(pins["Q"]):
                    flop = {"cell": name, "q": q, "clk": pins["CLK"][0], "type": kind,
                            "params": cell.get("parameters", {})}
                    if name.startswith("$driver$"):
                        flop["name"] = name[len("$driver$"):] + (f"[{index}]" if len(pins["Q"]) > 1 else "")
                    for pin in ASYNC_PINS + DATA_PINS:
                        if pin in pins:
                            bits = pins[pin]
                            flop[pin] = [bits[index]] if pin in ("D", "SET", "CLR", "AD") else bits
                    flop["number"] = len(self.flops)
                    self.flops.append(flop)
                    self.driver[q] = ("flop", flop["number"])
                    for pin in ASYNC_PINS + DATA_PINS:
                        for bit in flop.get(pin, []):
                            self.readers.setdefault(bit, []).append(("flop", flop["number"], pin))
                continue
            live = [pin for pin in pins if directions.get(pin) == "input"]
            held = kind == "$mux" and all(self.ports.get(bit) in HELD_LOW for bit in pins["S"])
            if held:
                kind = "$pos"
                live = ["A"]
            inputs = [bit for pin in live for bit in pins[pin]]
            outputs = [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits]
            node = {"cell": name, "type": kind, "inputs": inputs, "outputs": outputs, "pins": pins,
                    "params": cell.get("parameters", {}), "held": held, "live": live}
            if not kind.startswith("$"):
                self.macros[name] = node
            for bit in outputs:
                self.driver[bit] = ("cell", node)
            for pin in live:
                for bit in pins[pin]:
                    self.readers.setdefault(bit, []).append(("cell", node, pin))

    def name(self, bit):
        driver = self.driver.get(bit)
        if driver and driver[0] == "flop" and "name" in self.flops[driver[1]]:
            return self.flops[driver[1]]["name"]
        return self.names.get(bit, f"net {bit}")

    def clock_domain(self, bit):
        for _ in range(64):
            if bit in self.ports:
                return CLOCK_DOMAINS.get(self.ports[bit])
            driver = self.driver.get(bit)
            if driver is None or driver[0] != "cell":
                return None
            node = driver[1]
            if node["type"] == CLOCK_GATE:
                bit = node["pins"]["CLK"][0]
            elif node["type"] in PASS_CELLS and len(node["inputs"]) == 1:
                bit = node["inputs"][0]
            else:
                return None
        return None

    def cone(self, bit, through_async):
        """Ports and registers reached back from a bit through logic, and also through the asynchronous inputs of
        those registers when through_async is set."""
        seen = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if bit in self.ports:
                yield "port", self.ports[bit]
                continue
            driver = self.driver.get(bit)
            if driver is None:
                continue
            if driver[0] == "cell":
                stack.extend(driver[1]["inputs"])
                continue
            flop = self.flops[driver[1]]
            yield "flop", flop
            if through_async:
                for pin in ASYNC_PINS:
                    stack.extend(flop.get(pin, []))

    def reset_sources(self, bit):
        """Reset pins that reach a bit through logic and through the asynchronous inputs of the registers driving it."""
        return {item for kind, item in self.cone(bit, True) if kind == "port" and item in RESET_DOMAINS}

    def async_net(self, flop):
        return tuple(bit for pin in ASYNC_PINS for bit in flop.get(pin, []))

    def fanout(self, bit):
        """Registers and other sinks that a bit reaches through logic, with the pin reached."""
        sinks = []
        seen = set()
        stack = [(bit, True)]
        while stack:
            bit, direct = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports:
                sinks.append(("port", self.ports[bit], None, direct))
            for reader in self.readers.get(bit, []):
                if reader[0] == "flop":
                    sinks.append(("flop", reader[1], reader[2], direct))
                else:
                    node = reader[1]
                    if node["type"].startswith("$"):
                        passes = node["type"] in PASS_CELLS
                        stack.extend((out, direct and passes) for out in node["outputs"])
                    else:
                        sinks.append(("macro", node["cell"], reader[2], direct))
        return sinks

    def first_stage(self, number):
        """A register whose output enters only the data input of one register of the same clock."""
        flop = self.flops[number]
        sinks = self.fanout(flop["q"])
        if len(sinks) != 1:
            return False
        kind, target, pin, direct = sinks[0]
        if kind != "flop" or pin != "D" or not direct:
            return False
        return self.clock_domain(self.flops[target]["clk"]) == self.clock_domain(flop["clk"])


def check(netlist):
    listed = []
    faults = []
    for flop in netlist.flops:
        domain = netlist.clock_domain(flop["clk"])
        sources = set()
        for pin in ASYNC_PINS:
            for bit in flop.get(pin, []):
                sources |= netlist.reset_sources(bit)
        partners = sorted(pin for pin in sources if RESET_DOMAINS[pin] != domain)
        if not partners:
            continue
        name = netlist.name(flop["q"])
        problems = []
        data_sinks = set()
        for kind, target, pin, direct in netlist.fanout(flop["q"]):
            if kind != "flop":
                problems.append(f"reaches {kind} {target}")
                continue
            if pin in ASYNC_PINS or target == flop["number"]:
                continue
            other = netlist.flops[target]
            if netlist.async_net(other) == netlist.async_net(flop):
                continue
            data_sinks.add((target, pin, direct))
        registers = sorted({target for target, _, _ in data_sinks})
        if len(registers) > 1:
            shown = ", ".join(netlist.name(netlist.flops[target]["q"]) for target in registers[:6])
            problems.append(f"reaches {len(registers)} registers ({shown}{', ...' if len(registers) > 6 else ''})")
        for target, pin, direct in sorted(data_sinks):
            if len(registers) > 1:
                break
            if pin != "D" or not direct or not netlist.first_stage(target):
                problems.append(f"reaches {netlist.name(netlist.flops[target]['q'])} ({pin}), not a synchronizer's first stage")
        listed.append((name, domain, partners, problems))
        if problems:
            faults.append((name, problems))
    return listed, faults


def base_name(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def cleared_in_cone(netlist, bit, pin):
    """Registers that the reset pin clears, and the pin itself, reached from a bit through logic."""
    found = set()
    for kind, item in netlist.cone(bit, False):
        if kind == "port":
            if item == pin:
                found.add(pin)
            continue
        sources = set()
        for async_pin in ASYNC_PINS:
            for async_bit in item.get(async_pin, []):
                sources |= netlist.reset_sources(async_bit)
        if pin in sources:
            found.add(base_name(netlist.name(item["q"])))
    return found


def check_kept(netlist, pin, names):
    """Kept registers, each with the cleared registers that reach its data, enable or synchronous reset."""
    results = {}
    for flop in netlist.flops:
        name = base_name(netlist.name(flop["q"]))
        if name not in names:
            continue
        reached = results.setdefault(name, set())
        for async_pin in ASYNC_PINS:
            for bit in flop.get(async_pin, []):
                if pin in netlist.reset_sources(bit):
                    reached.add(f"{pin} at its asynchronous input")
        for data_pin in DATA_PINS:
            for bit in flop.get(data_pin, []):
                reached |= cleared_in_cone(netlist, bit, pin)
    return results


def check_macro_pins(netlist, pin, macros, kept_names):
    """Macro pins, each with the registers other than kept ones, and the reset net, that reach it through logic."""
    results = {}
    for cell, pins in macros:
        node = netlist.macros.get(cell)
        if node is None:
            continue
        for macro_pin in pins:
            if macro_pin not in node["pins"]:
                results[f"{cell}.{macro_pin}"] = {"no such pin"}
                continue
            reached = set()
            for bit in node["pins"][macro_pin]:
                for kind, item in netlist.cone(bit, False):
                    if kind == "port":
                        if item in RESET_DOMAINS:
                            reached.add(item)
                        continue
                    name = base_name(netlist.name(item["q"]))
                    if name not in kept_names:
                        reached.add(name)
            results[f"{cell}.{macro_pin}"] = reached
    return results


class Unsupported(Exception):
    pass


def evaluate(netlist, bit, values, memo):
    """Value of a bit with the registers and ports in values, through the cells that drive it."""
    if bit in ("0", "1"):
        return int(bit)
    if not isinstance(bit, int):
        raise Unsupported(f"constant {bit}")
    if bit in values:
        return values[bit]
    if bit in memo:
        return memo[bit]
    driver = netlist.driver.get(bit)
    if driver is None or driver[0] != "cell" or not driver[1]["type"].startswith("$"):
        raise Unsupported(f"undriven or macro bit {netlist.name(bit)}")
    node = driver[1]
    if node["type"] in BITWISE:
        index = node["pins"]["Y"].index(bit)
        value = bitwise(node, index, lambda b: evaluate(netlist, b, values, memo))
        memo[bit] = value
        return value
    outputs = cell_outputs(netlist, node, values, memo)
    for out_bit, value in zip(node["outputs"], outputs):
        memo[out_bit] = value
    return memo[bit]


BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux"}


def bit_inputs(node, bit):
    """The input bits that one output bit of a cell reads: the same bit position for bitwise cells, else all."""
    if node["type"] not in BITWISE:
        return node["inputs"]
    pins = node["pins"]
    index = pins["Y"].index(bit)
    found = []
    for name in ("A", "B"):
        if name in pins and name in node["live"] and index < len(pins[name]):
            found.append(pins[name][index])
    if node["type"] == "$mux" and "S" in node["live"]:
        found += pins["S"]
    return found


def bitwise(node, index, get):
    pins = node["pins"]
    kind = node["type"]

    def at(name):
        bits = pins[name]
        return get(bits[index]) if index < len(bits) else 0

    if kind in ("$pos", "$buf"):
        return at("A")
    if kind == "$not":
        return 1 - at("A")
    if kind == "$mux":
        if "S" not in node["live"]:
            return at("A")
        return at("B") if get(pins["S"][0]) else at("A")
    a, b = at("A"), at("B")
    return {"$and": a & b, "$or": a | b, "$xor": a ^ b, "$xnor": 1 - (a ^ b)}[kind]


def cell_outputs(netlist, node, values, memo):
    kind = node["type"]
    pins = node["pins"]
    params = node["params"]

    def word(name):
        return [evaluate(netlist, b, values, memo) for b in pins[name]]

    def number(bits):
        return sum(b << i for i, b in enumerate(bits))

    width = len(pins["Y"]) if "Y" in pins else 0
    for key in ("A_SIGNED", "B_SIGNED"):
        if int(str(params.get(key, "0")), 2 if set(str(params.get(key, "0"))) <= {"0", "1"} else 10):
            raise Unsupported(f"signed {kind}")
    mask = (1 << width) - 1

    def result(value):
        return [(value >> i) & 1 for i in range(width)]

    if kind in ("$pos", "$buf"):
        return result(number(word("A")))
    if kind == "$not":
        return result(~number(word("A")) & mask)
    if kind in ("$and", "$or", "$xor", "$xnor"):
        a, b = number(word("A")), number(word("B"))
        value = {"$and": a & b, "$or": a | b, "$xor": a ^ b, "$xnor": ~(a ^ b)}[kind]
        return result(value & mask)
    if kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor", "$logic_not"):
        a = word("A")
        value = {"$reduce_and": int(all(a)), "$reduce_or": int(any(a)), "$reduce_bool": int(any(a)),
                 "$reduce_xor": sum(a) & 1, "$reduce_xnor": 1 - (sum(a) & 1), "$logic_not": int(not any(a))}[kind]
        return result(value)
    if kind in ("$logic_and", "$logic_or"):
        a, b = any(word("A")), any(word("B"))
        return result(int(a and b) if kind == "$logic_and" else int(a or b))
    if kind in ("$eq", "$ne", "$lt", "$le", "$gt", "$ge"):
        a, b = number(word("A")), number(word("B"))
        value = {"$eq": a == b, "$ne": a != b, "$lt": a < b, "$le": a <= b, "$gt": a > b, "$ge": a >= b}[kind]
        return result(int(value))
    if kind in ("$add", "$sub"):
        a, b = number(word("A")), number(word("B"))
        return result((a + b if kind == "$add" else a - b) & mask)
    if kind in ("$shr", "$shl"):
        a, b = number(word("A")), number(word("B"))
        return result((a >> b if kind == "$shr" else a << b) & mask)
    if kind == "$mux":
        select = evaluate(netlist, pins["S"][0], values, memo)
        return word("B") if select else word("A")
    if kind == "$pmux":
        select = word("S")
        if sum(select) > 1:
            raise Unsupported("$pmux with several selects")
        if not any(select):
            return word("A")
        index = select.index(1)
        return [evaluate(netlist, b, values, memo) for b in pins["B"][index * width:(index + 1) * width]]
    raise Unsupported(kind)


def support(netlist, bits):
    """Register outputs and ports that the bits read through logic."""
    found = set()
    for bit in bits:
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or not isinstance(current, int):
                continue
            seen.add(current)
            if current in netlist.ports:
                found.add(current)
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                continue
            if driver[0] == "flop":
                found.add(current)
            else:
                stack.extend(bit_inputs(driver[1], current))
    return sorted(found)


def next_state(netlist, flop, values, memo):
    value = evaluate(netlist, flop["D"][0], values, memo)
    if "EN" in flop:
        polarity = int(str(flop["params"].get("EN_POLARITY", "1")), 2)
        if evaluate(netlist, flop["EN"][0], values, memo) != polarity:
            return evaluate(netlist, flop["q"], values, memo)
    return value


SUPPORT_LIMIT = 20


def check_offered(netlist, pairs):
    """Offered registers: a bit may change only while its offer flag is low and does not rise at that edge."""
    results = {}
    for register, flag in pairs:
        flag_flops = [flop for flop in netlist.flops if base_name(netlist.name(flop["q"])) == flag]
        bits = [flop for flop in netlist.flops if base_name(netlist.name(flop["q"])) == register]
        if not bits or len(flag_flops) != 1:
            continue
        offer = flag_flops[0]
        problems = results.setdefault(register, [])
        if not any(offer.get(pin) for pin in ASYNC_PINS):
            problems.append(f"its offer flag {flag} has no reset")
        for flop in bits:
            if any(flop.get(pin) for pin in ASYNC_PINS):
                problems.append(f"{netlist.name(flop['q'])} has a reset")
                continue
            watched = flop["D"] + flop.get("EN", []) + offer["D"] + offer.get("EN", [])
            free = sorted(set(support(netlist, watched)) | {flop["q"], offer["q"]})
            if len(free) > SUPPORT_LIMIT:
                problems.append(f"{netlist.name(flop['q'])}: {len(free)} bits to try, more than {SUPPORT_LIMIT}")
                continue
            for count in range(1 << len(free)):
                values = {bit: (count >> i) & 1 for i, bit in enumerate(free)}
                memo = {}
                try:
                    changes = next_state(netlist, flop, values, memo) != values[flop["q"]]
                    if not changes:
                        continue
                    offered = values[offer["q"]] or next_state(netlist, offer, values, memo)
                except Unsupported as error:
                    problems.append(f"{netlist.name(flop['q'])}: cannot evaluate ({error})")
                    break
                if offered:
                    shown = ", ".join(f"{netlist.name(bit)}={values[bit]}" for bit in free)
                    problems.append(f"{netlist.name(flop['q'])} changes while {flag} is or becomes high ({shown})")
                    break
    return results


def register_groups(netlist):
    """Registers by base name, with their flops."""
    groups = {}
    for flop in netlist.flops:
        groups.setdefault(base_name(netlist.name(flop["q"])), []).append(flop)
    return groups


def matches(name, pattern):
    """A name against a pattern in which only * is a wildcard."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def check_classes(netlist, domains, named, classes):
    """Registers without reset in the domains whose next state reads registers that the domain's reset clears and
    that no rule or class names: each with the class found or None."""
    results = {}
    for name, flops in sorted(register_groups(netlist).items()):
        if name in named:
            continue
        for flop in flops:
            if any(flop.get(pin) for pin in ASYNC_PINS):
                break
            domain = netlist.clock_domain(flop["clk"])
            pin = domains.get(domain)
            if pin is None:
                break
            cleared = set()
            for data_pin in DATA_PINS:
                for bit in flop.get(data_pin, []):
                    cleared |= cleared_in_cone(netlist, bit, pin)
            if not cleared:
                continue
            found = None
            for pattern, kind, reason in classes:
                if matches(name, pattern):
                    found = (kind, reason)
                    break
            if found and found[0] == "decision" and len(flops) != 1:
                found = ("decision of more than one bit", None)
            results[name] = (domain, found, sorted(cleared))
            break
    return results


def parse_lists(items, pairs=False):
    """PIN:a,b,c entries into a dictionary by pin; with pairs, entries are register=flag."""
    table = {}
    for item in items or []:
        pin, _, names = item.partition(":")
        if pin not in RESET_DOMAINS or not names:
            sys.exit(f"cannot read {item}: expected a reset pin, a colon and names")
        entries = names.split(",")
        if pairs:
            entries = [tuple(entry.split("=", 1)) for entry in entries]
            if any(len(entry) != 2 for entry in entries):
                sys.exit(f"cannot read {item}: expected register=flag entries")
        table.setdefault(pin, []).extend(entries)
    return table


def report(results, verdict, detail):
    """Print each name's verdict and the registers that fail it, and return the faults."""
    faults = []
    for name in sorted(results):
        reached = sorted(results[name])
        print(f"{'FAIL' if reached else 'pass'}  " + verdict.format(name))
        if reached:
            shown = ", ".join(reached[:6]) + (", ..." if len(reached) > 6 else "")
            print("        " + detail.format(shown))
            faults.append((name, reached))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", help="sources, by default the design's")
    parser.add_argument("--top", default=None)
    parser.add_argument("--expect-fail", metavar="EXPECTED", help="pass only if exactly the registers listed there fail")
    parser.add_argument("--kept", action="append", metavar="PIN:NAMES",
                        help="registers kept through the reset at PIN, comma-separated, instead of the design's")
    parser.add_argument("--macro-pins", action="append", metavar="PIN:CELL=PINS",
                        help="a macro cell and its content pins joined by +, instead of the design's")
    parser.add_argument("--offered", action="append", metavar="PIN:REGISTER=FLAG",
                        help="offered answers and their flags, instead of the design's")
    parser.add_argument("--classed", action="append", metavar="DOMAIN:PIN",
                        help="a domain whose registers without reset are classed, instead of the design's")
    parser.add_argument("--class", dest="classes", action="append", metavar="KIND:PATTERN",
                        help="a class for registers matching PATTERN, instead of the design's")
    args = parser.parse_args()
    design = json.loads((ROOT / "design.json").read_text())
    files = [pathlib.Path(path) for path in args.files] or [ROOT / path for path in design["files"]]
    top = args.top or design["top"]
    own = not args.files
    kept_table = parse_lists(args.kept) if args.kept else (KEPT if own else {})
    offered_table = parse_lists(args.offered, pairs=True) if args.offered else (OFFERED if own else {})
    if args.macro_pins:
        macro_table = {}
        for pin, entries in parse_lists(args.macro_pins, pairs=True).items():
            macro_table[pin] = [(cell, tuple(pins.split("+"))) for cell, pins in entries]
    else:
        macro_table = MACRO_PINS if own else {}
    if args.classed:
        domains = {}
        for item in args.classed:
            domain, _, pin = item.partition(":")
            if pin not in RESET_DOMAINS:
                sys.exit(f"cannot read {item}: expected a domain, a colon and a reset pin")
            domains[domain] = pin
    else:
        domains = CLASSED_DOMAINS if own else {}
    if args.classes:
        classes = []
        for item in args.classes:
            kind, _, pattern = item.partition(":")
            classes.append((pattern, kind, "named on the command line"))
    else:
        classes = CLASSES if own else []

    with tempfile.TemporaryDirectory() as folder:
        out = pathlib.Path(folder) / "netlist.json"
        elaborate(files, top, out)
        netlist = Netlist(out, top)
    listed, faults = check(netlist)
    for name, domain, partners, problems in listed:
        verdict = "FAIL" if problems else "pass"
        print(f"{verdict}  {name} ({domain} clock) set or cleared by {', '.join(partners)}")
        for problem in problems:
            print(f"        {problem}")
    print(f"{len(listed)} registers set or cleared by a partner's reset, {len(faults)} faults")

    missing = []
    judged = 0
    named = set()
    for pin, names in kept_table.items():
        named |= set(names)
        kept = check_kept(netlist, pin, names)
        missing += [f"register {name}" for name in names if name not in kept]
        faults += report(kept, "{} kept through " + pin, "takes its next state from {}, which " + pin + " clears")
        judged += len(kept)
        print(f"{len(kept)} registers kept through {pin}, {sum(1 for name in kept if kept[name])} faults")

    for pin, macros in macro_table.items():
        kept_names = set(kept_table.get(pin, []))
        results = check_macro_pins(netlist, pin, macros, kept_names)
        missing += [f"macro {cell}" for cell, _ in macros if cell not in netlist.macros]
        faults += report(results, "macro pin {} driven by registers kept through " + pin, "reached from {}")
        judged += len(results)
        print(f"{len(results)} macro pins judged under {pin}, {sum(1 for name in results if results[name])} faults")

    for pin, pairs in offered_table.items():
        named |= {register for register, _ in pairs} | {flag for _, flag in pairs}
        results = check_offered(netlist, pairs)
        missing += [f"offered register {register} or its flag {flag}" for register, flag in pairs
                    if register not in results]
        for name in sorted(results):
            problems = results[name]
            flag = dict(pairs)[name]
            print(f"{'FAIL' if problems else 'pass'}  {name} offered by {flag} an edge after its capture ({pin})")
            for problem in problems[:4]:
                print(f"        {problem}")
            if problems:
                faults.append((name, problems))
        judged += len(results)
        print(f"{len(results)} offered registers under {pin}, {sum(1 for name in results if results[name])} faults")

    if domains:
        results = check_classes(netlist, domains, named, classes)
        unclassed = 0
        for name, (domain, found, cleared) in results.items():
            if found and found[1]:
                print(f"pass  {name} ({domain}) {found[0]}: {found[1]}")
                continue
            unclassed += 1
            shown = ", ".join(cleared[:4]) + (", ..." if len(cleared) > 4 else "")
            print(f"FAIL  {name} ({domain}) has no reset and takes its next state from {shown}, "
                  f"which {domains[domain]} clears, {found[0] if found else 'and no rule or class names it'}")
            faults.append((name, cleared))
        judged += len(results)
        print(f"{len(results)} registers without reset classed in the {', '.join(sorted(domains))} domains, "
              f"{unclassed} faults")

    for name in missing:
        print(f"FAIL  no {name} was found")
    if missing:
        return 1
    if not listed and not judged:
        print("FAIL  no register set or cleared by a partner's reset was found")
        return 1
    if args.expect_fail:
        expected = [line.strip() for line in pathlib.Path(args.expect_fail).read_text().splitlines() if line.strip()]
        found = sorted(name for name, _ in faults)
        if found != sorted(expected):
            print(f"FAIL  the bad case should fail at {', '.join(sorted(expected))}, and failed at {', '.join(found) or 'nothing'}")
            return 1
        print("the bad case fails as expected")
        return 0
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
