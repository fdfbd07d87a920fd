#!/usr/bin/env python3
# Usage: scripts/four_state_sim.py [--generic] [--work DIR] [--cycles N] [--top MODULE] [SOURCE.sv ...]   (sources default to rtl/*.sv)
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESET_CYCLES = 16
CONTROL = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep"]


def fail(message):
    print(f"FAIL four_state_sim: {message}")
    sys.exit(1)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result


# Macro models come from the testbench, the clock gate from the kit's own cell model.
def models():
    kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/verilog/stdcell"
    files = sorted(glob.glob(f"{ROOT}/tb/models/*.sv")) + glob.glob(f"{kit}/asap7sc7p5t_SEQ_RVT_TT_*.v")
    if len(files) < 3:
        fail(f"macro or clock-gate models missing (found {files})")
    return files


STUBS = """\
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in,
  input [255:0] wd_in, output [255:0] rd_out); endmodule
(* blackbox *) module fakeregfile_128x64 (input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in,
  input [63:0] wmask_in, input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out); endmodule
"""


# Generic netlist without enable or reset flops and without parallel muxes,
# so that an unknown select or enable gives X as gates would, not the else
# branch. Memories are mapped without opt_mem, which in this Yosys drops the
# order queue's written bits as constant X.
def yosys_netlist(sources, top, work):
    stubs = f"{work}/blackboxes.v"
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    netlist = f"{work}/{top}_generic.v"
    script = "; ".join([
        f"read_slang --top {top} {' '.join(sources)} {stubs}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt -nodffe -nosdff",
        "memory_collect",
        "memory_map",
        "opt -nodffe -nosdff",
        "pmuxtree",
        "bmuxmap",
        "demuxmap",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
    ])
    result = run(["yosys", "-p", script], 1800, f"{work}/yosys.log")
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"Yosys could not write the generic netlist, see {work}/yosys.log")
    return netlist


BENCH = """\
`timescale 1ns/1ps
module four_state_bench;
  logic clk = 0;
  logic rst_n = 0;
  logic [255:0] s_axis_tdata = 0;
  logic [31:0] s_axis_tkeep = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tlast = 0;
  logic [66:0] s_axis_tuser = 0;
  logic m_axis_tready = 1;
  logic scan_en = 0;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [63:0] m_axis_tuser;

  TOP dut (.clk(clk), .rst_n(rst_n), .s_axis_tdata(s_axis_tdata), .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready), .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser), .m_axis_tdata(m_axis_tdata), .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready), .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser), .scan_en(scan_en), .scan_in('0), .scan_out());

  always #0.4715 clk = ~clk;

  // beats: non-resident packet of three beats, an evict command, two beats of a free slot
  logic [255:0] beat_data [6];
  logic [31:0] beat_keep [6];
  logic beat_last [6];
  logic [66:0] beat_user [6];
  integer sent = 0;
  integer cycle;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) sent <= sent + 1;
  end

  initial begin
    beat_data[0] = {8{32'h1603_0300}};  beat_keep[0] = '1;          beat_last[0] = 0;
    beat_data[1] = {8{32'h0102_0304}};  beat_keep[1] = '1;          beat_last[1] = 0;
    beat_data[2] = {8{32'h0506_0708}};  beat_keep[2] = 32'h0000_0fff; beat_last[2] = 1;
    beat_user[0] = {16'd76, 8'd0, 32'h0000_1000, 9'd0, 1'b0, 1'b0};
    beat_data[3] = {192'd0, 32'h0000_2000, 16'd5, 8'h00, 8'd2};
    beat_keep[3] = 32'h0000_ffff;       beat_last[3] = 1;
    beat_user[3] = {16'd0, 8'd0, 32'd0, 9'd0, 1'b0, 1'b1};
    beat_data[4] = {8{32'h1703_0300}};  beat_keep[4] = '1;          beat_last[4] = 0;
    beat_data[5] = {8{32'h0a0b_0c0d}};  beat_keep[5] = 32'h0000_ffff; beat_last[5] = 1;
    beat_user[4] = {16'd34, 8'd14, 32'h0000_3000, 9'd70, 1'b1, 1'b0};
    beat_user[1] = beat_user[0];
    beat_user[2] = beat_user[0];
    beat_user[5] = beat_user[4];

    repeat (RESET) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      $display("CYCLE %0d %b %b %b %b", cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep);
      s_axis_tvalid = cycle >= 24 && sent < 6;
      if (sent < 6) begin
        s_axis_tdata = beat_data[sent];
        s_axis_tkeep = beat_keep[sent];
        s_axis_tlast = beat_last[sent];
        s_axis_tuser = beat_user[sent];
      end
    end
    $display("SENT %0d", sent);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the engine in Icarus")
    parser.add_argument("sources", nargs="*")
    parser.add_argument("--top", default="tlsrx_engine")
    parser.add_argument("--work", default=f"{ROOT}/build/checks/four_state")
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--generic", action="store_true", help="simulate the Yosys generic netlist even if Icarus parses the RTL")
    args = parser.parse_args()

    sources = [os.path.abspath(path) for path in args.sources] or sorted(glob.glob(f"{ROOT}/rtl/*.sv"))
    if not sources:
        fail("no RTL sources")
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
    os.makedirs(args.work, exist_ok=True)

    bench = f"{args.work}/four_state_bench.sv"
    text = BENCH.replace("TOP", args.top).replace("RESET", str(RESET_CYCLES)).replace("CYCLES", str(args.cycles))
    with open(bench, "w") as handle:
        handle.write(text)

    # The RTL itself if Icarus parses it, else the Yosys generic netlist of it
    image = f"{args.work}/four_state.vvp"
    simulated = "RTL"
    if not args.generic:
        compile_rtl = ["iverilog", "-g2012", "-o", image, "-s", "four_state_bench", bench] + models() + sources
        result = run(compile_rtl, 1800, f"{args.work}/iverilog_rtl.log")
        if result.returncode != 0:
            errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line]
            first = errors[0] if errors else "no error line"
            print(f"Icarus cannot compile the RTL ({len(errors)} errors, first: {first.strip()})")
            simulated = None
    if args.generic or simulated is None:
        netlist = yosys_netlist(sources, args.top, args.work)
        compile_netlist = ["iverilog", "-g2012", "-o", image, "-s", "four_state_bench", bench] + models() + [netlist]
        result = run(compile_netlist, 1800, f"{args.work}/iverilog_netlist.log")
        if result.returncode != 0:
            fail(f"Icarus cannot compile the generic netlist, see {args.work}/iverilog_netlist.log")
        simulated = "Yosys generic netlist of the RTL"
    print(f"simulating: {simulated}")

    result = run(["vvp", "-n", image], 3600, f"{args.work}/vvp.log")
    if result.returncode != 0:
        fail(f"simulation exited with {result.returncode}, see {args.work}/vvp.log")

    # Every cycle after reset: each control output known, tkeep while valid
    pattern = re.compile(r"^CYCLE (\d+) ([01xz]) ([01xz]) ([01xz]) ([01xz]{32})$")
    cycles = 0
    beats = 0
    sent = None
    unknown = {}
    for line in result.stdout.splitlines():
        if line.startswith("SENT "):
            sent = int(line.split()[1])
            continue
        if not line.startswith("CYCLE"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unparsed bench line: {line}")
        cycle = int(match.group(1))
        values = dict(zip(CONTROL, match.groups()[1:]))
        cycles += 1
        checked = CONTROL[:3] + (["m_axis_tkeep"] if values["m_axis_tvalid"] == "1" else [])
        for name in checked:
            if re.search("[xz]", values[name]):
                unknown.setdefault(name, []).append(cycle)
        if values["m_axis_tvalid"] == "1":
            beats += 1

    if cycles != args.cycles or sent is None:
        fail(f"bench printed {cycles} of {args.cycles} cycles, see {args.work}/vvp.log")
    for name, where in unknown.items():
        print(f"  {name} unknown in {len(where)} cycles, first {where[0]}, last {where[-1]}")
    total = sum(len(where) for where in unknown.values())
    figure = f"{total} unknown control outputs in {cycles} cycles after a {RESET_CYCLES}-cycle reset"
    figure += f", {sent} input beats taken, {beats} output beats checked ({simulated})"
    if unknown:
        fail(figure)
    if sent == 0 or beats == 0:
        fail(f"{figure}: the traffic did not pass, so m_axis_tkeep was not judged")
    print(f"PASS four_state_sim: {figure}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"crashed: {error!r}")
