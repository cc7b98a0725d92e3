#!/usr/bin/env python3
"""Shift a random stream through every scan chain of a gate-level netlist and check each chain."""

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
FLAVORS = ("RVT", "LVT", "SLVT")
LIBERTY_GROUPS = (
    "AO_{}_SS_nldm_211120.lib.gz",
    "INVBUF_{}_SS_nldm_220122.lib.gz",
    "OA_{}_SS_nldm_211120.lib.gz",
    "SIMPLE_{}_SS_nldm_211120.lib.gz",
    "SEQ_{}_SS_nldm_220123.lib",
)
MACRO_MODELS = ("tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"scan_shift_sim: FAIL: {message}")
    sys.exit(1)


def pin_threads(count):
    cpus = sorted(os.sched_getaffinity(0))[:count]
    os.sched_setaffinity(0, cpus)


def netlist_masters(netlist):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for master, _ in pattern.findall(netlist):
        if master not in ("module", "input", "output", "wire", "assign"):
            masters[master] = masters.get(master, 0) + 1
    return masters


def cell_models(work, masters):
    """Verilog models of the kit's cells, built by Yosys from the Liberty functions."""
    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libs = []
    for flavor in FLAVORS:
        for group in LIBERTY_GROUPS:
            source = lib_dir / f"asap7sc7p5t_{group.format(flavor)}"
            if not source.exists():
                fail(f"no Liberty file {source}")
            target = work / source.name.removesuffix(".gz")
            if not target.exists():
                opener = gzip.open if source.suffix == ".gz" else open
                with opener(source, "rb") as src, open(target, "wb") as dst:
                    shutil.copyfileobj(src, dst)
            libs.append(target)
    script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
    script += f"write_verilog -noattr {work / 'cells.v'}\n"
    (work / "cells.ys").write_text(script)
    subprocess.run(["yosys", "-q", "-s", str(work / "cells.ys")], check=True,
                   stdout=subprocess.DEVNULL)

    # Yosys leaves out the clock gates, whose enable latch is a statetable.
    models = (work / "cells.v").read_text()
    known = set(re.findall(r"^module (\S+)\(", models, re.M))
    extra = []
    for master in sorted(masters):
        if master in known:
            continue
        if master.startswith("ICG"):
            extra.append(
                f"module {master}(output GCLK, input ENA, input SE, input CLK);\n"
                "  logic enable;\n"
                "  always_latch if (!CLK) enable = ENA | SE;\n"
                "  assign GCLK = CLK & enable;\n"
                "endmodule\n")
        elif PHYSICAL_ONLY.match(master):
            extra.append(f"module {master}();\nendmodule\n")
    (work / "extra_cells.sv").write_text("".join(extra))
    return known | {re.search(r"module (\S+)\(", text).group(1) for text in extra}


def testbench(cycles, seed):
    return f"""module scan_shift_tb;
  logic clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [31:0] lfsr [16];

  hint_mapper dut (
    .clk(clk), .rst_n(1'b1), .s_axi_aclk(clk), .s_axi_aresetn(1'b1),
    .rec_valid(1'b0), .rec_ready(), .rec_data('0),
    .hint_valid(), .hint_ready(1'b0), .hint_data(),
    .s_axi_awvalid(1'b0), .s_axi_awready(), .s_axi_awaddr('0), .s_axi_awprot('0),
    .s_axi_wvalid(1'b0), .s_axi_wready(), .s_axi_wdata('0), .s_axi_wstrb('0),
    .s_axi_bvalid(), .s_axi_bready(1'b0), .s_axi_bresp(),
    .s_axi_arvalid(1'b0), .s_axi_arready(), .s_axi_araddr('0), .s_axi_arprot('0),
    .s_axi_rvalid(), .s_axi_rready(1'b0), .s_axi_rdata(), .s_axi_rresp(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Each chain gets its own Galois LFSR stream
  initial begin
    for (int chain = 0; chain < 16; chain++) begin
      lfsr[chain] = 32'h{seed:08x} ^ (32'h9e3779b9 * (chain + 1));
    end
    scan_in = '0;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #5;
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
      end
      // scan_out still shows the state before this cycle's edge
      $display("%0d %04x %04x", cycle, scan_in, scan_out);
      #5 clk = 1'b1;
      #5;
      #5 clk = 1'b0;
    end
    $finish;
  end
endmodule
"""


def chain_length(stream_in, stream_out, longest):
    """The delay and inversion under which the output repeats the input, or None."""
    cycles = len(stream_in)
    for delay in range(1, longest + 1):
        window = range(delay, cycles)
        for invert in (0, 1):
            if all(stream_out[t] == stream_in[t - delay] ^ invert for t in window):
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="placed or final netlist with stitched chains")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    pin_threads(4)

    if not args.netlist.exists():
        fail(f"no netlist {args.netlist}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    netlist = args.netlist.read_text()
    masters = netlist_masters(netlist)
    scan_flops = sum(count for master, count in masters.items() if master.startswith("SDFH"))
    plain_flops = {m: c for m, c in masters.items() if m.startswith("DFFHQ")}
    if scan_flops == 0:
        fail("the netlist has no scan flops")
    if plain_flops:
        fail(f"flops without scan remain: {plain_flops}")

    known = cell_models(work, masters)
    macros = {Path(model).stem for model in MACRO_MODELS}
    missing = sorted(m for m in masters if m not in known and m not in macros and m != "hint_mapper")
    if missing:
        fail(f"no model for {missing}")

    # Long enough for a chain that holds every scan flop, plus a margin that makes the match unique
    cycles = scan_flops + 256
    (work / "scan_shift_tb.sv").write_text(testbench(cycles, args.seed))
    sources = [work / "cells.v", work / "extra_cells.sv", args.netlist.resolve(),
               *(ROOT / model for model in MACRO_MODELS), work / "scan_shift_tb.sv"]
    build = work / "obj"
    subprocess.run(["verilator", "--binary", "--timing", "--build-jobs", "4",
                    "--top-module", "scan_shift_tb", "--Mdir", str(build),
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                    "--x-assign", "unique", "--x-initial", "unique",
                    *map(str, sources)],
                   check=True, stdout=(work / "verilator.log").open("w"), stderr=subprocess.STDOUT)
    run = subprocess.run([str(build / "Vscan_shift_tb"), f"+verilator+seed+{args.seed}",
                          "+verilator+rand+reset+2"],
                         check=True, capture_output=True, text=True)

    stream_in = [[] for _ in range(CHAINS)]
    stream_out = [[] for _ in range(CHAINS)]
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            continue
        bits_in, bits_out = int(fields[1], 16), int(fields[2], 16)
        for chain in range(CHAINS):
            stream_in[chain].append(bits_in >> chain & 1)
            stream_out[chain].append(bits_out >> chain & 1)
    if len(stream_in[0]) != cycles:
        fail(f"the simulation gave {len(stream_in[0])} of {cycles} cycles")

    failures = []
    total = 0
    print("chain  length  inverted")
    for chain in range(CHAINS):
        found = chain_length(stream_in[chain], stream_out[chain], scan_flops)
        if found is None:
            print(f"{chain:5d}  broken")
            failures.append(f"chain {chain} does not pass its input to scan_out[{chain}]")
            continue
        length, invert = found
        total += length
        print(f"{chain:5d}  {length:6d}  {'yes' if invert else 'no'}")
        # Every SDFH inverts from SI to QN, so the parity follows the length
        if invert != length % 2:
            failures.append(f"chain {chain} inverts {'' if invert else 'not '}at an "
                            f"{'odd' if length % 2 else 'even'} length")
    if total != scan_flops and not failures:
        failures.append(f"the chains hold {total} flops, the netlist {scan_flops} scan flops")

    for message in failures:
        print(f"scan_shift_sim: {message}")
    if failures:
        fail(f"{len(failures)} problems")
    print(f"scan_shift_sim: PASS, {CHAINS} chains, {total} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
