#!/usr/bin/env python3
# ==============================================================================
# eco_diff.py : changed logic between two synthesized netlists
# ==============================================================================
"""Finds the logic that a new synthesized netlist changes against the old one
and writes the ECO, in the old netlist's names, that turns the routed layout
of the old netlist into the new function.

Registers keep their RTL names through synthesis; gates do not. Every net of
both netlists gets a structural hash (cell function, pin, and the hashes of
its inputs, back to ports, register and SRAM outputs) and a functional
signature (its value under 4096 drawn input patterns, with the set of
registers and ports it depends on). A register, SRAM or output port whose
input keeps its signature is unchanged. A changed one is fed from an old net
of the same structure or signature where the layout still has it, and else
from new gates copied from the new netlist, whose inputs are found the same
way. Old gates that no unchanged or new logic reads are removed."""

import argparse
import collections
import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys

# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------
class Library:
    """Pin directions and bus widths from the LEF views, output functions
    from the Liberty views."""

    def __init__(self, lef_files, liberty_files):
        self.outputs = collections.defaultdict(set)
        self.inputs = collections.defaultdict(set)
        self.widths = collections.defaultdict(dict)
        for path in lef_files:
            self.read_lef(path)
        self.functions = collections.defaultdict(dict)
        for path in liberty_files:
            self.read_liberty(path)

    def read_lef(self, path):
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    bus = re.match(r'(.*)\[(\d+)\]$', pin)
                    base = bus.group(1) if bus else pin
                    if bus:
                        self.widths[macro][base] = max(self.widths[macro].get(base, 0), int(bus.group(2)) + 1)
                    if words[1] == 'OUTPUT':
                        self.outputs[macro].add(base)
                    elif words[1] == 'INPUT':
                        self.inputs[macro].add(base)
                elif words[0] == 'USE' and words[1] in ('POWER', 'GROUND') and macro and pin:
                    self.inputs[macro].discard(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None

    def read_liberty(self, path):
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    self.functions[cell][pin] = compile_function(match.group(1))

    def known(self, master):
        return master in self.outputs or master in self.inputs


def compile_function(text):
    """A Liberty function as a Python function of its pins' bit vectors."""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()01\']|\S', text)
    python = []
    names = []
    for token in tokens:
        if token in ('*', '&'):
            python.append('&')
        elif token in ('+', '|'):
            python.append('|')
        elif token == '^':
            python.append('^')
        elif token == '!':
            python.append('~')
        elif token in ('(', ')'):
            python.append(token)
        elif token == '1':
            python.append('MASK')
        elif token == '0':
            python.append('0')
        elif re.match(r'[A-Za-z_]', token):
            names.append(token)
            python.append(f'v["{token}"]')
        else:
            raise ValueError(f'Liberty function {text!r}: token {token!r} is not read')
    expression = ' '.join(python)
    code = compile(f'({expression}) & MASK', text, 'eval')
    return code, sorted(set(names))


def function_of(master):
    """The logic function of a kit cell, without its drive and threshold."""
    match = re.match(r'^([A-Z]+[0-9]*?)(?:x[0-9p]+|xp[0-9]+)[a-zA-Z]*_ASAP7_75t_(?:R|L|SL)$', master)
    return match.group(1) if match else master


def is_register(master):
    return re.match(r'^(DFF|SDF|DHL|DLL)', master) is not None


def is_memory(master):
    return master.startswith('fakeram')


def is_clock_gate(master):
    return function_of(master) == 'ICG'


def is_sequential(master):
    """Registers, SRAMs and clock gates: cells that keep their RTL names."""
    return is_register(master) or is_memory(master) or is_clock_gate(master)


def is_clock_pin(master, pin):
    if is_memory(master):
        return pin == 'clk'
    return pin == 'CLK' and (is_register(master) or is_clock_gate(master))


def register_name(cell):
    """RTL name of a register, without the cell kind that synthesis appends."""
    return cell.split('$', 1)[0]


def scan_twin(master):
    match = re.match(r'^DFFHQNx([1-4])_ASAP7_75t_(R|L|SL)$', master)
    return f'SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}' if match else None


def unit_of(name):
    """Module instance path of a cell: the path up to its last u_* scope."""
    parts = name.split('.')[:-1]
    while parts and not parts[-1].startswith('u_'):
        parts.pop()
    return '.'.join(parts) if parts else 'top'


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
IDENTIFIER = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'
INSTANCE_RE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(' + IDENTIFIER + r')\s*\((.*?)\);', re.S | re.M)
PIN_RE = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
PORT_RE = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(' + IDENTIFIER + r')\s*;', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


def plain(name):
    return name[1:] if name.startswith('\\') else name


def split_connection(text, width):
    """Bits of a pin connection, least significant first."""
    text = text.strip()
    if text.startswith('{'):
        bits = [plain(part.strip()) for part in reversed(text.strip('{}').split(','))]
    elif text == '':
        bits = [None]
    else:
        bits = [plain(text)]
    if len(bits) != width:
        raise ValueError(f'connection {text[:60]} has {len(bits)} bits, the pin {width}')
    return bits


class Netlist:
    """A flat netlist: ports, cells and their pins, each net's driver and loads,
    and the gates in the order of their inputs."""

    def __init__(self, path, library):
        text = open(path).read()
        self.path = path
        self.library = library
        self.inputs = []
        self.outputs = []
        for direction, msb, lsb, name in PORT_RE.findall(text):
            name = plain(name)
            bits = [name] if msb == '' else [f'{name}[{bit}]' for bit in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == 'input' else self.outputs).extend(bits)
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.faults = []
        for port in self.inputs:
            self.driver[port] = ('port', port)
        for master, name, body in INSTANCE_RE.findall(text):
            if master in KEYWORDS:
                continue
            name = plain(name)
            if not library.known(master):
                self.faults.append(f'{name}: master {master} is in no LEF view')
                continue
            self.masters[name] = master
            pins = {}
            for pin, connection in PIN_RE.findall(body.strip()):
                width = library.widths[master].get(pin, 1)
                for bit, net in enumerate(split_connection(connection, width)):
                    if net is not None:
                        pin_name = f'{pin}[{bit}]' if pin in library.widths[master] else pin
                        pins[pin_name] = (net, pin in library.outputs[master])
            self.pins[name] = pins
            for pin_name, (net, is_output) in pins.items():
                if is_output:
                    if net in self.driver:
                        self.faults.append(f'net {net} has two drivers, {self.driver[net]} and {name}/{pin_name}')
                    self.driver[net] = (name, pin_name)
                else:
                    self.loads[net].append((name, pin_name))
        self.port_nets = {}
        for port in self.outputs:
            self.port_nets[port] = port
            self.loads[port].append(('port', port))
        for net, loads in self.loads.items():
            if net not in self.driver:
                self.faults.append(f'net {net} has no driver, first load {loads[0]}')
        self.registers = {}
        for cell, master in self.masters.items():
            if is_sequential(master):
                name = register_name(cell)
                if name in self.registers:
                    self.faults.append(f'registers {self.registers[name]} and {cell} share the RTL name {name}')
                self.registers[name] = cell
        self.order, loops = self.gate_order()
        if loops:
            self.faults.append(f'{len(loops)} gates on combinational loops, first {loops[0]}')

    def is_gate(self, cell):
        return not is_sequential(self.masters[cell])

    def input_pins(self, cell):
        return {pin: net for pin, (net, is_output) in self.pins[cell].items() if not is_output}

    def output_pins(self, cell):
        return {pin: net for pin, (net, is_output) in self.pins[cell].items() if is_output}

    def gate_order(self):
        gates = [cell for cell in self.masters if self.is_gate(cell)]
        waiting = collections.defaultdict(list)
        missing = {}
        for gate in gates:
            drivers = set()
            for net in self.input_pins(gate).values():
                driver = self.driver.get(net, ('port', None))[0]
                if driver != 'port' and self.is_gate(driver):
                    drivers.add(driver)
            missing[gate] = len(drivers)
            for driver in drivers:
                waiting[driver].append(gate)
        ready = sorted(gate for gate in gates if missing[gate] == 0)
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            for follower in waiting.pop(gate, []):
                missing[follower] -= 1
                if missing[follower] == 0:
                    ready.append(follower)
        done = set(order)
        return order, sorted(gate for gate in gates if gate not in done)

    def endpoints(self):
        """Every input pin of a register, SRAM or clock gate, by RTL name, and every output port."""
        points = {}
        for name, cell in self.registers.items():
            for pin, net in self.input_pins(cell).items():
                points[(name, pin)] = net
        for port in self.outputs:
            points[('port', port)] = port
        return points


# ------------------------------------------------------------------------------
# Structural hashes and functional signatures
# ------------------------------------------------------------------------------
SYMMETRIC = {'AND2', 'AND3', 'AND4', 'AND5', 'OR2', 'OR3', 'OR4', 'OR5', 'NAND2', 'NAND3', 'NAND4',
             'NOR2', 'NOR3', 'NOR4', 'XOR2', 'XNOR2', 'MAJ', 'FA', 'HA'}
SUM_OF_GROUPS = re.compile(r'^(AO|OA|AOI|OAI)[0-9]+$')
PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1


def varied(signature):
    """A signature with enough ones and zeros in every part of the patterns
    to stand for its function without the support."""
    for start, width in ((0, 1024), (1024, 512), (1536, 512), (2048, 512), (2560, 512), (3072, 512), (3584, 512)):
        ones = bin((signature >> (PATTERN_BITS - start - width)) & ((1 << width) - 1)).count('1')
        if ones < 16 or ones > width - 16:
            return False
    return True


def digest(*parts):
    return hashlib.blake2b('|'.join(parts).encode(), digest_size=12).hexdigest()


def pin_groups(function, pins):
    """Input pins in groups whose members may be exchanged, and whether
    groups of one size may be exchanged with each other."""
    if function in SYMMETRIC:
        return [sorted(pins)], False
    if SUM_OF_GROUPS.match(function) and all(re.match(r'^[A-Z][0-9]?$', pin) for pin in pins):
        groups = collections.defaultdict(list)
        for pin in pins:
            groups[pin[0]].append(pin)
        return [sorted(groups[letter]) for letter in sorted(groups)], True
    return [[pin] for pin in sorted(pins)], False


class Leaves:
    """Drawn values and support bits of the sources that both netlists share:
    ports, registers by RTL name and SRAM outputs. Each leaf's patterns come
    from its name, in parts of several densities of ones, so that wide ANDs
    and ORs also switch."""

    def __init__(self):
        self.index = {}
        self.values = {}

    def get(self, key):
        if key not in self.values:
            self.index[key] = len(self.index)
            generator = random.Random(digest('leaf', key))
            value = 0
            for width, density in ((1024, 1), (512, 2), (512, -2), (512, 3), (512, -3), (512, 4), (512, -4)):
                part = generator.getrandbits(width)
                for _ in range(abs(density) - 1):
                    other = generator.getrandbits(width)
                    part = part & other if density > 0 else part | other
                value = (value << width) | part
            self.values[key] = value
        return self.values[key], 1 << self.index[key]


class Analysis:
    """Structural hash, signature and support of every net of a netlist."""

    def __init__(self, netlist, leaves, faults):
        self.netlist = netlist
        self.structure = {}
        self.signature = {}
        self.support = {}
        self.gate_structure = {}
        self.leaf_net = {}
        self.position = {gate: index for index, gate in enumerate(netlist.order)}
        library = netlist.library
        for net, (cell, pin) in netlist.driver.items():
            if cell == 'port':
                key = ('port', pin)
            elif netlist.is_gate(cell):
                continue
            else:
                key = ('leaf', register_name(cell), pin)
            value, bit = leaves.get(' '.join(key))
            self.structure[net] = digest(*key)
            self.signature[net] = value
            self.support[net] = bit
            self.leaf_net[bit.bit_length() - 1] = net
        for gate in netlist.order:
            master = netlist.masters[gate]
            function = function_of(master)
            inputs = netlist.input_pins(gate)
            groups, exchangeable = pin_groups(function, list(inputs))
            hashed = [','.join(sorted(self.structure.get(inputs[pin], 'open') for pin in group)) for group in groups]
            if exchangeable:
                by_size = collections.defaultdict(list)
                for group, text in zip(groups, hashed):
                    by_size[len(group)].append(text)
                hashed = [';'.join(sorted(by_size[size])) for size in sorted(by_size)]
            self.gate_structure[gate] = digest('gate', function, *hashed)
            values = {pin: self.signature.get(net, 0) for pin, net in inputs.items()}
            support = 0
            for net in inputs.values():
                support |= self.support.get(net, 0)
            for pin, net in netlist.output_pins(gate).items():
                self.structure[net] = digest(self.gate_structure[gate], pin)
                self.support[net] = support
                entry = library.functions.get(master, {}).get(pin)
                if entry is None:
                    faults.append(f'{gate}: {master} pin {pin} has no Liberty function')
                    self.signature[net] = 0
                    continue
                code, names = entry
                for name in names:
                    if name not in values:
                        values[name] = 0
                self.signature[net] = eval(code, {'MASK': MASK}, {'v': values})


    def cone(self, net, limit):
        """Gates of a net's fan-in cone, in the order of their inputs, or
        None where it holds more than limit gates."""
        netlist = self.netlist
        gates = set()
        stack = [net]
        while stack:
            cell = netlist.driver.get(stack.pop(), ('port', None))[0]
            if cell == 'port' or cell in gates or not netlist.is_gate(cell):
                continue
            gates.add(cell)
            if len(gates) > limit:
                return None
            stack.extend(netlist.input_pins(cell).values())
        return sorted(gates, key=self.position.get)

    def evaluate(self, gates, net, leaf_values, mask):
        """Value of a net with its leaves set, over every pattern at once."""
        library = self.netlist.library
        values = {self.leaf_net[index]: value for index, value in leaf_values.items() if index in self.leaf_net}
        for gate in gates:
            master = self.netlist.masters[gate]
            inputs = {pin: values.get(input_net, 0) for pin, input_net in self.netlist.input_pins(gate).items()}
            for pin, output_net in self.netlist.output_pins(gate).items():
                code, names = library.functions[master][pin]
                for name in names:
                    inputs.setdefault(name, 0)
                values[output_net] = eval(code, {'MASK': mask}, {'v': inputs})
        return values.get(net, 0)


# Work of one proof: patterns times gates of both cones
EXHAUSTIVE_LEAVES = 22
EXHAUSTIVE_WORK = 1 << 26


def exhaustive_patterns(count):
    """Leaf values that together run through all 2**count input patterns."""
    size = 1 << count
    mask = (1 << size) - 1
    patterns = []
    for leaf in range(count):
        run = 1 << leaf
        period = ((1 << run) - 1) << run
        patterns.append(mask // ((1 << (2 * run)) - 1) * period)
    return patterns, mask


def equivalent(old_nets, old_net, new_nets, new_net):
    """True where an old and a new net are proved to carry one function, by
    equal structure or by simulation of every pattern of their leaves; False
    where their signatures differ; None where neither settles it."""
    if old_nets.structure[old_net] == new_nets.structure[new_net]:
        return True
    if old_nets.signature[old_net] != new_nets.signature[new_net]:
        return False
    support = old_nets.support[old_net] | new_nets.support[new_net]
    count = bin(support).count('1')
    if count > EXHAUSTIVE_LEAVES:
        return None
    limit = EXHAUSTIVE_WORK >> count
    old_cone = old_nets.cone(old_net, limit)
    new_cone = new_nets.cone(new_net, limit) if old_cone is not None else None
    if new_cone is None or (len(old_cone) + len(new_cone)) << count > EXHAUSTIVE_WORK:
        return None
    indexes = [index for index in range(support.bit_length()) if support >> index & 1]
    patterns, mask = exhaustive_patterns(count)
    leaf_values = dict(zip(indexes, patterns))
    return old_nets.evaluate(old_cone, old_net, leaf_values, mask) == \
        new_nets.evaluate(new_cone, new_net, leaf_values, mask)


# ------------------------------------------------------------------------------
# Layout view of the old netlist
# ------------------------------------------------------------------------------
class Layout:
    """Cells of the routed layout by name, to tell which old cells still stand
    there with their function; sizes and thresholds may differ."""

    def __init__(self, path, library):
        self.netlist = Netlist(path, library) if path else None

    def has(self, old, cell):
        if self.netlist is None:
            return True
        master = self.netlist.masters.get(cell)
        if master is None:
            return False
        if is_register(old.masters[cell]):
            return is_register(master)
        return function_of(master) == function_of(old.masters[cell])


# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
class Eco:
    def __init__(self, old, new, layout, reuse=True):
        self.reuse = reuse
        self.old = old
        self.new = new
        self.layout = layout
        self.faults = []
        leaves = Leaves()
        self.old_nets = Analysis(old, leaves, self.faults)
        self.new_nets = Analysis(new, leaves, self.faults)

        self.added = {}                  # layout name -> (master, origin, unit)
        self.created = {}                # new netlist gate -> layout name
        self.reference = {}              # new netlist net -> layout reference
        self.connections = collections.OrderedDict()
        self.clock_pins = {}             # (new cell, pin) -> old cells on that clock net
        self.rewired = []
        self.matched_by = collections.Counter()

        # Old nets by structure, and by signature and support, whose driver
        # the layout still has
        self.by_structure = collections.defaultdict(list)
        self.by_function = collections.defaultdict(list)
        self.by_signature = collections.defaultdict(list)
        for net, (cell, pin) in old.driver.items():
            if cell != 'port' and not layout.has(old, cell):
                continue
            source = ('port', pin) if cell == 'port' else ('cell', cell, pin)
            self.by_structure[self.old_nets.structure[net]].append((net, source))
            self.by_function[(self.old_nets.signature[net], self.old_nets.support[net])].append((net, source))
            self.by_signature[self.old_nets.signature[net]].append((net, source))

        self.kept_registers = sorted(set(old.registers) & set(new.registers))
        self.new_registers = sorted(set(new.registers) - set(old.registers))
        self.removed_registers = sorted(set(old.registers) - set(new.registers))
        self.check_registers()
        self.build()
        self.sweep()

    def check_registers(self):
        old, new = self.old, self.new
        if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
            self.faults.append('the ports differ, so the abstract would change')
        for name in self.kept_registers:
            old_master = old.masters[old.registers[name]]
            new_master = new.masters[new.registers[name]]
            if function_of(old_master) != function_of(new_master):
                self.faults.append(f'register {name} changes from {old_master} to {new_master}')
        for name in self.new_registers:
            master = new.masters[new.registers[name]]
            if is_memory(master):
                self.faults.append(f'memory {name} is new')
            elif is_register(master) and scan_twin(master) is None:
                self.faults.append(f'new register {name} ({master}) has no scan twin')
        for name in self.removed_registers:
            if is_memory(old.masters[old.registers[name]]):
                self.faults.append(f'memory {name} is removed')

    # Layout names of new cells: registers keep the new netlist's name,
    # gates take an eco1_ name in their unit
    def layout_name(self, cell):
        if is_sequential(self.new.masters[cell]):
            return cell
        unit, _, leaf = cell.rpartition('.')
        leaf = 'eco1_' + (leaf.strip('_') or leaf)
        return f'{unit}.{leaf}' if unit else leaf

    def connect(self, source, sink):
        key = ' '.join(source)
        entry = self.connections.setdefault(key, {'driver': list(source), 'sinks': []})
        if list(sink) not in entry['sinks']:
            entry['sinks'].append(list(sink))

    def old_match(self, net):
        """An old net that carries the new net's function: same structure
        first, then the same signature over the same registers and ports."""
        if not self.reuse:
            return None
        nets = self.new_nets
        candidates = self.by_structure.get(nets.structure[net])
        if candidates:
            self.matched_by['structure'] += 1
            return self.best(net, candidates)
        candidates = list(self.by_function.get((nets.signature[net], nets.support[net]), []))
        if varied(nets.signature[net]):
            candidates += self.by_signature.get(nets.signature[net], [])
        proved = [(old_net, source) for old_net, source in candidates[:8]
                  if equivalent(self.old_nets, old_net, nets, net)]
        if proved:
            self.matched_by['function'] += 1
            return self.best(net, proved)
        if candidates:
            self.matched_by['unproved'] += 1
        return None

    def best(self, net, candidates):
        """Among equal old nets, the one of the same name, else of the same unit."""
        cell = self.new.driver[net][0]
        for old_net, source in candidates:
            if old_net == net:
                return source
        for old_net, source in candidates:
            if source[0] == 'cell' and unit_of(source[1]) == unit_of(cell):
                return source
        return candidates[0][1]

    def resolve(self, net):
        """Layout reference of a new net: a port, a kept register's output, an
        old net of the same function, or the pin of a new gate."""
        if net in self.reference:
            return self.reference[net]
        cell, pin = self.new.driver[net]
        if cell == 'port':
            reference = ('port', pin)
        elif not self.new.is_gate(cell):
            name = register_name(cell)
            if name in self.old.registers:
                reference = ('cell', self.old.registers[name], pin)
            else:
                reference = ('new', self.layout_name(cell), pin)
        else:
            reference = self.old_match(net)
            if reference is None:
                reference = ('new', self.create(cell), pin)
        self.reference[net] = reference
        return reference

    def create(self, cell):
        if cell in self.created:
            return self.created[cell]
        name = self.layout_name(cell)
        self.created[cell] = name
        master = self.new.masters[cell]
        self.added[name] = (master, 'gate', unit_of(cell))
        for pin, net in self.new.input_pins(cell).items():
            self.feed(cell, name, pin, net)
        return name

    def feed(self, cell, name, pin, net):
        """Connects an input of a new cell; a clock pin from an old clock net
        joins the old registers on that net instead."""
        source = self.resolve(net)
        if is_clock_pin(self.new.masters[cell], pin) and source[0] != 'new':
            self.clock_pins[(name, pin)] = self.clock_group(source)
            return
        self.connect(source, ('new', name, pin))

    def clock_group(self, source):
        if source[0] == 'port':
            old_net = source[1]
        else:
            old_net = self.old.output_pins(source[1]).get(source[2])
        members = sorted(cell for cell, pin in self.old.loads.get(old_net, [])
                         if cell != 'port' and is_clock_pin(self.old.masters[cell], pin))
        if not members:
            self.faults.append(f'no old register or clock gate is clocked from {old_net}')
        return members

    def build(self):
        old, new = self.old, self.new
        old_points = old.endpoints()
        new_points = new.endpoints()
        self.changed_points = []
        self.verdicts = collections.Counter()
        self.new_leaves = 0
        for net, bit in self.new_nets.support.items():
            cell = new.driver[net][0]
            if cell != 'port' and not new.is_gate(cell) and register_name(cell) not in old.registers:
                self.new_leaves |= bit
        for point, net in sorted(new_points.items()):
            name, pin = point
            if name in self.new_registers:
                continue
            old_net = old_points.get(point)
            if old_net is None:
                self.faults.append(f'{name}/{pin} is new on a kept register')
                continue
            # An input is unchanged where its function is proved equal, or
            # where its signature is equal over old sources only; the
            # equivalence check of the final netlist then proves these.
            # Any input that reads a new register is changed.
            if self.new_nets.support[net] & self.new_leaves:
                verdict = False
            else:
                verdict = equivalent(self.old_nets, old_net, self.new_nets, net)
            self.verdicts[verdict] += 1
            if verdict or verdict is None:
                continue
            self.changed_points.append(point)
            sink = ('port', pin) if name == 'port' else ('cell', old.registers[name], pin)
            if name != 'port' and is_clock_pin(new.masters[new.registers[name]], pin):
                self.faults.append(f'the clock of {name} changes')
                continue
            self.connect(self.resolve(net), sink)
            self.rewired.append(sink)
        for point in old_points:
            if point[0] in self.kept_registers and point not in new_points:
                self.faults.append(f'{point[0]}/{point[1]} is left open in the new netlist')

        for name in self.new_registers:
            cell = new.registers[name]
            master = new.masters[cell]
            self.added[cell] = (scan_twin(master) if is_register(master) else master, 'register', unit_of(cell))
            for pin, net in new.input_pins(cell).items():
                self.feed(cell, cell, pin, net)

    def sweep(self):
        """Old gates that nothing reads once the changed inputs are rewired."""
        old = self.old
        rewired = {(sink[1], sink[2]) for sink in self.rewired if sink[0] == 'cell'}
        rewired_ports = {sink[1] for sink in self.rewired if sink[0] == 'port'}
        live = set()
        stack = []
        for name in self.kept_registers:
            cell = old.registers[name]
            for pin, net in old.input_pins(cell).items():
                if (cell, pin) not in rewired:
                    stack.append(net)
        for port in old.outputs:
            if port not in rewired_ports:
                stack.append(port)
        for entry in self.connections.values():
            driver = entry['driver']
            if driver[0] == 'cell':
                stack.append(old.output_pins(driver[1])[driver[2]])
        for group in self.clock_pins.values():
            for cell in group:
                stack.extend(net for pin, net in old.input_pins(cell).items() if pin == 'CLK')
        while stack:
            net = stack.pop()
            cell = old.driver.get(net, ('port', None))[0]
            if cell == 'port' or cell in live or not old.is_gate(cell):
                continue
            live.add(cell)
            stack.extend(old.input_pins(cell).values())
        dead = {cell for cell in old.masters if old.is_gate(cell) and cell not in live}
        self.removed_gates = sorted(dead - self.layout_live(dead))

    def layout_live(self, dead):
        """Old gates that the layout still reads. Its repair rebuilt cones and
        swapped pins, so a kept cell there may read a gate that the old
        netlist's own kept cells do not; such a gate stays."""
        layout = self.layout.netlist
        if layout is None:
            return set()
        rewired = {(sink[1], sink[2]) for sink in self.rewired if sink[0] == 'cell'}
        stack = []
        for cell, master in layout.masters.items():
            if layout.is_gate(cell) or cell in dead:
                continue
            for pin, net in layout.input_pins(cell).items():
                if (cell, pin) not in rewired:
                    stack.append(net)
        stack.extend(port for port in layout.outputs)
        for entry in self.connections.values():
            driver = entry['driver']
            if driver[0] == 'cell' and driver[1] in layout.masters:
                stack.extend(layout.output_pins(driver[1]).values())
        seen = set()
        while stack:
            net = stack.pop()
            cell = layout.driver.get(net, ('port', None))[0]
            if cell == 'port' or cell in seen or not layout.is_gate(cell):
                continue
            seen.add(cell)
            stack.extend(layout.input_pins(cell).values())
        kept = dead & seen
        self.kept_by_layout = sorted(kept)
        return kept


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return '{' + ' '.join(tcl_word(part) for part in item) + '}'
    return '{' + str(item) + '}'


def write_reports(eco, out_dir, args):
    os.makedirs(out_dir, exist_ok=True)
    old, new = eco.old, eco.new
    removed_registers = [old.registers[name] for name in eco.removed_registers]
    removed = eco.removed_gates + removed_registers
    in_layout = [cell for cell in removed if eco.layout.has(old, cell)]

    by_unit = collections.defaultdict(collections.Counter)
    for cell in eco.removed_gates:
        by_unit[unit_of(cell)]['gates removed'] += 1
    for cell in removed_registers:
        by_unit[unit_of(cell)]['registers removed'] += 1
    for name, (master, origin, unit) in eco.added.items():
        by_unit[unit][f'{origin}s added'] += 1
    for sink in eco.rewired:
        by_unit[unit_of(sink[1]) if sink[0] == 'cell' else 'top']['inputs rewired'] += 1
    columns = ['gates removed', 'gates added', 'registers removed', 'registers added', 'inputs rewired']

    old_structures = collections.Counter(eco.old_nets.gate_structure.values())
    new_structures = collections.Counter(eco.new_nets.gate_structure.values())
    mapped = sum(min(count, old_structures[value]) for value, count in new_structures.items())

    lines = [f'eco_diff: old netlist {args.old}, {len(old.masters)} cells, {len(old.registers)} registers and SRAMs',
             f'eco_diff: new netlist {args.new}, {len(new.masters)} cells, {len(new.registers)} registers and SRAMs',
             f'eco_diff: {mapped} of {len(new.order)} new gates match an old gate by the structure of their cone',
             f'eco_diff: {len(eco.changed_points)} register, SRAM and port inputs change their function, '
             f'{len(eco.new_registers)} registers are new and {len(eco.removed_registers)} gone',
             f'eco_diff: inputs of new cells found on old nets: {eco.matched_by["structure"]} by structure, '
             f'{eco.matched_by["function"]} by function ({eco.matched_by["unproved"]} equal signatures not proved)',
             f'eco_diff: inputs of registers, SRAMs, clock gates and ports: {eco.verdicts[True]} proved unchanged '
             f'(structure or every pattern), {eco.verdicts[False]} changed, {eco.verdicts[None]} equal in signature and left to the equivalence check',
             '', f'{"unit":<40}' + ''.join(f'{column:>18}' for column in columns)]
    totals = collections.Counter()
    for unit in sorted(by_unit):
        totals.update(by_unit[unit])
        lines.append(f'{unit:<40}' + ''.join(f'{by_unit[unit][column]:>18}' for column in columns))
    lines.append(f'{"all":<40}' + ''.join(f'{totals[column]:>18}' for column in columns))
    lines.append('')
    lines.append(f'{len(in_layout)} of the {len(removed)} removed cells stand in the layout by name; '
                 'the others were restructured by its repair')
    lines.append(f'{len(getattr(eco, "kept_by_layout", []))} old gates that the new logic no longer reads '
                 'stay because the layout\'s restructured cells read them')
    for name in eco.new_registers:
        lines.append(f'register added    {new.registers[name]}')
    for cell in removed_registers:
        lines.append(f'register removed  {cell}')
    for sink in eco.rewired:
        lines.append(f'input rewired     {"/".join(sink[1:])}')
    for name, (master, origin, unit) in sorted(eco.added.items()):
        if origin == 'gate':
            lines.append(f'gate added        {name} {master}')
    for cell in eco.removed_gates:
        lines.append(f'gate removed      {cell} {old.masters[cell]}')
    summary = '\n'.join(lines) + '\n'
    with open(os.path.join(out_dir, 'summary.txt'), 'w') as handle:
        handle.write(summary)

    record = {
        'remove': removed,
        'add': [{'name': name, 'master': master, 'origin': origin, 'unit': unit}
                for name, (master, origin, unit) in sorted(eco.added.items())],
        'nets': list(eco.connections.values()),
        'clocks': [{'cell': cell, 'pin': pin, 'group': group} for (cell, pin), group in sorted(eco.clock_pins.items())],
        'registers_added': [new.registers[name] for name in eco.new_registers],
        'registers_removed': removed_registers,
        'inputs_rewired': eco.rewired,
    }
    with open(os.path.join(out_dir, 'changes.json'), 'w') as handle:
        json.dump(record, handle, indent=1)

    with open(os.path.join(out_dir, 'changes.tcl'), 'w') as handle:
        handle.write('# ECO in the names of the old netlist and its layout, from scripts/eco_diff.py\n')
        handle.write(f'set eco_remove_cells {tcl_word(removed)}\n')
        handle.write(f'set eco_removed_registers {tcl_word(removed_registers)}\n')
        handle.write('set eco_add_cells {\n')
        for name, (master, origin, unit) in sorted(eco.added.items()):
            handle.write(f'  {tcl_word([name, master, origin])}\n')
        handle.write('}\n')
        handle.write('set eco_nets {\n')
        for entry in eco.connections.values():
            handle.write(f'  {tcl_word([entry["driver"], entry["sinks"]])}\n')
        handle.write('}\n')
        handle.write('set eco_clock_pins {\n')
        for (cell, pin), group in sorted(eco.clock_pins.items()):
            handle.write(f'  {tcl_word([cell, pin, group])}\n')
        handle.write('}\n')
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='old synthesized netlist')
    parser.add_argument('--new', required=True, help='new synthesized netlist')
    parser.add_argument('--layout', help='netlist of the routed layout that the ECO edits')
    parser.add_argument('--out', required=True, help='output folder')
    parser.add_argument('--expect-unchanged', action='store_true', help='fail unless nothing changes')
    parser.add_argument('--no-reuse', action='store_true',
                        help='feed the new logic from registers, SRAMs and ports only, never from an old '
                             'gate: the layout\'s repair may have restructured the old gates that the old '
                             'netlist names')
    args = parser.parse_args()

    platform = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7')
    lef_files = sorted(glob.glob(os.path.join(platform, 'lef', 'asap7sc7p5t_28_*_1x_*.lef')))
    lef_files.append(os.path.join(platform, 'lef', 'fakeram7_128x64.lef'))
    liberty_files = sorted(glob.glob(os.path.join(platform, 'lib', 'NLDM', 'asap7sc7p5t_*_[RLS]*VT_SS_nldm_*.lib*')))
    for path in lef_files:
        if not os.path.isfile(path):
            sys.exit(f'eco_diff: FAIL  LEF view {path} not found')
    if len(liberty_files) < 15:
        sys.exit(f'eco_diff: FAIL  {len(liberty_files)} Liberty views found under {platform}, 15 expected')
    library = Library(lef_files, liberty_files)

    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    layout = Layout(args.layout, library)
    faults = [f'old: {fault}' for fault in old.faults] + [f'new: {fault}' for fault in new.faults]
    if layout.netlist is not None:
        faults += [f'layout: {fault}' for fault in layout.netlist.faults if 'no driver' not in fault]
    eco = Eco(old, new, layout, reuse=not args.no_reuse)
    faults += eco.faults
    summary = write_reports(eco, args.out, args)
    print('\n'.join(line for line in summary.split('\n')
                    if not line.startswith(('gate added', 'gate removed', 'input rewired'))))

    changed = len(eco.removed_gates) + len(eco.added) + len(eco.rewired) + len(eco.removed_registers)
    if args.expect_unchanged and changed:
        faults.append(f'{changed} cells or inputs differ where none should')
    if faults:
        for fault in faults[:40]:
            print(f'eco_diff: cannot map: {fault}')
        print(f'eco_diff: FAIL  {len(faults)} faults')
        sys.exit(1)
    print(f'eco_diff: PASS  {len(eco.removed_gates) + len(eco.removed_registers)} cells removed, '
          f'{len(eco.added)} added ({len(eco.new_registers)} registers), {len(eco.rewired)} inputs rewired')


if __name__ == '__main__':
    main()
