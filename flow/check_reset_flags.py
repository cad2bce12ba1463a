#!/usr/bin/env python3
"""List the registers that another domain's reset sets or clears, and hold their fan-out to one synchronizer.

Such a register changes at the moment a partner's reset pin falls, with no relation to its own clock. Its
output may therefore enter one flip-flop only, the first stage of a synchronizer on the consuming clock,
besides its own hold loop, the asynchronous set or clear of other registers, and registers that the same
reset net sets or clears with it (the stages of a reset synchronizer). Logic that reaches several registers
of a clock controller from it can capture the change on one of them and miss it on another.

The registers that keep the sample domain's waiting ensemble starts and the input FIFO's entries through a
sample reset meet the same hazard from their own domain's reset. They may take their next state only from
registers that this reset does not clear, and the reset net may not reach their data inputs.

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

# Registers kept through their own domain's reset, by the reset pin. The input FIFO's published pointer is left
# out: it takes the acceptance of a write, and only one of its bits can change at an edge.
KEPT_PIN = "sclk_rst_n"
KEPT = [f"u_sample_domain.{name}" for name in
        ("total", "run_head", "run_used", "run_count", "run_number", "run_length", "close_pending", "ensemble_open",
         "running_prior")]
KEPT += [f"u_input_fifo.{name}" for name in ("memory", "write_answer", "write_gray_prior")]

# functional mode: the reset synchronizers' test bypass passes the synchronizer
HELD_LOW = {"test_mode", "scan_en"}

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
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
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            directions = cell.get("port_directions", {})
            if kind in FLOPS:
                for index, q in enumerate(pins["Q"]):
                    flop = {"cell": name, "q": q, "clk": pins["CLK"][0]}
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
            node = {"cell": name, "type": kind, "inputs": inputs, "outputs": outputs, "pins": pins}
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", help="sources, by default the design's")
    parser.add_argument("--top", default=None)
    parser.add_argument("--expect-fail", metavar="EXPECTED", help="pass only if exactly the registers listed there fail")
    parser.add_argument("--kept", help="registers kept through the sample reset, comma-separated, instead of the design's")
    args = parser.parse_args()
    design = json.loads((ROOT / "design.json").read_text())
    files = [pathlib.Path(path) for path in args.files] or [ROOT / path for path in design["files"]]
    top = args.top or design["top"]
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

    kept_names = args.kept.split(",") if args.kept else ([] if args.files else KEPT)
    kept = check_kept(netlist, KEPT_PIN, kept_names)
    missing = [name for name in kept_names if name not in kept]
    for name in sorted(kept):
        reached = sorted(kept[name])
        print(f"{'FAIL' if reached else 'pass'}  {name} kept through {KEPT_PIN}")
        if reached:
            shown = ", ".join(reached[:6]) + (", ..." if len(reached) > 6 else "")
            print(f"        takes its next state from {shown}, which {KEPT_PIN} clears")
            faults.append((name, reached))
    print(f"{len(kept)} registers kept through {KEPT_PIN}, {sum(1 for name in kept if kept[name])} faults")
    for name in missing:
        print(f"FAIL  no register named {name} was found")
    if missing:
        return 1
    if not listed and not kept:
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
