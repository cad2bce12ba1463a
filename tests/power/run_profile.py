#!/usr/bin/env python3
"""Run the sign-off power workload on the RTL with activity monitors bound in, and tabulate the counts."""
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
MONITORS = ROOT / "tests" / "power" / "activity_monitors.sv"
SIGNOFF_CONFIG = ROOT / "signoff" / "tambourin.toml"

# each domain's run length, counted on its free clock
RUN_COUNTERS = {"core": "core_run", "sample": "sample_run", "link": "link_run"}
CLOCKS = {"core": "cclk", "sample": "sclk", "link": "lclk"}


def expected_counters(engines):
    """Every counter the monitors must print, as (block, counter): domain."""
    counters = {}

    def add(block, names, domain):
        for name in names:
            counters[(block, name)] = domain

    add("top", ["core_run", "core_clock"], "core")
    add("top", ["sample_run", "sample_clock"], "sample")
    add("top", ["link_run", "link_clock", "cable_words"], "link")
    for engine in range(engines):
        add(f"u_core_domain.u_engines.g_engine[{engine}].u_engine", ["issue", "finish", "busy", "empty"], "core")
    for beam in range(4):
        for macro in range(2):
            add(f"u_core_domain.g_beam[{beam}].u_memory.g_macro[{macro}].u_sram", ["enable", "read", "write"], "core")
    for macro in range(2):
        add(f"u_output_fifo.g_macro[{macro}].u_sram", ["write"], "core")
        add(f"u_output_fifo.g_macro[{macro}].u_sram", ["read"], "link")
    add("u_core_domain.u_packer", ["take", "emit", "work"], "core")
    add("u_output_fifo", ["write"], "core")
    add("u_core_domain.u_dispatcher", ["sequence", "load", "gates"], "core")
    for beam in range(4):
        add(f"u_sample_domain.g_beam[{beam}].u_demodulator", ["sample"], "sample")
    return counters


def engine_count():
    text = (ROOT / "rtl" / "tambourin.sv").read_text()
    match = re.search(r"parameter\s+int\s+ENGINES\s*=\s*(\d+)", text)
    if not match:
        sys.exit("run_profile: ENGINES not found in rtl/tambourin.sv")
    return int(match.group(1))


def parse(text, engines):
    """Return the counts and the list of faults found in a simulator log."""
    faults = []
    lines = [line.strip() for line in text.splitlines()]
    passes = lines.count("BENCH PASS")
    if passes != 1:
        faults.append(("bench", f"{passes} BENCH PASS lines, expected one"))
    if any(line.startswith("BENCH FAIL") for line in lines):
        faults.append(("bench", "BENCH FAIL reported"))

    expected = expected_counters(engines)
    counts = {}
    for line in lines:
        if not line.startswith("PROFILE"):
            continue
        words = line.split()
        path = words[1].split(".") if len(words) == 4 else []
        if "dut" not in path or not words[3].isdigit():
            faults.append(("line", f"cannot read '{line}'"))
            continue
        # the path ends in the monitor's own instance
        block = ".".join(path[path.index("dut") + 1:-1]) or "top"
        key = (block, words[2])
        if key not in expected:
            faults.append(("counter", f"{block} {words[2]} is not a counter of the profile"))
        elif key in counts:
            faults.append(("counter", f"{block} {words[2]} given twice"))
        else:
            counts[key] = int(words[3])

    for key in expected:
        if key not in counts:
            faults.append(("counter", f"{key[0]} {key[1]} missing"))
    for domain, name in RUN_COUNTERS.items():
        if counts.get(("top", name)) == 0:
            faults.append(("cycles", f"{name} is zero"))
    for key, count in counts.items():
        run = counts.get(("top", RUN_COUNTERS[expected[key]]))
        if run is not None and count > run:
            faults.append(("counter", f"{key[0]} {key[1]} counts {count} of {run} cycles"))
    return counts, faults


def report(counts, engines, title):
    expected = expected_counters(engines)
    rows = [("block", "counter", "cycles", "clock", "percent")]
    for key, domain in expected.items():
        run = counts[("top", RUN_COUNTERS[domain])]
        rows.append((key[0], key[1], str(counts[key]), CLOCKS[domain], f"{100.0 * counts[key] / run:.2f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    lines = [title, ""]
    for row in rows:
        left = f"{row[0]:<{widths[0]}}  {row[1]:<{widths[1]}}  {row[2]:>{widths[2]}}"
        lines.append(f"{left}  {row[3]:<{widths[3]}}  {row[4]:>{widths[4]}}")
    return "\n".join(lines) + "\n"


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def workload_plusargs(design):
    """The plusargs of the run whose activity gives sign-off's power, as the sign-off command picks it."""
    runs = design["bench"]["plusargs"]
    with open(SIGNOFF_CONFIG, "rb") as stream:
        choice = tomllib.load(stream).get("power", {}).get("workload")
    if choice is None:
        named = [run for run in runs if "workload" in run_name(run)]
        chosen = (named or runs)[0]
    else:
        words = choice.split()
        names = [word for word in words if not word.startswith("+")]
        extra = [word for word in words if word.startswith("+")]
        chosen = " ".join(extra)
        if names:
            matches = [run for run in runs if run_name(run) == names[0]]
            if not matches:
                sys.exit(f"run_profile: the power run {names[0]} is not a run of the bench")
            chosen = " ".join([matches[0]] + extra)
    return chosen.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]


def sources(design):
    files = [str(ROOT / name) for name in design["files"]]
    files += [str(ROOT / name) for name in design["bench"]["files"]]
    files.append(str(MONITORS))
    for model in MODELS:
        files += ["-v", str(KIT / model)]
    return files


def simulate(simulator, design, plusargs, out, limit):
    top = design["bench"]["top"]
    if simulator == "four-state":
        command = shlex.split(os.environ["GATE_SIM"]) + ["--top", top] + sources(design) + plusargs
    else:
        # built as the sign-off command builds the bench
        build = out / "verilator"
        timescale = design["bench"].get("timescale", "1ns/1ps")
        compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", timescale,
                           "-j", "4", "--Mdir", str(build), "--top-module", top] + sources(design)
        with open(out / "verilator_build.log", "w") as log:
            if subprocess.run(compile_command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                return None, f"the Verilator build failed, see {out / 'verilator_build.log'}"
        command = [str(build / f"V{top}")] + plusargs
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return None, f"no end within {limit} s"
    return result, " ".join(shlex.quote(word) for word in command)


def verdict(faults, expect_fail):
    found = {f"{name}: {message}" for name, message in faults}
    if not expect_fail:
        for line in sorted(found):
            print(f"FAIL {line}")
        return 1 if faults else 0
    expected = {line.strip() for line in open(expect_fail) if line.strip()}
    for line in sorted(expected - found):
        print(f"the parser let through: {line}")
    for line in sorted(found - expected):
        print(f"the parser reported more than expected: {line}")
    if expected != found:
        return 1
    print(f"{expect_fail}: the parser rejected the bad log as expected")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--simulator", choices=["four-state", "verilator"], default="four-state")
    parser.add_argument("--limit", type=int, default=1200, help="seconds the workload may run")
    parser.add_argument("--parse", help="read this log instead of running the workload")
    parser.add_argument("--expect-fail", help="faults that the log must give, exactly")
    args = parser.parse_args()
    engines = engine_count()

    if args.parse:
        counts, faults = parse(pathlib.Path(args.parse).read_text(), engines)
        return verdict(faults, args.expect_fail)

    if args.simulator == "four-state" and not os.environ.get("GATE_SIM"):
        sys.exit("GATE_SIM is not set")
    design = json.loads((ROOT / "design.json").read_text())
    plusargs = workload_plusargs(design)
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    profile = out / "profile.txt"
    profile.unlink(missing_ok=True)
    log = out / f"workload_{args.simulator}.log"

    result, detail = simulate(args.simulator, design, plusargs, out, args.limit)
    if result is None:
        print(f"FAIL run: {detail}")
        return 1
    log.write_text(f"{detail}\n{result.stdout}{result.stderr}")
    counts, faults = parse(result.stdout, engines)
    if result.returncode != 0:
        faults.append(("bench", f"exit status {result.returncode}"))
    if faults:
        print(f"log {log}")
        return verdict(faults, None)

    title = f"workload {' '.join(plusargs)} on the RTL, {args.simulator} simulator, {engines} engines"
    profile.write_text(report(counts, engines, title))
    print(profile.read_text(), end="")
    print(f"profile written to {profile}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
