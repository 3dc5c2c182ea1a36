#!/usr/bin/env python3
# Slack by class, before and after, from two sign-off reports
import argparse
import json
import re
import sys


def read_slack(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"].get("slack")
    if not check or not check.get("items"):
        raise ValueError(f"{path} has no slack items")
    slack = {}
    for item in check["items"]:
        match = re.match(r"^(-?[0-9.e+-]+) ns", item["text"])
        if not match:
            raise ValueError(f"{path}: unparsed slack item {item['name']}: {item['text'][:60]}")
        slack[item["name"]] = float(match.group(1)) * 1000.0
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--title", default="Worst slack by class in ps")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--classes", nargs="+", default=["setup", "hold", "output_setup", "output_hold"])
    args = parser.parse_args()
    try:
        before = read_slack(args.before)
        after = read_slack(args.after)
    except (OSError, ValueError, KeyError) as error:
        print(f"slack_table: FAIL, {error}")
        return 1
    names = [name for name in before if name.split("/")[2] in args.corners and name.split("/")[0] in args.classes]
    missing = [name for name in names if name not in after]
    if missing:
        print(f"slack_table: FAIL, {len(missing)} classes missing after, such as {missing[0]}")
        return 1
    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1\n")
    print("   * - Class, mode, corner\n     - Before\n     - After\n     - Change")
    for name in names:
        change = after[name] - before[name]
        print(f"   * - {name.replace('/', ', ')}\n     - {before[name]:.1f}\n     - {after[name]:.1f}\n     - {change:+.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
