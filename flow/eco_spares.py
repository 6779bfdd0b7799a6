#!/usr/bin/env python3
"""Map an ECO edit list onto spare cell types."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

SPARE_TYPES = ["NAND2x1", "NOR2x1", "INVx1", "BUFx2", "XOR2x1", "AO21x1", "AOI21x1", "OA21x2", "OAI21x1",
               "AO22x1", "AOI22x1", "OA22x2", "OAI22x1"]
SUFFIX = "_ASAP7_75t_R"
OUTPUT_PINS = {"Y", "QN"}


def fail(message):
    print("eco_spares: FAIL, %s" % message, flush=True)
    sys.exit(1)


def read_edits(path):
    """Gates, registers, register clocks and rewired pins of an edit list from flow/eco_patch.py."""
    gates, flops, clocks, rewires = {}, {}, {}, []
    with open(path) as file:
        for line in file:
            words = [word.strip("{}") for word in line.split()]
            if not words or words[0].startswith("#") or words[0] == "eco_net":
                continue
            command = words[0]
            if command == "eco_cell":
                gates[words[1]] = (words[2], {})
            elif command == "eco_flop":
                flops[words[1]] = (words[2], {})
            elif command == "eco_pin":
                name, pin, kind, net = words[1:5]
                target = gates if name in gates else flops
                target[name][1][pin] = (kind, net)
            elif command == "eco_clock":
                clocks[words[1]] = (words[3], words[4])
            elif command == "eco_rewire":
                rewires.append((words[1], words[2], words[3], words[4]))
            else:
                fail("%s in %s cannot be done with spare cells" % (command, path))
    return gates, flops, clocks, rewires


def liberty_files(corner):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (group, flavour, corner))))
    if not files:
        fail("no Liberty files in %s" % lib_dir)
    return files


def cell_names(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", file.read(), re.M)


def verilog_name(net):
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True, help="edit list of flow/eco_patch.py")
    parser.add_argument("--out", required=True, help="edit list on spare cells to write")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--prefix", default="eco2_")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    gates, flops, clocks, rewires = read_edits(arguments.edits)
    print("eco_spares: %d gates, %d registers and %d rewired pins in %s" %
          (len(gates), len(flops), len(rewires), arguments.edits), flush=True)
    for name, (master, pins) in flops.items():
        if not master.startswith("DFFHQN") or "QN" not in pins:
            fail("register %s (%s) has no spare flop of its kind" % (name, master))

    # Write the copied gates as one module
    # Its inputs are layout nets and the new registers' outputs, its outputs what registers and rewired pins read.
    inputs, outputs, driven = set(), set(), set()
    for master, pins in gates.values():
        for pin, (kind, net) in pins.items():
            if pin in OUTPUT_PINS:
                driven.add(net)
    for name, (master, pins) in flops.items():
        driven.add(pins["QN"][1])
        inputs.add(pins["QN"][1])
    for master, pins in gates.values():
        for pin, (kind, net) in pins.items():
            if pin not in OUTPUT_PINS and net not in driven:
                inputs.add(net)
    for name, (master, pins) in flops.items():
        outputs.add(pins["D"][1])
    for instance, pin, kind, net in rewires:
        outputs.add(net)
    ports = sorted(inputs) + sorted(outputs - inputs)
    lines = ["module patch (%s);" % ", ".join(verilog_name(net) for net in ports)]
    for net in sorted(inputs):
        lines.append("  input %s;" % verilog_name(net))
    for net in sorted(outputs - inputs):
        lines.append("  output %s;" % verilog_name(net))
    for net in sorted(driven - inputs - outputs):
        lines.append("  wire %s;" % verilog_name(net))
    for name, (master, pins) in sorted(gates.items()):
        connections = ", ".join(".%s(%s)" % (pin, verilog_name(net)) for pin, (kind, net) in sorted(pins.items()))
        lines.append("  %s %s (%s);" % (master, verilog_name(name), connections))
    lines.append("endmodule")
    source = os.path.join(arguments.work, "patch.v")
    with open(source, "w") as file:
        file.write("\n".join(lines) + "\n")

    # Map it onto the spare types
    files = liberty_files("SS")
    spares = {name + SUFFIX for name in SPARE_TYPES}
    dont_use = sorted({name for path in files for name in cell_names(path)} - spares)
    mapped = os.path.join(arguments.work, "patch_mapped.v")
    script = os.path.join(arguments.work, "map.ys")
    with open(script, "w") as file:
        for path in files:
            file.write("read_liberty -ignore_miss_func %s\n" % path)
        file.write("read_verilog %s\n" % source)
        file.write("hierarchy -top patch\nflatten\nopt -purge\n")
        file.write("abc %s %s\n" % (" ".join("-liberty %s" % path for path in files if "_RVT_" in path),
                                    " ".join("-dont_use %s" % name for name in dont_use)))
        file.write("opt_clean -purge\nwrite_verilog -noattr %s\n" % mapped)
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("yosys could not map %s" % source)

    # Read the mapped gates back
    text = open(mapped).read()
    mapped_gates = []
    for master, body in re.findall(r"^\s*(\w+)\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in spares:
            fail("mapped cell %s is not a spare type" % master)
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[\w\[\]']+)\s*\)", body))
        mapped_gates.append((master, {pin: net.strip().lstrip("\\") for pin, net in pins.items()}))
    aliases = {}
    for target, source_net in re.findall(r"^\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*;", text, re.M):
        aliases[target.strip().lstrip("\\")] = source_net.strip().lstrip("\\")

    # Give the nets between mapped gates names of the patch's own
    internal = {}
    for master, pins in mapped_gates:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net not in outputs:
                internal[net] = "%sm%d" % (arguments.prefix, len(internal))
    for master, pins in mapped_gates:
        for pin, net in pins.items():
            pins[pin] = internal.get(net, net)

    # Name each net by what it carries in the layout
    # An input keeps its layout net, a register output is the spare flop's output, and a constant comes
    # from the island's tie cell.
    def source_of(net):
        net = aliases.get(net, net)
        if net in ("1'b0", "1'h0"):
            return ("tie", "low")
        if net in ("1'b1", "1'h1"):
            return ("tie", "high")
        for name, (master, pins) in flops.items():
            if pins["QN"][1] == net:
                return ("flop", name)
        if net in inputs:
            kinds = {kind for master, pins in gates.values() for pin, (kind, other) in pins.items() if other == net}
            return ("old", net) if "old" in kinds else ("new", net)
        return ("new", net)

    edits = ["# Generated by flow/eco_spares.py from %s; do not edit" % arguments.edits]
    for index, (master, pins) in enumerate(mapped_gates):
        edits.append("spare_gate g%d %s" % (index, master))
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                edits.append("spare_pin g%d %s new {%s}" % (index, pin, net))
            else:
                kind, name = source_of(net)
                edits.append("spare_pin g%d %s %s {%s}" % (index, pin, kind, name))
    for name, (master, pins) in sorted(flops.items()):
        kind, clock = clocks[name]
        if kind != "port":
            fail("register %s is clocked through a gate, and the spare flops hang on ungated leaves" % name)
        edits.append("spare_flop {%s} %s" % (name, clock))
        edits.append("spare_pin {%s} D %s {%s}" % ((name,) + source_of(pins["D"][1])))
    for instance, pin, kind, net in rewires:
        edits.append("spare_rewire {%s} %s %s {%s}" % ((instance, pin) + source_of(net)))
    with open(arguments.out, "w") as file:
        file.write("\n".join(edits) + "\n")

    counts = {}
    for master, pins in mapped_gates:
        counts[master] = counts.get(master, 0) + 1
    print("eco_spares: %d gates copied map onto %d spare gates (%s) and %d spare flops" %
          (len(gates), len(mapped_gates), ", ".join("%s %d" % item for item in sorted(counts.items())), len(flops)),
          flush=True)
    print("eco_spares: edits in %s" % arguments.out, flush=True)


if __name__ == "__main__":
    main()
