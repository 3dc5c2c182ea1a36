#!/usr/bin/env python3
"""Pin windows of the bench against the die's I/O budgets"""

import argparse
import math
import re
import sys

# Budgets of the functional constraints in ps, per clock: period, then each group's
# earliest and latest change after the clock's mean arrival at its registers
CLOCKS = {"core": 1000, "half": 2000, "bank": 4000}
GROUPS = [
    # name, clock, direction, input delay min and max, or output delay min and max
    ("bank link inputs (rx_valid, rx_data, tx_ready)", "bank", "in", 0, 1600),
    ("bank link outputs (rx_ready, rx_admit, tx_valid, tx_data)", "bank", "out", 0, 1600),
    ("AXI4-Lite inputs", "half", "in", 0, 1000),
    ("AXI4-Lite outputs", "half", "out", 0, 1100),
    ("align", "core", "in", 0, 500),
]

# The bench acts half a core cycle after the clk_core pin edge, plus drive_ns
BENCH_OFFSET = 500.0
DRIVE_LIMIT = 440.0
DRIVE_MARGIN = 20.0


def fail(text):
    print(f"pin_windows: FAIL, {text}")
    sys.exit(1)


def read_means(path):
    means = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s+(core|half|bank)\s+\d+ leaves, mean\s+(-?[0-9.]+)", line)
            if match:
                means[match.group(1)] = float(match.group(2))
    for clock in CLOCKS:
        if clock not in means:
            fail(f"no mean arrival of clk_{clock} in {path}")
    return means


def window(group, means):
    """Return the instant's offset from the drive and the window, both after the launching clk_core pin edge"""
    name, clock, direction, least, most = group
    period = CLOCKS[clock]
    arrival = means[clock]
    if direction == "in":
        # Driven on the bench's falling edge after the capturing clock's edge
        return BENCH_OFFSET, arrival + least, arrival + most
    # Read on the bench's falling edge before the next edge, while the launched value must be valid
    return period - 1000 + BENCH_OFFSET, arrival + period - most, arrival + period + least


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="clock figures of the flat die at the corner")
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()
    means = read_means(arguments.figures)
    print("pin_windows: mean arrivals at the registers, " + ", ".join(
        f"clk_{clock} {means[clock]:.1f} ps" for clock in CLOCKS))

    # Choose the latest drive that every window allows, less a margin
    # The bench also reads rx_ready, rx_admit and irq just after their clock's edge, which no window
    # covers, and a late drive gives the values launched at that edge the most time to arrive.
    lowest = 0.0
    highest = DRIVE_LIMIT
    for group in GROUPS:
        offset, opens, closes = window(group, means)
        lowest = max(lowest, opens - offset)
        highest = min(highest, closes - offset)
    if lowest > highest:
        fail(f"no drive fits every window, {lowest:.1f} to {highest:.1f} ps")
    drive = max(lowest, math.floor((highest - DRIVE_MARGIN) / 10.0) * 10.0)
    print(f"pin_windows: drive from {lowest:.1f} to {highest:.1f} ps fits, {drive:.0f} ps chosen at the {arguments.corner} corner")

    # Print and judge each window
    failures = 0
    print(f"  {'pins':<58} {'clock':<9} {'window ps':>17} {'instant':>8}")
    for group in GROUPS:
        offset, opens, closes = window(group, means)
        instant = offset + drive
        mark = "" if opens <= instant <= closes else "  FAIL"
        failures += mark != ""
        print(f"  {group[0]:<58} clk_{group[1]:<5} {opens:8.1f} {closes:8.1f} {instant:8.1f}{mark}")
    print(f"  {'rst_n, rst_bank_n, rst_axi_n':<58} {'none':<9} {'no hold budget, synchronized':>26}")
    if failures:
        fail(f"{failures} instants outside their windows")
    print(f"pin_windows: drive_ns={drive / 1000.0:.3f}")


if __name__ == "__main__":
    main()
