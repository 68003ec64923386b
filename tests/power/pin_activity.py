#!/usr/bin/env python3
"""Cell-pin activity over a window for OpenSTA, from Verilator's SAIF of the netlist nets."""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*\(INSTANCE (\S+)$')
NET = re.compile(r'^\s*\(NET$')
CLOSE = re.compile(r'^\s*\)$')
ENTRY = re.compile(r'^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$')
HEADER = re.compile(r'^(//.*|\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(PROGRAM_NAME .*\)|\(DIVIDER / \)'
                    r'|\(TIMESCALE 1ps\)|\(DURATION \d+\))$')

NAME = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'
CELL = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
OPEN_PIN = re.compile(r'\.\w+\(\s*\)')
PIN = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]+)\s*\)')
CONSTANT = re.compile(r"^1'b([01])$")
PORT = re.compile(r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;')


def read_nets(path, scope):
    """Entries of the nets declared in the scope instance: {name: (high, toggles)}."""
    nets = {}
    stack = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip('\n')
            instance = INSTANCE.match(line)
            if instance:
                stack.append(instance.group(1))
                continue
            if NET.match(line):
                stack.append(None)
                continue
            entry = ENTRY.match(line)
            if entry:
                if [name for name in stack if name is not None] == scope:
                    nets[entry.group(1)] = (int(entry.group(3)), int(entry.group(4)))
                continue
            if CLOSE.match(line):
                if stack:
                    stack.pop()
                continue
            if HEADER.match(line):
                continue
            sys.exit(f'{path}:{number}: cannot read "{line.strip()}"')
    if stack:
        sys.exit(f'{path}: {len(stack)} groups left open, the file is cut short')
    return nets


def saif_name(connection):
    """The name under which Verilator's SAIF lists the net of one connection."""
    if connection.startswith('\\'):
        return connection[1:].strip()
    bit = re.fullmatch(r'([A-Za-z_][\w$]*)\[(\d+)\]', connection)
    if bit:
        return f'{bit.group(1)}\\[{bit.group(2)}\\]'
    return connection


def read_cells(path):
    """Each instance's pins and the connection on each, and the top-level port bits."""
    cells = []
    ports = []
    statement = None
    with open(path) as stream:
        for line in stream:
            port = PORT.match(line)
            if port:
                if port.group(2) is None:
                    ports.append(port.group(4))
                else:
                    high, low = sorted((int(port.group(2)), int(port.group(3))), reverse=True)
                    ports += [f'{port.group(4)}[{bit}]' for bit in range(low, high + 1)]
                continue
            if statement is None:
                head = CELL.match(line)
                if not head or head.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
                    if re.match(r'^\s*assign\b', line):
                        sys.exit(f'{path}: assign statements are not read: {line.strip()}')
                    continue
                statement = [head.group(2).strip().lstrip('\\'), line[head.end():]]
            else:
                statement[1] += line
            if statement[1].rstrip().endswith(');'):
                instance, text = statement
                text = OPEN_PIN.sub('', text)
                statement = None
                pins = []
                for pin, connection in PIN.findall(text):
                    connection = connection.strip()
                    if connection.startswith('{'):
                        parts = [part.strip() for part in re.findall(NAME + r"|1'b[01]", connection[1:-1])]
                        for index, part in enumerate(parts):
                            pins.append((f'{pin}[{len(parts) - 1 - index}]', part))
                    else:
                        pins.append((pin, connection))
                leftover = PIN.sub('', text).replace(',', '').replace(');', '').strip()
                if leftover:
                    sys.exit(f'{path}: instance {instance}: cannot read "{leftover[:80]}"')
                cells.append((instance, pins))
    if statement is not None:
        sys.exit(f'{path}: instance {statement[0]} is not closed')
    if not ports:
        sys.exit(f'{path}: no port declared')
    return cells, ports


def sta_name(name):
    # OpenSTA keeps brackets inside a name escaped
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--saif', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--scope', required=True, help='instance path, as TOP/ldc_tb/dut')
    parser.add_argument('--from-ps', type=int, required=True)
    parser.add_argument('--to-ps', type=int, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    scope = args.scope.split('/')
    nets = read_nets(args.saif, scope)
    start = read_nets(args.saif + '.start', scope)
    if not nets:
        sys.exit(f'{args.saif}: no net under {args.scope}')
    if set(nets) != set(start):
        sys.exit('the window and its opening sample hold different nets')
    duration = args.to_ps - args.from_ps
    if duration <= 0:
        sys.exit(f'empty window {args.from_ps} to {args.to_ps} ps')

    # Verilator counts a toggle at the opening for every bit that is high then
    activity = {}
    for name, (high, count) in nets.items():
        count -= start[name][1]
        if high > duration or count < 0:
            sys.exit(f'{name}: high {high} ps, {count} toggles in {duration} ps')
        activity[name] = (high, count)

    cells, ports = read_cells(args.netlist)
    pins = 0
    missing = []

    def durations(connection):
        constant = CONSTANT.match(connection)
        if constant:
            return (duration if constant.group(1) == '1' else 0), 0
        return activity.get(saif_name(connection))

    with open(args.out, 'w') as stream:
        stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        stream.write(f'(TIMESCALE 1ps)\n(DURATION {duration})\n')
        for name in scope:
            stream.write(f'(INSTANCE {name}\n')
        stream.write('(NET\n')
        for port in ports:
            record = durations(port)
            if record is None:
                missing.append(f'port {port}')
                continue
            high, count = record
            stream.write(f'({sta_name(port)} (T0 {duration - high}) (T1 {high}) (TC {count}))\n')
        stream.write(')\n')
        for instance, connections in cells:
            if not connections:
                continue
            stream.write(f'(INSTANCE {sta_name(instance)}\n(NET\n')
            for pin, connection in connections:
                record = durations(connection)
                if record is None:
                    missing.append(f'{instance}/{pin} on {connection}')
                    continue
                high, count = record
                stream.write(f'({sta_name(pin)} (T0 {duration - high}) (T1 {high}) (TC {count}))\n')
                pins += 1
            stream.write('))\n')
        stream.write(')' * len(scope) + '\n)\n')

    # A net that the simulator optimized away leaves its pins to OpenSTA's
    # propagation, and the power run reports how many pins that is.
    print(f'activity window {args.from_ps} to {args.to_ps} ps: {len(nets)} nets, {len(cells)} instances, '
          f'{pins} pins, {len(missing)} pins on nets without a record')
    for line in missing[:5]:
        print(f'  no record: {line}')


if __name__ == '__main__':
    main()
