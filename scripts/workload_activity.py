#!/usr/bin/env python3
"""Run the workload on a routed netlist in Verilator and write one VCD file for each activity window."""

import argparse
import json
import os
import re
import subprocess
from pathlib import Path

WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

# Liberty gives the integrated clock gate no function, so its model is written here
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

WRAPPER = """
`timescale 1ns/1ps
module power_top;
  BENCH bench ();
  real from_ns;
  real to_ns;
  string vcd;
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_vcd=%s", vcd)) begin
      #(from_ns);
      $dumpfile(vcd);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $finish;
    end
  end
endmodule
"""


def run(command, log, cwd=None):
    result = subprocess.run(command, capture_output=True, text=True, cwd=cwd)
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        raise SystemExit(f"{command[0]} failed, see {log}\n{tail}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--run", default="+test=workload", help="the bench's plusargs of the workload run")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    typical = Path(os.environ["PLATFORM_DIR"]) / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

    # CELL MODELS
    cells = work / "cells_liberty.v"
    script = work / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func {typical}\nwrite_verilog -noattr {cells}\n")
    run(["yosys", "-q", str(script)], work / "cells.log")
    (work / "clock_gate.v").write_text(CLOCK_GATE_MODEL)
    netlist_text = Path(args.netlist).read_text()
    memories = pdk / "sg13g2_sram" / "verilog"
    macros = [memories / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", memories / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    macros += [memories / f"{name}.v" for name in sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))]

    # BUILD
    (work / "power_top.sv").write_text(WRAPPER.replace("BENCH", bench["top"]))
    # The bench imports the RTL's packages, which the netlist does not carry
    packages = [str(Path(f).resolve()) for f in design["files"] if f.endswith("_pkg.sv")]
    sources = packages + [str(Path(f).resolve()) for f in bench["files"]] + [str(Path(args.netlist).resolve()), str(cells),
                                                                   str(work / "clock_gate.v")]
    sources += [str(m) for m in macros] + [str(work / "power_top.sv")]
    includes = [f"-I{Path(d).resolve()}" for d in bench.get("inc", [])]
    # The bench's defines, as its own runs take them (a revision's bench needs REVISION)
    includes += [f"+define+{name}" for name in bench.get("defines", [])]
    # Verilator leaves names that begin with an underscore out of the trace unless told to. Synthesis names most
    # logic cells and its own clock gates that way, and their pins then took OpenSTA's estimates instead of activity.
    build = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-O1", "--threads", "1", "-j", args.threads, "--top-module", "power_top",
             "-Mdir", str(work / "obj"), "-o", "power_sim"] + includes + sources
    run(build, work / "build.log")
    binary = work / "obj" / "power_sim"
    plusargs = args.run.split() + [f"+period_ns={period}"]

    # WINDOWS FROM THE WORKLOAD'S FIGURES
    output = run([str(binary)] + plusargs, work / "workload.log", cwd=Path.cwd())
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", output, re.M))
    if "BENCH PASS" not in output:
        raise SystemExit(f"the workload does not pass on {args.netlist}, see {work / 'workload.log'}")
    missing = [name for pair in WINDOWS.values() for name in pair if name not in figures]
    if missing:
        raise SystemExit(f"the workload prints no FIGURE {', '.join(missing)}")

    # ONE VCD A WINDOW
    for window, (start, end) in WINDOWS.items():
        vcd = work / f"{window}.vcd"
        run([str(binary)] + plusargs + [f"+power_from_ns={figures[start]}", f"+power_to_ns={figures[end]}",
                                        f"+power_vcd={vcd}"], work / f"{window}.log", cwd=Path.cwd())
        if not vcd.is_file():
            raise SystemExit(f"no VCD written for the {window} window")
        kept = keep_scope(vcd, DUT_SCOPE)
        print(f"{window}: {figures[start]} to {figures[end]} ns, {vcd}, {kept} signals of {'.'.join(DUT_SCOPE)}")


# Verilator dumps the whole bench whatever the scope of $dumpvars. OpenSTA's read_vcd reads every value with a
# 64-bit signed conversion and stops ("stoll") on a bus of 64 bits or more with its high bit set, as the bench's
# 66-bit previous_word had in the idle window of run polish_pass round 5, and a 64-bit data port of the design in
# run outline_pass. It stops on real variables too, which the SRAM models keep for their own timing and which carry
# no net's activity. So only the design's own scope is kept, without its reals, and its buses of 64 bits or more are
# written bit by bit.
DUT_SCOPE = ("power_top", "bench", "dut")
WIDE = 64


def split_wide(line, wide):
    # $var wire 64 ID name [63:0] $end, one scalar var per bit
    words = line.split()
    width = int(words[2])
    match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
    if width < WIDE or not match:
        return [line]
    msb, lsb = int(match.group(1)), int(match.group(2))
    step = -1 if msb >= lsb else 1
    indent = line[:len(line) - len(line.lstrip())]
    ids = []
    out = []
    for position in range(width):
        index = msb + step * position
        code = f"{words[3]}_{position}"
        ids.append(code)
        out.append(f"{indent}$var wire 1 {code} {words[4]} [{index}] $end\n")
    wide[words[3]] = ids
    return out


def split_value(line, ids):
    bits = line.split()[0][1:]
    pad = bits[0] if bits[0] in "xXzZ" else "0"
    bits = bits.rjust(len(ids), pad)
    return [f"{bit}{code}\n" for bit, code in zip(bits, ids)]


def keep_scope(vcd, scope):
    kept_ids = set()
    wide = {}
    path = []
    lines = []
    with open(vcd) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
            elif words[:1] == ["$upscope"]:
                path.pop()
            elif words[:1] == ["$var"] and tuple(path[:len(scope)]) != scope:
                continue
            elif words[:2] == ["$var", "real"]:
                continue
            elif words[:1] == ["$var"]:
                kept_ids.add(words[3])
                lines.extend(split_wide(line, wide))
                continue
            lines.append(line)
            if words[:1] == ["$enddefinitions"]:
                break
        for line in stream:
            if line[0] in "#$" or not line.strip():
                lines.append(line)
                continue
            code = line.split()[-1] if line[0] in "brR" else line[1:].strip()
            if code in wide and line[0] in "bB":
                lines.extend(split_value(line, wide[code]))
            elif code in kept_ids:
                lines.append(line)
    if not kept_ids:
        raise SystemExit(f"{vcd} holds no signal under {'.'.join(scope)}")
    vcd.write_text("".join(lines))
    return len(kept_ids)


if __name__ == "__main__":
    main()
