#!/usr/bin/env python3
"""Functional patch cones"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_PINS = {"CLK", "CLKN", "GCLK"}


class Design:
    def __init__(self, path):
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_nets = collections.defaultdict(list)
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    name, master, kind, x, y, status = fields[1:7]
                    self.cells[name] = (master, kind, int(x), int(y), status)
                elif fields[0] == "P":
                    cell, pin, direction, net, signal = fields[1:6]
                    if signal in ("POWER", "GROUND"):
                        continue
                    self.pins[cell][pin] = (direction, net)
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise SystemExit(f"patch_cones: net {net} has two drivers in {path}")
                        self.driver[net] = (cell, pin)
                    else:
                        self.loads[net].append((cell, pin))
                elif fields[0] == "B":
                    port, direction, net = fields[1:4]
                    self.ports[port] = (direction, net)
                    self.port_nets[net].append(port)
                    if direction == "INPUT":
                        self.driver[net] = ("", port)
                else:
                    raise SystemExit(f"patch_cones: unread line in {path}: {line.strip()}")

    def is_boundary(self, cell):
        master, kind = self.cells[cell][:2]
        return kind != "CORE" or bool(SEQUENTIAL.match(master))


def walk_back(starts, step):
    pending = list(starts)
    seen = set()
    while pending:
        net = pending.pop()
        if net not in seen:
            seen.add(net)
            pending.extend(step(net))


def input_nets(design, cell):
    return [net for direction, net in design.pins[cell].values() if direction == "INPUT"]


def register_name(name):
    return name.split("$", 1)[0].replace("\\", "")


def glob_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="dump of the new synthesized netlist")
    parser.add_argument("--layout", required=True, help="dump of the routed layout")
    parser.add_argument("--registers", required=True, help="changed registers, one pattern a line")
    parser.add_argument("--out", required=True, help="Tcl data for the patch stage")
    parser.add_argument("--frozen", help="sign-off include that lists the removed cells")
    parser.add_argument("--edge-buffer", default="BUFx2_ASAP7_75t_R", help="buffer at the cone's edge")
    args = parser.parse_args()

    netlist = Design(args.netlist)
    layout = Design(args.layout)
    print(f"patch_cones: netlist {len(netlist.cells)} cells, layout {len(layout.cells)} cells")

    # Read the changed registers
    patterns = []
    with open(args.registers) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append((line, glob_regex(line)))
    layout_registers = collections.defaultdict(list)
    for cell in layout.cells:
        if layout.is_boundary(cell) and layout.cells[cell][1] == "CORE":
            layout_registers[register_name(cell)].append(cell)
    changed = []
    pattern_of = {}
    for pattern, regex in patterns:
        found = [cell for cell in netlist.cells
                 if netlist.is_boundary(cell) and regex.match(register_name(cell))]
        if not found:
            raise SystemExit(f"patch_cones: no register of the netlist matches {pattern}")
        changed.extend(sorted(found))
        for cell in found:
            pattern_of[cell] = pattern
    print(f"patch_cones: {len(changed)} changed registers from {len(patterns)} patterns")

    # Match a netlist register or macro to its layout cell
    def layout_cell(cell):
        if netlist.cells[cell][1] != "CORE":
            if cell not in layout.cells:
                raise SystemExit(f"patch_cones: macro {cell} is not in the layout")
            return cell
        matches = layout_registers.get(register_name(cell), [])
        if len(matches) != 1:
            raise SystemExit(f"patch_cones: register {cell} has {len(matches)} matches in the layout")
        return matches[0]

    # Collect the new cones back to registers, macros and ports
    cone = []
    cone_set = set()
    boundary_nets = {}
    def cone_step(net):
        if net not in netlist.driver:
            raise SystemExit(f"patch_cones: net {net} of the netlist has no driver")
        cell, pin = netlist.driver[net]
        if cell == "":
            port_net = layout.ports.get(pin, (None, None))[1]
            if port_net is None:
                raise SystemExit(f"patch_cones: port {pin} is not in the layout")
            # Take the net behind the port's input buffer, so the port keeps its one load
            buffers = [load for load in layout.loads[port_net]
                       if layout.cells[load[0]][0].startswith("BUF")]
            if len(layout.loads[port_net]) == len(buffers) == 1:
                port_net = layout.pins[buffers[0][0]]["Y"][1]
            boundary_nets[net] = port_net
            return []
        if netlist.is_boundary(cell):
            target = layout_cell(cell)
            if pin not in layout.pins[target]:
                raise SystemExit(f"patch_cones: {target} in the layout has no pin {pin}")
            boundary_nets[net] = layout.pins[target][pin][1]
            return []
        if cell not in cone_set:
            cone_set.add(cell)
            cone.append(cell)
        return input_nets(netlist, cell)

    walk_back([net for register in changed for pin, (direction, net) in netlist.pins[register].items()
               if direction == "INPUT" and pin not in CLOCK_PINS], cone_step)
    print(f"patch_cones: {len(cone)} new cells, {len(boundary_nets)} nets at the cone's edge")

    # Buffer each net at the cone's edge beside its driver
    # The new cones are placed away from the drivers, so their wires would load paths that
    # the layout has already closed. A buffer at the driver keeps that load to one pin.
    edge_buffers = []
    for net in sorted(boundary_nets):
        layout_net = boundary_nets[net]
        driver = layout.driver.get(layout_net, ("", ""))
        if driver[0]:
            point = layout.cells[driver[0]][2:4]
        else:
            loads = layout.loads[layout_net]
            point = layout.cells[loads[0][0]][2:4] if loads else None
        if point is None:
            raise SystemExit(f"patch_cones: net {layout_net} has no placed cell")
        buffered = f"patch_edge_net_{len(edge_buffers)}"
        edge_buffers.append((f"patch_edge_{len(edge_buffers)}", layout_net, buffered, point))
        boundary_nets[net] = buffered

    # Name the new nets
    new_nets = {}
    for cell in cone:
        for pin, (direction, net) in netlist.pins[cell].items():
            if direction == "OUTPUT" and net not in boundary_nets:
                new_nets[net] = f"patch_net_{len(new_nets)}"

    def mapped(net):
        return new_nets[net] if net in new_nets else boundary_nets[net]

    # Find the layout's gates that only the old cones feed
    sinks = set()
    starts = []
    start_pattern = {}
    register_edits = []
    for register in changed:
        target = layout_cell(register)
        for pin, (direction, net) in netlist.pins[register].items():
            if direction != "INPUT" or pin in CLOCK_PINS:
                continue
            if pin not in layout.pins[target]:
                raise SystemExit(f"patch_cones: {target} in the layout has no pin {pin}")
            old_net = layout.pins[target][pin][1]
            sinks.add((target, pin))
            starts.append(old_net)
            start_pattern[old_net] = pattern_of[register]
            register_edits.append((target, pin, mapped(net)))
    candidates = []

    def candidate_step(net):
        cell = layout.driver.get(net, ("", ""))[0]
        if cell == "" or layout.is_boundary(cell):
            return []
        candidates.append(cell)
        return input_nets(layout, cell)

    walk_back(starts, candidate_step)
    dead = set()
    changed_any = True
    while changed_any:
        changed_any = False
        for cell in candidates:
            if cell in dead:
                continue
            outputs = [net for direction, net in layout.pins[cell].values() if direction == "OUTPUT"]
            if any(layout.port_nets.get(net) for net in outputs):
                continue
            if all(load in sinks or load[0] in dead for net in outputs for load in layout.loads[net]):
                dead.add(cell)
                sinks.update((cell, pin) for pin, (direction, net) in layout.pins[cell].items()
                             if direction == "INPUT")
                changed_any = True
    removed = sorted(dead)
    print(f"patch_cones: {len(removed)} layout cells fed only the old cones")

    # Note which changed registers each removed cell fed
    fed = collections.defaultdict(collections.Counter)
    for start in starts:
        def fed_step(net):
            cell = layout.driver.get(net, ("", ""))[0]
            if cell not in dead:
                return []
            fed[cell][start_pattern[start]] += 1
            return input_nets(layout, cell)

        walk_back([start], fed_step)

    # Start each new cell at the mean of the cells around it
    location = {}
    neighbours = collections.defaultdict(list)
    net_cells = collections.defaultdict(list)
    for cell in cone:
        for pin, (direction, net) in netlist.pins[cell].items():
            net_cells[mapped(net)].append(cell)
    edge_points = {buffered: point for name, layout_net, buffered, point in edge_buffers}
    for net, cells in net_cells.items():
        fixed = [layout.cells[load[0]][2:4] for load in layout.loads.get(net, [])
                 if load[0] not in dead and load[0] in layout.cells]
        if net in edge_points:
            fixed.append(edge_points[net])
        driver = layout.driver.get(net)
        if driver and driver[0] and driver[0] not in dead:
            fixed.append(layout.cells[driver[0]][2:4])
        for cell in cells:
            neighbours[cell].extend(("fixed", point) for point in fixed[:16])
            neighbours[cell].extend(("cell", other) for other in cells if other != cell)
    # Hold the cell that drives a changed register beside it, so the long wires of a cone are
    # its shared inputs, which repair can buffer, and not the register's own input
    for target, pin, net in register_edits:
        for cell in net_cells.get(net, []):
            neighbours[cell].extend([("fixed", layout.cells[target][2:4])] * 8 * len(neighbours[cell]))
    fixed_points = [point for cell in cone for kind, point in neighbours[cell] if kind == "fixed"]
    if not fixed_points:
        raise SystemExit("patch_cones: the new cells touch no placed cell")
    centre = (sum(p[0] for p in fixed_points) // len(fixed_points),
              sum(p[1] for p in fixed_points) // len(fixed_points))
    for cell in cone:
        location[cell] = centre
    for _ in range(30):
        for cell in cone:
            points = [point if kind == "fixed" else location[point] for kind, point in neighbours[cell]]
            if points:
                location[cell] = (sum(p[0] for p in points) // len(points),
                                  sum(p[1] for p in points) // len(points))

    # Write the edits
    with open(args.out, "w") as file:
        file.write("# Generated by flow/common/patch_cones.py: edits of the functional patch\n")
        file.write(f"# netlist {args.netlist}, layout {args.layout}, registers {args.registers}\n")
        file.write("set patch_registers {\n")
        for target, pin, net in register_edits:
            file.write(f"    {{{{{target}}} {pin} {{{net}}}}}\n")
        file.write("}\nset patch_removed {\n")
        for cell in removed:
            file.write(f"    {{{cell}}}\n")
        file.write("}\nset patch_nets {\n")
        for net in sorted(new_nets.values(), key=lambda name: int(name.rsplit("_", 1)[1])):
            file.write(f"    {net}\n")
        for name, layout_net, buffered, point in edge_buffers:
            file.write(f"    {buffered}\n")
        file.write("}\nset patch_cells {\n")
        for name, layout_net, buffered, (x, y) in edge_buffers:
            file.write(f"    {{{name} {args.edge_buffer} {x} {y} {{A {{{layout_net}}} Y {{{buffered}}}}} {{}}}}\n")
        for index, cell in enumerate(cone):
            master = netlist.cells[cell][0]
            x, y = location[cell]
            connections = " ".join(f"{pin} {{{mapped(net)}}}" for pin, (direction, net)
                                   in sorted(netlist.pins[cell].items()))
            file.write(f"    {{patch_cell_{index} {master} {x} {y} {{{connections}}} {{{cell}}}}}\n")
        file.write("}\n")
    print(f"patch_cones: edits written to {args.out}")

    # List the removed cells for the frozen placement
    if args.frozen:
        with open(args.frozen, "w") as file:
            file.write("# Generated by flow/common/patch_cones.py from the functional patch's edits\n")
            file.write("# Each cell was removed because it fed only the changed registers named beside it.\n")
            file.write("[frozen]\nexcept = [\n")
            for cell in removed:
                reasons = "; ".join(f"old fan-in of {pattern}, {count} of them"
                                    for pattern, count in sorted(fed[cell].items()))
                file.write(f'    "{cell}",  # {reasons}\n')
            file.write("]\n")
        print(f"patch_cones: {len(removed)} removed cells listed in {args.frozen}")


if __name__ == "__main__":
    sys.exit(main())
