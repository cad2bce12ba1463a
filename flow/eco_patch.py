"""Metal-only patch of a routed base: the trial netlist's changed cones, mapped onto free spare cells."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_logic as logic  # noqa: E402
from eco_logic import EcoError  # noqa: E402

WIDTH = 1024
SEED = 13
MAX_CLOCK_LOADS = 8
MAX_FANOUT = 8

# spare kinds and what may stand in for each
SPARE_KINDS = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_mux2_1",
               "sg13g2_inv_1", "sg13g2_buf_1"]
STAND_INS = {"sg13g2_inv_1": ["sg13g2_inv_4"], "sg13g2_buf_1": ["sg13g2_buf_4", "sg13g2_dlygate4sd3_1"]}
SPARE_FLOP = "sg13g2_dfrbpq_1"


# layout

def read_def(path):
    """Places (um) and database names of instances and ports."""
    places = {}
    ports = {}
    section = None
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                if line.startswith("END PINS"):
                    continue
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                if places and ports:
                    break
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    raw = match.group(1)
                    places[raw.replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units,
                                                     match.group(2), raw)
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    current = match.group(1)
                    ports[current.replace("\\", "")] = [current, None]
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and ports:
                    last = list(ports)[-1]
                    ports[last][1] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, ports


def read_spares(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            if line.strip():
                rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    for column in ("name", "cell", "cluster"):
        if column not in header:
            raise EcoError("%s has no column %s" % (path, column))
    return rows


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Patch:
    def __init__(self, args):
        self.args = args
        self.library = logic.Library()
        self.base = logic.Netlist(self.library).read(args.base_netlist)
        self.trial = logic.Netlist(self.library).read(args.trial_netlist)
        self.base.check_drivers()
        self.trial.check_drivers()
        self.places, self.ports = read_def(args.base_def)
        self.original_drivers = {net: found[0] for net, found in self.base.drivers().items()}
        self.edits = []
        self.notes = []
        self.new_nets = 0
        self.strap_changes = []
        self.spares_used = []
        self.aliases = {}

    # positions

    def place(self, name):
        if name in self.places:
            return self.places[name][:2]
        return None

    def net_place(self, netlist, net):
        """Where a base net is driven: its driver, or its port."""
        driver = netlist.drivers().get(net)
        if driver:
            name, pin = driver[0]
            if name == "port":
                return self.ports.get(pin, [None, None])[1]
            return self.place(name)
        return None

    # edits, applied to the base netlist as they are recorded

    def new_net(self, hint):
        self.new_nets += 1
        return "eco_%s_%d" % (re.sub(r"[^A-Za-z0-9_]", "_", hint)[-40:], self.new_nets)

    def move(self, instance_name, pin, net, reason):
        instance = self.base.instances[instance_name]
        old = instance.pins.get(pin)
        instance.pins[pin] = net
        self.edits.append({"edit": "move", "instance": instance_name, "pin": pin, "from": old, "to": net,
                           "reason": reason})
        self.base.invalidate()

    def disconnect(self, instance_name, pin, reason):
        instance = self.base.instances[instance_name]
        old = instance.pins.pop(pin, None)
        self.edits.append({"edit": "disconnect", "instance": instance_name, "pin": pin, "from": old,
                           "reason": reason})
        self.base.invalidate()

    # revision straps

    def strap_values(self, netlist):
        loads = netlist.loads()
        bits = {}
        for instance in netlist.instances.values():
            match = logic.STRAP.search(instance.name)
            if not match:
                continue
            bit, level = int(match.group(1)), match.group(2)
            output = instance.cell.outputs[0]
            net = instance.pins.get(output)
            entry = bits.setdefault(bit, {})
            entry[level] = (instance.name, net, len(loads.get(net, [])) if net else 0)
        values = {}
        for bit, entry in sorted(bits.items()):
            if set(entry) != {"high", "low"}:
                raise EcoError("revision bit %d has no %s cell" % (bit, ({"high", "low"} - set(entry)).pop()))
            high, low = entry["high"][2], entry["low"][2]
            if high and low:
                raise EcoError("revision bit %d reads both its high and its low cell" % bit)
            if not high and not low:
                raise EcoError("revision bit %d reads neither its high nor its low cell" % bit)
            values[bit] = (1 if high else 0, entry)
        return values

    def rewire_straps(self):
        base = self.strap_values(self.base)
        trial = self.strap_values(self.trial)
        if set(base) != set(trial):
            raise EcoError("revision bits differ between base (%s) and trial (%s)" % (sorted(base), sorted(trial)))
        for bit in sorted(base):
            old_value, entry = base[bit]
            new_value = trial[bit][0]
            if old_value == new_value:
                continue
            old_level, new_level = ("high", "low") if old_value else ("low", "high")
            old_cell, old_net, _ = entry[old_level]
            new_cell, new_net, _ = entry[new_level]
            if new_net is None:
                new_net = self.new_net("revision_bit%d" % bit)
                output = self.base.instances[new_cell].cell.outputs[0]
                self.base.instances[new_cell].pins[output] = new_net
                self.edits.append({"edit": "connect", "instance": new_cell, "pin": output, "to": new_net,
                                   "reason": "revision bit %d" % bit})
            moved = list(self.base.loads().get(old_net, []))
            for load, pin in moved:
                if load == "port":
                    raise EcoError("revision bit %d drives a port directly" % bit)
                self.move(load, pin, new_net, "revision bit %d to %d" % (bit, new_value))
            self.strap_changes.append({"bit": bit, "from": old_value, "to": new_value, "old_cell": old_cell,
                                       "new_cell": new_cell, "loads": len(moved), "old_net": old_net,
                                       "new_net": new_net})

    # comparison

    def compare(self):
        """Endpoints whose function differs, proved where random patterns find no difference."""
        self.base_model = logic.Model(self.base, self.aliases)
        self.trial_model = logic.Model(self.trial)
        self.leaf_values = {}
        base_sim = logic.Simulator(self.base_model, self.leaf_values, WIDTH)
        trial_sim = logic.Simulator(self.trial_model, self.leaf_values, WIDTH)
        for key in self.trial_model.endpoints:
            if key.startswith("reg:"):
                trial_sim.leaf_value(key)
        changed, same = [], []
        for key in sorted(self.trial_model.endpoints):
            if key not in self.base_model.endpoints:
                changed.append(key)
            elif base_sim.endpoint(key) != trial_sim.endpoint(key):
                changed.append(key)
            else:
                same.append(key)
        gone = sorted(set(self.base_model.endpoints) - set(self.trial_model.endpoints))
        for key in gone:
            if key.startswith("reg:"):
                self.notes.append("register %s is in the base only and is left as it is" % key[4:])
            elif not key.startswith("reset:"):
                raise EcoError("endpoint %s is in the base only" % key)

        for key, instance in self.trial_model.registers.items():
            if key in self.base_model.registers:
                if self.trial_model.clock_root(instance) != self.base_model.clock_root(self.base_model.registers[key]):
                    raise EcoError("register %s changes its clock" % key)

        base_writer = logic.ConeWriter(self.base_model, "b")
        trial_writer = logic.ConeWriter(self.trial_model, "t")
        pairs = [(key, base_writer, base_writer.endpoint(key), trial_writer, trial_writer.endpoint(key))
                 for key in same]
        unproved = logic.prove_pairs(pairs, os.path.join(self.args.work, "compare"), self.args.prover)
        changed += unproved
        self.base_sim, self.trial_sim = base_sim, trial_sim
        return sorted(set(changed)), len(same) - len(unproved)

    # patch cones

    def clock_nets(self, netlist, model):
        nets = set()
        for instance in netlist.instances.values():
            if instance.cell.kind in ("register", "macro", "clock_gate"):
                for pin, net in instance.pins.items():
                    if pin in ("CLK", "A_CLK", "B_CLK"):
                        nets.add(net)
        frontier = list(nets)
        drivers = netlist.drivers()
        while frontier:
            net = frontier.pop()
            for name, pin in drivers.get(net, []):
                if name == "port":
                    continue
                source = netlist.instances[name]
                if source.cell.kind == "clock_gate":
                    nets.add(source.pins.get("GCLK"))
                    upstream = source.pins.get("CLK")
                elif source.cell.kind == "logic" and len(source.cell.inputs) == 1:
                    upstream = source.pins.get(source.cell.inputs[0])
                else:
                    continue
                if upstream not in nets:
                    nets.add(upstream)
                    frontier.append(upstream)
        return nets

    def index_base(self):
        """Base nets by the values that the patterns give them, for reuse in the patch."""
        self.start_loads = {net: list(found) for net, found in self.base.loads().items()}
        clock = self.clock_nets(self.base, self.base_model)
        mask = (1 << WIDTH) - 1
        self.base_index = {}
        for net, found in self.base.drivers().items():
            if net in clock or len(found) != 1:
                continue
            name, pin = found[0]
            if name != "port":
                instance = self.base.instances[name]
                if logic.is_spare(name) or instance.cell.kind in ("clock_gate",):
                    continue
                if instance.cell.kind == "tie" and not logic.STRAP.search(name):
                    continue
            value = self.base_sim.value(net)
            if value in (0, mask):
                continue
            self.base_index.setdefault(value, []).append(net)

    def base_leaf_net(self, key):
        """The base net that carries a trial leaf."""
        kind, name = key.split(":", 1)
        if kind == "reg":
            if name in self.new_registers:
                return self.new_registers[name]["q_net"]
            instance = self.base_model.registers.get(name)
            if instance is None:
                raise EcoError("leaf register %s is not in the base" % name)
            return instance.pins["Q"]
        if kind == "port":
            return name
        if kind == "macro":
            instance, pin = name.split("/")
            return self.base.instances[instance].pins[pin]
        if kind == "strap":
            instance = self.base.instances[name]
            return instance.pins.get(instance.cell.outputs[0])
        raise EcoError("leaf %s has no base net" % key)

    def nearest(self, nets, target):
        if target is None:
            return nets[0]
        return min(nets, key=lambda net: distance(self.net_place(self.base, net) or (1e9, 1e9), target))

    def cut(self, roots, target_places, refused):
        """Trial gates that the patch needs, and the base net that each cut trial net is read from."""
        drivers = self.trial.drivers()
        gates = {}
        reuse = {}
        order = []
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in reuse or net in gates or net in ("1'b0", "1'b1"):
                continue
            leaf = self.trial_model.leaf_of_net.get(net)
            if leaf is not None:
                base_net = self.base_leaf_net(leaf[0])
                if leaf[1]:
                    raise EcoError("inverted leaf %s" % leaf[0])

                # a leaf net at the fanout limit is read from a buffered copy, where one has room
                if net not in refused and base_net not in self.new_q_nets and not self.has_room(base_net):
                    copies = [other for other in self.base_index.get(self.trial_sim.value(net), [])
                              if other != base_net and self.has_room(other)]
                    if copies:
                        base_net = self.nearest(copies, target_places.get(net))
                reuse[net] = (base_net, False)
                continue
            value = self.trial_sim.value(net)
            found = drivers.get(net)
            candidates = [] if net in refused else [
                other for other in self.base_index.get(value, []) if self.has_room(other)]
            if candidates:
                reuse[net] = (self.nearest(candidates, target_places.get(net)), False)
                continue
            if not found:
                raise EcoError("trial net %s has no driver" % net)
            name, pin = found[0]
            instance = self.trial.instances[name]
            if instance.cell.kind == "tie":
                reuse[net] = ("1'b1" if instance.cell.evaluate[pin]({}, 1) else "1'b0", False)
                continue
            if instance.cell.kind != "logic":
                raise EcoError("trial net %s comes from %s, a %s that is not a leaf" % (net, name, instance.cell.name))
            gates[net] = instance
            order.append(net)
            for input_pin in instance.cell.inputs:
                source = instance.pins.get(input_pin)
                if source is not None:
                    target_places.setdefault(source, target_places.get(net))
                    stack.append(source)
        return gates, reuse

    def has_room(self, net):
        """A base net that can take one more load within the library's fanout limit."""
        return len(self.start_loads.get(net, [])) < MAX_FANOUT

    def verify_reuse(self, reuse):
        base_writer = logic.ConeWriter(self.base_model, "b")
        trial_writer = logic.ConeWriter(self.trial_model, "t")
        pairs = []
        for trial_net, (base_net, _) in reuse.items():
            if base_net in ("1'b0", "1'b1"):
                continue
            leaf = self.trial_model.leaf_of_net.get(trial_net)
            if leaf and base_net == self.base_leaf_net(leaf[0]):
                continue
            if base_net in self.new_q_nets:
                continue
            pairs.append((trial_net, base_writer, base_writer.signal(base_net), trial_writer,
                          trial_writer.signal(trial_net)))
        return set(logic.prove_pairs(pairs, os.path.join(self.args.work, "reuse"), self.args.prover))

    # the whole derivation

    def derive(self):
        self.rewire_straps()
        changed, proved = self.compare()
        self.summary = {"endpoints_compared": len(self.trial_model.endpoints), "endpoints_proved_equal": proved,
                        "changed": changed, "straps": self.strap_changes}
        if not changed:
            return

        unsupported = [key for key in changed if not key.startswith(("reg:", "macro:", "reset:", "gate:"))]
        if unsupported:
            raise EcoError("changed endpoints of a kind the stage does not patch: %s" % ", ".join(unsupported))

        self.spares = self.free_spares()
        self.new_registers = {}
        self.new_q_nets = set()
        targets = []
        for key in changed:
            kind, name = key.split(":", 1)
            if kind == "reg":
                targets.append(self.register_target(name))
            elif kind == "reset":
                instance = self.base_model.registers.get(name)
                if instance is None:
                    continue
                targets.append({"key": key, "sinks": [(instance.name, "RESET_B")],
                                "data": self.trial_model.endpoints[key][1], "enables": [], "hold": None})
            elif kind == "macro":
                instance, pin = name.split("/")
                targets.append({"key": key, "sinks": [(instance, pin)], "data": self.trial_model.endpoints[key][1],
                                "enables": [], "hold": None})
            elif kind == "gate":
                targets.append({"key": key, "sinks": [(name, "GATE")], "data": self.trial_model.endpoints[key][1],
                                "enables": [], "hold": None})

        self.index_base()
        refused = set()
        for _ in range(4):
            places = {}
            roots = []
            for target in targets:
                place = self.sink_place(target)
                for net in [target["data"]] + target["enables"]:
                    places.setdefault(net, place)
                    roots.append(net)
            gates, reuse = self.cut(roots, places, refused)
            failed = self.verify_reuse(reuse)
            if not failed:
                break
            refused |= failed
        else:
            raise EcoError("reused base nets still fail their proof: %s" % ", ".join(sorted(failed)[:10]))

        mapped = self.remap(targets, gates, reuse)
        self.assign(targets, mapped, reuse)
        self.sweep()
        self.verify(changed)

    def sink_place(self, target):
        if target.get("spare"):
            return self.place(target["spare"])
        places = [self.place(instance) for instance, _ in target["sinks"] if self.place(instance)]
        return places[0] if places else None

    def register_target(self, name):
        trial_register = self.trial_model.registers[name]
        _, data, trial_gates, hold = self.trial_model.endpoints["reg:" + name]
        target = {"key": "reg:" + name, "data": data, "enables": list(trial_gates), "hold": hold}
        base_register = self.base_model.registers.get(name)
        if base_register is None:
            if trial_register.cell.name != SPARE_FLOP or "RESET_B" not in trial_register.pins:
                raise EcoError("new register %s is a %s, and only %s spares exist" %
                               (name, trial_register.cell.name, SPARE_FLOP))
            spare = self.take_flop(name)
            q_net = self.new_net(name.split(".")[-1])
            self.new_registers[name] = {"spare": spare, "q_net": q_net}
            self.new_q_nets.add(q_net)
            self.aliases[spare] = trial_register.name
            target.update({"sinks": [(spare, "D")], "spare": spare, "new": True,
                           "reset": trial_register.pins["RESET_B"], "trial_register": trial_register.name})
            return target
        base_gates = self.base_model.endpoints["reg:" + name][2]
        target["sinks"] = [(base_register.name, "D")]
        if not base_gates and not trial_gates:
            target["enables"] = []
            target["hold"] = None
            return target
        mask = (1 << WIDTH) - 1
        base_enable = mask
        for gate in base_gates:
            base_enable &= self.base_sim.value(gate)
        trial_enable = mask
        for gate in trial_gates:
            trial_enable &= self.trial_sim.value(gate)
        if base_gates and base_enable == trial_enable:
            target["enables"] = []
            target["hold"] = None
            target["gated_alike"] = True
            return target
        if base_gates:
            folded = self.trial_sim.endpoint("reg:" + name)
            held = self.trial_sim.leaf_value("reg:" + name)
            if (folded ^ held) & ~base_enable & mask:
                raise EcoError("register %s would need to load where its base clock gate is closed; "
                               "moving its clock pin is not done by this stage" % name)
            self.notes.append("register %s keeps its base clock gate, and its trial enable is folded into D" % name)
        return target

    # spares

    def free_spares(self):
        rows = read_spares(self.args.spares)
        loads = self.base.loads()
        free = {}
        for row in rows:
            name = row["name"]
            instance = self.base.instances.get(name)
            if instance is None:
                raise EcoError("spare %s is not in the base netlist" % name)
            if instance.cell.name != row["cell"]:
                raise EcoError("spare %s is a %s in the netlist and a %s in the table" %
                               (name, instance.cell.name, row["cell"]))
            if instance.cell.kind == "tie":
                continue
            outputs = [instance.pins.get(pin) for pin in instance.cell.outputs]
            if any(net is not None and loads.get(net) for net in outputs):
                continue
            place = self.place(name)
            if place is None:
                raise EcoError("spare %s is not placed in the base layout" % name)
            free.setdefault(instance.cell.name, []).append(name)
        return free

    def take(self, kind, place, what):
        for candidate in [kind] + STAND_INS.get(kind, []):
            names = self.spares.get(candidate, [])
            if names:
                best = min(names, key=lambda name: distance(self.place(name), place) if place else 0)
                names.remove(best)
                return best, candidate
        raise EcoError("no free spare %s for %s" % (kind, what))

    def take_flop(self, name):
        trial_register = self.trial_model.registers[name]
        loads = self.trial.loads().get(trial_register.pins.get("Q"), [])
        data_driver = self.trial.drivers().get(trial_register.pins.get("D"), [])
        near = []
        for instance_name, _ in loads + data_driver:
            key = instance_name
            if instance_name in self.trial.instances:
                instance = self.trial.instances[instance_name]
                for pin, net in instance.pins.items():
                    leaf = self.trial_model.leaf_of_net.get(net)
                    if leaf and leaf[0].startswith("reg:") and leaf[0][4:] in self.base_model.registers:
                        near.append(self.place(self.base_model.registers[leaf[0][4:]].name))
        near = [place for place in near if place]
        place = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near)) if near else None
        spare, _ = self.take(SPARE_FLOP, place, "register %s" % name)
        return spare

    # mapping onto the spare kinds

    def remap(self, targets, gates, reuse):
        work = os.path.join(self.args.work, "remap")
        os.makedirs(work, exist_ok=True)
        inputs = {}
        lines = []

        def signal(net):
            if net in reuse:
                base_net, _ = reuse[net]
                if base_net in ("1'b0", "1'b1"):
                    return base_net
                if base_net not in inputs:
                    inputs[base_net] = "in_%d" % len(inputs)
                return inputs[base_net]
            return "w_%d" % order[net]

        order = {net: index for index, net in enumerate(gates)}
        for net, instance in gates.items():
            cell = instance.cell
            pin = [p for p in cell.outputs if instance.pins.get(p) == net][0]
            expression = cell.functions[pin]

            def substitute(match):
                return signal(instance.pins.get(match.group(1), "1'b0"))
            text = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", substitute,
                          expression.replace("!", "~").replace("*", "&").replace("+", "|"))
            lines.append("  assign w_%d = %s;" % (order[net], text))

        outputs = []
        for index, target in enumerate(targets):
            data = signal(target["data"])
            if target["enables"]:
                enable = " & ".join(signal(net) for net in target["enables"])
                hold_net = self.hold_net(target)
                if hold_net not in inputs:
                    inputs[hold_net] = "in_%d" % len(inputs)
                data = "(%s) ? %s : %s" % (enable, data, inputs[hold_net])
            lines.append("  assign out_%d = %s;" % (index, data))
            outputs.append("out_%d" % index)

        module = os.path.join(work, "patch.v")
        with open(module, "w") as handle:
            ports = list(inputs.values()) + outputs
            handle.write("module patch(%s);\n" % ", ".join(ports))
            for name in inputs.values():
                handle.write("  input %s;\n" % name)
            for name in outputs:
                handle.write("  output %s;\n" % name)
            for net in gates:
                handle.write("  wire w_%d;\n" % order[net])
            handle.write("\n".join(lines) + "\nendmodule\n")

        liberty = os.path.join(work, "spares.lib")
        write_liberty_subset(logic.CELL_LIBERTY, liberty, SPARE_KINDS)
        mapped = os.path.join(work, "mapped.v")
        if os.path.exists(mapped):
            os.remove(mapped)
        command = shlex.split(self.args.mapper) + ["patch", module, liberty, mapped]
        try:
            log = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            raise EcoError("synthesis of the patch could not start (%s): %s" % (self.args.mapper, error))
        with open(os.path.join(work, "mapper.log"), "w") as handle:
            handle.write(log.stdout + log.stderr)
        if log.returncode != 0 or not os.path.exists(mapped):
            raise EcoError("mapping onto the spare kinds failed: %s" % (log.stdout + log.stderr)[-1500:])
        netlist = logic.Netlist(self.library).read(mapped)
        netlist.check_drivers()
        self.patch_inputs = {name: net for net, name in inputs.items()}
        return netlist

    def hold_net(self, target):
        name = target["key"][4:]
        if name in self.new_registers:
            return self.new_registers[name]["q_net"]
        return self.base_model.registers[name].pins["Q"]

    def assign(self, targets, mapped, reuse):
        """Spares for the mapped gates, nearest first to the loads and leaves they join."""
        port_net = dict(self.patch_inputs)
        for index, target in enumerate(targets):
            port_net.setdefault("out_%d" % index, None)

        # where each patch net is wanted: its base loads and drivers
        wanted = {}
        for name, net in self.patch_inputs.items():
            place = self.net_place(self.base, net)
            if net in self.new_q_nets:
                spare = [entry["spare"] for entry in self.new_registers.values() if entry["q_net"] == net][0]
                place = self.place(spare)
            if place:
                wanted.setdefault(name, []).append(place)
        for index, target in enumerate(targets):
            place = self.sink_place(target)
            if place:
                wanted.setdefault("out_%d" % index, []).append(place)

        gates = sorted(mapped.instances.values(), key=lambda gate: gate.name)
        spare_of = self.place_gates(mapped, gates, wanted)

        # nets of the patch: outputs of mapped gates, named afresh unless they are a port of the patch
        mapped_drivers = mapped.drivers()
        net_of = {}

        def base_net(net):
            if net in ("1'b0", "1'b1"):
                raise EcoError("the mapped patch reads a constant")
            if net in net_of:
                return net_of[net]
            if net in self.patch_inputs:
                return self.patch_inputs[net]
            found = mapped_drivers.get(net)
            if found and found[0][0] == "port":
                return self.patch_inputs[net]
            if not found:
                raise EcoError("mapped net %s has no driver" % net)
            net_of[net] = self.new_net("patch")
            return net_of[net]

        for instance in gates:
            spare, kind = spare_of[instance.name]
            spare_cell = self.base.instances[spare].cell
            for pin in instance.cell.inputs:
                net = base_net(instance.pins[pin])
                self.move(spare, pin, net, "spare input")
            for pin in instance.cell.outputs:
                net = base_net(instance.pins[pin])
                self.base.instances[spare].pins[pin] = net
                self.base.invalidate()
                self.edits.append({"edit": "connect", "instance": spare, "pin": pin, "to": net, "reason": "spare output"})
            self.spares_used.append({"spare": spare, "kind": kind, "gate": instance.cell.name})
            if spare_cell.name != kind:
                raise EcoError("spare %s is not a %s" % (spare, kind))

        # new registers: clock leaf, reset, data, output
        for name, entry in self.new_registers.items():
            spare = entry["spare"]
            target = [t for t in targets if t["key"] == "reg:" + name][0]
            trial_register = self.trial.instances[target["trial_register"]]
            clock = self.clock_leaf(trial_register, self.place(spare))
            self.move(spare, "CLK", clock, "clock leaf")
            reset_value = self.trial_sim.value(target["reset"])
            candidates = self.base_index.get(reset_value, [])
            if not candidates:
                raise EcoError("no base net carries the reset of %s" % name)
            reset = self.nearest(candidates, self.place(spare))
            self.move(spare, "RESET_B", reset, "reset")
            self.base.instances[spare].pins["Q"] = entry["q_net"]
            self.base.invalidate()
            self.edits.append({"edit": "connect", "instance": spare, "pin": "Q", "to": entry["q_net"],
                               "reason": "register %s" % name})
            self.spares_used.append({"spare": spare, "kind": SPARE_FLOP, "gate": "register " + name,
                                     "clock": clock, "reset": reset})

        # sinks read the patch outputs
        for index, target in enumerate(targets):
            output = "out_%d" % index
            net = mapped.resolve(output)
            found = mapped_drivers.get(net)
            if found and found[0][0] != "port":
                source = base_net(net)
            elif net in self.patch_inputs:
                source = self.patch_inputs[net]
            elif net in ("1'b0", "1'b1"):
                raise EcoError("patch output %s is constant" % target["key"])
            else:
                raise EcoError("patch output %s is not driven" % target["key"])
            for instance, pin in target["sinks"]:
                self.move(instance, pin, source, target["key"])

        # A base net that the patch loads past the library's fanout limit hands its new loads to a
        # spare buffer. Reuse picks only nets with room for one more load, so the buffer fits.
        self.buffered = []
        loads = self.base.loads()
        clock = self.clock_nets(self.base, self.base_model)
        for net in sorted(self.start_loads):
            now = loads.get(net, [])
            if net in clock or len(now) <= MAX_FANOUT:
                continue
            before = set(self.start_loads[net])
            added = [load for load in now if load not in before]
            if len(before) >= MAX_FANOUT or len(added) > MAX_FANOUT:
                raise EcoError("net %s would drive %d loads, over the fanout limit of %d" %
                               (net, len(now), MAX_FANOUT))
            points = [self.place(name) for name, _ in added if name != "port" and self.place(name)]
            middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
                if points else None
            spare, kind = self.take("sg13g2_buf_1", middle, "fanout of %s" % net)
            spare_cell = self.base.instances[spare].cell
            branch = self.new_net("fanout")
            for name, pin in added:
                self.move(name, pin, branch, "fanout of %s" % net)
            self.move(spare, spare_cell.inputs[0], net, "spare input")
            self.base.instances[spare].pins[spare_cell.outputs[0]] = branch
            self.base.invalidate()
            self.edits.append({"edit": "connect", "instance": spare, "pin": spare_cell.outputs[0], "to": branch,
                               "reason": "fanout of %s" % net})
            self.spares_used.append({"spare": spare, "kind": kind, "gate": "buffer for %s" % net})
            self.buffered.append(net)

        # distances from each spare to what it drives
        loads = self.base.loads()
        for entry in self.spares_used:
            spare = self.base.instances[entry["spare"]]
            output = spare.cell.outputs[0]
            far = 0.0
            for load, _ in loads.get(spare.pins.get(output), []):
                place = self.place(load) if load != "port" else None
                if place:
                    far = max(far, distance(place, self.place(entry["spare"])))
            entry["load_um"] = far
            entry["place"] = self.place(entry["spare"])

    def place_gates(self, mapped, gates, wanted):
        """Spares for the mapped gates: load side first, each at the middle of what it joins, then swaps
        between spares of a kind, free ones included, while the star length of the patch's nets falls."""
        pins_of = {}
        for instance in gates:
            for pin, net in instance.pins.items():
                pins_of.setdefault(net, []).append(instance.name)
        by_name = {instance.name: instance for instance in gates}
        estimate = {}
        for _ in range(30):
            for instance in gates:
                points = []
                for net in instance.pins.values():
                    points += wanted.get(net, [])
                    points += [estimate[other] for other in pins_of.get(net, []) if other != instance.name
                               and other in estimate]
                if points:
                    estimate[instance.name] = (sum(p[0] for p in points) / len(points),
                                               sum(p[1] for p in points) / len(points))

        # load side first: gates that drive a patch output, then their drivers
        outputs = {mapped.resolve(name) for name in mapped.outputs}
        order = []
        frontier = [instance for instance in gates
                    if any(instance.pins.get(pin) in outputs for pin in instance.cell.outputs)]
        seen = set()
        while frontier:
            instance = frontier.pop(0)
            if instance.name in seen:
                continue
            seen.add(instance.name)
            order.append(instance)
            for pin in instance.cell.inputs:
                for other in pins_of.get(instance.pins.get(pin), []):
                    source = by_name[other]
                    if instance.pins.get(pin) in [source.pins.get(p) for p in source.cell.outputs]:
                        frontier.append(source)
        order += [instance for instance in gates if instance.name not in seen]

        spare_of = {}
        actual = {}
        for instance in order:
            points = []
            for net in instance.pins.values():
                points += wanted.get(net, [])
                for other in pins_of.get(net, []):
                    if other != instance.name:
                        points.append(actual.get(other, estimate.get(other)))
            points = [point for point in points if point]
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
                if points else None
            spare, kind = self.take(instance.cell.name, target, "mapped gate %s" % instance.name)
            spare_of[instance.name] = (spare, kind)
            actual[instance.name] = self.place(spare)

        def cost():
            total = 0.0
            for net, names in pins_of.items():
                points = [actual[name] for name in names] + wanted.get(net, [])
                drivers = [actual[name] for name in names
                           if net in [by_name[name].pins.get(p) for p in by_name[name].cell.outputs]]
                hub = drivers[0] if drivers else points[0]
                total += sum(distance(hub, point) for point in points)
            return total

        best = cost()
        for _ in range(4):
            improved = False
            for instance in order:
                spare, kind = spare_of[instance.name]
                options = [("free", name) for name in self.spares.get(kind, [])]
                options += [("swap", other.name) for other in order
                            if other is not instance and spare_of[other.name][1] == kind]
                for what, name in options:
                    if what == "free":
                        actual[instance.name] = self.place(name)
                    else:
                        actual[instance.name], actual[name] = actual[name], actual[instance.name]
                    trial = cost()
                    if trial < best - 1e-6:
                        best = trial
                        improved = True
                        if what == "free":
                            self.spares[kind].remove(name)
                            self.spares[kind].append(spare)
                            spare_of[instance.name] = (name, kind)
                            spare = name
                        else:
                            spare_of[instance.name], spare_of[name] = spare_of[name], spare_of[instance.name]
                            spare = spare_of[instance.name][0]
                    else:
                        if what == "free":
                            actual[instance.name] = self.place(spare)
                        else:
                            actual[instance.name], actual[name] = actual[name], actual[instance.name]
            if not improved:
                break
        return spare_of

    def clock_leaf(self, trial_register, place):
        root = self.trial_model.clock_root(trial_register)
        best = None
        loads = self.base.loads()
        for instance in self.base_model.registers.values():
            net = instance.pins.get("CLK")
            if net is None or logic.is_spare(instance.name):
                continue
            if self.base_model.clock_gates(instance):
                continue
            if self.base_model.clock_root(instance) != root:
                continue
            count = len(loads.get(net, []))
            if count >= MAX_CLOCK_LOADS:
                continue
            span = distance(self.place(instance.name), place) if place else 0
            if best is None or span < best[0]:
                best = (span, net)
        if best is None:
            raise EcoError("no ungated clock net of %s/%s with room for a load" % root)
        return best[1]

    def sweep(self):
        """Base gates left without loads lose their output net; the cells stay in place."""
        self.swept = []
        moved_from = {edit["from"] for edit in self.edits if edit["edit"] == "move"}
        for _ in range(1):
            loads = self.base.loads()
            drivers = self.base.drivers()
            for net in sorted(n for n in moved_from if n):
                if loads.get(net):
                    continue
                for name, pin in drivers.get(net, []):
                    if name == "port":
                        continue
                    instance = self.base.instances[name]
                    if instance.cell.kind != "logic" or logic.is_spare(name):
                        continue
                    self.disconnect(name, pin, "dead")
                    self.swept.append(name)
        # the rest of each dead cone stays connected and is counted
        loads = self.base.loads()
        dead = set(self.swept)
        changed = True
        while changed:
            changed = False
            for instance in self.base.instances.values():
                if instance.name in dead or instance.cell.kind != "logic" or logic.is_spare(instance.name):
                    continue
                outputs = [instance.pins.get(pin) for pin in instance.cell.outputs if instance.pins.get(pin)]
                if not outputs:
                    continue
                readers = [load for net in outputs for load in loads.get(net, [])]
                if readers and all(load[0] in dead for load in readers):
                    dead.add(instance.name)
                    changed = True
        self.dead = sorted(dead)

    def verify(self, changed):
        """The patched base against the trial: every endpoint by patterns, the changed ones by proof."""
        model = logic.Model(self.base, self.aliases)
        leaf_values = dict(self.leaf_values)
        base_sim = logic.Simulator(model, leaf_values, WIDTH)
        trial_sim = logic.Simulator(self.trial_model, leaf_values, WIDTH)
        differ = [key for key in self.trial_model.endpoints
                  if key in model.endpoints and base_sim.endpoint(key) != trial_sim.endpoint(key)]
        missing = [key for key in self.trial_model.endpoints if key not in model.endpoints]
        if differ or missing:
            raise EcoError("the patched base still differs at %s" % ", ".join((differ + missing)[:10]))
        base_writer = logic.ConeWriter(model, "b")
        trial_writer = logic.ConeWriter(self.trial_model, "t")
        pairs = [(key, base_writer, base_writer.endpoint(key), trial_writer, trial_writer.endpoint(key))
                 for key in changed]
        unproved = logic.prove_pairs(pairs, os.path.join(self.args.work, "verify"), self.args.prover)
        if unproved:
            raise EcoError("the patched base is not proved equal at %s" % ", ".join(unproved[:10]))
        self.summary["verified"] = len(pairs)


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise EcoError("name %s cannot be quoted for the router" % text)
    return "{%s}" % text


def write_edits(patch, path):
    """The edits as router commands; existing nets are found by their driver, which no edit moves."""
    def instance(name):
        if name not in patch.places:
            raise EcoError("instance %s is not in the base layout" % name)
        return tcl_word(patch.places[name][3])

    def net(name):
        found = patch.original_drivers.get(name)
        if found is None:
            return "[new_net %s]" % tcl_word(name)
        driver, pin = found
        if driver == "port":
            return "[port_net %s]" % tcl_word(patch.ports[pin][0] if pin in patch.ports else pin)
        return "[driver_net %s %s]" % (instance(driver), tcl_word(pin))

    lines = []
    for edit in patch.edits:
        if edit["edit"] in ("move", "connect"):
            lines.append("move_pin %s %s %s" % (instance(edit["instance"]), tcl_word(edit["pin"]), net(edit["to"])))
        elif edit["edit"] == "disconnect":
            lines.append("disconnect_pin %s %s" % (instance(edit["instance"]), tcl_word(edit["pin"])))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_liberty_subset(source, destination, cells):
    text = open(source).read()
    starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)]
    header = text[:starts[0]]
    keep = []
    for start in starts:
        name = re.match(r"\n\s*cell\s*\(\s*\"?(\w+)", text[start:]).group(1)
        if name not in cells:
            continue
        depth = 0
        index = text.index("{", start)
        for position in range(index, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    keep.append(text[start:position + 1])
                    break
    with open(destination, "w") as handle:
        handle.write(header + "".join(keep) + "\n}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--trial-netlist", required=True)
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--edits", help="router commands of the patch")
    parser.add_argument("--work", required=True)
    parser.add_argument("--prover", required=True, help="command of the equivalence checker's pair proofs")
    parser.add_argument("--mapper", required=True, help="command that maps the patch onto the spare kinds")
    parser.add_argument("--expect-fail", help="file whose first line the failure message must contain")
    parser.add_argument("--expect-spare", help="file whose first line names a use that the patch must give a spare")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    logic.random.seed(SEED)

    try:
        patch = Patch(args)
        patch.derive()
    except EcoError as error:
        message = "patch: %s" % error
        print(message)
        if args.expect_fail:
            expected = open(args.expect_fail).readline().strip()
            if expected and expected in message:
                print("fails as %s expects" % args.expect_fail)
                return 0
            print("expected a failure with: %s" % expected)
        return 1
    if args.expect_fail:
        print("the derivation passed a case that %s expects to fail" % args.expect_fail)
        return 1

    result = dict(patch.summary)
    result.update({"edits": patch.edits, "spares_used": getattr(patch, "spares_used", []),
                   "swept": getattr(patch, "swept", []), "dead": getattr(patch, "dead", []), "notes": patch.notes,
                   "aliases": patch.aliases,
                   "new_registers": getattr(patch, "new_registers", {}),
                   "instances": {name: patch.places[name][3] for name in
                                 {edit["instance"] for edit in patch.edits} if name in patch.places},
                   "ports": {name: entry[0] for name, entry in patch.ports.items()}})
    if args.expect_spare:
        expected = open(args.expect_spare).readline().strip()
        uses = [entry["gate"] for entry in result["spares_used"]]
        if not expected or expected not in uses:
            print("expected a spare used as '%s'; the patch uses spares as: %s" % (expected, ", ".join(uses)))
            return 1
        print("uses a spare as %s expects" % args.expect_spare)
    if args.edits:
        write_edits(patch, args.edits)
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    print("patch: %d endpoints changed, %d proved equal, %d edits, %d spares, %d straps rewired, %d gates swept" %
          (len(result["changed"]), result["endpoints_proved_equal"], len(patch.edits), len(result["spares_used"]),
           len(patch.strap_changes), len(result["swept"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
