#!/usr/bin/env python3
"""Port buffers behind the top's wires to its partitions."""

import re
import sys

# Cells of one input and one output that stand between a port and its logic
BUFFERS = ('BUF', 'HB', 'INV')


def read_def(path):
    """Return the masters of the components and the connections of every net."""
    masters = {}
    nets = {}
    directions = {}
    section = None
    current = None
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        # A section's END has no semicolon, so the next header may follow it in one statement
        while words and words[0] == 'END':
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'PINS'):
            section = words[0]
            continue
        if section == 'COMPONENTS' and words[0] == '-':
            masters[words[1]] = words[2]
        elif section == 'PINS' and words[0] == '-' and 'DIRECTION' in words:
            directions[words[1]] = words[words.index('DIRECTION') + 1]
        elif section == 'NETS' and words[0] == '-':
            current = words[1]
            head = statement.split(' + ')[0]
            nets[current] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
    return masters, nets, directions


def main():
    if len(sys.argv) != 3:
        print('check_block_ports: FAIL, usage: check_block_ports.py TOP_DEF PARTITION_DEF')
        return 1
    top_def, port_def = sys.argv[1], sys.argv[2]

    # Read both levels
    print(f'check_block_ports: top {top_def}, partition {port_def}')
    top_masters, top_nets, top_directions = read_def(top_def)
    port_masters, port_nets, port_directions = read_def(port_def)
    if not top_nets or not port_nets:
        print('check_block_ports: FAIL, a DEF has no nets')
        return 1

    # Find the partition pins that top ports reach straight
    pins = set()
    straight = 0
    for name, connections in top_nets.items():
        ports = [pin for inst, pin in connections if inst == 'PIN']
        blocks = [(inst, pin) for inst, pin in connections if inst != 'PIN']
        if not ports or not blocks:
            continue
        if all(top_masters.get(inst) == 'monsoon_port' for inst, pin in blocks):
            straight += 1
            pins.update(pin for inst, pin in blocks)
    print(f'check_block_ports: {straight} top ports wired straight to partitions, {len(pins)} partition pins')
    if straight == 0:
        print('check_block_ports: FAIL, no top port is wired straight to a partition')
        return 1

    # Index the partition's nets by the port that they carry
    port_net = {}
    for name, connections in port_nets.items():
        for inst, pin in connections:
            if inst == 'PIN':
                port_net[pin] = connections

    # Check that a buffer stands behind every such pin
    failures = []
    for pin in sorted(pins):
        key = pin.replace('\\', '')
        connections = port_net.get(pin) or port_net.get(key)
        if connections is None:
            failures.append(f'{pin} has no net in the partition')
            continue
        cells = [(inst, cell_pin) for inst, cell_pin in connections if inst != 'PIN']
        if not cells:
            failures.append(f'{pin} reaches no cell in the partition')
            continue
        # An input must reach buffers alone, and an output must be driven by one
        if port_directions.get(pin, port_directions.get(key)) == 'OUTPUT':
            buffered = any(port_masters.get(inst, '').startswith(BUFFERS) and cell_pin == 'Y'
                           for inst, cell_pin in cells)
        else:
            buffered = all(port_masters.get(inst, '').startswith(BUFFERS) for inst, cell_pin in cells)
        if not buffered:
            others = sorted({port_masters.get(inst, '?') for inst, cell_pin in cells
                             if not port_masters.get(inst, '').startswith(BUFFERS)})
            failures.append(f'{pin} meets {", ".join(others)} without a buffer')
    for failure in failures[:20]:
        print(f'  FAIL  {failure}')
    if failures:
        print(f'check_block_ports: FAIL, {len(failures)} of {len(pins)} partition pins without a buffer')
        return 1
    print(f'check_block_ports: PASS, a buffer stands behind every one of the {len(pins)} pins in the partition')
    return 0


if __name__ == '__main__':
    sys.exit(main())
