#!/usr/bin/env python3
"""Capture the workload's cycle-by-cycle hint trace from the RTL of one commit.

The RTL is taken from the commit, the testbench and SRAM models from the work
tree, and the workload run is built with Verilator and run with +trace. The
trace goes to tests/cases/workload/trace.hex, which the workload run of the
testbench compares against every later RTL.
"""
import argparse
import json
import re
import subprocess
import sys
import tarfile
import io
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The kit's clock gate, as a latch and an AND, for this standalone build
ICG_MODEL = """
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def run(command, **kwargs):
    print("+", " ".join(str(part) for part in command), flush=True)
    return subprocess.run(command, check=True, **kwargs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commit", help="commit whose RTL makes the reference trace")
    parser.add_argument("--build", default="build/trace")
    parser.add_argument("--out", default="tests/cases/workload/trace.hex")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", args.commit], cwd=ROOT, check=True,
                            capture_output=True, text=True).stdout.strip()
    build = ROOT / args.build / commit[:12]
    build.mkdir(parents=True, exist_ok=True)

    # RTL of the commit
    archive = subprocess.run(["git", "archive", commit, "rtl", "design.json"], cwd=ROOT, check=True,
                             capture_output=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(build)
    design = json.loads((build / "design.json").read_text())
    rtl = [build / name for name in design["files"]]
    for path in sorted((build / "rtl").glob("*.sv")):
        if path not in rtl:
            rtl.insert(-1, path)

    models = build / "models.sv"
    models.write_text(ICG_MODEL)
    sram_models = sorted((ROOT / "tb/models").glob("*.sv"))
    bench = ROOT / "tb/hint_mapper_tb.sv"

    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-j", "4", "--Mdir", str(build / "obj"),
         "--top-module", "hint_mapper_tb", "-o", "bench", str(models), *map(str, sram_models),
         *map(str, rtl), str(bench)], cwd=ROOT, stdout=subprocess.DEVNULL)
    result = run([str(build / "obj/bench"), "+test=workload", "+trace", "+period_ns=0.943"],
                 cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        sys.exit("the workload run did not pass on commit %s:\n%s" % (commit, "\n".join(lines[-20:])))

    trace = [match.groups() for match in map(re.compile(r"^TRACE (\d+) ([0-9a-f]{64})$").match, lines) if match]
    if not trace:
        sys.exit("no TRACE lines in the workload run")
    out = ROOT / args.out
    with out.open("w") as handle:
        handle.write(f"// written by scripts/capture_trace.py from the RTL of commit {commit}\n")
        handle.write("// each line: hint cycle (32 bits) and hint record (256 bits)\n")
        for cycle, hint in trace:
            handle.write(f"{int(cycle):08x}{hint}\n")
    print(f"{len(trace)} hints written to {args.out}")


if __name__ == "__main__":
    main()
