#!/usr/bin/env python3
"""Faults for the timed run, put into a copy of the routed partition netlist"""

import argparse
import re
import sys


def fail(text):
    print(f"timing_fault: FAIL, {text}")
    sys.exit(1)


def instance_span(text, name):
    """Return the start and end of an instance's statement"""
    match = re.search(r"^ *\S+ " + re.escape(name) + r" +\(.*?\);\n", text, re.M | re.S)
    if not match:
        fail(f"instance {name} is not in the netlist")
    return match.start(), match.end()


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]+)\)", statement)
    if not match:
        fail(f"pin {pin} is not connected in: {statement.strip()}")
    return match.group(1).strip()


def admit_reset(text, link):
    """Hold admit_q of one link at 0 during the logic reset, as the partition's mutant 4 does"""
    flop = f"\\u_ingress.admit_q[{link}]$_DFFE_PP_"
    start, end = instance_span(text, flop)
    statement = text[start:end]
    data = pin_net(statement, "D")
    reset_start, reset_end = instance_span(text, "\\u_clocks.logic_rst_q$_DFF_P_")
    reset_inverse = pin_net(text[reset_start:reset_end], "QN")

    # Gate D with the logic reset, which the flop holds inverted on QN
    # The new cells have no delays in the SDF, so they switch at once.
    cells = (f" INVx1_ASAP7_75t_R fault_logic_reset (.A({reset_inverse}),\n    .Y(fault_logic_rst_n));\n"
             f" AND2x2_ASAP7_75t_R fault_admit_gate (.A({data}),\n    .B(fault_logic_rst_n),\n    .Y(fault_admit_d));\n")
    statement = statement.replace(f".D({data})", ".D(fault_admit_d)")
    text = text[:start] + cells + statement + text[end:]
    print(f"timing_fault: {flop} takes {data} AND the logic reset (NOT {reset_inverse}) on D")
    return declare(text, ["fault_logic_rst_n", "fault_admit_d"])


def open_gate(text, gate):
    """Force a clock gate's enable open, so that its registers load on every clk_core edge"""
    start, end = instance_span(text, gate)
    statement = text[start:end]
    enable = pin_net(statement, "ENA")
    statement = statement.replace(f".ENA({enable})", ".ENA(1'b1)")
    print(f"timing_fault: {gate} enabled on every edge, its ENA net {enable} left unread")
    return text[:start] + statement + text[end:]


def declare(text, wires):
    match = re.search(r"^ wire ", text, re.M)
    if not match:
        fail("the netlist declares no wire")
    lines = "".join(f" wire {wire};\n" for wire in wires)
    return text[:match.start()] + lines + text[match.start():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--admit-reset", type=int, metavar="LINK")
    faults.add_argument("--open-gate", metavar="INSTANCE")
    arguments = parser.parse_args()
    with open(arguments.netlist) as file:
        text = file.read()
    if arguments.admit_reset is not None:
        text = admit_reset(text, arguments.admit_reset)
    else:
        text = open_gate(text, arguments.open_gate)
    with open(arguments.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
