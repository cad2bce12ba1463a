#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys

from floorplan_plan import row_origins
from outline import (DIE_WIDTH, DIE_HEIGHT, EAST_GAP, MACRO_CHANNEL, MACRO_HALO as HALO, ROW_HEIGHT,
                     UTILIZATION_PLACED, UTILIZATION_ROUTED, core_box)

DIE = (DIE_WIDTH, DIE_HEIGHT)
ENSEMBLE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
FIFO_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TOLERANCE = 0.01
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CHAIN_DOMAINS = ["core"] * 4 + ["sample"] * 2 + ["link", "register"]
CLOCK_DOMAINS = {"cclk": "core", "sclk": "sample", "lclk": "link", "pclk": "register"}
NOT_PLACED_CELLS = ("sg13g2_fill", "sg13g2_decap")
BUFFER_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_CELLS = ("sg13g2_inv_",)
ROOT_GATES = {"cclk": "u_core_clock.u_gate.u_cell", "sclk": "u_sample_clock.u_gate.u_cell",
              "lclk": "u_link_clock.u_gate.u_cell", "pclk": "u_register_clock.u_gate.u_cell"}
ROOT_GATE_REACH = 60.0
STDCELL_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef/%s.lef"

ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_lef(path, masters):
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            pins[pin] = direction.group(1) if direction else "INPUT"
        masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}


def statements(lines):
    buffer = []
    for line in lines:
        if line.strip().startswith("END ") and not buffer:
            yield line.strip()
            continue
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    section = None
    with open(path) as text:
        lines = iter(text)
        for statement in statements(lines):
            words = statement.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                design["components"][words[1]] = {
                    "master": words[2],
                    "location": (float(placed.group(2)), float(placed.group(3))) if placed else None,
                    "orientation": placed.group(4) if placed else None}
            elif section == "PINS" and words[0] == "-":
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                use = re.search(r"\+ USE (\w+)", statement)
                design["pins"][words[1]] = {
                    "net": re.search(r"\+ NET (\S+)", statement).group(1),
                    "layer": layer.group(1) if layer else None,
                    "location": (float(placed.group(2)), float(placed.group(3))) if placed else None,
                    "use": use.group(1) if use else "SIGNAL"}
            elif section == "NETS" and words[0] == "-":
                design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)
            elif section == "SPECIALNETS" and words[0] == "-":
                design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+) ", statement))
    scale = design["dbu"]
    for component in design["components"].values():
        if component["location"]:
            component["location"] = tuple(v / scale for v in component["location"])
    for pin in design["pins"].values():
        if pin["location"]:
            pin["location"] = tuple(v / scale for v in pin["location"])
    design["die"] = [v / scale for v in design["die"]]
    design["rows"] = [(x / scale, y / scale) for x, y in design["rows"]]
    return design


class Check:
    def __init__(self):
        self.failures = []
        self.figures = {}

    def fail(self, name, detail):
        self.failures.append((name, detail))


def macro_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if ORIENTATION[component["orientation"]] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def check_outline(design, check):
    die = design["die"]
    if abs(die[2] - die[0] - DIE[0]) > TOLERANCE or abs(die[3] - die[1] - DIE[1]) > TOLERANCE:
        check.fail("outline", "die is %.2f x %.2f um, planned %.2f x %.2f" % (die[2] - die[0], die[3] - die[1], DIE[0], DIE[1]))
    rows = design["rows"]
    core = (min(x for x, y in rows), min(y for x, y in rows))
    core_top = max(y for x, y in rows) + ROW_HEIGHT
    planned = core_box()
    for name, value, limit in (("west", core[0], planned[0]), ("south", core[1], planned[1]), ("north", core_top, planned[3])):
        if abs(value - limit) > TOLERANCE:
            check.fail("outline", "core %s edge at %.2f um, planned %.2f" % (name, value, limit))
    return core, core_top


def check_macros(design, masters, core, core_top, check):
    macros = {n: c for n, c in design["components"].items() if c["master"] in (ENSEMBLE_MASTER, FIFO_MASTER)}
    ensemble = sorted((n for n, c in macros.items() if c["master"] == ENSEMBLE_MASTER), key=natural_key)
    fifo = sorted((n for n, c in macros.items() if c["master"] == FIFO_MASTER), key=natural_key)
    if len(ensemble) != 8 or len(fifo) != 2:
        check.fail("macro_count", "%d ensemble and %d FIFO macros" % (len(ensemble), len(fifo)))
        return []

    boxes = []
    plan = []
    ensemble_width = masters[ENSEMBLE_MASTER]["width"]
    fifo_width = masters[FIFO_MASTER]["width"]
    columns = row_origins(ensemble_width, 4, core_box()[2] - EAST_GAP)
    for beam, x in enumerate(columns):
        plan.append((ensemble[2 * beam], x - core[0], "top", "R0"))
        plan.append((ensemble[2 * beam + 1], x - core[0], "bottom", "MX"))
    for index, name in enumerate(fifo):
        plan.append((name, index * (fifo_width + MACRO_CHANNEL), "bottom", "MX"))

    for name, x, edge, orientation in plan:
        component = macros[name]
        if component["location"] is None:
            check.fail("macro_origin", "%s is not placed" % name)
            continue
        if ORIENTATION[component["orientation"]] != orientation:
            check.fail("macro_orientation", "%s is %s, planned %s" % (name, ORIENTATION[component["orientation"]], orientation))
        box = macro_box(component, masters)
        boxes.append((name, box))
        if abs(box[0] - core[0] - x) > TOLERANCE:
            check.fail("macro_origin", "%s at core x %.3f, planned %.3f" % (name, box[0] - core[0], x))
        if edge == "top" and abs(box[3] - core_top) > TOLERANCE:
            check.fail("macro_origin", "%s top edge %.3f, core top %.3f" % (name, box[3], core_top))
        if edge == "bottom" and abs(box[1] - core[1]) > TOLERANCE:
            check.fail("macro_origin", "%s bottom edge %.3f, core bottom %.3f" % (name, box[1], core[1]))
    return boxes


def check_halos(design, masters, boxes, check):
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            gap = max(other_box[0] - box[2], box[0] - other_box[2], other_box[1] - box[3], box[1] - other_box[3])
            if gap < 2 * HALO - TOLERANCE:
                check.fail("halo", "%s and %s are %.2f um apart" % (name, other, gap))

    inside = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["master"] in (ENSEMBLE_MASTER, FIFO_MASTER) or component["location"] is None:
            continue
        x, y = component["location"]
        right, top = x + master["width"], y + master["height"]
        for macro, box in boxes:
            if x < box[2] + HALO and right > box[0] - HALO and y < box[3] + HALO and top > box[1] - HALO:
                inside += 1
                if inside <= 5:
                    check.fail("halo", "%s lies in the halo of %s" % (name, macro))
    if inside > 5:
        check.fail("halo", "%d cells in all lie in macro halos" % inside)


def check_utilization(design, masters, core, core_top, boxes, bounds, check):
    cell_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or component["master"] in (ENSEMBLE_MASTER, FIFO_MASTER):
            continue
        if component["master"].startswith(NOT_PLACED_CELLS):
            continue
        if component["location"] is None:
            check.fail("placement", "unplaced cells present")
            return
        cell_area += master["width"] * master["height"]
    core_area = (core_box()[2] - core[0]) * (core_top - core[1])
    free = core_area - sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in boxes)
    utilization = cell_area / free
    check.figures["cell_area_um2"] = round(cell_area, 1)
    check.figures["utilization_pct"] = round(100 * utilization, 2)
    if not bounds[0] <= utilization <= bounds[1]:
        check.fail("utilization", "%.1f%% outside %.1f%% to %.1f%%" % (100 * utilization, 100 * bounds[0], 100 * bounds[1]))


def natural_key(name):
    return [int(token) if token.isdigit() else token for token in re.split(r"(\d+)", name)]


def pin_side(location):
    x, y = location
    distances = {"west": x, "east": DIE[0] - x, "south": y, "north": DIE[1] - y}
    return min(distances, key=distances.get)


def planned_side(pin):
    base = pin.split("[")[0].replace("\\", "")
    if base in ("sclk", "sclk_rst_n") or base.startswith("beam_"):
        return "north"
    if base in ("lclk", "lclk_rst_n") or base.startswith("cable_"):
        return "south"
    if base in ("test_mode", "scan_en", "scan_in", "scan_out"):
        return "east"
    return "west"


def check_pins(design, boxes, core, check):
    masters = {n: c["master"] for n, c in design["components"].items()}
    ensemble_west = min((b[0] for n, b in boxes if masters[n] == ENSEMBLE_MASTER), default=None)
    fifo_east = max((b[2] for n, b in boxes if masters[n] == FIFO_MASTER), default=None)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "TopMetal1":
                check.fail("supply_pins", "%s on %s" % (name, pin["layer"]))
            continue
        if pin["location"] is None:
            check.fail("pin_side", "%s is not placed" % name)
            continue
        side = pin_side(pin["location"])
        if side != planned_side(name):
            check.fail("pin_side", "%s on the %s edge, planned %s" % (name, side, planned_side(name)))
        if pin["layer"] not in SIGNAL_LAYERS:
            check.fail("routing_layers", "%s on %s" % (name, pin["layer"]))
        x = pin["location"][0]
        if side == "north" and ensemble_west is not None and x > ensemble_west - HALO:
            check.fail("pin_side", "%s at x %.1f is east of the macro-free north edge" % (name, x))
        if side == "south" and fifo_east is not None and ensemble_west is not None:
            if not fifo_east + HALO <= x <= ensemble_west - HALO:
                check.fail("pin_side", "%s at x %.1f is outside the cable channel" % (name, x))


def check_settings(flow_dir, design, check):
    settings = open(os.path.join(flow_dir, "settings.tcl")).read()
    layers = re.search(r"set_routing_layers -signal (\S+)-(\S+) -clock (\S+)-(\S+)", settings)
    if not layers or layers.group(2) != "Metal5" or layers.group(4) != "Metal5":
        check.fail("routing_layers", "signal and clock routing must end on Metal5")
    grid = open(os.path.join(flow_dir, "pdn.tcl")).read()
    if "TopMetal2" in grid:
        check.fail("routing_layers", "the grid uses TopMetal2")
    if "TopMetal2" in design["special_layers"]:
        check.fail("routing_layers", "supply wires on TopMetal2")


def check_root_gates(design, check):
    # each root clock gate stands at the core edge facing its clock pin
    for clock, gate in sorted(ROOT_GATES.items()):
        pin = design["pins"].get(clock)
        component = design["components"].get(gate)
        if pin is None or pin["location"] is None or component is None or component["location"] is None:
            check.fail("root_gate", "%s or its gate %s is not placed" % (clock, gate))
            continue
        distance = abs(pin["location"][0] - component["location"][0]) + abs(pin["location"][1] - component["location"][1])
        check.figures["root_gate_%s_um" % clock] = round(distance, 1)
        if distance > ROOT_GATE_REACH:
            check.fail("root_gate", "%s gate is %.1f um from its pin, at most %.0f" % (clock, distance, ROOT_GATE_REACH))


def check_chains(design, masters, check):
    driver = {}
    loads = {}
    instance_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            component = design["components"].get(instance)
            if component is None:
                continue
            direction = masters.get(component["master"], {"pins": {}})["pins"].get(pin, "INPUT")
            instance_nets[(instance, pin)] = net
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def through_buffers(net):
        # repair may put buffers or inverter pairs between a Q and the next SCD
        reached, pending = {(net, 0)}, [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            for instance, pin in loads.get(current, []):
                master = design["components"][instance]["master"]
                if master.startswith(BUFFER_CELLS):
                    step = (instance_nets.get((instance, "X")), inverted)
                elif master.startswith(INVERTER_CELLS):
                    step = (instance_nets.get((instance, "Y")), 1 - inverted)
                else:
                    continue
                if step[0] and step not in reached:
                    reached.add(step)
                    pending.append(step)
        return {current for current, inverted in reached if not inverted}

    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        root = None
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN" and pin in CLOCK_DOMAINS:
                root = pin
        if root is None and net in driver and depth < 64:
            instance = driver[net][0]
            for clock_pin in ("CLK", "A"):
                upstream = instance_nets.get((instance, clock_pin))
                if upstream:
                    root = clock_root(upstream, depth + 1)
                    break
        roots[net] = root
        return root

    def domain(instance):
        net = instance_nets.get((instance, "CLK"))
        return CLOCK_DOMAINS.get(clock_root(net)) if net else None

    scan_flops = {n for n, c in design["components"].items() if "SCD" in masters.get(c["master"], {"pins": {}})["pins"]}
    seen = set()
    for number, expected in enumerate(CHAIN_DOMAINS):
        net = port_net.get("scan_in[%d]" % number) or port_net.get("scan_in\\[%d\\]" % number)
        end_net = port_net.get("scan_out[%d]" % number) or port_net.get("scan_out\\[%d\\]" % number)
        if net is None or end_net is None:
            check.fail("chains", "scan port of chain %d missing" % number)
            continue
        chain = []
        while True:
            nets = through_buffers(net)
            following = [(i, p) for n in nets for i, p in loads.get(n, []) if p == "SCD" and i in scan_flops]
            if not following:
                break
            if len(following) > 1:
                check.fail("chains", "chain %d forks at net %s" % (number, net))
                break
            instance = following[0][0]
            if instance in seen:
                check.fail("chains", "chain %d loops at %s" % (number, instance))
                break
            seen.add(instance)
            chain.append(instance)
            net = instance_nets.get((instance, "Q"))
            if net is None:
                break
        check.figures["chain_%d_length" % number] = len(chain)
        if not chain or net is None or end_net not in through_buffers(net):
            check.fail("chains", "chain %d does not reach scan_out[%d]" % (number, number))
            continue
        wrong = [i for i in chain if domain(i) != expected]
        if wrong:
            check.fail("chain_domain", "chain %d (%s) holds %d flops of other domains, first %s in %s"
                       % (number, expected, len(wrong), wrong[0], domain(wrong[0])))
        if "first_stage" in chain[-1]:
            check.fail("chain_end", "chain %d ends on synchronizer first stage %s" % (number, chain[-1]))
    missing = scan_flops - seen
    if missing:
        check.fail("chains", "%d scan flops are on no chain, first %s" % (len(missing), sorted(missing)[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow-dir", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--expect-fail", help="file of check names that must fail")
    parser.add_argument("--routed", action="store_true", help="a routed DEF: outline, macros, utilization and root gates")
    options = parser.parse_args()

    masters = {}
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    read_lef(os.path.join(kit, STDCELL_LEF), masters)
    for master in (ENSEMBLE_MASTER, FIFO_MASTER):
        read_lef(os.path.join(kit, SRAM_LEF % master), masters)

    design = read_def(options.def_file)
    check = Check()
    core, core_top = check_outline(design, check)
    boxes = check_macros(design, masters, core, core_top, check)
    check_halos(design, masters, boxes, check)
    bounds = UTILIZATION_ROUTED if options.routed else UTILIZATION_PLACED
    check_utilization(design, masters, core, core_top, boxes, bounds, check)
    check_root_gates(design, check)
    if not options.routed:
        check_pins(design, boxes, core, check)
        check_settings(options.flow_dir, design, check)
        check_chains(design, masters, check)

    for name, value in sorted(check.figures.items()):
        print("%s %s" % (name, value))
    for name, detail in check.failures:
        print("FAIL %s: %s" % (name, detail))

    if options.expect_fail:
        expected = {line.strip() for line in open(options.expect_fail) if line.strip()}
        found = {name for name, _ in check.failures}
        missed = expected - found
        if missed:
            print("the checker let through: %s" % ", ".join(sorted(missed)))
            return 1
        print("floorplan check rejected the bad input as expected")
        return 0

    print("%s check %s" % ("routed layout" if options.routed else "floorplan", "failed" if check.failures else "passed"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
