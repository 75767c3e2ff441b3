#!/usr/bin/env python3
# Registers, block inputs and output ports whose next state or value the patch changes. Both
# designs are read at word level (the elaborated RTL, flattened) so that an unchanged module
# gives the same cells on both sides, and a storage element changes when the structure of the
# logic that drives it differs. Output: one name a line, a register by its RTL name, a block
# input as INSTANCE/PIN and a port as port/NAME.

import argparse
import hashlib
import json
import sys

STORAGE = ('$dff', '$adff', '$sdff', '$aldff', '$dffe', '$adffe', '$sdffe', '$sdffce', '$aldffe', '$dffsr',
           '$dffsre', '$dlatch', '$adlatch')


def load(path):
    module = json.load(open(path))['modules']['tir_top']
    return module['cells'], module['netnames'], module['ports']


def register_names(path):
    """RTL names of the registers that synthesis kept, without their bit indexes."""
    names = set()
    for line in open(path):
        if line.startswith('#'):
            continue
        source = line.split('\t')[0]
        while source.endswith(']'):
            source = source[:source.rindex('[')]
        names.add(source)
    return names


class Design:
    def __init__(self, path, registers):
        self.cells, netnames, ports = load(path)

        # A register's bits carry the names of every port they pass through, so the name is
        # the one that synthesis gives the register.
        self.bit_name = {}
        ranked = sorted(netnames.items(), key=lambda item: (item[0] not in registers,
                                                           item[1].get('hide_name', 0), -item[0].count('.')))
        for name, net in ranked:
            for offset, bit in enumerate(net['bits']):
                self.bit_name.setdefault(bit, (name, offset + net.get('offset', 0)))
        self.driver = {}
        for name, port in ports.items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    self.driver[bit] = ('port', name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell['connections'].items():
                if cell['port_directions'].get(pin) == 'output':
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ('cell', name, pin, index)
        self.ports = ports
        self.memo = {}

    def is_storage(self, name):
        kind = self.cells[name]['type']
        return kind in STORAGE or not kind.startswith('$')

    def storage_name(self, name):
        cell = self.cells[name]
        if not cell['type'].startswith('$'):
            return name
        return self.bit_name[cell['connections']['Q'][0]][0]

    def bit_hash(self, bit):
        if isinstance(bit, str):
            return bit
        if bit not in self.driver:
            return 'undriven'
        source = self.driver[bit]
        if source[0] == 'port':
            return f'port:{source[1]}:{source[2]}'
        _, name, pin, index = source
        if self.is_storage(name):
            if self.cells[name]['type'].startswith('$'):
                net, offset = self.bit_name[bit]
                return f'reg:{net}:{offset}'
            return f'block:{name}:{pin}:{index}'
        return f'{self.cell_hash(name)}:{pin}:{index}'

    def input_hash(self, name):
        cell = self.cells[name]
        parts = [cell['type']] + [f'{k}={v}' for k, v in sorted(cell['parameters'].items())]
        for pin, bits in sorted(cell['connections'].items()):
            if cell['port_directions'].get(pin) == 'input':
                parts.append(pin + '=' + ','.join(self.bit_hash(bit) for bit in bits))
        return hashlib.sha1('|'.join(parts).encode()).hexdigest()

    def cell_hash(self, name):
        if name not in self.memo:
            self.memo[name] = 'loop'
            self.memo[name] = self.input_hash(name)
        return self.memo[name]

    def endpoints(self):
        found = {}
        writes = {}
        for name, cell in self.cells.items():
            if cell['type'] in STORAGE:
                key = self.storage_name(name)
                found[key] = found.get(key, '') + self.input_hash(name)
            elif cell['type'] == '$memwr_v2':
                writes.setdefault(cell['parameters']['MEMID'], []).append(
                    (cell['parameters'].get('PRIORITY_MASK', ''), self.input_hash(name)))
            elif not cell['type'].startswith('$'):
                for pin, bits in cell['connections'].items():
                    if cell['port_directions'].get(pin) == 'input':
                        for index, bit in enumerate(bits):
                            key = f'{name}/{pin}[{index}]' if len(bits) > 1 else f'{name}/{pin}'
                            found[key] = self.bit_hash(bit)
        for memory, hashes in writes.items():
            found[memory.lstrip('\\')] = '|'.join(h for _, h in sorted(hashes))
        for name, port in self.ports.items():
            if port['direction'] == 'output':
                for index, bit in enumerate(port['bits']):
                    key = f'port/{name}[{index}]' if len(port['bits']) > 1 else f'port/{name}'
                    found[key] = self.bit_hash(bit)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--registers', required=True, help='the new synthesis register table')
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    registers = register_names(args.registers)
    old = Design(args.old, registers).endpoints()
    new = Design(args.new, registers).endpoints()
    for key in sorted(new):
        if key not in old:
            print(f'added {key}')
        elif new[key] != old[key]:
            print(f'changed {key}')
    for key in sorted(set(old) - set(new)):
        print(f'removed {key}')


if __name__ == '__main__':
    main()
