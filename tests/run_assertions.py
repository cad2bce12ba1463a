#!/usr/bin/env python3
"""Run every testbench run in the four-state simulator, where the RTL's assertions are live.

The sign-off command builds the testbench without assertions, so the wrapper's check that an
SRAM is idle on the edge after each read, which the multicycle path rests on, is run here.
"""
import argparse
import json
import os
import pathlib
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def simulate(simulator, rtl, plusargs, log):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    command = shlex.split(simulator) + ["--top", bench["top"]] + [str(path) for path in rtl]
    command += [str(ROOT / name) for name in bench["files"]]
    # checks bound inside the design, which the sign-off bench may not hold
    command += [str(ROOT / "tb" / "fifo_checks.sv"), str(ROOT / "tb" / "split_capture.sv")]
    for model in MODELS:
        command += ["-v", str(KIT / model)]
    command += plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return False, "time-out"
    text = result.stdout + result.stderr
    log.write_text(text)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    passed = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    return passed, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/assertions")
    args = parser.parse_args()
    simulator = os.environ.get("GATE_SIM")
    if not simulator:
        sys.exit("GATE_SIM is not set")
    out = ROOT / args.out
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    rtl = sorted((ROOT / "rtl").glob("*.sv"))

    # the check must catch an assertion that fails: invert the wrapper's in a copy
    bad = out / "bad_rtl"
    bad.mkdir()
    for path in rtl:
        shutil.copy(path, bad / path.name)
    wrapper = bad / "sram_1p_512x64.sv"
    text = wrapper.read_text()
    if "|=> !enable_pin" not in text:
        sys.exit("the wrapper's read assertion was not found")
    wrapper.write_text(text.replace("|=> !enable_pin", "|=> enable_pin"))
    passed, text = simulate(simulator, sorted(bad.glob("*.sv")), "+test=workload", out / "bad.log")
    if passed or "assertion failed" not in text:
        print("FAIL  an inverted wrapper assertion was not caught")
        print("0 passed, 1 failed")
        return 1
    print("pass  an inverted wrapper assertion fails the workload run")

    failed = 0
    runs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", "_")
        passed, text = simulate(simulator, rtl, plusargs, out / f"{name}.log")
        if passed:
            print(f"pass  {plusargs}")
        else:
            failed += 1
            print(f"FAIL  {plusargs}: see {args.out}/{name}.log")
    print(f"{len(runs) - failed + 1} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
