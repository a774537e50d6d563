#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

RUN = ["+test=short_frames"]

# Liberty gives the integrated clock gate no function, so its model is written here
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def run(command, log, timeout=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"{command[0]} ran past {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    return result


def passed(result):
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS":
        return False
    return not any("BENCH FAIL" in line or line.startswith("%Error") for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Run the bench case short_frames on the RTL.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--jobs", default="4")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # MACRO AND CELL MODELS
    memories = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [memories / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              memories / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [memories / f"{macro}.v" for macro in design["macros"]]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        sys.exit(f"no SRAM model: {', '.join(missing)}")
    clock_gate = work / "clock_gate.v"
    clock_gate.write_text(CLOCK_GATE_MODEL)

    # BUILD
    sources = [str(model) for model in models] + [str(clock_gate)]
    sources += [str(Path(name).resolve()) for name in design["files"] + bench["files"]]
    folders = [Path(".")] + [Path(name).parent for name in design["files"] + bench["files"]]
    folders += [Path(name) for name in design.get("inc", []) + bench.get("inc", [])]
    includes = []
    for folder in folders:
        if f"-I{folder.resolve()}" not in includes:
            includes.append(f"-I{folder.resolve()}")
    defines = [f"-D{name}" for name in design.get("defines", []) + bench.get("defines", [])]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
             "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"],
             "--Mdir", str(work / "obj"), "-o", "bench", "-j", args.jobs,
             "--MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + defines + includes + sources
    result = run(build, work / "build.log")
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        sys.exit(f"verilator failed, see {work / 'build.log'}\n{tail}")

    # RUN
    plusargs = ["+verilator+seed+1"] + RUN + [f"+period_ns={period}"]
    log = work / "short_frames.log"
    result = run([str(work / "obj" / "bench")] + plusargs, log, timeout=bench["seconds"])
    for line in result.stdout.splitlines():
        if line.startswith(("FIGURE ", "ERROR ", "BENCH ")):
            print(line)
    if not passed(result):
        sys.exit(f"short_frames fails on the RTL, see {log}")
    print("short_frames passes on the RTL")


if __name__ == "__main__":
    main()
