#!/usr/bin/env python3
"""Spare cell clusters on a regular pitch, denser over the control logic, written as a Tcl list."""
import argparse
import math
import sys

PITCH_X = 190.0
PITCH_Y = 174.0
REACH = 150.0
# room for legalization and the cluster's own spread
FILL_REACH = 125.0

CONTROL_UNITS = {
    "dispatcher": ["u_core_domain.u_dispatcher."],
    "tracker": ["u_core_domain.u_tracker."],
    "packer": ["u_core_domain.u_packer."],
    "register file": ["u_register_file."],
    "input FIFO control": ["u_input_fifo."],
    "output FIFO control": ["u_output_fifo."],
}
FIFO_STORAGE = ["u_input_fifo.memory"]


def read_sites(path):
    sites = {"blockage": [], "lane": []}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            if kind in ("blockage", "lane"):
                sites[kind].append(tuple(map(float, values)))
            elif kind == "region":
                sites["region_" + values[0]] = tuple(map(float, values[1:]))
            elif kind == "core":
                sites["core"] = tuple(map(float, values))
            else:
                sys.exit("%s: cannot read %r" % (path, line))
    if "core" not in sites:
        sys.exit("%s: no core line" % path)
    return sites


def read_registers(path):
    registers = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit("%s:%d: cannot read %r" % (path, number, line))
            registers.append((fields[0].replace("\\", ""), fields[1], float(fields[2]), float(fields[3])))
    return registers


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def free(sites, x, y):
    core = sites["core"]
    if not inside(core, x, y):
        return False
    return not any(inside(box, x, y) for box in sites["blockage"] + sites["lane"])


def nearest_free(sites, x, y):
    # the nearest point just outside the macro halos or the pin lane that hold a point, if any is free
    if free(sites, x, y):
        return x, y
    candidates = []
    for box in sites["blockage"] + sites["lane"]:
        if inside(box, x, y):
            candidates += [(box[0] - 1.0, y), (box[2] + 1.0, y), (x, box[1] - 1.0), (x, box[3] + 1.0)]
    candidates = [point for point in candidates if free(sites, *point)]
    if not candidates:
        return None
    return min(candidates, key=lambda point: math.hypot(point[0] - x, point[1] - y))


def percentile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def plan(sites, registers):
    core = sites["core"]
    clusters = []

    # Base grid over the whole core. A point that falls just inside a macro halo moves to the halo's edge,
    # so that the registers along the macro keep a cluster near them.
    columns = int(math.ceil((core[2] - core[0]) / PITCH_X))
    rows = int(math.ceil((core[3] - core[1]) / PITCH_Y))
    step_x = (core[2] - core[0]) / columns
    step_y = (core[3] - core[1]) / rows
    for row in range(rows):
        for column in range(columns):
            x = core[0] + (column + 0.5) * step_x
            y = core[1] + (row + 0.5) * step_y
            edge = nearest_free(sites, x, y)
            if edge and math.hypot(edge[0] - x, edge[1] - y) <= min(step_x, step_y) / 4:
                clusters.append({"x": edge[0], "y": edge[1], "kind": "full", "source": "grid"})

    # gate clusters between the grid points over each control unit
    for unit, prefixes in CONTROL_UNITS.items():
        points = [(x, y) for name, _, x, y in registers
                  if any(name.startswith(prefix) for prefix in prefixes)
                  and not any(name.startswith(prefix) for prefix in FIFO_STORAGE)]
        if not points:
            sys.exit("no registers of the %s" % unit)
        box = (percentile([p[0] for p in points], 0.1), percentile([p[1] for p in points], 0.1),
               percentile([p[0] for p in points], 0.9), percentile([p[1] for p in points], 0.9))
        for row in range(rows):
            for column in range(columns):
                x = core[0] + (column + 1.0) * step_x
                y = core[1] + (row + 1.0) * step_y
                if inside(box, x, y) and free(sites, x, y) and \
                        not any(c["x"] == x and c["y"] == y for c in clusters):
                    clusters.append({"x": x, "y": y, "kind": "gates", "source": unit})

    # Full clusters where a register is still out of reach, at the register itself or at the nearest free
    # site. A register that global placement left over a macro keeps its cluster at the macro's halo edge.
    full = [c for c in clusters if c["kind"] == "full"]
    served = set()
    while True:
        worst, worst_distance = None, 0.0
        for register in registers:
            if register[0] in served:
                continue
            distance = min(math.hypot(register[2] - c["x"], register[3] - c["y"]) for c in full)
            if distance > worst_distance:
                worst, worst_distance = register, distance
        if worst_distance <= FILL_REACH:
            break
        served.add(worst[0])
        edge = nearest_free(sites, worst[2], worst[3])
        if not edge:
            sys.exit("no free site near register %s" % worst[0])
        x, y = edge
        cluster = {"x": x, "y": y, "kind": "full", "source": "fill"}
        clusters.append(cluster)
        full.append(cluster)

    # each cluster's region is the domain of most registers within reach
    for cluster in clusters:
        votes = {}
        for _, domain, x, y in registers:
            if math.hypot(x - cluster["x"], y - cluster["y"]) <= REACH:
                votes[domain] = votes.get(domain, 0) + 1
        cluster["region"] = max(sorted(votes), key=votes.get) if votes else "core"
        if "region_sample" in sites and inside(sites["region_sample"], cluster["x"], cluster["y"]):
            cluster["group"] = "sample"
        else:
            cluster["group"] = ""
    return clusters, step_x, step_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sites", help="core, blockages, lanes and regions, from the layout")
    parser.add_argument("registers", help="register, domain, x and y a line")
    parser.add_argument("output", help="Tcl list of clusters")
    args = parser.parse_args()

    clusters, step_x, step_y = plan(read_sites(args.sites), read_registers(args.registers))
    with open(args.output, "w") as out:
        out.write("# generated by flow/spare_plan.py\n")
        out.write("set spare_pitch {%.2f %.2f}\n" % (step_x, step_y))
        out.write("set spare_clusters {\n")
        for number, cluster in enumerate(clusters):
            out.write("  {c%03d %.2f %.2f %s %s %s {%s}}\n" % (
                number, cluster["x"], cluster["y"], cluster["kind"], cluster["region"],
                cluster["source"].replace(" ", "_"), cluster["group"]))
        out.write("}\n")
    counts = {}
    for cluster in clusters:
        counts[cluster["source"]] = counts.get(cluster["source"], 0) + 1
    print("spare clusters: %d at a pitch of %.1f by %.1f um (%s)" % (
        len(clusters), step_x, step_y, ", ".join("%s %d" % item for item in sorted(counts.items()))))


if __name__ == "__main__":
    main()
