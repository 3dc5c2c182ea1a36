#!/usr/bin/env python3
# Cell area by class

import argparse
import collections
import csv
import re
import sys


class CountError(Exception):
    pass


def fail(message):
    raise CountError(message)


# Physical cells that the utilization check leaves out or counts as taps
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH = re.compile(r"^DLL|^DHL")
CLOCK_GATE = re.compile(r"^ICG")
SINGLE_INPUT = re.compile(r"^(INV|BUF|HB)")
INVERTER = re.compile(r"^INV")

SESSION_STAGES = {"cts": "clock stage", "route": "routing", "eco": "ECO"}
SESSION_VIEWS = {"hold_alone": "alone", "hold_die_slow": "die SS", "hold_die_fast": "die FF", "hold_eco": "alone"}


def numbered_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text:
                yield number, text


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for number, line in numbered_lines(path):
            words = line.split()
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None, "inputs": set(), "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: unreadable SIZE line")
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1].rstrip(";")
                if direction == "INPUT":
                    masters[name]["inputs"].add(pin)
                elif direction == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif direction != "INOUT":
                    fail(f"{path}:{number}: unknown pin direction {direction}")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    if masters[name]["size"] is None:
                        fail(f"{path}: {name} has no SIZE")
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


COMPONENT = re.compile(r"^- (\S+) (\S+)(.*);$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    layout = {"units": None, "rows": [], "cells": {}, "places": {}, "nets": {}}
    section = None
    statement = ""
    net = None
    in_connections = False
    for number, text in numbered_lines(path):
        where = f"{path}:{number}"
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(text.split()[3])
            elif text.startswith("ROW "):
                words = text.split()
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    fail(f"{where}: unreadable ROW line")
                layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11])))
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            continue
        if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
            section = None
            continue

        if section == "components":
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                fail(f"{where}: unreadable component: {statement[:80]}")
            name = unescape(match.group(1))
            layout["cells"][name] = match.group(2)
            place = PLACEMENT.search(match.group(3))
            if place:
                layout["places"][name] = (int(place.group(1)), int(place.group(2)), place.group(3))
            statement = ""
            continue

        # Take a net's connections, up to its first property or wire
        if text.startswith("- "):
            words = text.split(None, 2)
            net = unescape(words[1])
            layout["nets"][net] = []
            in_connections = True
            text = words[2] if len(words) > 2 else ""
        if net is None:
            fail(f"{where}: net line outside a net")
        if in_connections:
            head = text.split("+")[0].split(";")[0]
            pairs = CONNECTION.findall(head)
            if re.sub(r"\( \S+ \S+ \)", "", head).strip():
                fail(f"{where}: unreadable connection in net {net}")
            layout["nets"][net].extend((unescape(inst), pin) for inst, pin in pairs)
            if "+" in text or ";" in text:
                in_connections = False
        if text.endswith(";"):
            net = None
    if layout["units"] is None or not layout["rows"] or not layout["cells"]:
        fail(f"{path}: no units, rows or components found")
    return layout


INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\(")
VERILOG_OTHER = re.compile(r"^(module |input |output |inout |wire |assign |endmodule|\.|\);|//)|^[\w\\\[\]$.:'{}]+[),;]*$")


def read_netlist(path, masters):
    cells = {}
    for number, text in numbered_lines(path):
        match = INSTANCE.match(text)
        if match and match.group(1) in masters:
            name = match.group(2)
            cells[name[1:] if name.startswith("\\") else name] = match.group(1)
        elif match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            fail(f"{path}:{number}: cell {match.group(2)} of unknown master {match.group(1)}")
        elif not VERILOG_OTHER.match(text):
            fail(f"{path}:{number}: unreadable line: {text[:80]}")
    if not cells:
        fail(f"{path}: no cells found")
    return cells


def read_hold_sessions(paths):
    session_of = {}
    for path in paths:
        parts = path.rstrip("/").split("/")
        if len(parts) < 2:
            fail(f"{path}: a session list lies in its stage folder")
        stem = re.sub(r"\.txt$", "", parts[-1])
        session = f"{parts[-2]}/{stem}"
        with open(path) as handle:
            for name in handle.read().split():
                session_of.setdefault(name, session)
    return session_of


def read_hold_cells(path):
    hold = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["name", "master", "class", "session"]:
            fail(f"{path}: header is not name,master,class,session")
        for number, row in enumerate(rows, 2):
            if len(row) != 4 or not re.match(r"^hold\d+$", row[0]):
                fail(f"{path}:{number}: unreadable line")
            hold[row[0]] = (row[1], row[2], row[3])
    return hold


def session_label(session):
    stage, _, view = session.partition("/")
    if stage not in SESSION_STAGES or view not in SESSION_VIEWS:
        fail(f"unknown hold session {session}")
    return f"{SESSION_VIEWS[view]}, {SESSION_STAGES[stage]}"


def unit_of(name, split_units):
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    for unit in split_units:
        if name.startswith(unit + "."):
            return unit
    return parts[0]


def count(args):
    masters = read_lefs(args.lef)
    print(f"area_count: read {len(masters)} masters from {len(args.lef)} LEFs")
    layout = read_def(args.def_file)
    print(f"area_count: read {len(layout['cells'])} cells and {len(layout['nets'])} nets from {args.def_file}")
    netlist = read_netlist(args.netlist, masters)
    floorplan = read_netlist(args.floorplan, masters)
    placed = read_netlist(args.placed, masters) if args.placed else None
    print(f"area_count: read {len(netlist)} cells of the stage netlist, {len(floorplan)} of the floorplan netlist")
    dbu = float(layout["units"])

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    # Sort cells into macros, taps, uncounted physical cells and logic
    logic = {}
    taps = []
    macros = []
    skipped = 0
    for name, master in layout["cells"].items():
        if master not in masters:
            fail(f"{name}: master {master} is in no LEF")
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros.append(name)
        elif TAP.match(master):
            taps.append(name)
        elif NOT_COUNTED.match(master) or kind == "CORE SPACER":
            skipped += 1
        elif kind.startswith("CORE"):
            logic[name] = master
        else:
            fail(f"{name}: master {master} of class {kind} is neither a macro nor a core cell")

    # Check the stage netlist against the layout
    for name, master in logic.items():
        if netlist.get(name) != master:
            fail(f"{name}: {master} in the DEF, {netlist.get(name)} in the netlist")
    for name, master in netlist.items():
        if name not in layout["cells"] and not NOT_COUNTED.match(master) and not TAP.match(master):
            fail(f"{name}: in the netlist and not in the DEF")

    # Connect pins to nets
    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(dict)
    output_net = collections.defaultdict(dict)
    port_loads = set()
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if inst not in layout["cells"]:
                fail(f"net {net} names {inst}, which is no component")
            master = masters[layout["cells"][inst]]
            if pin in master["outputs"]:
                driver[net] = inst
                output_net[inst][pin] = net
            elif pin in master["inputs"]:
                loads[net].append((inst, pin))
                inputs[inst][pin] = net
        if any(inst == "PIN" for inst, _ in pins):
            port_loads.add(net)

    registers = {name for name, master in logic.items() if REGISTER.match(master)}
    classes = {}
    sized = {}

    def assign(name, group, label):
        if name in classes:
            fail(f"{name} falls in two classes: {classes[name]} and {(group, label)}")
        classes[name] = (group, label)

    # Hold buffers by path class and by session
    holds = [name for name in logic if re.match(r"^hold\d+$", name)]
    hold_session = {}
    if holds:
        if not args.hold_cells:
            fail(f"{len(holds)} hold buffers and no hold class file")
        session_of = read_hold_sessions(args.hold_lists)
        hold_cells = read_hold_cells(args.hold_cells)
        for name in holds:
            if name not in hold_cells:
                fail(f"{name}: no class in {args.hold_cells}")
            master, path_class, file_session = hold_cells[name]
            session = session_of.get(name, "earlier")
            if session != file_session:
                fail(f"{name}: session {session} from the lists, {file_session} in {args.hold_cells}")
            if master != logic[name]:
                fail(f"{name}: {logic[name]} in the DEF, {master} in {args.hold_cells}")
            assign(name, "hold", path_class)
            hold_session[name] = session_label(session)

    # Named cells of the flow
    divider_registers = {name for name in registers if re.search(r"(half|bank)_divider", name)}
    scan_tree = set()
    enable_nets = ["scan_en"]
    seen_nets = set()
    while enable_nets:
        net = enable_nets.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for inst, pin in loads.get(net, []):
            if SINGLE_INPUT.match(logic.get(inst, "")):
                scan_tree.add(inst)
                enable_nets.extend(output_net[inst].values())
    for name, master in logic.items():
        if name in classes:
            continue
        if args.spare_prefix and name.startswith(args.spare_prefix):
            assign(name, "spares", "spare cells and the tie cells that hold their inputs")
        elif name.startswith(("patch_cell", "patch_edge")):
            assign(name, "patch", "cells of the release 1.1 patch")
        elif name.startswith("clkbuf") or re.match(r"^clk_(half|bank)_delay", name):
            assign(name, "clock", "clock tree buffers")
        elif CLOCK_GATE.match(master):
            assign(name, "clock", "clock gates")
        elif name.startswith(("scan_lockup_", "scan_tap_")):
            assign(name, "clock", "lockup latches and chain buffers")
        elif (name in divider_registers or name == "divider_clock_buffer"
              or re.search(r"_(clock|logic)_driver\d*$|^clk_(half|bank)_o_buffer$|u_(half|bank)_mux\.u_mux$", name)):
            assign(name, "clock", "divider path, with its registers")
        elif name.startswith("input_buffer") or name.startswith("output_buffer"):
            assign(name, "electrical repair", "port buffers")
        elif name.startswith(("rebuffer", "load_slew")) and name in scan_tree:
            assign(name, "electrical repair", "scan enable tree")
        elif name.startswith(("rebuffer", "load_slew")):
            at_placement = placed is None or name in placed
            if at_placement:
                assign(name, "electrical repair", "other repair_design buffers, at placement")
            else:
                assign(name, "setup repair", "buffers added after placement")
        elif master.startswith("TIE") and name not in floorplan:
            assign(name, "electrical repair", "tie cells split by repair_design")
        elif name.startswith("remap"):
            assign(name, "setup repair", "remapped gates added after placement")

    # Cells of synthesis, at their floorplan size
    for name, master in logic.items():
        if name in classes or name not in floorplan:
            continue
        sized[name] = area(master) - area(floorplan[name])
        if name in registers:
            assign(name, "registers", unit_of(name, args.unit))

    # Inverters right behind a register's QN
    behind = {}
    for name in registers:
        net = output_net[name].get("QN")
        for inst, pin in loads.get(net, []):
            if inst in sized and inst not in classes and INVERTER.match(logic[inst]):
                assign(inst, "register outputs", "inverters behind QN")
                behind[inst] = name

    # Hold multiplexers that read their own register's output
    muxed = collections.Counter()
    for name in sorted(registers):
        if name in divider_registers:
            continue
        own = {output_net[name].get("QN")}
        own.update(output_net[inst]["Y"] for inst, register in behind.items() if register == name)
        chain = []
        net = inputs[name].get("D")
        cell = driver.get(net)
        while cell is not None and SINGLE_INPUT.match(logic.get(cell, "")) and len(chain) < 8:
            chain.append(cell)
            cell = driver.get(inputs[cell].get("A"))
        if cell is None or cell not in sized or cell in classes:
            continue
        if not own & set(inputs[cell].values()):
            continue
        if len(loads[output_net[cell]["Y"]]) != 1:
            continue
        assign(cell, "hold multiplexers", unit_of(name, args.unit))
        muxed[unit_of(name, args.unit)] += 1
        for inst in chain:
            if inst in sized and inst not in classes:
                assign(inst, "hold multiplexers", unit_of(name, args.unit))

    # Other logic by the unit of the nearest register that it feeds, else the output port
    unit = {}
    queue = collections.deque()
    for name in sorted(registers):
        unit[name] = unit_of(name, args.unit)
        queue.append(name)
    for name in sorted(macros):
        unit[name] = unit_of(name, args.unit)
        queue.append(name)
    ports = collections.deque(sorted(net for net in port_loads if net in driver))

    def spread(frontier):
        while frontier:
            node = frontier.popleft()
            nets = inputs[node].values() if node in layout["cells"] else [node]
            for net in nets:
                source = driver.get(net)
                if source is None or source in unit or source in registers:
                    continue
                unit[source] = unit[node]
                frontier.append(source)

    spread(queue)
    for net in ports:
        unit.setdefault(net, "output port")
    spread(ports)
    for name in logic:
        if name in sized and name not in classes:
            if name not in unit:
                fail(f"{name} ({logic[name]}) reaches no register, macro or output port")
            assign(name, "other logic", unit[name])

    # Nothing may be left over
    left = [name for name in logic if name not in classes]
    if left:
        for name in left[:20]:
            print(f"area_count: unclassed {name} ({logic[name]})")
        fail(f"{len(left)} cells fall in no class")

    # Add up by class
    table = collections.OrderedDict()
    for name, (group, label) in classes.items():
        entry = table.setdefault((group, label), [0, 0.0])
        entry[0] += 1
        entry[1] += area(logic[name]) - sized.get(name, 0.0)
    grown = sum(value for value in sized.values() if value > 0)
    shrunk = sum(value for value in sized.values() if value < 0)
    table[("setup repair", "sizing up against the floorplan netlist")] = [sum(1 for v in sized.values() if v > 0), grown]
    table[("setup repair", "sizing down against the floorplan netlist")] = [sum(1 for v in sized.values() if v < 0), shrunk]
    tap_area = sum(area(layout["cells"][name]) for name in taps)
    table[("taps", "taps")] = [len(taps), tap_area]

    order = ["registers", "register outputs", "hold multiplexers", "other logic", "clock", "hold",
             "electrical repair", "setup repair", "patch", "taps"]
    cell_area = sum(area(master) for master in logic.values())
    total = cell_area + tap_area

    # Core and macros with their halos, as the utilization check has them
    x0 = min(row[1] for row in layout["rows"])
    y0 = min(row[2] for row in layout["rows"])
    x1 = max(row[1] + row[3] * row[5] for row in layout["rows"])
    y1 = max(row[2] + round(args.row_height * dbu) for row in layout["rows"])
    core = (x1 - x0) * (y1 - y0) / dbu / dbu
    halo = round(args.halo * dbu)
    blocked = 0.0
    for name in macros:
        if name not in layout["places"]:
            fail(f"macro {name} is not placed")
        x, y, orient = layout["places"][name]
        width, height = masters[layout["cells"][name]]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left_edge = max(x - halo, x0)
        bottom = max(y - halo, y0)
        right = min(x + round(width * dbu) + halo, x1)
        top = min(y + round(height * dbu) + halo, y1)
        blocked += (right - left_edge) * (top - bottom) / dbu / dbu
    available = core - blocked

    print()
    print(f"Cell area of {args.def_file}")
    print()
    print(f"{'group':<20} {'class':<44} {'cells':>7} {'um2':>9} {'points':>7}")
    print("-" * 91)
    summed = 0.0
    for group in order:
        rows = [(label, value) for (row_group, label), value in table.items() if row_group == group]
        rows.sort(key=lambda row: -abs(row[1][1]))
        subtotal = 0.0
        for label, (cells, row_area) in rows:
            if group == "hold multiplexers":
                label = f"{label}, {muxed[label]} registers"
            print(f"{group:<20} {label:<44} {cells:>7} {row_area:>9.1f} {100.0 * row_area / available:>7.2f}")
            subtotal += row_area
        if len(rows) > 1:
            print(f"{'':<20} {'(' + group + ')':<44} {'':>7} {subtotal:>9.1f} {100.0 * subtotal / available:>7.2f}")
        summed += subtotal
    print("-" * 91)
    print(f"{'total':<20} {'cells and taps':<44} {len(logic) + len(taps):>7} {summed:>9.1f} {100.0 * summed / available:>7.2f}")
    if abs(summed - total) > 0.01:
        fail(f"classes add up to {summed:.3f} um2, the cells and taps to {total:.3f} um2")
    if holds:
        print()
        print("Hold buffers by session, the same cells as above")
        by_session = collections.Counter()
        session_area = collections.Counter()
        for name in holds:
            by_session[hold_session[name]] += 1
            session_area[hold_session[name]] += area(logic[name])
        for label in sorted(by_session):
            print(f"{'hold':<20} {label:<44} {by_session[label]:>7} {session_area[label]:>9.1f}")
    print()
    print(f"cells {cell_area:.1f} um2, taps {tap_area:.1f} um2, core {core:.1f} um2, "
          f"macros with {args.halo:.1f} um halos {blocked:.1f} um2, {skipped} fillers and decaps not counted")
    print(f"utilization {100.0 * total / available:.1f}% of {available:.1f} um2")


def main():
    parser = argparse.ArgumentParser(description="Count a partition's cell area by class.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True, help="netlist of the floorplan, after the scan swap")
    parser.add_argument("--placed", help="netlist at placement, to tell later repair buffers apart")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-lists", nargs="*", default=[])
    parser.add_argument("--hold-cells")
    parser.add_argument("--settings", required=True, help="flow settings, for the macro halo and row sizes")
    parser.add_argument("--spare-plan", default="flow/spare_plan.tcl", help="spare plan, for the spare cells' prefix")
    parser.add_argument("--unit", nargs="*", default=["u_route.u_table"], help="sub-units counted apart")
    args = parser.parse_args()
    try:
        with open(args.settings) as handle:
            settings = dict(re.findall(r"^set (\w+) (\S+)$", handle.read(), re.M))
        args.halo = float(settings["port_macro_halo"])
        with open(args.spare_plan) as handle:
            args.spare_prefix = re.search(r"^set spare_prefix (\w+)$", handle.read(), re.M).group(1)
        args.row_height = float(settings["row_height"])
        count(args)
    except (CountError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"area_count: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
