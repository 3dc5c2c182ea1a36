#!/usr/bin/env python3
# Setup slack by clock at placement

import argparse
import fnmatch
import os
import re
import sys

GROUP = re.compile(r"^max_delay/setup group (.+)$")
ENDPOINT = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
TABLE_LINES = re.compile(r"^(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
PATH_FIELD = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+)$")
PATH_SLACK = re.compile(r"^(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


class ReportError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such report")
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    if not any(lines):
        raise ReportError(f"{path}: empty report")
    return lines


# Read every group's endpoints, worst first
def read_endpoints(path):
    groups = {}
    group = None
    for number, line in enumerate(read_lines(path), 1):
        if not line or TABLE_LINES.match(line):
            continue
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            if group in groups:
                raise ReportError(f"{path}:{number}: group {group} listed twice")
            groups[group] = []
            continue
        match = ENDPOINT.match(line)
        if not match or group is None:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        groups[group].append((match.group(1), float(match.group(5))))
    for group, endpoints in groups.items():
        if not endpoints:
            raise ReportError(f"{path}: group {group} lists no endpoint")
    return groups


# Read the worst path of each group
def read_paths(path):
    paths = {}
    fields = {}
    for line in read_lines(path):
        match = PATH_FIELD.match(line)
        if match:
            fields[match.group(1)] = match.group(2)
            continue
        match = PATH_SLACK.match(line)
        if match:
            if "Path Group" not in fields or "Startpoint" not in fields or "Endpoint" not in fields:
                raise ReportError(f"{path}: a slack line without its path's start, end or group")
            paths[fields["Path Group"]] = (fields["Startpoint"], fields["Endpoint"], float(match.group(1)))
            fields = {}
    if not paths:
        raise ReportError(f"{path}: no path with a slack")
    return paths


# Take each clock's period from the constraints
# A name built in a loop (clk_half_p$port) becomes a pattern (clk_half_p*).
def read_periods(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such constraints file")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    periods = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("create_clock", "create_generated_clock"):
            continue
        option = {words[index]: words[index + 1] for index in range(1, len(words) - 1) if words[index].startswith("-")}
        if "-name" not in option:
            raise ReportError(f"{path}: a clock without -name: {line.strip()}")
        name = re.sub(r"\$\w+", "*", option["-name"])
        if words[0] == "create_clock":
            periods[name] = float(option["-period"])
        elif "-master_clock" in option and "-divide_by" in option and option["-master_clock"] in periods:
            periods[name] = periods[option["-master_clock"]] * int(option["-divide_by"])
        else:
            raise ReportError(f"{path}: no period for generated clock {name}")
    if not periods:
        raise ReportError(f"{path}: no clock")
    return periods


def main():
    parser = argparse.ArgumentParser(description="worst setup slack by clock from a placed stage's reports")
    parser.add_argument("stage", help="stage folder holding worst_endpoints.rpt and worst_path.rpt")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints, for the periods in ps")
    parser.add_argument("--bar", type=float, default=5.0, help="worst negative slack allowed, in percent of the period")
    parser.add_argument("--delay-group", default="path delay", help="group of the max-delay exceptions, judged by no period")
    options = parser.parse_args()

    try:
        periods = read_periods(options.sdc)
        groups = read_endpoints(os.path.join(options.stage, "worst_endpoints.rpt"))
        paths = read_paths(os.path.join(options.stage, "worst_path.rpt"))
    except ReportError as error:
        print(f"placed_slack: {error}")
        return 2

    print(f"placed_slack: {options.stage}, setup at SS, mode func")
    print(f"{'group':<14} {'period':>7} {'worst':>9} {'bar':>7} {'failing':>8} {'tns listed':>11}  worst path")
    misses = []
    for group in sorted(groups):
        endpoints = groups[group]
        worst = min(slack for name, slack in endpoints)
        failing = [slack for name, slack in endpoints if slack < 0]
        tns = sum(failing)
        # Only the listed endpoints add up, so the total is a bound when every one of them fails.
        count = f"{len(failing)}+" if len(failing) == len(endpoints) else str(len(failing))
        if group not in paths:
            print(f"placed_slack: worst_path.rpt has no path of group {group}")
            return 2
        start, end, path_slack = paths[group]
        if abs(path_slack - worst) > 0.01:
            print(f"placed_slack: group {group} is worst at {worst:.2f} ps in one report and {path_slack:.2f} in the other")
            return 2
        period = next((value for pattern, value in periods.items() if fnmatch.fnmatchcase(group, pattern)), None)
        if group == options.delay_group:
            bar_text = "-"
            period_text = "-"
        elif period is None:
            print(f"placed_slack: no period given for clock {group}")
            return 2
        else:
            bar = -options.bar / 100.0 * period
            bar_text = f"{bar:.1f}"
            period_text = f"{period:.0f}"
            if worst < bar:
                misses.append(f"{group} {worst:.1f} ps")
        print(f"{group:<14} {period_text:>7} {worst:>9.1f} {bar_text:>7} {count:>8} {tns:>11.1f}  {start} -> {end}")

    for group in sorted(set(paths) - set(groups)):
        print(f"placed_slack: worst_path.rpt has group {group}, which worst_endpoints.rpt lacks")
        return 2
    if misses:
        print(f"placed_slack: FAIL, worse than {options.bar:g}% of the period: {', '.join(misses)}")
        return 1
    print(f"placed_slack: PASS, every clock within {options.bar:g}% of its period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
