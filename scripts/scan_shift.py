#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PERIOD = 40
EXTRA_CYCLES = 100

TIED_LOW = [
    "line_rx_valid", "line_rx_sop", "line_rx_data",
    "sch_req_valid", "sch_req_queue", "sch_req_length",
    "lan_tx_ready",
    "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
]


def read_chains(report):
    lengths = {}
    pattern = re.compile(r"Scan chain\s+(\d+):\s+(\S+)\s+(\d+) flops")
    with open(report) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(16)):
        sys.exit(f"FAIL: {report} lists chains {sorted(lengths)}, not 0 to 15")
    return [lengths[chain] for chain in range(16)]


def cut_link(text, flop):
    # Tie the named flop's scan input low, which breaks its chain there
    escaped = "\\" + flop + " "
    start = text.find(escaped)
    if start < 0:
        sys.exit(f"FAIL: the netlist has no instance {flop}")
    end = text.find(";", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", instance)
    if count != 1:
        sys.exit(f"FAIL: {flop} has no scan input to cut")
    return text[:start] + cut + text[end:]


def delayed_cells(work):
    # Give every flop output 0.1 ns of delay
    # The kit's models have zero delay, so a flop behind a deeper branch of
    # the clock tree would otherwise take its neighbour's new value.
    with open(os.path.join(CELL_MODELS, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for index, module in enumerate(modules):
        if re.match(r"module sg13g2_s?df", module):
            modules[index] = re.sub(r"buf \(Q, ", "buf #0.1 (Q, ", module)
    path = os.path.join(work, "cells_delayed.v")
    with open(path, "w") as handle:
        handle.write("".join(modules))
    return path


def write_testbench(work, lengths, seed):
    cycles = max(lengths) + EXTRA_CYCLES
    ties = "\n".join(f"        .{port}('0)," for port in TIED_LOW)
    lines = "\n".join(f"        length[{chain}] = {length};" for chain, length in enumerate(lengths))
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
    reg clock = 0;
    reg [15:0] scan_in = 0;
    wire [15:0] scan_out;
    reg [15:0] history [0:{cycles}];
    integer length [0:15];
    integer errors [0:15];
    integer cycle;
    integer chain;
    integer seed = {seed};
    integer failed = 0;

    oriole_qm dut (
        .core_clk(clock), .line_clk(clock), .lan_clk(clock), .apb_clk(clock),
        .core_rst_n(1'b1), .line_rst_n(1'b1), .lan_rst_n(1'b1), .apb_rst_n(1'b1),
{ties}
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #{PERIOD // 2} clock = ~clock;

    initial begin
{lines}
        for (chain = 0; chain < 16; chain = chain + 1)
            errors[chain] = 0;

        // Drive a new bit on every chain before each rising edge, and just
        // before the edge check the bit that went in one chain length earlier
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            #10;
            history[cycle] = $random(seed);
            scan_in = history[cycle];
            #{PERIOD // 2 - 11};
            for (chain = 0; chain < 16; chain = chain + 1)
                if (cycle >= length[chain] && scan_out[chain] !== history[cycle - length[chain]][chain])
                    errors[chain] = errors[chain] + 1;
            #{PERIOD // 2 + 1};
            if (cycle % 100 == 0)
                $display("cycle %0d", cycle);
        end

        for (chain = 0; chain < 16; chain = chain + 1) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, %s", chain, length[chain],
                {cycles} - length[chain], errors[chain], errors[chain] ? "FAIL" : "pass");
            if (errors[chain])
                failed = failed + 1;
        end
        if (failed)
            $display("SCAN SHIFT FAIL: %0d chains", failed);
        else
            $display("SCAN SHIFT PASS");
        $finish;
    end
endmodule
"""
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="the flow's scan_chains.rpt")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--cut", help="a file naming one flop whose scan input is cut")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    lengths = read_chains(args.chains)
    print(f"Chains: {len(lengths)}, {sum(lengths)} flops, longest {max(lengths)}")

    # Copy the netlist, cutting one link if asked
    with open(args.netlist) as handle:
        netlist = handle.read()
    if args.cut:
        with open(args.cut) as handle:
            flop = next(line.strip() for line in handle if line.strip() and not line.startswith("#"))
        netlist = cut_link(netlist, flop)
        print(f"Cut the scan input of {flop}")
    netlist_copy = os.path.join(args.work, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(netlist)

    # Compile
    sources = [
        delayed_cells(args.work),
        os.path.join(CELL_MODELS, "sg13g2_udp.v"),
        os.path.join(SRAM_MODELS, SRAM + ".v"),
        os.path.join(SRAM_MODELS, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        netlist_copy,
        write_testbench(args.work, lengths, args.seed),
    ]
    binary = os.path.join(args.work, "scan_shift.vvp")
    print("Compiling with Icarus")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources,
                              capture_output=True, text=True)
    # Icarus cannot use the models' conditional edge paths, which carry no delay
    messages = [line for line in compiled.stderr.splitlines() if "ifnone with an edge-sensitive path" not in line]
    if messages:
        print("\n".join(messages), file=sys.stderr)
    if compiled.returncode:
        sys.exit("FAIL: the netlist does not compile")

    # Simulate
    print("Simulating")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=3600)
    print(result.stdout, end="")
    if result.returncode or "SCAN SHIFT PASS" not in result.stdout:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
