#!/usr/bin/env python3
"""Write the test top for the model correlation runs, from the block's routed netlist."""
import argparse
import os
import re
import sys

CLOCKS = ("cclk", "sclk", "lclk", "pclk")
REGISTER_CELL = "sg13g2_dfrbpq_1"

# synchronous ports as (group, clock)
GROUPS = {
    "beam_rf": ("beam_inputs", "sclk"),
    "beam_valid": ("beam_inputs", "sclk"),
    "beam_firing_start": ("beam_inputs", "sclk"),
    "beam_ensemble_start": ("beam_inputs", "sclk"),
    "cable_data": ("cable_outputs", "lclk"),
    "cable_valid": ("cable_outputs", "lclk"),
    "cable_ready": ("cable_ready", "lclk"),
    "reg_req": ("register_inputs", "pclk"),
    "reg_write": ("register_inputs", "pclk"),
    "reg_addr": ("register_inputs", "pclk"),
    "reg_wdata": ("register_inputs", "pclk"),
    "reg_rdata": ("register_outputs", "pclk"),
    "reg_ack": ("register_outputs", "pclk"),
    "reg_error": ("register_outputs", "pclk"),
    "stop_cclk_ack": ("stop_acknowledges", "cclk"),
    "stop_sclk_ack": ("stop_acknowledges", "sclk"),
    "stop_lclk_ack": ("stop_acknowledges", "lclk"),
    "stop_pclk_ack": ("stop_acknowledges", "pclk"),
}

# ports that stay open at the top: asynchronous or static pins, and scan, which is not compared
OPEN_INPUTS = re.compile(r"(cclk|sclk|lclk|pclk)_rst_n|stop_(cclk|sclk|lclk|pclk)_req|test_mode|scan_en|scan_in")
OPEN_OUTPUTS = re.compile(r"scan_out")


def block_ports(netlist, module):
    """Ports of the module as [(name, direction, msb, lsb)], in declaration order."""
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(r"\s*module\s+%s\b" % re.escape(module), line) is not None
                continue
            if re.match(r"\s*(endmodule|wire|assign|\w+\s+\w+\s*\()", line) and not re.match(r"\s*(input|output)\b", line):
                if ports:
                    break
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports.append((name, direction, None, None))
                else:
                    ports.append((name, direction, int(msb), int(lsb)))
    if not ports:
        sys.exit("correlation top: no ports of module %s in %s" % (module, netlist))
    return ports


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def instance_name(prefix, bit):
    return prefix + "_" + re.sub(r"\W", "_", bit).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", default="tambourin")
    parser.add_argument("--out", required=True, help="folder for correlation_top.v and ports.tsv")
    options = parser.parse_args()

    ports = block_ports(options.netlist, options.module)
    top_inputs = ["chip_reset_n"]
    connections = []
    registers = []
    table = []
    launches = 0
    for name, direction, msb, lsb in ports:
        if name in CLOCKS:
            top_inputs.append(name)
            connections.append((name, name))
            continue

        if direction == "input" and OPEN_INPUTS.fullmatch(name):
            width = "" if msb is None else "[%d:%d] " % (msb, lsb)
            top_inputs.append(width + name)
            connections.append((name, name))
            continue

        if direction == "output" and OPEN_OUTPUTS.fullmatch(name):
            connections.append((name, ""))
            continue

        if name not in GROUPS:
            sys.exit("correlation top: port %s (%s) has no group" % (name, direction))
        group, clock = GROUPS[name]
        net = "chip_" + name
        width = "" if msb is None else "[%d:%d] " % (msb, lsb)
        registers.append("  wire %s%s;" % (width, net))
        connections.append((name, net))
        for bit in bits(name, msb, lsb):
            bit_net = bit.replace(name, net, 1)
            if direction == "input":
                cell = instance_name("launch", bit)
                pins = ".CLK(%s), .RESET_B(chip_reset_n), .D(chip_data[%d]), .Q(%s)" % (clock, launches, bit_net)
                launches += 1
            else:
                cell = instance_name("capture", bit)
                pins = ".CLK(%s), .RESET_B(chip_reset_n), .D(%s), .Q()" % (clock, bit_net)
            registers.append("  %s %s (%s);" % (REGISTER_CELL, cell, pins))
            table.append((bit, direction, clock, group, cell))

    missing = sorted(set(GROUPS) - {name for name, _, _, _ in ports})
    if missing:
        sys.exit("correlation top: the block has no port %s" % ", ".join(missing))

    # every launch register takes its own data input, so that no two ports carry one signal
    top_inputs.insert(0, "[%d:0] chip_data" % (launches - 1))

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "correlation_top.v"), "w") as verilog:
        verilog.write("// generated by flow/correlation_top.py from %s\n" % options.netlist)
        names = [declaration.split()[-1] for declaration in top_inputs]
        verilog.write("module correlation_top (%s);\n" % ", ".join(names))
        for declaration in top_inputs:
            verilog.write("  input %s;\n" % declaration)
        verilog.write("\n".join(registers) + "\n\n")
        pins = ",\n".join("    .%s(%s)" % pair for pair in connections)
        verilog.write("  %s u_block (\n%s\n  );\n" % (options.module, pins))
        verilog.write("endmodule\n")

    with open(os.path.join(options.out, "ports.tsv"), "w") as listing:
        listing.write("port\tdirection\tclock\tgroup\tregister\n")
        for row in table:
            listing.write("\t".join(row) + "\n")
    print("correlation top: %d ports in %d groups" % (len(table), len({row[3] for row in table})))


if __name__ == "__main__":
    main()
