#!/usr/bin/env python3
"""Build and run the unit testbenches in the four-state simulator named by GATE_SIM."""
import argparse
import shlex
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CELL_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]

ENGINE = ["engine_array", "filter_engine", "basis_registers", "pipelined_multiplier", "pipelined_square"]
CORE = ["core_domain", "ensemble_memory", "ensemble_tracker", "sram_1p_512x64", "dispatcher", "packer"] + ENGINE
SAMPLE = ["sample_domain", "beam_input", "firing_sequencer", "oscillator", "demodulator"]
COMMON = ["sync_cell", "reset_sync"]

# bench, RTL modules, runs
BENCHES = [
    ("engine_array_tb", ENGINE,
     ["+test=sweep", "+test=random +seed=1", "+test=random +seed=2", "+test=throughput", "+test=stalls"]),
    ("core_domain_tb", CORE + COMMON, ["+test=all"]),
    ("sample_domain_tb", SAMPLE + COMMON, ["+seed=1", "+seed=2"]),
    ("input_fifo_tb", ["input_fifo", "realign_requester"] + COMMON, ["+seed=1", "+seed=2", "+seed=3"]),
    ("clock_control_tb", ["clock_control", "clock_gate"] + COMMON, [""]),
    ("output_fifo_tb", ["output_fifo", "sram_2p_512x32", "cable_interface", "realign_requester"] + COMMON,
     ["+test=traffic", "+test=core_reset", "+test=link_reset", "+test=link_reset_boundary", "+test=both_reset",
      "+test=mixed", "+test=core_reset_split +seed=1", "+test=core_reset_split +seed=2", "+test=core_reset_split +seed=3",
      "+test=core_reset_split +seed=4"]),
    ("register_file_tb", ["register_file", "revision_strap", "config_receiver"] + COMMON,
     ["+test=registers", "+test=commit", "+test=reoffer"]),
    ("clock_gate_edges_tb", ["clock_gate"], [""]),
]

# benches kept beside the tests they serve rather than in tests/units
FOLDERS = {"clock_gate_edges_tb": "power"}


def run(bench, modules, plusargs, limit, rtl):
    sources = [str(rtl / f"{module}.sv") for module in modules]
    sources.append(str(ROOT / "tests" / FOLDERS.get(bench, "units") / f"{bench}.sv"))
    libraries = []
    for model in SRAM_MODELS + CELL_MODELS:
        libraries += ["-v", str(model)]
    command = shlex.split(os.environ["GATE_SIM"]) + ["--top", bench, *sources, *libraries, *plusargs.split()]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    ok = result.returncode == 0 and last.strip() == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    detail = last if ok else "\n".join((result.stdout + result.stderr).splitlines()[-8:])
    return ok, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated bench names")
    parser.add_argument("--limit", type=int, default=600, help="seconds a run")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL sources (a trial's patched copy)")
    args = parser.parse_args()
    if not os.environ.get("GATE_SIM"):
        sys.exit("GATE_SIM is not set")
    wanted = set(args.only.split(",")) if args.only else None
    passed = failed = 0
    for bench, modules, runs in BENCHES:
        if wanted and bench not in wanted:
            continue
        for plusargs in runs:
            start = time.monotonic()
            ok, detail = run(bench, modules, plusargs, args.limit, pathlib.Path(args.rtl).resolve())
            seconds = time.monotonic() - start
            label = f"{bench} {plusargs}".strip()
            if ok:
                passed += 1
                print(f"PASS  {label} ({seconds:.0f} s)", flush=True)
            else:
                failed += 1
                print(f"FAIL  {label} ({seconds:.0f} s)\n{detail}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
