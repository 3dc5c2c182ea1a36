#!/usr/bin/env python3
"""Crossing classes of the die and their monitor for the timed runs"""

import argparse
import re
import sys
from collections import OrderedDict

OWNERS = ["top"] + [f"u_port{port}" for port in range(8)]


def fail(text):
    print(f"crossing_monitor: FAIL, {text}")
    sys.exit(1)


def class_of(instance):
    """Return the owner and the class name of a capturing register"""
    match = re.match(r"^(u_port\d)/(.*)$", instance)
    owner, name = (match.group(1), match.group(2)) if match else ("top", instance)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return owner, ("partition" if owner != "top" else "top"), name


def escaped(instance):
    """Return the hierarchical reference of a netlist instance below the bench's dut"""
    parts = instance.split("/")
    return "monsoon_tb.dut." + ".".join(
        part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", part) else "\\" + part + " " for part in parts)


def read_ends(path):
    ends = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}:{number} is not instance, pin, cell, clock and source")
            ends.append(fields)
    if not ends:
        fail(f"{path} lists no crossing")
    return ends


def generate(arguments):
    classes = OrderedDict()
    registers = []
    for instance, pin, cell, clock, source in read_ends(arguments.ends):
        # Keep the functional data pins alone
        # Mode func holds scan_en at 0, so the scan inputs (SI, SE) capture nothing.
        if pin != "D":
            continue
        if not re.match(r"SDFHx\d_ASAP7_75t_", cell):
            fail(f"{instance} is a {cell}, which the monitor cannot read")
        owner, level, name = class_of(instance)
        key = (level, name)
        if key not in classes:
            source_owner, _, source_name = class_of(source)
            classes[key] = {"index": len(classes), "clock": re.sub(r"_p\d$", "", clock),
                            "source": source_name, "registers": 0}
        classes[key]["registers"] += 1
        registers.append((instance, OWNERS.index(owner), classes[key]["index"]))

    with open(arguments.classes, "w") as file:
        for (level, name), entry in classes.items():
            file.write(f"{entry['index']}\t{level}\t{name}\t{entry['clock']}\t{entry['registers']}\t{entry['source']}\n")

    # Count the new values that each capture edge takes
    # A scan flop holds QN, so D equal to QN at the edge is a change of the stored bit.
    lines = ["// Crossing monitor, written by tests/crossing_monitor.py", "`timescale 1ns/1ps",
             "module crossing_monitor;", f"  longint changes [{len(classes)}][{len(OWNERS)}];", "  bit live;", "",
             "  initial begin", "    live = 0;", "    @(posedge monsoon_tb.rst_n);", "    live = 1;", "  end", ""]
    for instance, owner, index in registers:
        flop = escaped(instance)
        lines.append(f"  always @(posedge {flop}.CLK) if (live && {flop}.D === {flop}.QN) changes[{index}][{owner}]++;")
    lines += ["", "  final begin", f"    for (int c = 0; c < {len(classes)}; c++)", f"      for (int o = 0; o < {len(OWNERS)}; o++)",
              "        if (changes[c][o] > 0) $display(\"crossing_monitor: class %0d owner %0d changes %0d\", c, o, changes[c][o]);",
              "    $display(\"crossing_monitor: done\");", "  end", "endmodule", ""]
    with open(arguments.monitor, "w") as file:
        file.write("\n".join(lines))
    print(f"crossing_monitor: {len(registers)} data pins in {len(classes)} classes")


def read_classes(path):
    classes = []
    with open(path) as file:
        for line in file:
            index, level, name, clock, registers, source = line.rstrip("\n").split("\t")
            classes.append({"level": level, "name": name, "clock": clock, "registers": int(registers), "source": source})
    return classes


def report(arguments):
    classes = read_classes(arguments.classes)
    seen = [[0] * len(OWNERS) for _ in classes]
    for log in arguments.logs:
        done = False
        with open(log) as file:
            for line in file:
                match = re.match(r"^crossing_monitor: class (\d+) owner (\d+) changes (\d+)$", line.strip())
                if match:
                    seen[int(match.group(1))][int(match.group(2))] += int(match.group(3))
                elif line.strip() == "crossing_monitor: done":
                    done = True
                elif line.startswith("crossing_monitor:"):
                    fail(f"unparsed monitor line in {log}: {line.strip()}")
        if not done:
            fail(f"{log} holds no monitor count")
    missed = 0
    print(f"{'level':<10} {'class':<44} {'clock':<9} {'flops':>6} {'owners':>6} {'changes':>9}  source")
    for entry, counts in zip(classes, seen):
        owners = sum(1 for value in counts if value > 0)
        wanted = 1 if entry["level"] == "top" else 8
        mark = "" if owners >= wanted else "  MISSED"
        missed += owners < wanted
        print(f"{entry['level']:<10} {entry['name']:<44} {entry['clock']:<9} {entry['registers']:>6} {owners:>6} "
              f"{sum(counts):>9}  {entry['source']}{mark}")
    print(f"crossing_monitor: {len(classes) - missed} of {len(classes)} classes exercised in every owner, {missed} missed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("generate")
    writer.add_argument("--ends", required=True)
    writer.add_argument("--classes", required=True)
    writer.add_argument("--monitor", required=True)
    reader = commands.add_parser("report")
    reader.add_argument("--classes", required=True)
    reader.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    generate(arguments) if arguments.command == "generate" else report(arguments)


if __name__ == "__main__":
    main()
