#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells, from their Liberty functions."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
EMPTY_INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(\s*\)\s*;', re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.order = []
        self.sequential = None
        self.gating = None
        self.unsupported = None


def unquote(text):
    text = text.strip()
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.strip()


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')

    stack = []
    cell = None
    for line in text.split('\n'):
        group = GROUP.match(line)
        if group:
            kind, name = group.group(1), unquote(group.group(2))
            stack.append((kind, name))
            depth = len(stack)
            if kind == 'cell' and depth == 2:
                cell = Cell(name)
                cells[name] = cell
            elif cell and depth == 3 and kind == 'pin':
                cell.pins[name] = {}
                cell.order.append(name)
            elif cell and depth == 3 and kind in ('ff', 'latch'):
                names = [unquote(part) for part in group.group(2).split(',')]
                cell.sequential = {'kind': kind, 'states': names}
            elif cell and depth == 3 and kind in ('bus', 'bundle'):
                cell.unsupported = kind
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell and stack:
                key, value = attribute.group(1), unquote(attribute.group(2))
                kind = stack[-1][0]
                depth = len(stack)
                if depth == 2 and key == 'clock_gating_integrated_cell':
                    cell.gating = value
                elif depth == 3 and kind == 'pin' and key in ('direction', 'function', 'state_function'):
                    cell.pins[stack[-1][1]][key] = value
                elif depth == 3 and kind in ('ff', 'latch'):
                    cell.sequential[key] = value
        for _ in range(line.count('}')):
            if not stack:
                sys.exit(f'{path}: unbalanced braces')
            kind, _name = stack.pop()
            if kind == 'cell':
                cell = None
    if stack:
        sys.exit(f'{path}: {len(stack)} groups left open')


def expression(text, names):
    """Liberty Boolean expression to Verilog; every name must be a pin or state."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]|\S", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == '(' or token == '!' or re.match(r'[A-Za-z_01]', token)
        if previous in ('operand', ')') and operand_start:
            out.append('&')
        if re.match(r'[A-Za-z_]', token):
            if token not in names:
                raise ValueError(f'unknown name {token} in "{text}"')
            out.append(token)
            previous = 'operand'
        elif token in '01':
            out.append("1'b" + token)
            previous = 'operand'
        elif token == '!':
            out.append('~')
            previous = '!'
        elif token in '*&':
            out.append('&')
            previous = 'op'
        elif token in '+|':
            out.append('|')
            previous = 'op'
        elif token == '^':
            out.append('^')
            previous = 'op'
        elif token in '()':
            out.append(token)
            previous = token
        else:
            raise ValueError(f'cannot read "{text}"')
    return ' '.join(out)


def model(cell):
    inputs = [pin for pin in cell.order if cell.pins[pin].get('direction') == 'input']
    outputs = [pin for pin in cell.order if cell.pins[pin].get('direction') == 'output']
    if cell.unsupported:
        raise ValueError(f'{cell.unsupported} groups')
    if not outputs:
        raise ValueError('no output pin')
    ports = ', '.join([f'input {pin}' for pin in inputs] + [f'output {pin}' for pin in outputs])
    lines = [f'module {cell.name} ({ports});']
    names = set(inputs)

    if cell.gating:
        # Enable latch open while the clock is low, so the gate output only
        # changes on a rising edge of an enabled clock
        if cell.gating != 'latch_posedge_precontrol':
            raise ValueError(f'clock gate type {cell.gating}')
        enables = [pin for pin in inputs if pin != 'CLK']
        if 'CLK' not in inputs or len(outputs) != 1 or not enables:
            raise ValueError('clock gate pins')
        lines += ['  reg IQ;',
                  '  always_latch begin',
                  '    if (!CLK) begin',
                  f"      IQ = {' | '.join(enables)};",
                  '    end',
                  '  end',
                  f'  assign {outputs[0]} = CLK & IQ;']
    elif cell.sequential:
        sequential = cell.sequential
        state, inverse = sequential['states'][0], sequential['states'][1]
        names |= {state, inverse}
        lines.append(f'  reg {state};')
        lines.append(f'  wire {inverse} = ~{state};')
        clear = expression(sequential['clear'], names) if 'clear' in sequential else None
        preset = expression(sequential['preset'], names) if 'preset' in sequential else None
        if clear and preset and sequential.get('clear_preset_var1') not in ('L', 'H'):
            raise ValueError('clear and preset without a resolved state')
        if sequential['kind'] == 'ff':
            clocked_on = sequential['clocked_on'].replace(' ', '')
            if re.fullmatch(r'\w+', clocked_on) and clocked_on in names:
                edge = f'posedge {clocked_on}'
            elif re.fullmatch(r'!\w+', clocked_on) and clocked_on[1:] in names:
                edge = f'negedge {clocked_on[1:]}'
            else:
                raise ValueError(f'clock {clocked_on}')
            sensitivity = [edge]
            branches = []
            if clear:
                lines.append(f'  wire clear_active = {clear};')
                sensitivity.append('posedge clear_active')
                branches.append(('clear_active', "1'b0"))
            if preset:
                lines.append(f'  wire preset_active = {preset};')
                sensitivity.append('posedge preset_active')
                branches.append(('preset_active', "1'b1"))
            if clear and preset:
                both = "1'b0" if sequential['clear_preset_var1'] == 'L' else "1'b1"
                branches.insert(0, ('clear_active && preset_active', both))
            lines.append(f"  always @({' or '.join(sensitivity)}) begin")
            keyword = 'if'
            for condition, value in branches:
                lines.append(f'    {keyword} ({condition}) {state} <= {value};')
                keyword = 'else if'
            next_state = expression(sequential['next_state'], names)
            if branches:
                lines.append(f'    else {state} <= {next_state};')
            else:
                lines.append(f'    {state} <= {next_state};')
            lines.append('  end')
        else:
            if clear or preset:
                raise ValueError('latch with clear or preset')
            enable = expression(sequential['enable'], names)
            data = expression(sequential['data_in'], names)
            lines += ['  always_latch begin',
                      f'    if ({enable}) begin',
                      f'      {state} = {data};',
                      '    end',
                      '  end']
    for pin in outputs:
        function = cell.pins[pin].get('function') or cell.pins[pin].get('state_function')
        if cell.gating:
            continue
        if not function:
            raise ValueError(f'output {pin} has no function')
        lines.append(f'  assign {pin} = {expression(function, names)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--netlist', help='adds empty modules for cells placed with no connection')
    parser.add_argument('libs', nargs='+')
    args = parser.parse_args()

    cells = {}
    for path in args.libs:
        read_liberty(path, cells)

    modules = []
    skipped = []
    for name in sorted(cells):
        try:
            modules.append(model(cells[name]))
        except (ValueError, KeyError) as error:
            skipped.append(f'{name}: {error}')

    # Taps, fillers and decaps have no Liberty view
    physical = []
    if args.netlist:
        with open(args.netlist) as stream:
            found = {match.group(1) for match in EMPTY_INSTANCE.finditer(stream.read())}
        for name in sorted(found - set(cells)):
            physical.append(name)
            modules.append(f'module {name} ();\nendmodule')

    with open(args.out, 'w') as stream:
        stream.write('// Generated by tests/power/liberty_cells.py\n')
        stream.write('`timescale 1ns/1ps\n')
        # Nets are traced in the netlist, and each pin takes the activity of its net
        stream.write('/* verilator tracing_off */\n\n')
        stream.write('\n\n'.join(modules) + '\n')
    print(f'{len(modules) - len(physical)} cell models, {len(physical)} physical cells, '
          f'{len(skipped)} cells without a model')
    for line in skipped:
        print(f'  no model: {line}')


if __name__ == '__main__':
    main()
