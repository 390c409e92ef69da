#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import sys
import time
from collections import defaultdict


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# LIBERTY

LIB_CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
LIB_TYPE = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')
LIB_ITEM = re.compile(
    r'\b(pin|bus|ff|latch|memory|statetable)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|\b(direction|function|clock|next_state|clocked_on|data_in|enable|clear|preset|bus_type'
    r'|clock_gating_integrated_cell)\s*:\s*("[^"]*"|[^;\n]*)')
EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}          # pin or bus -> input, output, internal
        self.function = {}           # output pin -> expression text
        self.clocks = set()
        self.buses = {}              # bus -> bit pins, MSB first
        self.sequential = None       # (ff or latch, var1, var2, attributes)
        self.macro = False
        self.clock_gate = False
        self.compiled = {}

    def pin_direction(self, pin):
        return self.direction.get(pin.split('[')[0] if pin not in self.direction else pin)

    def expression(self, text):
        if text not in self.compiled:
            self.compiled[text] = compile_expression(text, self.name)
        return self.compiled[text]

    def polarity(self):
        """True when the first state variable holds the value taken from D."""
        names, function = self.expression(self.sequential[3]['next_state'])
        if 'D' not in names:
            fail(f'{self.name}: next_state has no D pin')
        high = function(1, *[int(name == 'D') for name in names])
        low = function(1, *[0 for name in names])
        if high == low:
            fail(f'{self.name}: next_state does not follow D with SE low')
        return high == 1

    def is_tie(self):
        return not self.sequential and not self.macro and all(
            direction != 'input' for direction in self.direction.values()) and bool(self.function)

    def is_buffer(self):
        outputs = list(self.function)
        if self.sequential or self.macro or len(outputs) != 1:
            return False
        names, function = self.expression(self.function[outputs[0]])
        return len(names) == 1 and function(1, 1) == 1 and function(1, 0) == 0


def compile_expression(text, where):
    tokens, position = [], 0
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f'{where}: cannot read function "{text}"')
            break
        tokens.append(match.group(1))
        position = match.end()
    names, index = [], 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        if index >= len(tokens):
            fail(f'{where}: function "{text}" ends early')
        index += 1
        return tokens[index - 1]

    def unary():
        token = take()
        if token == '!':
            return f'({unary()} ^ M)'
        if token == '(':
            code = disjunction()
            if take() != ')':
                fail(f'{where}: unbalanced function "{text}"')
        elif token == '0':
            code = '0'
        elif token == '1':
            code = 'M'
        elif token[0].isalpha() or token[0] == '_':
            if token not in names:
                names.append(token)
            code = f'x{names.index(token)}'
        else:
            fail(f'{where}: unexpected "{token}" in function "{text}"')
        while peek() == "'":
            take()
            code = f'({code} ^ M)'
        return code

    def exclusive():
        code = unary()
        while peek() == '^':
            take()
            code = f'({code} ^ {unary()})'
        return code

    def conjunction():
        code = exclusive()
        while peek() is not None and (peek() in ('*', '&', '!', '(', '0', '1') or peek()[0].isalpha()):
            if peek() in ('*', '&'):
                take()
            code = f'({code} & {exclusive()})'
        return code

    def disjunction():
        code = conjunction()
        while peek() in ('+', '|'):
            take()
            code = f'({code} | {conjunction()})'
        return code

    code = disjunction()
    if index != len(tokens):
        fail(f'{where}: trailing tokens in function "{text}"')
    arguments = ''.join(f', x{i}' for i in range(len(names)))
    return names, eval(f'lambda M{arguments}: {code}')


def parse_cell(name, text, types):
    cell = Cell(name)
    scope, current = None, None
    for match in LIB_ITEM.finditer(text):
        group, argument, attribute, value = match.groups()
        if group:
            scope = group
            if group in ('pin', 'bus'):
                current = argument.strip()
                cell.direction.setdefault(current, None)
            elif group in ('ff', 'latch'):
                variables = [part.strip() for part in argument.split(',')]
                if len(variables) != 2:
                    fail(f'{name}: cannot read {group} ({argument})')
                cell.sequential = (group, variables[0], variables[1], {})
            elif group == 'memory':
                cell.macro = True
            continue
        value = value.strip().strip('"').strip()
        if attribute == 'clock_gating_integrated_cell':
            cell.clock_gate = True
        elif scope in ('pin', 'bus'):
            if attribute == 'direction':
                cell.direction[current] = value
            elif attribute == 'function':
                cell.function[current] = value
            elif attribute == 'clock' and value == 'true':
                cell.clocks.add(current)
            elif attribute == 'bus_type':
                if value not in types:
                    fail(f'{name}: unknown bus type {value}')
                first, last = types[value]
                step = -1 if first > last else 1
                cell.buses[current] = [f'{current}[{i}]' for i in range(first, last + step, step)]
        elif scope in ('ff', 'latch'):
            cell.sequential[3][attribute] = value
    return cell


def read_liberty(directory, wanted):
    paths = sorted(glob.glob(os.path.join(directory, '*_SS_*.lib*')) +
                   glob.glob(os.path.join(directory, 'fake*.lib')))
    if not paths:
        fail(f'no liberty files in {directory}')
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        if not starts or not any(name in wanted and name not in cells for _, name in starts):
            continue
        types = {}
        for match in LIB_TYPE.finditer(text, 0, starts[0][0]):
            fields = dict(re.findall(r'(bit_from|bit_to)\s*:\s*(\d+)', match.group(2)))
            types[match.group(1)] = (int(fields['bit_from']), int(fields['bit_to']))
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = parse_cell(name, text[start:end], types)
    missing = sorted(wanted - cells.keys())
    if missing:
        fail(f'cells not found in the liberty files: {" ".join(missing)}')
    for cell in cells.values():
        for pin, direction in cell.direction.items():
            if direction not in ('input', 'output', 'internal'):
                fail(f'{cell.name}/{pin}: direction {direction}')
            if direction == 'output' and pin not in cell.function and not (
                    cell.macro or cell.clock_gate):
                fail(f'{cell.name}/{pin}: output without function')
        if cell.sequential and 'next_state' not in cell.sequential[3] and 'data_in' not in cell.sequential[3]:
            fail(f'{cell.name}: sequential cell without next state')
    return cells


# VERILOG

VERILOG_COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = ('input', 'output', 'inout', 'wire')


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}             # vector net -> (msb, lsb)
        self.instances = []          # (master, name, [(pin, expression)])


class VerilogReader:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f'cannot read {path}: {error}')
        self.path = path
        self.tokens = VERILOG_TOKEN.findall(VERILOG_COMMENT.sub(' ', text))
        self.index = 0

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            fail(f'{self.path}: unexpected end of file')
        token = self.tokens[self.index]
        self.index += 1
        if expected is not None and token != expected:
            fail(f'{self.path}: expected "{expected}" but found "{token}" (token {self.index})')
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def name(self):
        token = self.take()
        if token[0] == '\\':
            return token[1:]
        if not (token[0].isalpha() or token[0] == '_'):
            fail(f'{self.path}: expected a name but found "{token}" (token {self.index})')
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            fail(f'{self.path}: expected a number but found "{token}"')
        return int(token)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take('module')
            module = self.module()
            if module.name in modules:
                fail(f'{self.path}: module {module.name} defined twice')
            modules[module.name] = module
        if not modules:
            fail(f'{self.path}: no module')
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                module.ports.append(self.name())
                if self.peek() == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            token = self.peek()
            if token == 'endmodule':
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module)
            elif token in ('assign', 'always', 'initial', 'parameter', 'localparam', 'reg', 'generate'):
                fail(f'{self.path}: "{token}" in module {module.name} is not supported')
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == '[':
            self.take('[')
            msb = self.number()
            self.take(':')
            lsb = self.number()
            self.take(']')
            span = (msb, lsb)
        while True:
            name = self.name()
            if kind != 'wire':
                module.directions[name] = kind
            if span:
                module.ranges[name] = span
            if self.take() == ';':
                return

    def instance(self, module):
        master = self.name()
        if self.peek() == '#':
            fail(f'{self.path}: parameters on {master} are not supported')
        name = self.name()
        connections = []
        self.take('(')
        while self.peek() != ')':
            if self.take() != '.':
                fail(f'{self.path}: {name}: only named connections are supported')
            pin = self.name()
            self.take('(')
            expression = None if self.peek() == ')' else self.expression()
            self.take(')')
            connections.append((pin, expression))
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append((master, name, connections))

    def expression(self):
        token = self.peek()
        if token == '{':
            self.take('{')
            parts = [self.expression()]
            while self.take() == ',':
                parts.append(self.expression())
            return ('concat', parts)
        if "'" in token:
            self.take()
            width, literal = token.split("'")
            base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[literal[0].lower()]
            try:
                number = int(literal[1:].replace('_', ''), base)
            except ValueError:
                fail(f'{self.path}: constant {token} is not supported')
            bits = format(number, f'0{width}b')[-int(width):]
            return ('const', bits)
        name = self.name()
        select = None
        if self.peek() == '[':
            self.take('[')
            msb = self.number()
            lsb = msb
            if self.peek() == ':':
                self.take(':')
                lsb = self.number()
            self.take(']')
            select = (msb, lsb)
        return ('net', name, select)


def bit_range(msb, lsb):
    step = -1 if msb > lsb else 1
    return range(msb, lsb + step, step)


def expression_bits(module, expression):
    kind = expression[0]
    if kind == 'concat':
        return [bit for part in expression[1] for bit in expression_bits(module, part)]
    if kind == 'const':
        return [f'<const{bit}>' for bit in expression[1]]
    _, name, select = expression
    span = module.ranges.get(name)
    if select is None:
        return [name] if span is None else [f'{name}[{i}]' for i in bit_range(*span)]
    if span is None:
        fail(f'module {module.name}: {name} is not a vector')
    bits = list(bit_range(*select))
    if not all(min(span) <= bit <= max(span) for bit in bits):
        fail(f'module {module.name}: {name}[{select[0]}:{select[1]}] is out of range')
    return [f'{name}[{i}]' for i in bits]


class Netlist:
    def __init__(self):
        self.instances = {}          # name -> (master, {pin: net})
        self.ports = []              # (net, direction)


def read_netlist(path):
    modules = VerilogReader(path).modules()
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f'{path}: expected one top module, found {tops}')
    leaf_masters = used - modules.keys()
    return modules, tops[0], leaf_masters


def flatten(modules, top_name, library):
    netlist = Netlist()
    top = modules[top_name]
    for port in top.ports:
        if port not in top.directions:
            fail(f'port {port} of {top_name} has no direction')
        for bit in expression_bits(top, ('net', port, None)):
            netlist.ports.append((bit, top.directions[port]))

    def walk(module, prefix, binding):
        def flat(bit):
            return bit if bit[0] == '<' else binding.get(bit) or prefix + bit

        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                child_binding = {}
                for pin, expression in connections:
                    if pin not in child.directions:
                        fail(f'{prefix}{name}: {master} has no port {pin}')
                    if expression is None:
                        continue
                    formal = expression_bits(child, ('net', pin, None))
                    actual = expression_bits(module, expression)
                    if len(formal) != len(actual):
                        fail(f'{prefix}{name}/{pin}: width {len(actual)} on a port of width {len(formal)}')
                    for bit, net in zip(formal, actual):
                        child_binding[bit] = flat(net)
                walk(child, f'{prefix}{name}/', child_binding)
                continue
            cell = library[master]
            pins = {}
            for pin, expression in connections:
                if expression is None:
                    continue
                if pin in cell.buses:
                    formal = cell.buses[pin]
                elif cell.direction.get(pin) is not None:
                    formal = [pin]
                else:
                    fail(f'{prefix}{name}: {master} has no pin {pin}')
                actual = expression_bits(module, expression)
                if len(formal) != len(actual):
                    fail(f'{prefix}{name}/{pin}: width {len(actual)} on a pin of width {len(formal)}')
                pins.update(zip(formal, (flat(net) for net in actual)))
            if prefix + name in netlist.instances:
                fail(f'instance {prefix}{name} appears twice')
            netlist.instances[prefix + name] = (master, pins)

    walk(top, '', {})
    return netlist


def load_netlists(paths, liberty_dir, extra_cells=()):
    parsed = [read_netlist(path) for path in paths]
    wanted = set(extra_cells).union(*(masters for _, _, masters in parsed))
    library = read_liberty(liberty_dir, wanted)
    return [flatten(modules, top, library) for modules, top, _ in parsed], library


# SIMULATION

DENSITIES = (0.5, 0.25, 0.75, 0.1, 0.9)
FLIP_DENSITIES = (0.02, 0.05, 0.1, 0.2, 0.3)
BATCH_BITS = 2048
RARE_FRACTION = 0.01
SEEDS_PER_ROUND = 40
ROUNDS = 2


class Stimulus:
    """Random values of the free variables, drawn per key so both netlists see the same ones.

    A batch is (density, base). With a base pattern the batch holds that pattern with bits
    flipped at the given density."""

    def __init__(self, seed, batches):
        self.seed, self.batches = seed, batches
        self.width = BATCH_BITS * len(batches)
        self.mask = (1 << self.width) - 1
        self.tables = {}
        self.values = {}

    def table(self, density):
        if density not in self.tables:
            self.tables[density] = bytes(48 + (byte < round(density * 256)) for byte in range(256))
        return self.tables[density]

    def get(self, key):
        value = self.values.get(key)
        if value is None:
            generator = random.Random(f'{self.seed}/{key}')
            value = 0
            for density, base in self.batches:
                if base is not None and key not in base:
                    density = 0.5
                bits = int(generator.randbytes(BATCH_BITS).translate(self.table(density)), 2)
                if base is not None and base.get(key):
                    bits ^= (1 << BATCH_BITS) - 1
                value = (value << BATCH_BITS) | bits
            self.values[key] = value
        return value

    def pattern(self, index):
        return {key: (value >> index) & 1 for key, value in self.values.items()}


def random_batches(seed, number):
    if number == 0:
        return [(density, None) for density in DENSITIES]
    generator = random.Random(f'{seed}/densities/{number}')
    return [(round(generator.uniform(0.05, 0.95), 3), None) for _ in DENSITIES]


class Signatures:
    """Digest and count of ones of every net and register function over several passes.

    Random patterns miss conditions of a dozen literals or more (a decoded address with a
    request in one state), so every pattern that tells a register of the two netlists apart
    seeds later passes of near copies of it, which find the registers of the same condition."""

    def __init__(self, netlists, library, seed, passes):
        self.width = 0
        self.nets = [{} for _ in netlists]
        self.registers = [{} for _ in netlists]
        self.passes = 0
        schedule = [random_batches(seed, number) for number in range(passes)]
        seeded, seeds, rounds = set(), {}, 0
        self.bases = []
        while schedule:
            batches = schedule.pop(0)
            stimulus = Stimulus(f'{seed}/{self.passes}', batches)
            self.passes += 1
            self.width += stimulus.width
            functions = [self.add_pass(index, netlist, library, stimulus)
                         for index, netlist in enumerate(netlists)]
            for key in sorted(functions[0].keys() & functions[-1].keys()):
                difference = 0
                for first, second in zip(functions[0][key], functions[-1][key]):
                    difference |= first ^ second
                if difference and key not in seeded and len(seeds) < SEEDS_PER_ROUND:
                    seeded.add(key)
                    index = (difference & -difference).bit_length() - 1
                    if index not in seeds:
                        seeds[index] = stimulus.pattern(index)
            if not schedule and seeds and rounds < ROUNDS:
                rounds += 1
                bases = list(seeds.values())
                self.bases += bases
                batches = [(FLIP_DENSITIES[i % len(FLIP_DENSITIES)], base) for i, base in enumerate(bases)]
                schedule = [batches[i:i + len(DENSITIES)] for i in range(0, len(batches), len(DENSITIES))]
                seeds = {}
        self.nets = [{net: None if unknown else (digest.digest(), ones)
                      for net, (digest, ones, unknown) in nets.items()} for nets in self.nets]
        self.registers = [{key: (name, tuple(digest.digest() for digest in digests))
                           for key, (name, digests) in registers.items()}
                          for registers in self.registers]

    def add_pass(self, index, netlist, library, stimulus):
        size = stimulus.width // 8
        nets = self.nets[index]
        value = simulate(netlist, library, stimulus)
        for net, bits in value.items():
            entry = nets.get(net)
            if entry is None:
                entry = nets[net] = [hashlib.blake2b(digest_size=16), 0, False]
            if bits is None:
                entry[2] = True
            else:
                entry[0].update(bits.to_bytes(size, 'little'))
                entry[1] += bits.bit_count()
        registers = self.registers[index]
        functions = {}
        for key, (name, bits) in register_functions(netlist, library, value, stimulus.mask).items():
            if key not in registers:
                registers[key] = (name, [hashlib.blake2b(digest_size=16) for _ in bits])
            for digest, part in zip(registers[key][1], bits):
                digest.update(part.to_bytes(size, 'little'))
            functions[key] = bits
        return functions

    def rare(self, signature):
        ones = signature[1]
        return min(ones, self.width - ones) < RARE_FRACTION * self.width


def register_key(instance):
    return instance.split('$')[0]


class Connectivity:
    def __init__(self, netlist, library):
        self.drivers = {}            # net -> (instance, pin); top inputs use instance None
        self.loads = defaultdict(list)
        for net, direction in netlist.ports:
            if direction == 'input':
                self.drivers[net] = (None, net)
            elif direction == 'output':
                self.loads[net].append((None, net))
            else:
                fail(f'port {net}: {direction} ports are not supported')
        for name, (master, pins) in netlist.instances.items():
            cell = library[master]
            for pin, net in pins.items():
                direction = cell.pin_direction(pin)
                if direction == 'output':
                    if net in self.drivers:
                        fail(f'net {net} has two drivers: {self.drivers[net]} and {(name, pin)}')
                    self.drivers[net] = (name, pin)
                elif direction == 'input':
                    self.loads[net].append((name, pin))
                else:
                    fail(f'{name}: pin {pin} of {master} is not a signal pin')


def simulate(netlist, library, stimulus):
    """Net values of one combinational pass. None marks clock-gate outputs and undriven nets."""
    mask = stimulus.mask
    value = {'<const0>': 0, '<const1>': mask}
    for net, direction in netlist.ports:
        if direction == 'input':
            value[net] = stimulus.get(('port', net))
    combinational = []
    for name, (master, pins) in netlist.instances.items():
        cell = library[master]
        outputs = [(pin, net) for pin, net in pins.items() if cell.pin_direction(pin) == 'output']
        if cell.sequential:
            kind, first, second, attributes = cell.sequential
            if kind == 'ff':
                state = stimulus.get(('register', register_key(name)))
                if not cell.polarity():
                    state ^= mask
            else:
                state = stimulus.get(('latch', name))
            states = {first: state, second: state ^ mask}
            for pin, net in outputs:
                names, function = cell.expression(cell.function[pin])
                if any(item not in states for item in names):
                    fail(f'{name}/{pin}: function of {master} reads pins')
                value[net] = function(mask, *[states[item] for item in names])
        elif cell.macro:
            for pin, net in outputs:
                value[net] = stimulus.get(('macro', name, pin))
        elif cell.clock_gate:
            for pin, net in outputs:
                value[net] = None
        else:
            combinational.append(name)

    # topological order of the combinational cells
    driven_by = {}
    for name in combinational:
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if library[master].pin_direction(pin) == 'output':
                driven_by[net] = name
    readers = defaultdict(list)
    pending = {}
    for name in combinational:
        master, pins = netlist.instances[name]
        inputs = {net for pin, net in pins.items()
                  if net in driven_by and library[master].pin_direction(pin) == 'input'}
        pending[name] = len(inputs)
        for net in inputs:
            readers[net].append(name)
    ready = [name for name in combinational if pending[name] == 0]
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master, pins = netlist.instances[name]
        cell = library[master]
        for pin, function_text in cell.function.items():
            net = pins.get(pin)
            if net is None:
                continue
            names, function = cell.expression(function_text)
            arguments = []
            for item in names:
                if item not in pins:
                    fail(f'{name}: input {item} of {master} is not connected')
                arguments.append(value.get(pins[item]))
            value[net] = None if None in arguments else function(mask, *arguments)
            for reader in readers.get(net, ()):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
    if done != len(combinational):
        stuck = sorted(name for name in combinational if pending[name] > 0)[:5]
        fail(f'combinational loop through {stuck}')
    return value


def register_function(cell, get, mask):
    """Next state, asynchronous set and reset of one flop, in terms of the register value, with
    scan off; get(pin) gives a pin's value, and a pin without one (None) gives None."""
    attributes = cell.sequential[3]
    polarity = cell.polarity()

    def evaluate(text):
        names, function = cell.expression(text)
        arguments = []
        for item in names:
            value = 0 if item == 'SE' else get(item)   # scan flops are compared in functional mode
            if value is None:
                return None
            arguments.append(value)
        return function(mask, *arguments)

    next_state = evaluate(attributes['next_state'])
    asynchronous = {True: 0, False: 0}   # set, reset
    if 'preset' in attributes:
        asynchronous[polarity] = evaluate(attributes['preset'])
    if 'clear' in attributes:
        clear = evaluate(attributes['clear'])
        asynchronous[not polarity] = None if clear is None or asynchronous[not polarity] is None \
            else asynchronous[not polarity] | clear
    if next_state is None or None in asynchronous.values():
        return None
    if not polarity:
        next_state ^= mask
    return (next_state, asynchronous[True], asynchronous[False])


def register_functions(netlist, library, value, mask):
    """Next state, asynchronous set and reset of every flop, in terms of the register value."""
    registers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library[master]
        if not cell.sequential or cell.sequential[0] != 'ff':
            continue
        key = register_key(name)
        if key in registers:
            fail(f'register {key} appears twice: {registers[key][0]} and {name}')

        def get(item):
            if item not in pins or value.get(pins[item]) is None:
                fail(f'{name}/{item} has no value')
            return value[pins[item]]

        registers[key] = (name, register_function(cell, get, mask))
    return registers


def compare_interfaces(old, new, library, old_value, new_value, ignored_outputs):
    """Top outputs and macro inputs must not change. Returns (errors, notes)."""
    errors, notes = [], []
    old_ports = dict(old.ports)
    for net, direction in new.ports:
        if old_ports.get(net) != direction:
            errors.append(f'port {net} differs between the netlists')
        elif direction == 'output':
            same = old_value.get(net) == new_value.get(net)
            if any(re.fullmatch(pattern, net.split('[')[0]) for pattern in ignored_outputs):
                notes.append(f'output {net} not compared (scan), {"equal" if same else "differs"}')
            elif old_value.get(net) is None and new_value.get(net) is None:
                notes.append(f'output {net} is a gated clock in both, not compared')
            elif not same:
                errors.append(f'output {net} changes function')
    for name, (master, pins) in sorted(new.instances.items()):
        cell = library[master]
        if not cell.macro:
            continue
        if name not in old.instances or old.instances[name][0] != master:
            errors.append(f'macro {name} ({master}) is not in the old netlist')
            continue
        old_pins = old.instances[name][1]
        for pin, net in sorted(pins.items()):
            if cell.pin_direction(pin) != 'input' or pin.split('[')[0] in cell.clocks:
                continue
            if old_pins.get(pin) is None or new_value.get(net) is None or \
                    old_value.get(old_pins[pin]) != new_value[net]:
                errors.append(f'macro input {name}/{pin} changes function')
    return errors, notes


# PATCH

TIE_CELLS = {False: ('TIELOx1_ASAP7_75t_R', 'L'), True: ('TIEHIx1_ASAP7_75t_R', 'H')}


def unit_of(name):
    return name.split('/')[0] + '/' if '/' in name else ''


class PatchBuilder:
    def __init__(self, old, new, library, old_value, new_value, old_registers, new_registers, signatures, prefix):
        self.prefix = prefix
        self.old, self.new, self.library = old, new, library
        self.old_value, self.new_value = old_value, new_value
        self.old_registers, self.new_registers = old_registers, new_registers
        self.signatures = signatures
        self.old_links = Connectivity(old, library)
        self.new_links = Connectivity(new, library)
        self.instances = []          # (name, master)
        self.nets = []
        self.connections = []        # (instance, pin, net)
        self.reconnect = []
        self.clocks = []
        self.cuts = {}               # new net -> old net
        self.memo = {}               # new net -> patch net
        self.copied = {}             # new instance -> patch instance
        self.counters = defaultdict(int)
        self.ties = {}
        self.substituted = []        # (old net, new net, patch net)
        self.or_terms = []           # (register, select, state, gate)
        self.existing_names = set(old.instances)
        self.existing_nets = set(self.old_links.drivers) | set(self.old_links.loads)
        self.old_choice = self.index_old_nets()

    def index_old_nets(self):
        """Best old net per signature: a cell's output before a port's net, since a port meets
        logic only through its buffer, then a non-buffer driver, fewest loads and name."""
        candidates = defaultdict(list)
        for net, signature in self.old_value.items():
            if signature is None or net[0] == '<' or self.signatures.rare(signature):
                continue
            instance, _ = self.old_links.drivers.get(net, (None, None))
            buffered = instance is not None and self.library[self.old.instances[instance][0]].is_buffer()
            candidates[signature].append((instance is None, buffered, len(self.old_links.loads.get(net, ())), net))
        return {signature: min(items)[3] for signature, items in candidates.items()}

    def fresh(self, unit, kind):
        while True:
            self.counters[unit, kind] += 1
            name = f'{unit}{self.prefix}{kind}_{self.counters[unit, kind]}'
            if name not in self.existing_names and name not in self.existing_nets:
                return name

    def new_net(self, unit):
        name = self.fresh(unit, 'net')
        self.nets.append(name)
        return name

    def tie(self, unit, level):
        if (unit, level) not in self.ties:
            master, pin = TIE_CELLS[level]
            instance = self.fresh(unit, 'cell')
            net = self.new_net(unit)
            self.instances.append((instance, master))
            self.connections.append((instance, pin, net))
            self.ties[unit, level] = net
        return self.ties[unit, level]

    def patch_net(self, net):
        """Name in the patched design of a net of the new netlist."""
        if net in self.memo:
            return self.memo[net]
        signature = self.new_value.get(net)
        if signature is None:
            fail(f'net {net} of the new netlist has no value')
        instance, pin = self.new_links.drivers.get(net, (None, None))
        if net[0] == '<':
            self.memo[net] = self.tie('', net == '<const1>')
        elif instance and self.library[self.new.instances[instance][0]].is_tie():
            cell = self.library[self.new.instances[instance][0]]
            level = cell.expression(cell.function[pin])[1](1) == 1
            self.memo[net] = self.tie(unit_of(instance), level)
        elif not self.signatures.rare(signature) and signature in self.old_choice:
            self.memo[net] = self.cuts[net] = self.old_choice[signature]
        elif instance is None:
            fail(f'net {net} has no driver in the new netlist and no match in the old one')
        else:
            self.copy_cell(instance)
        return self.memo[net]

    def copy_cell(self, instance):
        master, pins = self.new.instances[instance]
        cell = self.library[master]
        unit = unit_of(instance)
        if cell.macro or cell.clock_gate or (cell.sequential and cell.sequential[0] != 'ff'):
            fail(f'cone reaches {instance} ({master}) whose output has no match in the old netlist')
        if cell.sequential:
            if register_key(instance) in self.old_registers:
                fail(f'register {instance} exists but its output has no match in the old netlist')
            name = instance
            if name in self.existing_names:
                fail(f'new register name {name} is taken in the old netlist')
            self.add_clock(instance, pins, cell)
        else:
            name = self.fresh(unit, 'cell')
        self.copied[instance] = name
        self.instances.append((name, master))
        inputs = []
        for pin, net in sorted(pins.items()):
            direction = cell.pin_direction(pin)
            if direction == 'output':
                patch = self.new_net(unit)
                self.connections.append((name, pin, patch))
                self.memo.setdefault(net, patch)
            elif pin.split('[')[0] not in cell.clocks:
                inputs.append((pin, net))
        for pin, net in inputs:
            self.connections.append((name, pin, self.patch_net(net)))

    def add_clock(self, instance, pins, cell):
        clock_pins = [pin for pin in pins if pin in cell.clocks]
        if len(clock_pins) != 1:
            fail(f'{instance}: expected one clock pin, found {clock_pins}')
        clock = pins[clock_pins[0]]
        best = None
        for key, (name, _) in self.new_registers.items():
            if key not in self.old_registers:
                continue
            master, other_pins = self.new.instances[name]
            if any(other_pins.get(pin) == clock for pin in self.library[master].clocks):
                shared = len(os.path.commonprefix([name, instance]))
                choice = (-shared, name, self.old_registers[key][0])
                best = min(best, choice) if best else choice
        if best is None:
            fail(f'{instance}: no existing register on clock net {clock}')
        self.clocks.append((instance, best[2]))

    def substitute(self, old_net, new_net):
        """Every load of an old net takes a net of the new netlist."""
        patch = self.patch_net(new_net)
        if patch == old_net:
            fail(f'substitution of {old_net} by its own value')
        for instance, pin in self.old_links.loads[old_net]:
            if instance is None:
                fail(f'substitution of {old_net}, which drives a port')
            self.reconnect.append((instance, pin, patch))
        self.substituted.append((old_net, new_net, patch))

    def add_or_term(self, register, select, state):
        """An AND-OR gate ahead of an old register's D pin: D = select & state | old D."""
        unit = unit_of(register)
        name = self.fresh(unit, 'cell')
        output = self.new_net(unit)
        self.instances.append((name, OR_CELL))
        self.connections.append((name, 'Y', output))
        self.connections.append((name, 'A1', self.patch_net(select)))
        self.connections.append((name, 'A2', self.patch_net(state)))
        self.connections.append((name, 'B', self.old.instances[register][1]['D']))
        self.reconnect.append((register, 'D', output))
        self.or_terms.append((register, select, state, name))

    def build(self, changed, mended=()):
        for key in changed:
            if key in mended:
                continue
            name, _ = self.new_registers[key]
            master, pins = self.new.instances[name]
            if key not in self.old_registers:
                if name not in self.copied:
                    self.copy_cell(name)
                continue
            old_name, old_function = self.old_registers[key]
            if old_function[1:] != self.new_registers[key][1][1:]:
                fail(f'register {key}: asynchronous set or reset changed, cannot reconnect')
            old_cell = self.library[self.old.instances[old_name][0]]
            if old_cell.polarity() != self.library[master].polarity() or 'D' not in pins:
                fail(f'register {key}: D pins of different polarity')
            self.reconnect.append((old_name, 'D', self.patch_net(pins['D'])))

    def dead_cells(self):
        """Old cells left driving nothing once the reconnected pins are moved, taps of the patch counted."""
        loads = {net: len(items) for net, items in self.old_links.loads.items()}
        masters = dict(self.instances)
        for instance, pin, net in self.connections:
            if self.library[masters[instance]].pin_direction(pin) == 'input':
                loads[net] = loads.get(net, 0) + 1
        for instance, pin, net in self.reconnect:
            loads[net] = loads.get(net, 0) + 1
        work = []
        for instance, pin, _ in self.reconnect:
            old_net = self.old.instances[instance][1][pin]
            loads[old_net] -= 1
            work.append(old_net)
        dead = set()
        while work:
            net = work.pop()
            if loads.get(net, 0) > 0:
                continue
            instance, _ = self.old_links.drivers.get(net, (None, None))
            if instance is None or instance in dead:
                continue
            master, pins = self.old.instances[instance]
            cell = self.library[master]
            if cell.sequential or cell.macro or cell.clock_gate:
                continue
            outputs = [n for p, n in pins.items() if cell.pin_direction(p) == 'output']
            if any(loads.get(n, 0) > 0 for n in outputs):
                continue
            dead.add(instance)
            for pin, other in pins.items():
                if cell.pin_direction(pin) == 'input':
                    loads[other] -= 1
                    work.append(other)
        return sorted(dead)


# RECTIFICATION
# Copying a changed register's whole new fan-in cone also replaces the old
# gates of the logic that did not change, where synthesis built the new cone
# another way. Before that, two smaller changes are tried, each judged on the
# bit values of one stimulus that holds the patterns where the two netlists
# were told apart:
# 1. the loads of one old net move to a net of the new netlist (brought in
#    with its cone, cut at old nets as usual), where that gives two or more
#    changed registers their new functions and changes no other register;
# 2. a register whose new next state is its old one or'ed with a term
#    (new net) & (state of a new register) gets an AND-OR gate ahead of its D
#    pin that adds the term.
# The remaining registers take their whole cone. The patched netlist is then
# simulated against the new one over every pass.

OR_CELL = 'AO21x1_ASAP7_75t_R'        # Y = A1 & A2 | B
MAX_FANOUT_CELLS = 3000


class Rectifier:
    def __init__(self, old, new, library, stimulus, old_links, new_links):
        self.old, self.new, self.library = old, new, library
        self.stimulus, self.mask = stimulus, stimulus.mask
        self.vo = simulate(old, library, stimulus)
        self.vn = simulate(new, library, stimulus)
        self.ro = register_functions(old, library, self.vo, self.mask)
        self.rn = register_functions(new, library, self.vn, self.mask)
        self.old_links, self.new_links = old_links, new_links
        self.old_values = {value for net, value in self.vo.items() if value is not None and net[0] != '<'}

    def combinational(self, netlist, instance):
        cell = self.library[netlist.instances[instance][0]]
        return not (cell.sequential or cell.macro or cell.clock_gate)

    def fanin(self, netlist, links, net):
        nets, work = set(), [net]
        while work:
            net = work.pop()
            if net in nets:
                continue
            nets.add(net)
            instance, _ = links.drivers.get(net, (None, None))
            if instance is None or not self.combinational(netlist, instance):
                continue
            master, pins = netlist.instances[instance]
            cell = self.library[master]
            work += [other for pin, other in pins.items() if cell.pin_direction(pin) == 'input']
        return nets

    def outputs(self, netlist, instance):
        master, pins = netlist.instances[instance]
        cell = self.library[master]
        return [net for pin, net in pins.items() if cell.pin_direction(pin) == 'output']

    def fanout(self, net):
        """Combinational old cells after a net in evaluation order and the flops that it reaches,
        or None where it reaches a port, a macro, a latch or a clock gate."""
        cells, sinks, work = set(), set(), [net]
        while work:
            for instance, _ in self.old_links.loads.get(work.pop(), ()):
                if instance is None:
                    return None
                cell = self.library[self.old.instances[instance][0]]
                if cell.sequential and cell.sequential[0] == 'ff':
                    sinks.add(instance)
                    continue
                if not self.combinational(self.old, instance):
                    return None
                if instance not in cells:
                    cells.add(instance)
                    if len(cells) > MAX_FANOUT_CELLS:
                        return None
                    work += self.outputs(self.old, instance)
        driven = {net: instance for instance in cells for net in self.outputs(self.old, instance)}
        pending, readers = {}, defaultdict(list)
        for instance in cells:
            master, pins = self.old.instances[instance]
            inputs = {other for pin, other in pins.items()
                      if other in driven and self.library[master].pin_direction(pin) == 'input'}
            pending[instance] = len(inputs)
            for other in inputs:
                readers[other].append(instance)
        ready = sorted(instance for instance in cells if pending[instance] == 0)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for other in self.outputs(self.old, instance):
                for reader in readers.get(other, ()):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        if len(order) != len(cells):
            return None
        return order, sorted(sinks)

    def evaluate(self, order, overrides):
        value = dict(overrides)

        def get(net):
            return value[net] if net in value else self.vo.get(net)

        for instance in order:
            master, pins = self.old.instances[instance]
            cell = self.library[master]
            for pin, text in cell.function.items():
                if pin not in pins:
                    continue
                names, function = cell.expression(text)
                if any(item not in pins for item in names):
                    fail(f'{instance}: input of {master} is not connected')
                arguments = [get(pins[item]) for item in names]
                value[pins[pin]] = None if None in arguments else function(self.mask, *arguments)
        return get

    def register_function(self, instance, get):
        master, pins = self.old.instances[instance]
        return register_function(self.library[master], lambda item: get(pins[item]) if item in pins else None,
                                 self.mask)

    def mismatch(self, sinks, get):
        """Patterns where a reached flop differs from its function in the new netlist."""
        bad = 0
        for instance in sinks:
            key = register_key(instance)
            function = self.register_function(instance, get) if key in self.rn else None
            if function is None:
                return None
            for first, second in zip(function, self.rn[key][1]):
                bad |= first ^ second
        return bad

    def import_cost(self, net):
        """Cells of the new netlist that a net brings in before its cone meets old values."""
        seen, work, cost = set(), [net], 0
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            instance, _ = self.new_links.drivers.get(net, (None, None))
            if instance is None or self.vn.get(net) in self.old_values:
                continue
            master, pins = self.new.instances[instance]
            cell = self.library[master]
            cost += 1
            if not cell.sequential:
                work += [other for pin, other in pins.items() if cell.pin_direction(pin) == 'input']
        return cost

    def pool(self, wrong):
        nets = set()
        for key in wrong:
            nets |= self.fanin(self.new, self.new_links, self.new.instances[self.rn[key][0]][1]['D'])
        return sorted(net for net in nets if self.vn.get(net) is not None and net[0] != '<')

    def substitutions(self, wrong):
        """Greedy choice of (old net, new net, registers mended), most registers first."""
        cone = set()
        for key in wrong:
            cone |= self.fanin(self.old, self.old_links, self.old.instances[self.ro[key][0]][1]['D'])
        pool = self.pool(wrong)
        candidates = []
        for net in sorted(cone):
            if net[0] == '<' or self.vo.get(net) is None:
                continue
            reach = self.fanout(net)
            if reach is None:
                continue
            order, sinks = reach
            mended = sorted({register_key(instance) for instance in sinks} & set(wrong))
            if len(mended) < 2:
                continue
            low = self.mismatch(sinks, self.evaluate(order, {net: 0}))
            high = self.mismatch(sinks, self.evaluate(order, {net: self.mask}))
            if low is None or high is None or low & high:
                continue
            care = low ^ high
            required = low & care
            best = None
            for other in pool:
                if not (self.vn[other] ^ required) & care:
                    choice = (self.import_cost(other), other)
                    best = min(best, choice) if best else choice
            if best:
                candidates.append((-len(mended), best[0], len(sinks), net, best[1], set(order), set(sinks), mended))
        chosen, used_cells, used_sinks = [], set(), set()
        for _, cost, _, net, other, cells, sinks, mended in sorted(candidates):
            if cells & used_cells or sinks & used_sinks:
                continue
            chosen.append((net, other, mended, cost))
            used_cells |= cells
            used_sinks |= sinks
        return chosen

    def d_follows(self, instance):
        """True when the register's value after the clock is its D pin with scan off."""
        master, pins = self.old.instances[instance]
        cell = self.library[master]
        if 'D' not in pins:
            return False
        flip = 0 if cell.polarity() else 1
        names, function = cell.expression(cell.sequential[3]['next_state'])
        for d in (0, 1):
            for other in (0, 1):
                arguments = [d if item == 'D' else 0 if item == 'SE' else other for item in names]
                if function(1, *arguments) ^ flip != d:
                    return False
        return True

    def or_terms(self, wrong):
        """(register, select net, state net) where next state = old | select & state."""
        states = {}
        for key in self.rn:
            if key not in self.ro:
                states[self.stimulus.get(('register', key))] = key
        state_nets = {}
        for net, value in self.vn.items():
            if value in states and net[0] != '<':
                state_nets.setdefault(states[value], []).append(net)
        terms, selects = [], []
        everything = sorted(net for net, value in self.vn.items() if value is not None and net[0] != '<')
        for key in wrong:
            name = self.ro[key][0]
            if not self.d_follows(name) or self.ro[key][1][1:] != self.rn[key][1][1:]:
                continue
            before = self.vo.get(self.old.instances[name][1]['D'])
            after = self.rn[key][1][0]
            if before is None or before & ~after & self.mask:
                continue
            term = after & ~before & self.mask
            found = None
            for state_key in sorted(state_nets):
                state = self.stimulus.get(('register', state_key))
                if term & ~state:
                    continue
                for select in selects + everything:
                    value = self.vn[select]
                    if value & state == term:
                        found = (key, select, sorted(state_nets[state_key], key=lambda n: (self.import_cost(n), n))[0])
                        break
                if found:
                    break
            if found:
                terms.append(found)
                if found[1] not in selects:
                    selects.insert(0, found[1])
        return terms


def patched_netlist(old, builder, dead):
    netlist = Netlist()
    netlist.ports = list(old.ports)
    dead = set(dead)
    netlist.instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()
                         if name not in dead}
    for name, master in builder.instances:
        netlist.instances[name] = (master, {})
    for instance, pin, net in builder.connections + builder.reconnect:
        netlist.instances[instance][1][pin] = net
    return netlist


# OUTPUT

def tcl_word(text):
    if re.search(r'[{}\\\s]', text) or not text:
        fail(f'name "{text}" cannot be written as a braced Tcl word')
    return '{' + text + '}'


def write_tcl(path, builder, registers, sources, dead):
    def block(variable, rows):
        lines = [f'set {variable} {{']
        lines += ['  {' + ' '.join(tcl_word(item) for item in row) + '}' if isinstance(row, tuple)
                  else '  ' + tcl_word(row) for row in rows]
        return lines + ['}', '']

    lines = [f'# generated by flow/eco_change/netlist_patch.py from {sources[0]} and {sources[1]}', '']
    lines += block('patch_instances', builder.instances)
    lines += block('patch_nets', builder.nets)
    lines += block('patch_connections', builder.connections)
    lines += block('patch_reconnect', builder.reconnect)
    lines += block('patch_clocks', builder.clocks)
    lines += block('patch_registers', registers)
    lines += block('patch_dead', dead)
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def write_report(path, builder, changed, missing, dead, notes, seconds):
    by_master = defaultdict(int)
    for _, master in builder.instances:
        by_master[master] += 1
    lines = ['CELLS ADDED BY MASTER']
    lines += [f'  {master:32} {count}' for master, count in sorted(by_master.items())]
    flops = sum(count for master, count in by_master.items() if builder.library[master].sequential)
    lines += [f'  {"total":32} {len(builder.instances)} ({flops} flops, '
              f'{len(builder.instances) - flops} gates)', '']
    lines += [f'NEW NETS {len(builder.nets)}', '']
    lines += [f'CUT POINTS {len(builder.cuts)}']
    for new_net, old_net in sorted(builder.cuts.items()):
        driver = builder.old_links.drivers[old_net][0] or '(top input)'
        lines.append(f'  {new_net} -> {old_net} (driver {driver})')
    lines += ['', f'SUBSTITUTED OLD NETS {len(builder.substituted)}']
    for old_net, new_net, patch in builder.substituted:
        loads = ' '.join(f'{instance}/{pin}' for instance, pin in builder.old_links.loads[old_net])
        lines.append(f'  {old_net} -> {patch} (the new netlist\'s {new_net}), loads {loads}')
    lines += ['', f'AND-OR TERMS AHEAD OF D {len(builder.or_terms)}']
    for register, select, state, gate in builder.or_terms:
        lines.append(f'  {register}: {gate} = {select} & {state} | old D')
    lines += ['', f'RECONNECTED PINS {len(builder.reconnect)}']
    lines += [f'  {instance}/{pin} -> {net}' for instance, pin, net in builder.reconnect]
    lines += ['', f'CHANGED REGISTERS {len(changed)}']
    for key in changed:
        state = 'changed' if key in builder.old_registers else 'new'
        lines.append(f'  {builder.new_registers[key][0]} {state}')
    if missing:
        lines += ['', f'REGISTERS ONLY IN THE OLD NETLIST {len(missing)}']
        lines += [f'  {builder.old_registers[key][0]}' for key in missing]
    lines += ['', f'DEAD OLD CELLS {len(dead)}']
    lines += [f'  {name} {builder.old.instances[name][0]}' for name in dead]
    lines += ['', 'NOTES'] + [f'  {note}' for note in notes]
    lines += ['', f'run time {seconds:.1f} s', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Functional ECO patch from a new synthesized netlist.')
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_', help='start of the names of new cells and nets in each unit')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--passes', type=int, default=8, help='random passes of 10240 patterns')
    parser.add_argument('--scan-outputs', default='scan_out',
                        help='comma separated port patterns that only the old scan chain drives')
    arguments = parser.parse_args()
    start = time.time()
    sys.setrecursionlimit(20000)

    (old, new), library = load_netlists([arguments.old, arguments.new], arguments.liberty_dir,
                                        [master for master, _ in TIE_CELLS.values()] + [OR_CELL])
    print(f'old {len(old.instances)} cells, new {len(new.instances)} cells, '
          f'{len(library)} masters ({time.time() - start:.1f} s)')

    signatures = Signatures([old, new], library, arguments.seed, arguments.passes)
    old_value, new_value = signatures.nets
    old_registers, new_registers = signatures.registers
    print(f'simulated {signatures.width} patterns in {signatures.passes} passes '
          f'({time.time() - start:.1f} s)')

    changed = sorted(key for key, (_, function) in new_registers.items()
                     if key not in old_registers or old_registers[key][1] != function)
    missing = sorted(key for key in old_registers if key not in new_registers)
    print(f'changed registers {len(changed)}:')
    for key in changed:
        print(f'  {new_registers[key][0]} {"changed" if key in old_registers else "new"}')
    if missing:
        print(f'registers only in the old netlist {len(missing)}: {" ".join(missing[:10])}')

    errors, notes = compare_interfaces(old, new, library, old_value, new_value,
                                       [pattern for pattern in arguments.scan_outputs.split(',') if pattern])
    for note in notes:
        print(f'note: {note}')
    if errors:
        for error in errors[:50]:
            print(f'error: {error}', file=sys.stderr)
        fail(f'{len(errors)} outputs or macro inputs change function')
    print('outputs and macro inputs unchanged')

    builder = PatchBuilder(old, new, library, old_value, new_value, old_registers, new_registers, signatures,
                           arguments.prefix)
    stimulus = Stimulus(f'{arguments.seed}/rectify', random_batches(arguments.seed, 0) + [
        (FLIP_DENSITIES[index % len(FLIP_DENSITIES)], base) for index, base in enumerate(signatures.bases)])
    rectifier = Rectifier(old, new, library, stimulus, builder.old_links, builder.new_links)
    wrong = [key for key in changed if key in rectifier.ro and rectifier.ro[key][1] != rectifier.rn[key][1]]
    print(f'rectification stimulus: {stimulus.width} patterns, {len(wrong)} of '
          f'{sum(key in old_registers for key in changed)} changed registers differ there ({time.time() - start:.1f} s)')
    mended = set()
    for old_net, new_net, keys, cost in rectifier.substitutions(wrong):
        builder.substitute(old_net, new_net)
        mended |= set(keys)
        print(f'substitution: loads of {old_net} take {new_net} ({cost} cells brought in), '
              f'{len(keys)} registers mended')
    for key, select, state in rectifier.or_terms([key for key in wrong if key not in mended]):
        builder.add_or_term(old_registers[key][0], select, state)
        mended.add(key)
    if builder.or_terms:
        print(f'AND-OR terms: {len(builder.or_terms)} registers take {{{builder.or_terms[0][1]}}} & state '
              f'ahead of D ({time.time() - start:.1f} s)')
    builder.build(changed, mended)
    dead = builder.dead_cells()

    # The patched old netlist must now hold the new netlist's register functions
    check = Signatures([patched_netlist(old, builder, dead), new], library, arguments.seed, arguments.passes)
    left = sorted(key for key, (_, function) in check.registers[1].items()
                  if check.registers[0].get(key, (None, None))[1] != function)
    patched_errors, _ = compare_interfaces(old, new, library, check.nets[0], check.nets[1],
                                           [pattern for pattern in arguments.scan_outputs.split(',') if pattern])
    if patched_errors:
        fail(f'patched netlist: {patched_errors[0]}')
    if left:
        fail(f'{len(left)} registers of the patched netlist differ from the new netlist: {" ".join(left[:10])}')
    print(f'patched netlist: every register as in the new netlist over {check.width} patterns '
          f'({time.time() - start:.1f} s)')
    registers = [new_registers[key][0] if key not in old_registers else old_registers[key][0]
                 for key in changed]
    write_tcl(arguments.out, builder, registers, (arguments.old, arguments.new), dead)
    seconds = time.time() - start
    write_report(arguments.report, builder, changed, missing, dead, notes, seconds)
    flops = sum(1 for _, master in builder.instances if library[master].sequential)
    print(f'patch: {len(builder.instances)} cells ({flops} flops), {len(builder.nets)} nets, '
          f'{len(builder.cuts)} cut points, {len(builder.reconnect)} reconnected pins, '
          f'{len(dead)} dead cells ({seconds:.1f} s)')


if __name__ == '__main__':
    try:
        main()
    except PatchError as error:
        print(f'error: {error}', file=sys.stderr)
        sys.exit(1)
