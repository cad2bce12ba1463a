#!/usr/bin/env python3
"""Write the port nets of the block's SPEF again as nets of the correlation test top."""
import argparse
import re
import sys

CLOCKS = ("cclk", "sclk", "lclk", "pclk")


def read_ports(listing):
    ports = {}
    with open(listing) as text:
        next(text)
        for line in text:
            port, direction, clock, group, register = line.rstrip("\n").split("\t")
            top_net = "chip_" + port
            if direction == "input":
                ports[port] = (top_net, "%s:Q" % register, "O")
            else:
                ports[port] = (top_net, "%s:D" % register, "I")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("ports")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    ports = read_ports(options.ports)
    names = {}
    header = []
    section = "header"
    written = set()
    net_lines = []
    prefix = options.instance + "/"

    def name_of(token):
        return names.get(token, token) if token.startswith("*") else token

    def node(token, port, top_node):
        # a node is a port, an instance pin (inst:pin) or an inner node of a net (net:n)
        if token == port:
            return top_node
        if ":" in token:
            base, suffix = token.rsplit(":", 1)
            base = name_of(base)
            if base == port:
                return "%s:%s" % (ports_top[port], suffix)
            return "%s%s:%s" % (prefix, base, suffix)
        return prefix + name_of(token)

    ports_top = {port: entry[0] for port, entry in ports.items()}
    for clock in CLOCKS:
        ports_top[clock] = clock

    # The timer keeps a network on the net of its driver, and a SPEF read with -path leaves each
    # port net on the block's side, so the chip register takes the port node's place here.
    out = open(options.out, "w")

    def flush(lines):
        # lines of one D_NET; kept only if it is a port net of the test top
        first = lines[0].split()
        net = name_of(first[1])
        if net not in ports_top:
            return
        if net in CLOCKS:
            top_node, pin, direction = net, None, None
        elif net in ports:
            _, pin, direction = ports[net]
            top_node = pin
        else:
            return
        written.add(net)
        part = None
        out.write("*D_NET %s %s\n" % (ports_top[net], first[2]))
        for line in lines[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                part = fields[0]
                out.write(line)
                continue
            if part == "*CONN":
                if fields[0] == "*P":
                    if pin is None:
                        out.write("*P %s %s\n" % (net, fields[2]))
                    else:
                        out.write("*I %s %s\n" % (pin, direction))
                else:
                    rest = " ".join(fields[2:])
                    out.write("*I %s %s\n" % (node(fields[1], net, top_node), rest))
            elif part == "*CAP":
                # couplings are timed as ground capacitance, so they are written as such
                if len(fields) == 4:
                    out.write("%s %s %s\n" % (fields[0], node(fields[1], net, top_node), fields[3]))
                else:
                    out.write("%s %s %s\n" % (fields[0], node(fields[1], net, top_node), fields[2]))
            elif part == "*RES":
                out.write("%s %s %s %s\n" % (fields[0], node(fields[1], net, top_node),
                                              node(fields[2], net, top_node), fields[3]))
        out.write("\n")

    with open(options.spef) as spef:
        for line in spef:
            if section == "nets":
                if line.startswith("*D_NET"):
                    if net_lines:
                        flush(net_lines)
                    net_lines = [line]
                elif net_lines:
                    net_lines.append(line)
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                net_lines = [line]
                continue
            if section == "header":
                if line.startswith("*DESIGN "):
                    line = '*DESIGN "correlation_top"\n'
                header.append(line)
                if line.startswith("*L_UNIT"):
                    out.write("".join(header) + "\n")
            elif section == "map":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
        if net_lines:
            flush(net_lines)
    out.close()

    missing = sorted(set(ports_top) - written)
    if missing:
        sys.exit("correlation parasitics: no port net for %s" % ", ".join(missing))
    print("correlation parasitics: %d port nets written" % len(written))


if __name__ == "__main__":
    main()
