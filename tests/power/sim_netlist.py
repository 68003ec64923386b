#!/usr/bin/env python3
"""Copy of a netlist for Verilator, with nets renamed where an instance has the same name."""

import re
import sys

NAME = r'(?:\\\S+\s|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(rf'^(\s*[A-Za-z_]\w*\s+)({NAME})(\s*\()')
DECLARATION = re.compile(rf'^\s*(wire|input|output|inout)\b(?:\s*\[[^]]*\])?\s*({NAME})')
TOKEN = re.compile(NAME)


def key(name):
    return name.strip()


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as stream:
        lines = stream.readlines()

    instances = set()
    nets = set()
    ports = set()
    for line in lines:
        declaration = DECLARATION.match(line)
        if declaration:
            nets.add(key(declaration.group(2)))
            if declaration.group(1) != 'wire':
                ports.add(key(declaration.group(2)))
            continue
        instance = INSTANCE.match(line)
        if instance and not line.lstrip().startswith(('module', 'assign')):
            instances.add(key(instance.group(2)))

    clashes = nets & instances
    if clashes & ports:
        sys.exit(f'ports named like instances: {sorted(clashes & ports)[:5]}')

    def rename(match):
        token = match.group(0)
        name = key(token)
        if name not in clashes:
            return token
        if token.startswith('\\'):
            return f'{name}__net{token[-1]}'
        return f'{name}__net'

    with open(target, 'w') as stream:
        for line in lines:
            instance = INSTANCE.match(line)
            if instance and not DECLARATION.match(line) and not line.lstrip().startswith(('module', 'assign')):
                head = line[:instance.end(2)]
                stream.write(head + TOKEN.sub(rename, line[instance.end(2):]))
            else:
                stream.write(TOKEN.sub(rename, line))
    print(f'{len(instances)} instances, {len(nets)} nets, {len(clashes)} nets renamed')


if __name__ == '__main__':
    main()
