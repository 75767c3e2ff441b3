#!/usr/bin/env python3
# The gates that a patch adds to the frozen layout. Each changed register's data input, block input
# or output port gets the new netlist's cone, back to register, memory and lane outputs, input
# ports and nets that the layout already computes. New registers come with their own inputs' cones.

import argparse
import gzip
import json
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;', re.M)
SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL)')


def read_directions(lefs):
    """Pin directions of every cell and macro in the LEF files."""
    directions = defaultdict(dict)
    for path in lefs:
        opener = gzip.open if path.endswith('.gz') else open
        macro = pin = None
        with opener(path, 'rt') as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';', text.index('module')) + 1:]
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        connections = {}
        for pin, value in CONNECTION.findall(pins):
            value = value.strip()
            if value.startswith('{'):
                bits = [unescape(bit.strip()) for bit in value[1:-1].split(',')]
                width = len(bits)
                for position, bit in enumerate(bits):
                    connections[f'{pin}[{width - 1 - position}]'] = bit
            elif value:
                connections[pin] = unescape(value)
        instances[unescape(name)] = (master, connections)
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        unknown = set()
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                base = pin.split('[')[0]
                direction = directions.get(master, {}).get(pin, directions.get(master, {}).get(base))
                if direction is None:
                    unknown.add(master)
                elif direction == 'OUTPUT':
                    self.driver[net] = (name, pin)
        if unknown:
            sys.exit(f'no LEF direction for {sorted(unknown)}')
        self.directions = directions

    def kind(self, name):
        master = self.instances[name][0]
        if SEQUENTIAL.match(master):
            return 'register'
        if not master.endswith(('_R', '_L', '_SL')):
            return 'block'
        return 'gate'

    def inputs(self, name):
        master, connections = self.instances[name]
        for pin, net in sorted(connections.items()):
            base = pin.split('[')[0]
            direction = self.directions[master].get(pin, self.directions[master].get(base))
            if direction == 'INPUT':
                yield pin, net

    def source(self, net):
        """Where a cone stops: a port, a constant, or a register, memory or lane output."""
        if net in self.ports and self.ports[net] == 'input':
            return ('port', net)
        if net not in self.driver:
            return ('undriven', net)
        name, pin = self.driver[net]
        if self.kind(name) != 'gate':
            return ('pin', name, pin)
        return None

    def endpoints(self):
        found = {}
        for name in self.instances:
            if self.kind(name) == 'gate':
                continue
            for pin, net in self.inputs(name):
                found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                found[('port', port)] = port
        return found

    def cone(self, net, gates, reused):
        """Gates behind a net, back to its sources or to nets that the layout has."""
        if self.source(net) or net in reused or self.driver[net][0] in gates:
            return
        name, pin = self.driver[net]
        gates.add(name)
        for _, input_net in self.inputs(name):
            self.cone(input_net, gates, reused)


# REUSE OF LAYOUT LOGIC
# A net of a new cone that computes the same function of the same sources as a net of the frozen
# layout is taken from the layout instead of being built again. Functions are compared by
# simulation of random source values, and the equivalence check of the final netlist proves the
# result. A third of the values have few ones and a third few zeros, so that decoders of a single
# address and wide enables are tried on their rare side too.
PART = 21845
WIDTH = 3 * PART
MASK = (1 << WIDTH) - 1
FUNCTION = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)|pin\s*\(\s*"?(\w+)"?\s*\)|(?<!_)function\s*:\s*"([^"]*)"')


def read_functions(paths):
    """Boolean function of each output pin of each combinational cell."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as lib:
            for match in FUNCTION.finditer(lib.read()):
                if match.group(1):
                    cell = match.group(1)
                elif match.group(2):
                    pin = match.group(2)
                elif cell and pin:
                    functions[cell][pin] = compile_function(match.group(3))
    return functions


def compile_function(text):
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!()*+&|^\']', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = term()
        while peek() in ('+', '|', '^'):
            operator = '|' if take() in ('+', '|') else '^'
            left = f'({left} {operator} {term()})'
        return left

    def term():
        left = factor()
        while peek() in ('*', '&') or (peek() and (peek()[0].isalnum() or peek() in ('!', '('))):
            if peek() in ('*', '&'):
                take()
            left = f'({left} & {factor()})'
        return left

    def factor():
        token = take()
        if token == '!':
            value = f'(MASK ^ {factor()})'
        elif token == '(':
            value = expression()
            take()
        elif token == '1':
            value = 'MASK'
        elif token == '0':
            value = '0'
        else:
            value = f'v["{token}"]'
        while peek() == "'":
            take()
            value = f'(MASK ^ {value})'
        return value

    body = expression()
    return eval(f'lambda v: {body}', {'MASK': MASK})


def source_value(key):
    draw = random.Random(repr(key)).getrandbits
    sparse = draw(PART) & draw(PART) & draw(PART)
    dense = draw(PART) | draw(PART) | draw(PART)
    return draw(PART) | (sparse << PART) | (dense << (2 * PART))


class Simulation:
    """Values of the nets of a netlist for the same random source values."""

    def __init__(self, netlist, functions, constants):
        self.netlist = netlist
        self.functions = functions
        self.constants = constants
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            stop = self.netlist.source(current)
            if stop:
                if stop[0] == 'port' and stop[1] in self.constants:
                    self.values[current] = MASK if self.constants[stop[1]] else 0
                elif stop[0] == 'undriven':
                    self.values[current] = 0
                else:
                    self.values[current] = source_value(stop)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master = self.netlist.instances[name][0]
            inputs = list(self.netlist.inputs(name))
            missing = [n for _, n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                self.values[current] = None
            else:
                known = {p: self.values[n] for p, n in inputs}
                self.values[current] = None if None in known.values() else function(known)
            stack.pop()
        return self.values[net]


class Term:
    """A Boolean expression in SMT-LIB, built by the same operators as the simulation."""

    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Term(f'(and {self.text} {term(other).text})')

    def __or__(self, other):
        return Term(f'(or {self.text} {term(other).text})')

    def __xor__(self, other):
        if other is MASK:
            return Term(f'(not {self.text})')
        return Term(f'(xor {self.text} {term(other).text})')

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def term(value):
    if isinstance(value, Term):
        return value
    return Term('true' if value else 'false')


class Formula:
    """The logic behind nets of one netlist as SMT-LIB definitions over shared source names."""

    def __init__(self, netlist, functions, constants, prefix, sources):
        self.netlist = netlist
        self.functions = functions
        self.constants = constants
        self.prefix = prefix
        self.sources = sources
        self.names = {}
        self.lines = []

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            stop = self.netlist.source(current)
            if stop:
                if stop[0] == 'port' and stop[1] in self.constants:
                    self.names[current] = 'true' if self.constants[stop[1]] else 'false'
                else:
                    key = repr(stop)
                    if key not in self.sources:
                        self.sources[key] = f's{len(self.sources)}'
                    self.names[current] = self.sources[key]
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = list(self.netlist.inputs(name))
            missing = [n for _, n in inputs if n not in self.names]
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.instances[name][0]
            value = self.functions[master][pin]({p: Term(self.names[n]) for p, n in inputs})
            label = f'{self.prefix}{len(self.names)}'
            self.lines.append(f'(define-fun {label} () Bool {term(value).text})')
            self.names[current] = label
            stack.pop()
        return self.names[net]


def proved_equal(solver, new, layout, functions, constants, new_net, layout_net, inverted):
    """Whether the solver shows the two nets equal, or complementary, for every source value."""
    sources = {}
    left = Formula(new, functions, constants, 'n', sources)
    right = Formula(layout, functions, constants, 'l', sources)
    a = left.net(new_net)
    b = right.net(layout_net)
    relation = f'(= {a} {b})' if not inverted else f'(= {a} (not {b}))'
    text = '\n'.join([f'(declare-const {name} Bool)' for name in sources.values()] + left.lines + right.lines
                     + [f'(assert (not {relation}))', '(check-sat)'])
    answer = subprocess.run(solver, input=text, capture_output=True, text=True).stdout.strip()
    if answer not in ('sat', 'unsat'):
        sys.exit(f'the solver gave no answer for {new_net} against {layout_net}: {answer}')
    return answer == 'unsat'


def layout_matches(layout, simulation):
    """Layout nets by value, and by the value of their complement."""
    found = {}
    for net in layout.driver:
        if layout.source(net):
            continue
        value = simulation.value(net)
        if value is None or value in (0, MASK):
            continue
        found.setdefault(value, (net, False))
        found.setdefault(MASK ^ value, (net, True))
    return found


def tcl_reference(reference):
    if 'layout' in reference:
        return f'{{layout {{{reference["layout"]}}}}}'
    if 'net' in reference:
        return f'{{net {{{reference["net"]}}}}}'
    if 'port' in reference:
        return f'{{port {{{reference["port"]}}}}}'
    return f'{{pin {{{reference["instance"]}}} {reference["pin"]}}}'


def write_tcl(patch, path):
    with open(path, 'w') as out:
        out.write('# Written by scripts/eco_cones.py: the patch between the synthesized netlists.\n')
        for kind in ('registers', 'gates'):
            out.write(f'set eco_{kind} {{\n')
            for name, cell in patch[kind].items():
                pins = ' '.join(f'{pin} {tcl_reference(ref)}' for pin, ref in sorted(cell['pins'].items()))
                out.write(f'    {{{{{name}}} {cell["master"]} {{{pins}}}}}\n')
            out.write('}\n')
        out.write('set eco_endpoints {\n')
        for endpoint in patch['endpoints']:
            out.write(f'    {{{{{endpoint["instance"]}}} {endpoint["pin"]} {tcl_reference(endpoint["from"])}}}\n')
        out.write('}\n')
        out.write('set eco_ports {\n')
        for port in patch['ports']:
            out.write(f'    {{{{{port["port"]}}} {tcl_reference(port["from"])}}}\n')
        out.write('}\n')


def registers_by_source(path):
    """Synthesized register instances by their RTL name without bit indexes."""
    found = defaultdict(list)
    for line in open(path):
        if line.startswith('#'):
            continue
        fields = line.rstrip('\n').split('\t')
        if fields[1] != 'kept':
            continue
        source = fields[0]
        while source.endswith(']'):
            source = source[:source.rindex('[')]
        found[source].append(fields[2])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old', help='the synthesized netlist of the frozen design')
    parser.add_argument('new', help='the synthesized netlist of the patched design')
    parser.add_argument('--changes', required=True, help='what the patch changes, by RTL name')
    parser.add_argument('--registers', required=True, help='the new synthesis register table')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--layout', help='the netlist of the frozen layout, whose logic is reused')
    parser.add_argument('--liberty', action='append', default=[], help='cell functions, for reuse')
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in functional mode')
    parser.add_argument('--solver', help='command line of an SMT-LIB solver that reads standard input')
    parser.add_argument('--out', required=True)
    parser.add_argument('--tcl', help='the same patch as Tcl lists, for the layout script')
    args = parser.parse_args()
    if args.layout and not args.solver:
        parser.error('--layout needs --solver')
    sys.setrecursionlimit(100000)

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    sources = registers_by_source(args.registers)

    old_registers = {n for n in old.instances if old.kind(n) == 'register'}
    new_registers = {n for n in new.instances if new.kind(n) == 'register'}
    new_endpoints = new.endpoints()

    changed = []
    for line in open(args.changes):
        what, name = line.split()
        if what == 'removed':
            sys.exit(f'the patch removes {name}, which this script does not handle')
        if name.startswith('port/'):
            changed.append(('port', name[5:]))
        elif '/' in name:
            instance, pin = name.split('/')
            changed.append((instance, pin))
        elif name in sources:
            changed += [(instance, 'D') for instance in sources[name]]
        else:
            sys.exit(f'no synthesized register for {name}')
    for endpoint in changed:
        if endpoint not in new_endpoints:
            sys.exit(f'no endpoint {endpoint} in the new netlist')

    # Nets of the new cones that the layout computes already
    reused = {}
    if args.layout:
        solver = shlex.split(args.solver)
        functions = read_functions(args.liberty)
        constants = {hold.split('=')[0]: int(hold.split('=')[1]) for hold in args.hold}
        layout = Netlist(args.layout, directions)
        matches = layout_matches(layout, Simulation(layout, functions, constants))
        simulation = Simulation(new, functions, constants)
        pending = [new_endpoints[e] for e in changed]
        seen = set()
        refuted = 0
        while pending:
            net = pending.pop()
            if net in seen or new.source(net):
                continue
            seen.add(net)
            value = simulation.value(net)
            if value is not None and value in matches:
                layout_net, inverted = matches[value]
                if proved_equal(solver, new, layout, functions, constants, net, layout_net, inverted):
                    reused[net] = matches[value]
                    continue
                refuted += 1
            pending += [n for _, n in new.inputs(new.driver[net][0])]

        print(f'{len(reused)} nets proved equal to nets of the layout, {refuted} that simulation matched refuted')

    gates = set()
    for endpoint in changed:
        new.cone(new_endpoints[endpoint], gates, reused)
    inverters = {}

    def reference(net):
        if net in reused:
            layout_net, inverted = reused[net]
            if not inverted:
                return {'layout': layout_net}
            inverters[layout_net] = True
            return {'net': f'not_{layout_net}'}
        stop = new.source(net)
        if stop is None:
            return {'net': net}
        if stop[0] == 'port':
            return {'port': net}
        if stop[0] == 'pin':
            return {'instance': stop[1], 'pin': stop[2]}
        sys.exit(f'undriven net {net} in a changed cone')

    added = sorted(new_registers - old_registers)
    gate_table = {name: {'master': new.instances[name][0],
                         'pins': {p: (reference(n) if new.directions[new.instances[name][0]].get(p) == 'INPUT'
                                      else {'net': n})
                                  for p, n in new.instances[name][1].items()}}
                  for name in sorted(gates)}
    endpoint_table = [{'instance': e[0], 'pin': e[1], 'from': reference(new_endpoints[e])}
                      for e in changed if e[0] != 'port' and e[0] not in added]

    # An endpoint whose new logic is the net that already drives it in the layout is unchanged.
    if args.layout:
        kept = [e for e in endpoint_table
                if e['from'].get('layout') is not None
                and layout.instances.get(e['instance'], (None, {}))[1].get(e['pin']) == e['from']['layout']]
        endpoint_table = [e for e in endpoint_table if e not in kept]
        print(f'{len(kept)} endpoints keep the net that drives them in the layout')
    register_table = {name: {'master': new.instances[name][0],
                             'pins': {p: reference(n) for p, n in new.instances[name][1].items()
                                      if new.directions[new.instances[name][0]].get(p) == 'INPUT'}}
                      for name in added}
    for layout_net in sorted(inverters):
        gate_table[f'not_{layout_net}'] = {'master': 'INVx1_ASAP7_75t_R',
                                           'pins': {'A': {'layout': layout_net}, 'Y': {'net': f'not_{layout_net}'}}}
    patch = {
        'registers_added': added,
        'registers_removed': sorted(old_registers - new_registers),
        'registers': register_table,
        'gates': gate_table,
        'endpoints': endpoint_table,
        'ports': [{'port': e[1], 'from': reference(new_endpoints[e])} for e in changed if e[0] == 'port'],
    }
    with open(args.out, 'w') as out:
        json.dump(patch, out, indent=1)
    if args.tcl:
        write_tcl(patch, args.tcl)
    print(f'{len(changed)} changed endpoints, {len(gate_table)} new gates in their cones '
          f'({len(inverters)} of them inverters of layout nets), {len(reused)} nets taken from the layout, '
          f'{len(added)} registers added, {len(patch["registers_removed"])} removed')


if __name__ == '__main__':
    main()
