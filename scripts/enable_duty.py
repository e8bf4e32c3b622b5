#!/usr/bin/env python3
"""Enable duty of every clock gate on a run of the chip's testbench.

The bench is built as for sign-off under a top that counts, for each gate of the synthesized
netlist, the rising edges of its gated clock against those of the clock in front of it, inside the
window that the workload run prints.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
          KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v", ROOT / "tb" / "sram_models.sv"]

def write_top(out, gates):
    lines = ["`timescale 1ns/1ps", "module duty_top;", "  asmara_mbrx_tb bench ();",
             "  real from_ns = 0.0;", "  real to_ns = 1.0e12;",
             f"  longint clock_edges [{len(gates)}];", f"  longint gated_edges [{len(gates)}];",
             "  initial begin",
             "    void'($value$plusargs(\"duty_from_ns=%f\", from_ns));",
             "    void'($value$plusargs(\"duty_to_ns=%f\", to_ns));",
             f"    for (int i = 0; i < {len(gates)}; i++) begin",
             "      clock_edges[i] = 0;", "      gated_edges[i] = 0;", "    end", "  end",
             "  final begin"]
    for index, gate in enumerate(gates):
        lines.append(f'    $display("DUTY %s %0d %0d", "{gate}", clock_edges[{index}], gated_edges[{index}]);')
    lines.append("  end")
    for index, gate in enumerate(gates):
        path = "bench.dut." + gate.replace("/", ".")
        lines.append(f"  always @(posedge {path}.clk) if ($realtime >= from_ns && $realtime < to_ns) "
                     f"clock_edges[{index}]++;")
        lines.append(f"  always @(posedge {path}.gated_clk) if ($realtime >= from_ns && $realtime < to_ns) "
                     f"gated_edges[{index}]++;")
    lines.append("endmodule")
    top = out / "duty_top.sv"
    top.write_text("\n".join(lines) + "\n")
    return top


def build(out, design, top, threads):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "--output-groups", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--build-jobs", str(threads),
               "--Mdir", str(out / "obj"), "--top-module", "duty_top", "-o", "duty",
               *[f"-I{ROOT / name}" for name in bench["inc"]],
               *[str(ROOT / name) for name in design["files"]], *map(str, MODELS),
               *[str(ROOT / name) for name in bench["files"]], str(top)]
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"enable duty: bench build failed, see {out / 'build.log'}")


def run(out, name, plusargs):
    command = [str(out / "obj" / "duty"), *plusargs]
    with open(out / name, "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (out / name).read_text()
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        sys.exit(f"enable duty: the bench run did not pass, see {out / name}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.M))
    counts = {gate: (int(clock), int(gated)) for gate, clock, gated in re.findall(r"^DUTY (\S+) (\d+) (\d+)", text, re.M)}
    return figures, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "asmara_mbrx" / "synth.v")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]

    gates = sorted(name.lstrip("\\").removesuffix("/u_gate")
                   for name in re.findall(r"^\s*sg13g2_slgcp_1\s+(\S+)\s*\(", args.netlist.read_text(), re.M))
    if not gates:
        sys.exit(f"enable duty: no clock gate in {args.netlist}")
    top = write_top(args.out, gates)
    build(args.out, design, top, args.threads)

    plusargs = [f"+test={args.test}", f"+period_ns={period_ns}"]
    figures, _ = run(args.out, "window.log", plusargs)
    if "workload_start_ns" not in figures or "workload_end_ns" not in figures:
        sys.exit("enable duty: the run printed no workload window")
    start, end = float(figures["workload_start_ns"]), float(figures["workload_end_ns"])
    _, counts = run(args.out, "duty.log", [*plusargs, f"+duty_from_ns={start}", f"+duty_to_ns={end}"])
    if set(counts) != set(gates):
        sys.exit("enable duty: the run did not report every gate")

    with open(args.out / "duty.tsv", "w") as table:
        table.write("gate\tduty\tclock_edges\n")
        for gate in gates:
            clock, gated = counts[gate]
            if clock == 0:
                sys.exit(f"enable duty: gate {gate} saw no clock edge in the window")
            table.write(f"{gate}\t{gated / clock:.4f}\t{clock}\n")
    print(f"enable duty: {len(gates)} gates, window {start:.0f} to {end:.0f} ns, table in {args.out / 'duty.tsv'}")


if __name__ == "__main__":
    main()
