#!/usr/bin/env python3
"""Four-state reset simulation of hint_mapper in Icarus Verilog: no control output may be unknown after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import hmp_model as m

KIT_CELLS = "platforms/asap7/verilog/stdcell"
END_MARKER = "FOUR-STATE END"
RESET_CLK = 4
RESET_ACLK = 4
TIMEOUT_S = 1800

# A small picture: 64x64 source, 1:1, one target CTU, four 32x32 records
SETTING = m.Setting(8, 8, 2, 256, 0, 0, 1, 1)
RECORDS = [
    m.Record(0, 0, 2, 2, inter=0, energy=900, bits=300, sop=1),
    m.Record(4, 0, 2, 2, inter=1, energy=150, bits=40),
    m.Record(0, 4, 2, 2, inter=1, skip=1),
    m.Record(4, 4, 2, 2, inter=0, intra_dir=12, energy=2600, bits=700, last=1),
]

TESTBENCH = r"""
`timescale 1ns/1ps

module four_state_tb;

  localparam real HIGH_NS = @HIGH_NS@;
  localparam real LOW_NS = @LOW_NS@;
  localparam real DRIVE_NS = 0.1;
  localparam real RESET_NS = 0.15;
  localparam real SAMPLE_NS = 0.2;
  localparam integer LIMIT_CYCLES = 20000;

  reg          clk = 1'b0;
  reg          s_axi_aclk = 1'b0;
  reg          rst_n = 1'bx;
  reg          s_axi_aresetn = 1'bx;
  reg          rec_valid = 1'b0;
  wire         rec_ready;
  reg  [127:0] rec_data = 128'd0;
  wire         hint_valid;
  reg          hint_ready = 1'b1;
  wire [255:0] hint_data;
  reg          s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  reg  [11:0]  s_axi_awaddr = 12'd0;
  reg  [2:0]   s_axi_awprot = 3'd0;
  reg          s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  reg  [31:0]  s_axi_wdata = 32'd0;
  reg  [3:0]   s_axi_wstrb = 4'd0;
  wire         s_axi_bvalid;
  reg          s_axi_bready = 1'b0;
  wire [1:0]   s_axi_bresp;
  reg          s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  reg  [11:0]  s_axi_araddr = 12'd0;
  reg  [2:0]   s_axi_arprot = 3'd0;
  wire         s_axi_rvalid;
  reg          s_axi_rready = 1'b0;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;

  hint_mapper dut (
    .clk (clk), .rst_n (rst_n), .s_axi_aclk (s_axi_aclk), .s_axi_aresetn (s_axi_aresetn),
    .rec_valid (rec_valid), .rec_ready (rec_ready), .rec_data (rec_data),
    .hint_valid (hint_valid), .hint_ready (hint_ready), .hint_data (hint_data),
    .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (s_axi_awready), .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awprot (s_axi_awprot), .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (s_axi_wready),
    .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb), .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready), .s_axi_bresp (s_axi_bresp), .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready), .s_axi_araddr (s_axi_araddr), .s_axi_arprot (s_axi_arprot),
    .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (s_axi_rready), .s_axi_rdata (s_axi_rdata),
    .s_axi_rresp (s_axi_rresp), .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Clocks, s_axi_aclk at half rate with rising edges aligned
  integer cycle = 0;

  initial begin
    forever begin
      #(LOW_NS);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      cycle = cycle + 1;
      #(HIGH_NS);
      clk = 1'b0;
    end
  end

  // Checks after each reset's release, in every phase of clk
  reg     core_checked = 1'b0;
  reg     bus_checked = 1'b0;
  integer unknowns = 0;
  integer scan_unknown = 0;
  integer failures = 0;

  task check_bit(input [8*16-1:0] name, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        unknowns = unknowns + 1;
        if (unknowns <= 40)
          $display("UNKNOWN %0s %b at %0.3f ns (cycle %0d)", name, value, $realtime, cycle);
      end
    end
  endtask

  task check_pair(input [8*16-1:0] name, input [1:0] value);
    begin
      if (^value === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 40)
          $display("UNKNOWN %0s %b at %0.3f ns (cycle %0d)", name, value, $realtime, cycle);
      end
    end
  endtask

  always @(clk) begin
    #(SAMPLE_NS);
    if (core_checked) begin
      check_bit("rec_ready", rec_ready);
      check_bit("hint_valid", hint_valid);
    end
    if (bus_checked) begin
      check_bit("s_axi_awready", s_axi_awready);
      check_bit("s_axi_wready", s_axi_wready);
      check_bit("s_axi_bvalid", s_axi_bvalid);
      check_bit("s_axi_arready", s_axi_arready);
      check_bit("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1)
        check_pair("s_axi_bresp", s_axi_bresp);
      if (s_axi_rvalid === 1'b1)
        check_pair("s_axi_rresp", s_axi_rresp);
      // scan_out is counted, not judged. It is tied low until the chains are stitched, and
      // then in functional mode it shows the last flop of each chain, which may hold data.
      if (^scan_out === 1'bx)
        scan_unknown = scan_unknown + 1;
    end
  end

  task fail(input [8*64-1:0] what);
    begin
      failures = failures + 1;
      $display("FAIL %0s at %0.3f ns (cycle %0d)", what, $realtime, cycle);
    end
  endtask

  // AXI4-Lite master
  task axi_write(input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge s_axi_aclk);
      #(DRIVE_NS);
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      waited = 0;
      while ((s_axi_awvalid || s_axi_wvalid) && waited < 200) begin
        @(posedge s_axi_aclk);
        waited = waited + 1;
        #(DRIVE_NS);
        if (s_axi_awready === 1'b1)
          s_axi_awvalid = 1'b0;
        if (s_axi_wready === 1'b1)
          s_axi_wvalid = 1'b0;
      end
      s_axi_bready = 1'b1;
      @(posedge s_axi_aclk);
      while (s_axi_bvalid !== 1'b1 && waited < 400) begin
        @(posedge s_axi_aclk);
        waited = waited + 1;
      end
      if (waited >= 400)
        fail("write not answered");
      else if (s_axi_bresp !== 2'b00)
        fail("write not answered OKAY");
      #(DRIVE_NS);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
    end
  endtask

  task axi_read(input [11:0] address, input [31:0] expected);
    integer waited;
    begin
      @(posedge s_axi_aclk);
      #(DRIVE_NS);
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      waited = 0;
      @(posedge s_axi_aclk);
      while (s_axi_arready !== 1'b1 && waited < 200) begin
        @(posedge s_axi_aclk);
        waited = waited + 1;
      end
      #(DRIVE_NS);
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b1;
      @(posedge s_axi_aclk);
      while (s_axi_rvalid !== 1'b1 && waited < 400) begin
        @(posedge s_axi_aclk);
        waited = waited + 1;
      end
      if (waited >= 400)
        fail("read not answered");
      else if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected) begin
        failures = failures + 1;
        $display("FAIL read of 0x%03h gave 0x%h response %b, expected 0x%h OKAY at %0.3f ns",
                 address, s_axi_rdata, s_axi_rresp, expected, $realtime);
      end
      #(DRIVE_NS);
      s_axi_rready = 1'b0;
    end
  endtask

  // Records
  reg [127:0] records [0:3];
  reg [255:0] expected_hint;
  integer hints = 0;

  task send_record(input [127:0] record);
    integer waited;
    begin
      @(posedge clk);
      #(DRIVE_NS);
      rec_data = record;
      rec_valid = 1'b1;
      waited = 0;
      @(posedge clk);
      while (rec_ready !== 1'b1 && waited < 2000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited >= 2000)
        fail("record not taken");
      #(DRIVE_NS);
      rec_valid = 1'b0;
      rec_data = 128'd0;
    end
  endtask

  always @(posedge clk) begin
    if (core_checked && hint_valid === 1'b1 && hint_ready) begin
      hints = hints + 1;
      if (hint_data !== expected_hint) begin
        failures = failures + 1;
        $display("FAIL hint %h, expected %h at %0.3f ns", hint_data, expected_hint, $realtime);
      end
    end
  end

  // Sequence
  integer n;
  integer unknown_data;

  initial begin
    if (!$value$plusargs("hint=%h", expected_hint))
      expected_hint = 256'bx;
    records[0] = 128'h@RECORD0@;
    records[1] = 128'h@RECORD1@;
    records[2] = 128'h@RECORD2@;
    records[3] = 128'h@RECORD3@;

    // Both resets asserted together at their minimum lengths
    repeat (3) @(posedge s_axi_aclk);
    #(RESET_NS);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    fork
      begin
        repeat (@RESET_CLK@) @(posedge clk);
        #(RESET_NS);
        rst_n = 1'b1;
        core_checked = 1'b1;
        $display("rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (@RESET_ACLK@) @(posedge s_axi_aclk);
        #(RESET_NS);
        s_axi_aresetn = 1'b1;
        bus_checked = 1'b1;
        $display("s_axi_aresetn released at %0.3f ns", $realtime);
      end
    join

    // The data flops behind hint_data have no reset, so unknown bits here show that the run is four-state
    repeat (40) @(posedge clk);
    unknown_data = 0;
    for (n = 0; n < 256; n = n + 1)
      if (hint_data[n] !== 1'b0 && hint_data[n] !== 1'b1)
        unknown_data = unknown_data + 1;
    $display("hint_data has %0d unknown bits after reset (data, not judged)", unknown_data);

    // Registers, a commit and a small picture
    axi_read(12'h000, 32'h484D5041);
    axi_write(12'h010, @SRC_SIZE@);
    axi_write(12'h014, @SRC_FORMAT@);
    axi_write(12'h018, @SCALE@);
    axi_write(12'h01C, @PHASE@);
    axi_write(12'h020, @TGT_SIZE@);
    axi_write(12'h004, 32'h1);
    axi_read(12'h00C, 32'h0);
    axi_read(12'h008, 32'h3);
    for (n = 0; n < 4; n = n + 1)
      send_record(records[n]);
    n = 0;
    while (hints == 0 && n < 3000) begin
      @(posedge clk);
      n = n + 1;
    end
    if (hints != 1)
      fail("the picture's hint did not arrive");
    repeat (40) @(posedge clk);
    axi_read(12'h008, 32'h2);
    axi_read(12'h044, 32'h1);

    // Idle
    repeat (100) @(posedge clk);
    $display("checked to %0.3f ns: %0d unknown control samples, %0d failures, scan_out unknown in %0d samples",
             $realtime, unknowns, failures, scan_unknown);
    $display("@END_MARKER@");
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycle >= LIMIT_CYCLES);
    $display("FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
"""


def fail(message):
    print(f"FOUR-STATE FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=ROOT):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {TIMEOUT_S} s, see {log}")
    return result.returncode


def tail(path, lines=15):
    with open(path) as text:
        return "".join(text.readlines()[-lines:])


# Kit cell models
def rewire(body):
    """The kit's models compute from the delayed copies of their pins that $setuphold
    drives, and Icarus 12 leaves those undriven. We drop the specify block and feed
    the function from the pins, which is the same at zero delay."""
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", body, flags=re.S | re.M)
    body = re.sub(r"^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;\s*$", "", body, flags=re.M)
    body = re.sub(r"\bdelayed_(\w+)", r"\1", body)

    # The scan flops declare their timing wires after the function uses them,
    # which Icarus 13 refuses, so every wire declaration moves up to the header.
    if body.startswith("module"):
        wires = re.findall(r"^\s*wire\s[^;]*;\s*$", body, flags=re.M)
        body = re.sub(r"^\s*wire\s[^;]*;\s*$", "", body, flags=re.M)
        header_end = body.index(");") + 2
        body = body[:header_end] + "\n" + "\n".join(wire.strip() for wire in wires) + body[header_end:]
    return body


def kit_cells(needed, out_path):
    """Writes the kit's models of the needed cells, each UDP once. The kit ships
    only RVT models, so L and SL cells are renamed copies of their R cells."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = os.path.join(flow_home, KIT_CELLS)
    files = sorted(name for name in os.listdir(folder) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name)) \
        if os.path.isdir(folder) else []
    if not files:
        fail(f"no ASAP7 cell models in {folder}")
    blocks = {}
    pattern = re.compile(r"^(module|primitive)\s+(\w+).*?^end(module|primitive)\b", re.S | re.M)
    for name in files:
        with open(os.path.join(folder, name)) as text:
            for match in pattern.finditer(text.read()):
                blocks.setdefault(match.group(2), match.group(0))
    chosen = [body for name, body in blocks.items() if name.startswith("altos_")]
    missing = []
    for cell in sorted(needed):
        # Taps and fillers have no logic and no ports in the netlist
        if re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            chosen.append(f"module {cell} ();\nendmodule")
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if base not in blocks:
            missing.append(cell)
            continue
        chosen.append(rewire(re.sub(r"\b" + base + r"\b", cell, blocks[base], count=1)))
    if missing:
        fail(f"no kit model for {len(missing)} cells: {' '.join(missing[:8])}")
    with open(out_path, "w") as out:
        out.write("\n\n".join(chosen) + "\n")


def netlist_cells(path):
    with open(path) as text:
        return set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text.read(), re.M))


# Bad cases
def apply_case(case_path, sources, out):
    """Copies the sources into out/rtl and removes the case's text from one of them."""
    with open(case_path) as text:
        case = json.load(text)
    target = os.path.normpath(case["file"])
    copies = []
    os.makedirs(os.path.join(out, "rtl"), exist_ok=True)
    found = False
    for source in sources:
        copy = os.path.join(out, "rtl", os.path.basename(source))
        with open(os.path.join(ROOT, source)) as text:
            body = text.read()
        if os.path.normpath(source) == target:
            if body.count(case["remove"]) != 1:
                fail(f"{case_path}: the text to remove is not found exactly once in {target}")
            body = body.replace(case["remove"], "")
            found = True
        with open(copy, "w") as text:
            text.write(body)
        copies.append(copy)
    if not found:
        fail(f"{case_path}: {target} is not a design source")
    print(f"case {os.path.relpath(case_path, ROOT)}: {case['note']}")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="a synthesized netlist of hint_mapper instead of the RTL")
    parser.add_argument("--case", help="a bad case from tests/cases/four_state/, which must fail")
    parser.add_argument("--out", default="build/verif/four_state")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")

    with open(os.path.join(ROOT, "design.json")) as text:
        design = json.load(text)
    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)

    # Design sources
    macro_models = [os.path.join(ROOT, "tb", "models", f"{name}.sv") for name in design["macros"]]
    if args.netlist:
        netlist = os.path.join(ROOT, args.netlist)
        if not os.path.isfile(netlist):
            fail(f"no netlist {args.netlist}")
        sources = [netlist]
        cells = netlist_cells(netlist)
        kind = f"netlist {args.netlist}, {len(cells)} cell types"
    else:
        sources = [os.path.join(ROOT, name) for name in design["files"]]
        cells = {"ICGx1_ASAP7_75t_R"}
        kind = "RTL"
    for path in sources + macro_models:
        if not os.path.isfile(path):
            fail(f"missing source {os.path.relpath(path, ROOT)}")
    if args.case:
        if args.netlist:
            fail("a bad case applies to the RTL only")
        sources = apply_case(os.path.join(ROOT, args.case), design["files"], out)
    cell_models = os.path.join(out, "cells.v")
    kit_cells(cells, cell_models)

    # The fakeram models must start unknown, as the SRAMs do
    for path in macro_models:
        with open(path) as text:
            if re.search(r"\binitial\b", text.read()):
                fail(f"{os.path.relpath(path, ROOT)} initialises its contents")

    # Testbench
    period_ps = round(design["clocks"][0]["period_ns"] * 1000)
    hints = [ctu.hint for ctu in m.picture(SETTING, RECORDS)]
    regs = SETTING.regs()
    fields = {
        "HIGH_NS": f"{period_ps // 2 / 1000:.3f}",
        "LOW_NS": f"{(period_ps - period_ps // 2) / 1000:.3f}",
        "RESET_CLK": str(RESET_CLK),
        "RESET_ACLK": str(RESET_ACLK),
        "END_MARKER": END_MARKER,
    }
    for name in ("SRC_SIZE", "SRC_FORMAT", "SCALE", "PHASE", "TGT_SIZE"):
        fields[name] = f"32'h{regs[name]:08x}"
    for n, record in enumerate(RECORDS):
        fields[f"RECORD{n}"] = f"{record.pack():032x}"
    bench = TESTBENCH
    for name, value in fields.items():
        bench = bench.replace(f"@{name}@", value)
    bench_path = os.path.join(out, "four_state_tb.v")
    with open(bench_path, "w") as text:
        text.write(bench)

    # Compile and run
    image = os.path.join(out, "four_state.vvp")
    if os.path.exists(image):
        os.remove(image)
    compile_log = os.path.join(out, "compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", bench_path, cell_models] + macro_models + sources
    if run(command, compile_log) != 0 or not os.path.isfile(image):
        fail(f"iverilog could not compile the {kind}:\n{tail(compile_log)}")
    with open(compile_log) as text:
        if "will not be driven" in text.read():
            fail(f"iverilog left cell model signals undriven, see {compile_log}")
    sim_log = os.path.join(out, "sim.log")
    status = run(["vvp", "-n", image, f"+hint={hints[0]:064x}"], sim_log)

    # Verdict
    with open(sim_log) as text:
        lines = text.read().splitlines()
    unknown = [line for line in lines if line.startswith("UNKNOWN ")]
    failed = [line for line in lines if line.startswith("FAIL ")]
    for line in lines:
        if line.startswith(("FAIL ", "checked to", "rst_n released", "s_axi_aresetn released", "hint_data has")):
            print(line)
    for line in unknown[:6]:
        print(line)
    if len(unknown) > 6:
        print(f"... {len(unknown) - 6} more UNKNOWN lines in the log")
    print(f"{kind}; log {os.path.relpath(sim_log, ROOT)}")
    if status != 0:
        fail(f"vvp exited with {status}")
    if END_MARKER not in lines:
        fail("the simulation did not reach its end")
    if unknown:
        names = sorted({line.split()[1] for line in unknown})
        fail(f"unknown after reset: {', '.join(names)} (first at {unknown[0].split(' at ')[1]})")
    if failed:
        fail(f"{len(failed)} functional checks failed")
    print("FOUR-STATE PASS: every control output was known at every clk phase after reset")


if __name__ == "__main__":
    main()
