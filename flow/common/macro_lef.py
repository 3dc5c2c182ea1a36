# Memory abstract for routing

import re
import sys


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")

    # Find the extent of the M4 obstruction
    obstruction = None
    layer = None
    inside_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside_obs = True
        elif inside_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside_obs and layer == "M4" and words[:1] == ["RECT"]:
            obstruction = (float(words[1]), float(words[3]))
    if obstruction is None:
        open(target, "w").write("\n".join(lines))
        return

    # Pull the M4 supply bars back to the obstruction
    # The kit's bars end 24 nm from the signal pins, closer than M4's end-of-line and corner
    # spacing, so every pin access breaks a rule. The memories are abstracts with no stream,
    # so the bars lose only the part outside the obstruction.
    pin = None
    changed = 0
    output = []
    for line in lines:
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        words = line.split()
        if words[:1] == ["OBS"]:
            pin = None
        if pin in ("VDD", "VSS") and words[:1] == ["RECT"]:
            left, bottom, right, top = (float(value) for value in words[1:5])
            if left < obstruction[0] or right > obstruction[1]:
                indent = line[: len(line) - len(line.lstrip())]
                line = f"{indent}RECT {max(left, obstruction[0]):.3f} {bottom:.3f} " \
                       f"{min(right, obstruction[1]):.3f} {top:.3f} ;"
                changed += 1
        output.append(line)
    open(target, "w").write("\n".join(output))
    print(f"macro abstract: {changed} supply bars pulled back in {target}")


main()
