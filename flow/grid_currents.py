#!/usr/bin/env python3
"""Strap, rail and via stack currents and static drops of the power grid, from the instance power of a
sign-off run and the placement and supply straps of the routed DEF."""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import Check  # noqa: E402

NETS = ("VDD", "VSS")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.01

# supply and drop budget
SUPPLY_V = 1.2
DROP_LIMIT = 0.03
BLOCK_SHARE = 1 / 3

# The resistances, cut counts and current densities of the floorplan's power grid table, taken from
# the kit's technology LEF (RESISTANCE RPERSQ, RESISTANCE per cut, DCCURRENTDENSITY AVERAGE).
METAL1_OHM_PER_SQUARE = 0.135
TOPMETAL1_OHM_PER_SQUARE = 0.021
VIA_OHM = 20.0
TOPVIA1_OHM = 4.0
VIA_LEVELS = 4
VIA_CUTS = 5
TOPVIA1_CUTS = 2
METAL1_MA_PER_UM = 1.0
TOPMETAL1_MA_PER_UM = 15.0
VIA_MA_PER_CUT = 0.4
TOPVIA1_MA_PER_CUT = 1.4
TOPMETAL1_MIN_WIDTH_UM = 1.64

# the SRAMs draw through the Metal5 grid over them, so they count in their column and on no rail
MACRO_MASTERS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")

STRAP_LAYER = "TopMetal1"
RAIL_LAYER = "Metal1"

COMPONENT = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
SPECIAL_NET = re.compile(r"\s*- (\S+)( .*)?$")
SPECIAL_WIRE = re.compile(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\S+))? \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                          r"(?: \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)| (\S+))?(?: ;)?$")
SPECIAL_OTHER = re.compile(r"\s*(?:\+ USE \S+ ?)?;?$")


def read_power(run, check):
    figures = os.path.join(run, "report.json")
    table = os.path.join(run, "power", "instances.tsv")
    power_mw = None
    if not os.path.isfile(figures):
        check.fail("files", "%s is missing" % figures)
    else:
        power_mw = json.load(open(figures)).get("figures", {}).get("power_mw")
        if not isinstance(power_mw, (int, float)):
            check.fail("figures", "report.json has no figure power_mw")
            power_mw = None
    power = {}
    if not os.path.isfile(table):
        check.fail("files", "%s is missing" % table)
        return power_mw, power
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\r\n").split("\t")
        if number == 1:
            if tuple(fields) != COLUMNS:
                check.fail("instances", "unexpected header")
            continue
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            power[fields[0]] = float(fields[5])
        except ValueError:
            check.fail("instances", "line %d not parsed" % number)
    if not power:
        check.fail("instances", "no instance power in %s" % table)
    return power_mw, power


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.rows = []
        self.straps = defaultdict(list)
        self.strap_widths = set()
        self.rails = defaultdict(set)
        self.rail_widths = set()


def read_def(path, check):
    layout = Layout()
    if not os.path.isfile(path):
        check.fail("files", "%s is missing" % path)
        return layout
    section = None
    net = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip()
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout.units = int(words[3])
            elif words[0] == "ROW":
                match = ROW.match(line)
                if not match:
                    check.fail("def", "line %d not parsed" % number)
                    continue
                layout.rows.append((int(match.group(3)), int(match.group(4)),
                                    int(match.group(6)) * int(match.group(8))))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                check.fail("def", "line %d not parsed" % number)
                continue
            name = match.group(1).replace("\\", "")
            layout.components[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
            continue
        match = SPECIAL_NET.match(line)
        if match:
            net = match.group(1)
            continue
        match = SPECIAL_WIRE.match(line)
        if not match:
            if not SPECIAL_OTHER.match(line):
                check.fail("def", "line %d not parsed" % number)
            continue
        layer, width, shape, x, y, end_x, end_y, via = match.groups()
        if via or end_x is None:
            continue
        end_x = x if end_x == "*" else end_x
        end_y = y if end_y == "*" else end_y
        if layer == STRAP_LAYER and shape == "STRIPE" and x == end_x:
            layout.straps[net].append(int(x))
            layout.strap_widths.add(int(width))
        elif layer == RAIL_LAYER and shape == "FOLLOWPIN" and y == end_y:
            layout.rails[net].add(int(y))
            layout.rail_widths.add(int(width))
    if layout.units is None:
        check.fail("def", "no UNITS DISTANCE MICRONS line")
    if not layout.rows:
        check.fail("def", "no rows")
    for name in NETS:
        if not layout.straps[name]:
            check.fail("straps", "no %s straps of %s" % (STRAP_LAYER, name))
        if not layout.rails[name]:
            check.fail("rails", "no %s rails of %s" % (RAIL_LAYER, name))
    return layout


def strap_pitch(layout, check):
    pitches = set()
    for name in NETS:
        places = sorted(set(layout.straps[name]))
        if len(places) < 2:
            check.fail("straps", "%s has fewer than two straps" % name)
            continue
        pitches.update(b - a for a, b in zip(places, places[1:]))
    if len(pitches) != 1:
        if pitches:
            check.fail("straps", "the straps are not at one pitch: %s" % sorted(pitches))
        return None
    if len(layout.strap_widths) != 1 or len(layout.rail_widths) != 1:
        check.fail("straps", "the straps or rails are not of one width")
        return None
    return pitches.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("def_file", metavar="def", help="routed layout")
    parser.add_argument("--expect-fail", help="the failures expected on a bad input, one a line")
    args = parser.parse_args()

    check = Check()
    power_mw, power = read_power(args.run, check)
    layout = read_def(args.def_file, check)
    for name in power:
        if name not in layout.components and layout.components:
            check.fail("instances", "%s of the power table is not in the DEF" % name)
    for name in layout.components:
        if name not in power and power:
            check.fail("instances", "%s of the DEF has no power" % name)
    if power_mw is not None and power:
        table_mw = sum(power.values()) * 1e3
        if abs(table_mw - power_mw) > TOLERANCE_MW:
            check.fail("power", "the instances sum to %.3f mW and power_mw is %.3f mW" % (table_mw, power_mw))
    pitch = strap_pitch(layout, check) if not check.failures else None
    if check.failures or pitch is None:
        return check.verdict("grid currents", args.expect_fail)

    unit = layout.units
    row_ys = sorted({y for _, y, _ in layout.rows})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    row_set = set(row_ys)
    core_x = min(x for x, _, _ in layout.rows)
    core_height = (row_ys[-1] + row_height - row_ys[0]) / unit
    pitch_um = pitch / unit
    strap_width = layout.strap_widths.pop() / unit
    rail_width = layout.rail_widths.pop() / unit

    # Columns are pitch-wide bins from the core's west edge, each holding one strap of each net, and a
    # rail segment is one bin of one rail. Every cell counts whole at its placement origin. The bins are
    # taken in floating-point microns, as the floorplan's derivation took them, so a cell exactly on a
    # bin edge (every 105 sites) may fall to either side. Bins in database units move run final's peak
    # column from 2.031 to 2.042 mW.
    column = defaultdict(float)
    segment = {net: defaultdict(float) for net in NETS}
    macros_w = 0.0
    for name, watts in power.items():
        master, x, y = layout.components[name]
        bin_index = int((x / unit - core_x / unit) // (pitch / unit))
        column[bin_index] += watts
        if master in MACRO_MASTERS:
            macros_w += watts
            continue
        if y not in row_set:
            check.fail("rows", "%s lies on no row" % name)
            continue
        for net in NETS:
            rail = y if y in layout.rails[net] else y + row_height
            if rail not in layout.rails[net]:
                check.fail("rails", "%s lies on no %s rail" % (name, net))
                continue
            segment[net][(rail, bin_index)] += watts
    if check.failures:
        return check.verdict("grid currents", args.expect_fail)

    total_w = sum(power.values())
    net_a = total_w / SUPPLY_V
    peak_bin, peak_column_w = max(column.items(), key=lambda item: item[1])
    peak_strap_a = peak_column_w / SUPPLY_V

    strap_ohm = TOPMETAL1_OHM_PER_SQUARE * core_height / strap_width
    strap_drop_both = peak_strap_a * strap_ohm / 8
    strap_drop_one = peak_strap_a * strap_ohm / 2
    rail_ohm = METAL1_OHM_PER_SQUARE * pitch_um / rail_width
    stack_ohm = VIA_LEVELS * VIA_OHM / VIA_CUTS + TOPVIA1_OHM / TOPVIA1_CUTS

    print("power                                  %.1f mW at %.2f V, %d instances" % (
        total_w * 1e3, SUPPLY_V, len(power)))
    print("current per net                        %.1f mA" % (net_a * 1e3))
    print("straps per net                         %s" % ", ".join(
        "%d (%s)" % (len(layout.straps[net]), net) for net in NETS))
    print("strap pitch and width, rail width      %.2f um, %.2f um, %.2f um" % (pitch_um, strap_width, rail_width))
    print("rails per net                          %s" % ", ".join(
        "%d (%s)" % (len(layout.rails[net]), net) for net in NETS))
    print("core height                            %.2f um" % core_height)
    print("SRAM power (columns only)              %.3f mW" % (macros_w * 1e3))
    print()
    west = core_x / unit + peak_bin * pitch_um
    for net in NETS:
        mean_column_w = total_w / len(layout.straps[net])
        print("%s column power, mean and peak        %.3f mW, %.3f mW (%.2f times, x from %.2f to %.2f um)" % (
            net, mean_column_w * 1e3, peak_column_w * 1e3, peak_column_w / mean_column_w, west, west + pitch_um))
        print("%s strap current, mean and peak       %.3f mA, %.3f mA" % (
            net, mean_column_w / SUPPLY_V * 1e3, peak_strap_a * 1e3))
    worst_net = None
    worst_segment_w = 0.0
    for net in NETS:
        (rail, bin_index), peak_w = max(segment[net].items(), key=lambda item: item[1])
        segments = len(layout.rails[net]) * (len(layout.straps[net]) - 1)
        mean_w = total_w / segments
        print("%s rail segment power, mean and peak  %.2f uW, %.1f uW (%.1f times, y %.2f um, x from %.2f um)" % (
            net, mean_w * 1e6, peak_w * 1e6, peak_w / mean_w, rail / unit, core_x / unit + bin_index * pitch_um))
        print("%s rail segment current, mean, peak   %.2f uA, %.1f uA" % (
            net, mean_w / SUPPLY_V * 1e6, peak_w / SUPPLY_V * 1e6))
        if peak_w > worst_segment_w:
            worst_net, worst_segment_w = net, peak_w
    print()

    segment_a = worst_segment_w / SUPPLY_V
    rail_drop = segment_a * rail_ohm / 8
    stack_drop = segment_a * stack_ohm
    held = stack_drop + rail_drop
    share = SUPPLY_V * DROP_LIMIT * BLOCK_SHARE
    rows = (
        ("current per net", "%.1f mA" % (net_a * 1e3), ""),
        ("straps per net", ", ".join("%d (%s)" % (len(layout.straps[net]), net) for net in NETS), ""),
        ("current of one strap, mean and peak column",
         "%.2f mA, %.2f mA" % (net_a / len(layout.straps["VDD"]) * 1e3, peak_strap_a * 1e3),
         "%.0f mA" % (TOPMETAL1_MA_PER_UM * strap_width)),
        ("resistance of one strap over the core height", "%.2f ohm" % strap_ohm, ""),
        ("drop along the peak strap, fed at both ends or at one end",
         "%.2f mV, %.2f mV" % (strap_drop_both * 1e3, strap_drop_one * 1e3), ""),
        ("resistance of one rail segment", "%.2f ohm" % rail_ohm, ""),
        ("current of one rail segment, mean and peak (%s)" % worst_net,
         "%.2f uA, %.1f uA" % (net_a / (len(layout.rails[worst_net]) * (len(layout.straps[worst_net]) - 1)) * 1e6,
                               segment_a * 1e6), ""),
        ("current at each end of the peak segment", "%.1f uA" % (segment_a / 2 * 1e6),
         "%.2f mA" % (METAL1_MA_PER_UM * rail_width)),
        ("drop along the peak segment", "%.3f mV" % (rail_drop * 1e3), ""),
        ("resistance of one via stack", "%.1f ohm" % stack_ohm, ""),
        ("current per cut in the peak stack, Via1 to Via4 and TopVia1",
         "%.1f uA, %.1f uA" % (segment_a / VIA_CUTS * 1e6, segment_a / TOPVIA1_CUTS * 1e6),
         "%.1f mA, %.1f mA" % (VIA_MA_PER_CUT, TOPVIA1_MA_PER_CUT)),
        ("drop in the peak stack", "%.3f mV" % (stack_drop * 1e3), ""),
        ("drop of the block, straps held at the supply or fed at one end",
         "%.2f mV, %.2f mV" % (held * 1e3, (held + strap_drop_one) * 1e3), "%.0f mV" % (share * 1e3)),
    )
    for figure, value, limit in rows:
        print("%-64s %-22s %s" % (figure, value, limit))
    print()

    # Strap and stack drops grow with the pitch and the rail drop with its square, as in the table's text.
    linear = strap_drop_one + stack_drop
    ratio = (-linear + (linear ** 2 + 4 * rail_drop * share) ** 0.5) / (2 * rail_drop)
    narrow = held + strap_drop_one * strap_width / TOPMETAL1_MIN_WIDTH_UM
    print("pitch at which the block uses its share, straps fed at one end   %.0f um" % (ratio * pitch_um))
    print("drop of the block with straps of %.2f um, fed at one end        %.2f mV" % (
        TOPMETAL1_MIN_WIDTH_UM, narrow * 1e3))
    return check.verdict("grid currents", args.expect_fail)


if __name__ == "__main__":
    sys.exit(main())
