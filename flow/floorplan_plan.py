"""Macro origins, keep-outs and pin positions for the floorplan stage."""
import math
import re
import sys

from outline import EAST_GAP, MACRO_CHANNEL, MACRO_HALO as HALO, ROW_HEIGHT

ENSEMBLE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
FIFO_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"

VERTICAL_PIN_LAYER = "Metal4"
HORIZONTAL_PIN_LAYER = "Metal3"
VERTICAL_PITCH = 0.48
CABLE_PIN_PITCH = 10.08
HORIZONTAL_PITCH = 0.42
PIN_WIDTH = 0.3
PIN_DEPTH = 2.0

# synthesized sample-domain area over region area at most; scan flops and repair bring it to about 62%
REGION_FILL_LIMIT = 0.52
HELD_SAMPLE_ROWS = 102


def natural_key(name):
    return [int(token) if token.isdigit() else token for token in re.split(r"(\d+)", name)]


def read_query(path):
    macros, ports, domains = [], [], {}
    with open(path) as query:
        for line in query:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("die", "core"):
                globals()[fields[0].upper()] = tuple(float(v) for v in fields[1:])
            elif fields[0] == "macro":
                macros.append({"name": fields[1], "master": fields[2],
                               "width": float(fields[3]), "height": float(fields[4])})
            elif fields[0] == "port":
                ports.append(fields[1])
            elif fields[0] == "domain":
                domains[fields[1]] = float(fields[2])
    return macros, ports, domains


def ensemble_pairs(macros):
    memories = [m for m in macros if m["master"] == ENSEMBLE_MASTER]
    if len(memories) != 8:
        sys.exit("expected 8 %s instances, found %d" % (ENSEMBLE_MASTER, len(memories)))
    for memory in memories:
        if "u_core_domain" not in memory["name"]:
            sys.exit("%s is not inside u_core_domain" % memory["name"])

    # beam index first, then the macro of the beam (firing bit 3)
    memories.sort(key=lambda m: natural_key(m["name"]))
    return [(memories[2 * beam], memories[2 * beam + 1]) for beam in range(4)]


def row_origins(width, count, right):
    # pairs packed against the east end of the core, beam 0 westmost
    return [round(right - (count - index) * width - (count - 1 - index) * MACRO_CHANNEL, 3) for index in range(count)]


def macro_origins(macros):
    placements = []
    pairs = ensemble_pairs(macros)
    columns = row_origins(pairs[0][0]["width"], len(pairs), CORE[2] - EAST_GAP)
    for (north, south), x in zip(pairs, columns):
        placements.append((north, x, round(CORE[3] - north["height"], 3), "R0"))
        placements.append((south, x, CORE[1], "MX"))

    fifos = sorted((m for m in macros if m["master"] == FIFO_MASTER), key=lambda m: natural_key(m["name"]))
    if len(fifos) != 2:
        sys.exit("expected 2 %s instances, found %d" % (FIFO_MASTER, len(fifos)))
    for index, fifo in enumerate(fifos):
        placements.append((fifo, round(CORE[0] + index * (fifo["width"] + MACRO_CHANNEL), 3), CORE[1], "MX"))

    others = [m for m in macros if m["master"] not in (ENSEMBLE_MASTER, FIFO_MASTER)]
    if others:
        sys.exit("unplanned macros: " + " ".join(m["name"] for m in others))
    return placements


def clip(box):
    return (max(box[0], CORE[0]), max(box[1], CORE[1]), min(box[2], CORE[2]), min(box[3], CORE[3]))


def keep_outs(placements):
    hard, soft = [], []
    for macro, x, y, _ in placements:
        hard.append(clip((x - HALO, y - HALO, x + macro["width"] + HALO, y + macro["height"] + HALO)))

    # slivers between a macro row and the core edge too narrow for useful rows
    for macro, x, y, _ in placements:
        right = x + macro["width"] + HALO
        if 0 < CORE[2] - right < 2 * HALO:
            hard.append((right, max(CORE[1], y - HALO), CORE[2], min(CORE[3], y + macro["height"] + HALO)))

    # channels between neighbours in a row
    rows = {}
    for macro, x, y, orientation in placements:
        rows.setdefault((macro["master"], orientation), []).append((x, y, macro))
    for row in rows.values():
        row.sort(key=lambda item: item[0])
        for (x0, y0, m0), (x1, y1, m1) in zip(row, row[1:]):
            soft.append((x0 + m0["width"], min(y0, y1), x1, max(y0 + m0["height"], y1 + m1["height"])))
    return hard, soft


def sample_region(placements, area):
    # The sample domain is held in the north of the west region, under its beam and clock pins, so that its tree
    # stays short.
    east = min(x for m, x, y, o in placements if m["master"] == ENSEMBLE_MASTER) - HALO
    # Release 1.1 sized the region at 102 rows. The count is held, so that the west pins below the region
    # keep their places at the chip top, while the synthesized area leaves the region at most about half full.
    rows = HELD_SAMPLE_ROWS
    fill = area / ((east - CORE[0]) * rows * ROW_HEIGHT)
    if fill > REGION_FILL_LIMIT:
        sys.exit("sample region of %d rows would be %.1f%% full, over %.0f%%" % (rows, 100 * fill, 100 * REGION_FILL_LIMIT))
    bottom = round(CORE[3] - rows * ROW_HEIGHT, 3)
    fifo_top = max(y + m["height"] for m, x, y, _ in placements if m["master"] == FIFO_MASTER) + HALO
    if bottom < fifo_top + 20 * ROW_HEIGHT:
        sys.exit("sample region of %d rows leaves too little of the west region" % rows)
    return (CORE[0], bottom, round(east, 3), CORE[3])


def spread(names, low, high, pitch):
    step = (high - low) / len(names)
    return [(name, round((low + step * (index + 0.5)) / pitch) * pitch) for index, name in enumerate(names)]


def bits(ports, base):
    found = [p for p in ports if p == base or p.startswith(base + "[")]
    return sorted(found, key=natural_key)


def pin_sides(ports, placements, region):
    north = ["sclk", "sclk_rst_n", "beam_valid", "beam_firing_start", "beam_ensemble_start"] + bits(ports, "beam_rf")
    south_names = bits(ports, "cable_data") + ["cable_valid", "cable_ready", "lclk", "lclk_rst_n"]
    west = (["stop_sclk_req", "stop_sclk_ack", "stop_lclk_req", "stop_lclk_ack",
             "pclk", "pclk_rst_n", "reg_req", "reg_write", "reg_ack", "reg_error"]
            + bits(ports, "reg_addr") + bits(ports, "reg_wdata") + bits(ports, "reg_rdata")
            + ["stop_pclk_req", "stop_pclk_ack", "stop_cclk_req", "stop_cclk_ack", "cclk", "cclk_rst_n"])
    east = ["test_mode", "scan_en"] + bits(ports, "scan_in") + bits(ports, "scan_out")

    placed = set(north + south_names + west + east)
    missing = [p for p in ports if p not in placed]
    unknown = [p for p in placed if p not in ports]
    if missing or unknown:
        sys.exit("pin plan and netlist differ: missing %s, unknown %s" % (missing, unknown))

    first_ensemble = min(x for m, x, y, o in placements if m["master"] == ENSEMBLE_MASTER)
    fifo_edge = max(x + m["width"] for m, x, y, _ in placements if m["master"] == FIFO_MASTER)
    fifo_top = max(y + m["height"] for m, x, y, _ in placements if m["master"] == FIFO_MASTER)
    north_row_bottom = min(y for m, x, y, o in placements if o == "R0")
    south_row_top = max(y + m["height"] for m, x, y, o in placements if m["master"] == ENSEMBLE_MASTER and o == "MX")

    pins = []
    for name, x in spread(north, CORE[0] + HALO, first_ensemble - HALO, VERTICAL_PITCH):
        pins.append((name, VERTICAL_PIN_LAYER, x, DIE[3], (PIN_WIDTH, PIN_DEPTH)))
    # the cable pins keep to the west end of the channel, beside the output FIFO that feeds them, so that
    # the cable registers are placed near both their pins and the FIFO read port
    cable_end = min(first_ensemble - HALO, fifo_edge + HALO + len(south_names) * CABLE_PIN_PITCH)
    for name, x in spread(south_names, fifo_edge + HALO, cable_end, VERTICAL_PITCH):
        pins.append((name, VERTICAL_PIN_LAYER, x, 0.0, (PIN_WIDTH, PIN_DEPTH)))
    # the west pins keep below the sample region, so that the core clock gate at its pin stays outside it
    for name, y in spread(west, fifo_top + HALO, region[1], HORIZONTAL_PITCH):
        pins.append((name, HORIZONTAL_PIN_LAYER, 0.0, y, (PIN_DEPTH, PIN_WIDTH)))
    for name, y in spread(east, south_row_top + HALO, north_row_bottom - HALO, HORIZONTAL_PITCH):
        pins.append((name, HORIZONTAL_PIN_LAYER, DIE[2], y, (PIN_DEPTH, PIN_WIDTH)))
    return pins


def main():
    macros, ports, domains = read_query(sys.argv[1])
    placements = macro_origins(macros)
    hard, soft = keep_outs(placements)
    region = sample_region(placements, domains["sample"])
    lines = ["set macro_halo %g" % HALO, ""]

    lines.append("# macros, set directly because the macro placer would snap them off the planned channels")
    for macro, x, y, orientation in placements:
        lines.append("set macro [[ord::get_db_block] findInst {%s}]" % macro["name"])
        lines.append("$macro setOrient %s" % orientation)
        lines.append("$macro setLocation [ord::microns_to_dbu %.3f] [ord::microns_to_dbu %.3f]" % (x, y))
        lines.append("$macro setPlacementStatus FIRM")

    lines += ["", "# keep-outs"]
    for box in hard:
        lines.append("odb::dbBlockage_create [ord::get_db_block] %s" % " ".join("[ord::microns_to_dbu %.3f]" % v for v in box))
    for box in soft:
        lines.append("[odb::dbBlockage_create [ord::get_db_block] %s] setSoft"
                     % " ".join("[ord::microns_to_dbu %.3f]" % v for v in box))

    lines += ["", "# sample domain region, filled with its cells after the scan swap"]
    lines.append("set region [odb::dbRegion_create [ord::get_db_block] sample]")
    lines.append("odb::dbBox_create $region %s" % " ".join("[ord::microns_to_dbu %.3f]" % v for v in region))
    lines.append("$region addGroup [odb::dbGroup_create [ord::get_db_block] sample]")

    lines += ["", "# pins"]
    for name, layer, x, y, size in pin_sides(ports, placements, region):
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.2f %.2f} -force_to_die_boundary"
                     % (name, layer, x, y, size[0], size[1]))

    with open(sys.argv[2], "w") as plan:
        plan.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
