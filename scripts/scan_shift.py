#!/usr/bin/env python3
"""Scan shift simulation of the routed netlist."""

import argparse
import os
import random
import re
import subprocess
import sys

SHIFT_PERIOD_PS = 10000
EXTRA_BITS = 256


def fail(message):
    print("scan_shift: FAIL, %s" % message, flush=True)
    sys.exit(1)


def escaped(name):
    """Verilog identifier for a flat instance or port name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def read_chains(path):
    chains = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, clock, instance = line.split()[:4]
            chains.setdefault(int(chain), []).append((int(position), clock, instance))
    for chain in chains.values():
        chain.sort()
    return chains


def read_ports(netlist):
    """Ports as (direction, name, width), width 0 for a scalar."""
    ports = []
    with open(netlist) as file:
        for line in file:
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if found:
                width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 0
                ports.append((found.group(1), found.group(4).lstrip("\\"), width))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage-dir", default=os.environ.get("STAGE_DIR", "build/flow/lanes1"))
    parser.add_argument("--netlist", help="default: 6_final.v in the stage folder")
    parser.add_argument("--chains", help="chain order, default: scan_chains.txt in the stage folder")
    parser.add_argument("--work", help="scratch folder, default: scan_shift in the stage folder")
    parser.add_argument("--break-chain", type=int, help="hold one SI in the middle of this chain at 0")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    netlist = arguments.netlist or os.path.join(arguments.stage_dir, "6_final.v")
    chain_file = arguments.chains or os.path.join(arguments.stage_dir, "scan_chains.txt")
    work = arguments.work or os.path.join(arguments.stage_dir, "scan_shift")
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    for path in (netlist, chain_file, cell_dir):
        if not os.path.exists(path):
            fail("%s is missing" % path)
    os.makedirs(work, exist_ok=True)

    chains = read_chains(chain_file)
    lengths = {chain: len(flops) for chain, flops in sorted(chains.items())}
    print("scan_shift: %d chains from %s, lengths %s" % (len(chains), chain_file,
          " ".join("%d:%d" % item for item in lengths.items())), flush=True)

    # Map LVT and SLVT cells onto the RVT models, which are the only ones shipped
    # The flavours share one function, so only the names differ.
    # The models have no delays either, so a flop clocked a few buffers deeper in the tree would take its
    # neighbour's new value. Each scan flop is therefore wrapped to give QN a 50 ps clock-to-output delay.
    mapped = os.path.join(work, "netlist_rvt.v")
    scan_cells = set()
    with open(netlist) as source, open(mapped, "w") as target:
        for line in source:
            line = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", line)
            found = re.match(r"(\s*)(SDFH\w+_ASAP7_75t_R)(\s)", line)
            if found:
                scan_cells.add(found.group(2))
                line = found.group(1) + found.group(2) + "_delayed" + line[found.end(2):]
            target.write(line)
    wrappers = "".join("""
module %(cell)s_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire QN_model;
  %(cell)s flop (.QN(QN_model), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #50 QN = QN_model;
endmodule
""" % {"cell": cell} for cell in sorted(scan_cells))

    # Write the testbench
    ports = read_ports(netlist)
    if not ports:
        fail("no ports found in %s" % netlist)
    random.seed(arguments.seed)
    cycles = max(lengths.values()) + EXTRA_BITS
    connections = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out") or re.fullmatch(r"scan_(in|out)\[\d+\]", name):
            signal = name
        elif direction == "output":
            signal = ""
        elif name in ("core_clk", "axi_clk"):
            signal = "clock"
        elif name in ("core_rst_n", "axi_rst_n", "scan_en"):
            signal = "1'b1"
        else:
            signal = "%d'b0" % width if width else "1'b0"
        connections.append("    .%s(%s)" % (escaped(name), signal))
    breaks = ""
    if arguments.break_chain is not None:
        flops_of_chain = chains.get(arguments.break_chain)
        if not flops_of_chain:
            fail("no chain %d to break" % arguments.break_chain)
        victim = flops_of_chain[len(flops_of_chain) // 2][2]
        breaks = "    force dut.%s.SI = 1'b0;\n" % escaped(victim)
        print("scan_shift: breaking chain %d at %s" % (arguments.break_chain, victim), flush=True)
    pattern = os.path.join(work, "pattern.txt")
    with open(pattern, "w") as file:
        for _ in range(cycles):
            file.write("%02x\n" % random.getrandbits(8))
    trace = os.path.join(work, "trace.txt")
    bench = os.path.join(work, "scan_shift_tb.v")
    with open(bench, "w") as file:
        file.write("""// Scan shift testbench, generated by scripts/scan_shift.py
`timescale 1ps/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:%(cycles)d];
  integer cycle;
  integer trace;

  prec_slice dut (
%(connections)s
  );

  initial begin
    $readmemh("%(pattern)s", pattern);
%(breaks)s    trace = $fopen("%(trace)s", "w");
    for (cycle = 0; cycle < %(cycles)d; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #%(half)d clock = 1'b1;
      #%(half)d clock = 1'b0;
      $fdisplay(trace, "%%0d %%b %%b", cycle, scan_in, scan_out);
      if (cycle %% 200 == 0) begin
        $display("scan_shift: cycle %%0d of %(cycles)d", cycle);
        $fflush();
      end
    end
    $fclose(trace);
    $finish;
  end
endmodule
%(wrappers)s""" % {"wrappers": wrappers, "cycles": cycles, "connections": ",\n".join(connections), "pattern": pattern,
       "breaks": breaks, "trace": trace, "half": SHIFT_PERIOD_PS // 2})

    # Compile and run
    models = [os.path.join(cell_dir, name) for name in sorted(os.listdir(cell_dir))
              if name.startswith("asap7sc7p5t_") and name.endswith(".v")]
    sim_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sim")
    macros = [os.path.join(sim_dir, name) for name in sorted(os.listdir(sim_dir)) if name.endswith(".sv")]
    binary = os.path.join(work, "scan_shift.vvp")
    print("scan_shift: compiling %s with %d cell model files" % (netlist, len(models)), flush=True)
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, mapped]
                              + models + macros, capture_output=True, text=True)
    errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
    if compiled.returncode or errors:
        print("\n".join(errors[:20] or compiled.stderr.splitlines()[-20:]))
        fail("compilation failed")
    print("scan_shift: shifting %d cycles at %d ps" % (cycles, SHIFT_PERIOD_PS), flush=True)

    # Run, streaming the progress lines
    run = subprocess.Popen(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in run.stdout:
        if line.startswith("scan_shift:"):
            print(line.rstrip(), flush=True)
    if run.wait() or not os.path.exists(trace):
        fail("simulation failed")

    # Measure each chain by the delay at which scan_out repeats scan_in
    # Each stage inverts, so the data comes out inverted when the chain length is odd.
    inputs = {chain: [] for chain in range(8)}
    outputs = {chain: [] for chain in range(8)}
    with open(trace) as file:
        for line in file:
            _, applied, observed = line.split()
            for chain in range(8):
                inputs[chain].append(applied[7 - chain])
                outputs[chain].append(observed[7 - chain])
    misses = 0
    for chain in range(8):
        expected = lengths.get(chain, 0)
        found = None
        for length in range(1, cycles - EXTRA_BITS // 2):
            for inverted in (0, 1):
                matched = True
                for sample in range(length - 1, cycles):
                    bit = inputs[chain][sample - length + 1]
                    want = bit if not inverted else ("1" if bit == "0" else "0")
                    if outputs[chain][sample] != want:
                        matched = False
                        break
                if matched:
                    found = (length, inverted)
                    break
            if found:
                break
        if found is None:
            late = outputs[chain][expected:] if expected else outputs[chain]
            unknown = sum(1 for bit in late if bit not in "01")
            print("scan_shift: chain %d MISS, scan_out never repeats scan_in (%d unknown bits after %d cycles)"
                  % (chain, unknown, expected), flush=True)
            misses += 1
        elif found != (expected, expected % 2):
            print("scan_shift: chain %d MISS, %d stages %s, expected %d %s" % (chain, found[0],
                  "inverting" if found[1] else "non-inverting", expected,
                  "inverting" if expected % 2 else "non-inverting"), flush=True)
            misses += 1
        else:
            print("scan_shift: chain %d ok, %d stages, data %s at scan_out" % (chain, found[0],
                  "inverted" if found[1] else "true"), flush=True)
    if misses:
        fail("%d of 8 chains broken or miscounted" % misses)
    print("scan_shift: PASS, 8 chains shift %d bits each" % EXTRA_BITS, flush=True)


if __name__ == "__main__":
    main()
