#!/usr/bin/env python3
# Write a copy of a DEF with one spare group taken out, cells, nets and connections, for the
# spare check's bad run
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--group", required=True, help="group name, such as spare_g05")
    args = parser.parse_args()
    cell = re.compile(r"^\s+- " + re.escape(args.group) + r"_\S+ ")
    net = re.compile(r"^\s+- " + re.escape(args.group) + r"_\S+")
    connection = re.compile(r"\( " + re.escape(args.group) + r"_\S+ \S+ \)\s*")
    lines = open(args.def_file).read().split("\n")
    out = []
    section = None
    removed_cells = 0
    removed_nets = 0
    skipping = False
    for line in lines:
        if re.match(r"^(COMPONENTS|NETS) \d+ ;", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        if section == "COMPONENTS" and cell.match(line):
            removed_cells += 1
            skipping = not line.rstrip().endswith(";")
            continue
        if section == "NETS" and net.match(line):
            removed_nets += 1
            skipping = not line.rstrip().endswith(";")
            continue
        if section == "NETS":
            line = connection.sub("", line)
        out.append(line)
    if removed_cells == 0 or removed_nets == 0:
        print(f"spare_group_removed: FAIL, {args.group} has {removed_cells} cells and {removed_nets} nets in {args.def_file}")
        return 1
    text = "\n".join(out)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed_cells} ;", text, flags=re.M)
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) - removed_nets} ;", text, flags=re.M)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spare_group_removed: {removed_cells} cells and {removed_nets} nets of {args.group} taken out, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
