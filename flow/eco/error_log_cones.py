#!/usr/bin/env python3
# Register cones of the error log ECO, for the copy plan and its check

import argparse
import gzip
import random
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|ASYNC)')
TIE = re.compile(r'^TIE(HI|LO)x')
BUFFER = re.compile(r'^(BUF|HB\d)x')
STANDARD = re.compile(r'_ASAP7_75t_(L|R|SL)$')
DRIVE = re.compile(r'x[0-9p]+f?_ASAP7_75t_(L|R|SL)$')
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
ANONYMOUS = re.compile(r'^_\d+_$')
STANDARD_LIB = re.compile(r'asap7sc7p5t_')
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def family(cell_type):
    return DRIVE.sub('', cell_type)


def register_name(cell_name):
    return REGISTER_SUFFIX.sub('', cell_name)


def bit_name(pin, width, index):
    return pin if width == 1 else f'{pin}[{index}]'


def yosys_json(verilog, liberty, out):
    reads = ' '.join(f'read_liberty -lib {path};' for path in liberty)
    subprocess.run(['yosys', '-q', '-p', f'{reads} read_verilog {verilog}; write_json {out}'], check=True)
    with open(out) as handle:
        modules = json.load(handle)['modules']
    return modules['llc_slice']


# Output functions of the standard cells, as Python expressions of their input pins
def cell_functions(liberty, out):
    if os.path.exists(out):
        with open(out) as handle:
            return json.load(handle)
    functions = {}
    for path in liberty:
        if not STANDARD_LIB.search(path):
            continue
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    functions.setdefault(cell, {})[pin] = re.sub(r'\b([A-Za-z]\w*)\b', r"pins['\1']", text)
    with open(out, 'w') as handle:
        json.dump(functions, handle)
    return functions


class Netlist:
    def __init__(self, module, table):
        self.table = table
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_name = {}
        self.port_bits = {}
        for name, port in module['ports'].items():
            width = len(port['bits'])
            for index, bit in enumerate(port['bits']):
                label = bit_name(name, width, index)
                self.port_bits[label] = (port['direction'], bit)
                if port['direction'] == 'input':
                    self.driver[bit] = ('port', label)
                else:
                    self.loads[bit].append(('port', label))
        for name, cell in module['cells'].items():
            directions = cell.get('port_directions', {})
            pins = {}
            for pin, bits in cell['connections'].items():
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit(f'cell {name} ({cell["type"]}) has a pin {pin} of no known direction')
                for index, bit in enumerate(bits):
                    label = bit_name(pin, len(bits), index)
                    pins[label] = (direction, bit)
                    if direction == 'output':
                        self.driver[bit] = ('cell', name, label)
                    else:
                        self.loads[bit].append(('cell', name, label))
            self.cells[name] = (cell['type'], pins)
        for name, net in module['netnames'].items():
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    self.net_name.setdefault(bit, bit_name(name, len(net['bits']), index))
        self.keys = {}
        self.aliases = None
        self.registers = {}
        for name, (cell_type, pins) in self.cells.items():
            if SEQUENTIAL.match(cell_type):
                self.registers[register_name(name)] = name

    # Registers that synthesis left unnamed (_123_) are told apart by their D and clock keys,
    # in which unnamed registers stand for each other.
    def anonymous(self):
        result = {}
        for register, name in self.registers.items():
            if ANONYMOUS.match(register):
                pins = self.cells[name][1]
                result.setdefault((self.key(pins['D'][1]), self.key(pins['CLK'][1])), []).append(register)
        return result

    def rename(self, aliases):
        self.aliases = aliases
        self.keys = {}
        self.values = {}
        self.registers = {aliases.get(register, register): name for register, name in self.registers.items()}

    def register(self, name):
        register = register_name(name)
        if self.aliases is None:
            return '_anonymous_' if ANONYMOUS.match(register) else register
        return self.aliases.get(register, register)

    def kind(self, name):
        cell_type = self.cells[name][0]
        if not STANDARD.search(cell_type):
            return 'macro'
        if SEQUENTIAL.match(cell_type):
            return 'register'
        if TIE.match(cell_type):
            return 'tie'
        if BUFFER.match(cell_type):
            return 'buffer'
        return 'gate'

    def inputs(self, name):
        return sorted((pin, bit) for pin, (direction, bit) in self.cells[name][1].items() if direction == 'input')

    # Structural key of a net, from cell families and pins down to registers, ports, macro pins
    # and constants, with buffers passed through
    def key(self, bit):
        if bit in self.keys:
            return self.keys[bit]
        if not isinstance(bit, int):
            result = ('const', bit)
        elif bit not in self.driver:
            result = ('undriven', self.net_name.get(bit, str(bit)))
        else:
            source = self.driver[bit]
            if source[0] == 'port':
                result = ('port', source[1])
            else:
                name, pin = source[1], source[2]
                kind = self.kind(name)
                if kind == 'register':
                    result = ('register', self.register(name), pin)
                elif kind == 'macro':
                    result = ('macro', name, pin)
                elif kind == 'tie':
                    result = ('const', '1' if 'HI' in self.cells[name][0] else '0')
                elif kind == 'buffer':
                    result = self.key(self.inputs(name)[0][1])
                else:
                    node = (family(self.cells[name][0]), pin,
                            tuple((input_pin, self.key(input_bit)) for input_pin, input_bit in self.inputs(name)))
                    result = ('node', self.table.setdefault(node, len(self.table)))
        self.keys[bit] = result
        return result

    def root(self, bit):
        while isinstance(bit, int) and bit in self.driver and self.driver[bit][0] == 'cell' \
                and self.kind(self.driver[bit][1]) == 'buffer':
            bit = self.inputs(self.driver[bit][1])[0][1]
        return bit

    # Values of a net under WIDTH random patterns at once. Each leaf draws its patterns from its
    # own name, so that both netlists see the same ones.
    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        found = leaf(self, bit)
        if found is not None and found[0] == 'const':
            result = MASK if found[1] == '1' else 0
        elif found is not None:
            result = random.Random(repr(found)).getrandbits(WIDTH)
        else:
            name, pin = self.driver[bit][1], self.driver[bit][2]
            cell_type, pins = self.cells[name]
            inputs = {input_pin: self.value(input_bit) for input_pin, input_bit in self.inputs(name)}
            result = eval(self.functions[cell_type][pin], {}, {'pins': inputs}) & MASK
        self.values[bit] = result
        return result

    # Every register and macro input and every output port, with the key of its net
    def endpoints(self):
        result = {}
        for name, (cell_type, pins) in self.cells.items():
            kind = self.kind(name)
            if kind not in ('register', 'macro'):
                continue
            owner = self.register(name) if kind == 'register' else name
            for pin, (direction, bit) in pins.items():
                if direction == 'input':
                    result[(kind, owner, pin)] = self.key(bit)
        for label, (direction, bit) in self.port_bits.items():
            if direction == 'output':
                result[('port', label, '')] = self.key(bit)
        return result

    # Gates of a net's fan-in cone, buffers left out
    def cone(self, bit, seen=None):
        seen = set() if seen is None else seen
        bit = self.root(bit)
        if not isinstance(bit, int) or bit not in self.driver or self.driver[bit][0] != 'cell':
            return seen
        name = self.driver[bit][1]
        if self.kind(name) != 'gate' or name in seen:
            return seen
        seen.add(name)
        for _, input_bit in self.inputs(name):
            self.cone(input_bit, seen)
        return seen


def load_netlists(arguments, *paths):
    table = {}
    functions = cell_functions(arguments.liberty, os.path.join(arguments.work, 'functions.json'))
    result = []
    for index, path in enumerate(paths):
        out = os.path.join(arguments.work, f'netlist_{index}.json')
        netlist = Netlist(yosys_json(path, arguments.liberty, out), table)
        netlist.functions = functions
        netlist.values = {}
        result.append(netlist)
    return result


def tcl_word(text):
    return '{' + text + '}'


def plan(arguments):
    base, patched = load_netlists(arguments, arguments.base, arguments.patched)
    database = {}
    with open(arguments.database_cells) as handle:
        for line in handle:
            name, master = line.split()
            database[name] = master
    neighbours = [pair.split('=') for pair in arguments.neighbour]

    base_anonymous = base.anonymous()
    patched_anonymous = patched.anonymous()
    aliases = {}
    for signature, names in patched_anonymous.items():
        if len(names) == 1 and len(base_anonymous.get(signature, [])) == 1:
            aliases[names[0]] = base_anonymous[signature][0]

    # The rest in the order that synthesis wrote them, proved below like any other register
    unmatched_base = [name for names in base_anonymous.values() for name in names if name not in aliases.values()]
    unmatched_patched = [name for names in patched_anonymous.values() for name in names if name not in aliases]
    ordinal = lambda name: int(name.strip('_'))
    for base_name, patched_name in zip(sorted(unmatched_base, key=ordinal), sorted(unmatched_patched, key=ordinal)):
        aliases[patched_name] = base_name
    base.rename({})
    patched.rename(aliases)
    with open(os.path.join(arguments.work, 'aliases.json'), 'w') as handle:
        json.dump(aliases, handle)

    base_endpoints = base.endpoints()
    patched_endpoints = patched.endpoints()

    # Registers that are new or whose pins changed; any other change is refused
    new_registers = sorted(set(patched.registers) - set(base.registers))
    removed_registers = sorted(set(base.registers) - set(patched.registers))
    differ = sorted(point for point, key in patched_endpoints.items()
                    if point in base_endpoints and base_endpoints[point] != key)

    # Synthesis restructures cones that the patch does not touch. A cone whose structure
    # differs is changed when random patterns tell it apart, or else when no proof of its
    # equality is found.
    same = [point for point in differ
            if base.value(endpoint_bit(base, point)) == patched.value(endpoint_bit(patched, point))]
    results = prove(arguments, 'differ', base, [endpoint_bit(base, point) for point in same],
                    patched, [endpoint_bit(patched, point) for point in same])
    restructured = [point for point, result in zip(same, results) if result]
    changed = [point for point in differ if point not in set(restructured)]
    with open(os.path.join(arguments.work, 'restructured.txt'), 'w') as handle:
        handle.write(''.join(f'{" ".join(point)}\n' for point in restructured))
    missing = sorted(set(base_endpoints) - set(patched_endpoints))
    refused = [point for point in changed if point[0] != 'register' or point[2] != 'D']
    if removed_registers or refused or [point for point in missing if point[1] not in removed_registers]:
        raise SystemExit(f'changes outside register D pins: removed {removed_registers}, '
                         f'changed {refused}, missing {missing[:10]}')
    changed_registers = [point[1] for point in changed]

    # Reusable nets of the base: the root of each key and of each function, when the database
    # still holds its driver. A net of equal function but other structure is taken only once
    # proved equal.
    base_nets = {}
    base_functions = {}
    for bit in base.driver:
        root = base.root(bit)
        source = base.driver.get(root)
        key = base.key(root)
        if key[0] != 'node':
            continue
        name, pin = source[1], source[2]
        if name in database and family(database[name]) == family(base.cells[name][0]):
            base_nets.setdefault(key, ('gate', name, pin))
            if base.value(root) not in (0, MASK):
                base_functions.setdefault(base.value(root), (('gate', name, pin), root))

    # Exactly the D net of an existing register, for a new register that shares it
    base_d_pins = {}
    base_d_functions = {}
    for point, key in base_endpoints.items():
        if point[0] == 'register' and point[2] == 'D':
            base_d_pins.setdefault(key, []).append(base.registers[point[1]])
            d_bit = endpoint_bit(base, point)
            base_d_functions.setdefault(base.value(d_bit), (base.registers[point[1]], d_bit))

    def build(refused_bits):
        cells = {}
        nets = {}
        tokens = {}
        pending = {}

        def new_net(bit):
            name = arguments.prefix + re.sub(r'\W', '_', patched.net_name.get(bit, f'n{bit}').strip('_'))
            while name in nets.values():
                name += '_'
            nets[bit] = name
            return ('new', name)

        def resolve(bit):
            key = patched.key(bit)
            bit = patched.root(bit)
            if bit in tokens:
                return tokens[bit]
            value = patched.value(bit)
            if key[0] == 'const':
                token = ('const', key[1])
            elif key[0] == 'port':
                token = ('port', key[1])
            elif key[0] == 'macro':
                token = ('macro', key[1], key[2])
            elif key[0] == 'register' and key[1] in base.registers:
                token = ('register', base.registers[key[1]], key[2])
            elif key[0] == 'register':
                token = new_net(bit)
            elif key[0] == 'node' and key in base_nets:
                token = base_nets[key]
            elif key[0] == 'node' and value in base_functions and bit not in refused_bits:
                token, base_bit = base_functions[value]
                pending[bit] = base_bit
            elif key[0] == 'node':
                name = patched.driver[bit][1]
                cell_name = arguments.prefix + re.sub(r'\W', '_', name.strip('_'))
                cells.setdefault(name, {'name': cell_name, 'master': patched.cells[name][0], 'pins': {}})
                token = new_net(bit)
                tokens[bit] = token
                cells[name]['pins'][patched.driver[bit][2]] = token
                for pin, input_bit in patched.inputs(name):
                    cells[name]['pins'][pin] = resolve(input_bit)
            else:
                raise SystemExit(f'net {patched.net_name.get(bit, bit)} has no driver ({key})')
            tokens[bit] = token
            return token

        registers = []
        for register in changed_registers + new_registers:
            cell = patched.registers[register]
            cell_type, pins = patched.cells[cell]
            d_bit = pins['D'][1]
            if register in new_registers:
                if not cell_type.startswith('DFFHQN'):
                    raise SystemExit(f'new register {cell} is a {cell_type}, not a DFFHQN')
                shared = base_d_pins.get(patched.key(d_bit), [])
                function = base_d_functions.get(patched.value(d_bit))
                if shared:
                    token = ('dpin', shared[0])
                elif function and d_bit not in refused_bits:
                    token = ('dpin', function[0])
                    pending[d_bit] = function[1]
                else:
                    token = resolve(d_bit)
                neighbour = next((other for pattern, other in neighbours if register.startswith(pattern)), None)
                if neighbour is None or neighbour not in base.registers:
                    raise SystemExit(f'new register {register} has no neighbour among the base registers')
                clocks = {patched.key(pins['CLK'][1]), base.key(base.cells[base.registers[neighbour]][1]['CLK'][1])}
                if clocks != {('port', 'clk')}:
                    raise SystemExit(f'new register {register} or its neighbour {neighbour} is not clocked by '
                                     f'the clk port itself: {clocks}')
                output = resolve(pins['QN'][1]) if 'QN' in pins else None
                registers.append({'name': cell, 'state': 'new', 'd': token, 'qn': output,
                                  'neighbour': base.registers[neighbour]})
            else:
                registers.append({'name': base.registers[register], 'state': 'changed', 'd': resolve(d_bit)})
        return cells, nets, registers, pending

    # Nets taken by function are proved in one batch; any without a proof is copied instead
    refused_bits = set()
    while True:
        cells, nets, registers, pending = build(refused_bits)
        pairs = sorted(pending.items())
        results = prove(arguments, 'reuse', base, [base_bit for _, base_bit in pairs],
                        patched, [bit for bit, _ in pairs])
        failed = {bit for (bit, _), result in zip(pairs, results) if not result}
        print(f'error_log_cones: {len(pairs) - len(failed)} of {len(pairs)} nets taken by function proved equal')
        if not failed:
            break
        refused_bits |= failed

    # Cells of each register's copied cone, for its anchor, and the cone sizes
    cone_cells = {}
    by_output = {token: name for name, cell in cells.items() for pin, token in cell['pins'].items()
                 if patched.cells[name][1][pin][0] == 'output'}

    def copied(token, seen):
        name = by_output.get(token)
        if name is None or name in seen:
            return
        seen.add(name)
        for pin, input_token in cells[name]['pins'].items():
            if patched.cells[name][1][pin][0] == 'input':
                copied(input_token, seen)

    for register in registers:
        seen = set()
        copied(register['d'], seen)
        cone_cells[register['name']] = seen
        patched_cell = patched.registers[register_name(register['name'])] \
            if register['state'] == 'changed' else register['name']
        register['cone'] = len(patched.cone(patched.cells[patched_cell][1]['D'][1]))
        register['copied'] = len(seen)

    def token_word(token):
        return tcl_word(' '.join(tcl_word(str(part)) for part in token))

    with open(arguments.plan, 'w') as handle:
        for register in registers:
            handle.write(f'lappend error_log_registers [list {tcl_word(register["name"])} {register["state"]} '
                         f'{token_word(register["d"])} {token_word(register.get("qn") or ())} '
                         f'{tcl_word(register.get("neighbour", ""))} {register["cone"]} {register["copied"]}]\n')
        for name, cell in sorted(cells.items()):
            loads = [register['name'] for register in registers if name in cone_cells[register['name']]]
            pins = ' '.join(f'{tcl_word(pin)} {token_word(token)}' for pin, token in sorted(cell['pins'].items()))
            handle.write(f'lappend error_log_cells [list {tcl_word(cell["name"])} {cell["master"]} '
                         f'[list {" ".join(tcl_word(load) for load in loads)}] [list {pins}]]\n')
    print(f'error_log_cones: {len(restructured)} restructured cones proved equal, '
          f'{len(changed_registers)} changed and {len(new_registers)} new registers, '
          f'{len(cells)} cells to copy, {len(nets)} new nets')


# Leaf of a cone, or None for a gate
def leaf(netlist, bit):
    if not isinstance(bit, int):
        return ('const', bit)
    source = netlist.driver.get(bit)
    if source is None:
        return ('undriven', netlist.net_name.get(bit, str(bit)))
    if source[0] == 'port':
        return ('port', source[1])
    kind = netlist.kind(source[1])
    if kind == 'register':
        return ('register', netlist.register(source[1]), source[2])
    if kind == 'macro':
        return ('macro', source[1], source[2])
    if kind == 'tie':
        return ('const', '1' if 'HI' in netlist.cells[source[1]][0] else '0')
    return None


def cone_module(netlist, bits, leaves, prefix):
    wires = set()
    instances = {}

    def wire(bit):
        found = leaf(netlist, bit)
        if found is not None:
            if found[0] == 'const':
                return "1'b" + ('1' if found[1] == '1' else '0')
            return leaves.setdefault(found, f'leaf_{len(leaves)}')
        cell = netlist.driver[bit][1]
        if cell not in instances:
            number = len(instances)
            instances[cell] = None
            cell_type, pins = netlist.cells[cell]
            for direction, pin_bit in pins.values():
                if direction == 'output':
                    wires.add(pin_bit)
            connections = ', '.join(f'.{pin}({wire(pin_bit) if direction == "input" else f"{prefix}_{pin_bit}"})'
                                    for pin, (direction, pin_bit) in sorted(pins.items()))
            instances[cell] = f'  {cell_type} {prefix}_cell_{number} ({connections});'
        return f'{prefix}_{bit}'

    outputs = [f'  assign out_{index} = {wire(bit)};' for index, bit in enumerate(bits)]
    return [f'  wire {prefix}_{bit};' for bit in sorted(wires)] + list(instances.values()) + outputs


# Proof that pairs of nets have equal cones, leaves matched by register, port and macro pin.
# ABC sweeps the miter of every pair at once; a pair whose difference it does not reduce to
# zero counts as different.
def prove(arguments, tag, gold, gold_bits, gate, gate_bits):
    if not gold_bits:
        return []
    leaves = {}
    bodies = [cone_module(gold, gold_bits, leaves, 'gold'), cone_module(gate, gate_bits, leaves, 'gate')]
    inputs = list(leaves.values())
    count = len(gold_bits)
    outputs = [f'out_{index}' for index in range(count)]
    declarations = [f'  input {name};' for name in inputs] + [f'  output {name};' for name in outputs]
    miter = os.path.join(arguments.work, f'{tag}.v')
    with open(miter, 'w') as handle:
        for label, body in zip(('gold', 'gate'), bodies):
            handle.write(f'module {label} ({", ".join(inputs + outputs)});\n' + '\n'.join(declarations + body)
                         + '\nendmodule\n')
        handle.write(f'module miter ({", ".join(inputs + [f"differ_{index}" for index in range(count)])});\n')
        handle.write(''.join(f'  input {name};\n' for name in inputs))
        for index in range(count):
            handle.write(f'  wire gold_{index};\n  wire gate_{index};\n  output differ_{index};\n'
                         f'  assign differ_{index} = gold_{index} ^ gate_{index};\n')
        connections = ''.join(f'.{name}({name}), ' for name in inputs)
        for label in ('gold', 'gate'):
            ports = ', '.join(f'.out_{index}({label}_{index})' for index in range(count))
            handle.write(f'  {label} {label}_cones ({connections}{ports});\n')
        handle.write('endmodule\n')

    aiger = os.path.join(arguments.work, f'{tag}.aig')
    names = os.path.join(arguments.work, f'{tag}.map')
    swept = os.path.join(arguments.work, f'{tag}_swept.blif')
    commands = [f'read_liberty -ignore_miss_func {path}' for path in arguments.liberty if STANDARD_LIB.search(path)]
    commands += [f'read_verilog {miter}', 'hierarchy -check -top miter', 'flatten', 'opt_clean', 'techmap',
                 'opt -fast', 'aigmap', f'write_aiger -map {names} {aiger}']
    script = os.path.join(arguments.work, f'{tag}.ys')
    with open(script, 'w') as handle:
        handle.write('\n'.join(commands) + '\n')
    log = os.path.join(arguments.work, f'{tag}.log')
    with open(log, 'w') as handle:
        for command in (['yosys', '-s', script],
                        ['yosys-abc', '-c', f'read_aiger {aiger}; &get -n; &fraig -x; &put; write_blif {swept}']):
            if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
                raise SystemExit(f'{command[0]} failed, see {log}')

    order = {}
    with open(names) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == 'output':
                order[int(fields[1])] = int(fields[3].split('_')[-1])
    with open(swept) as handle:
        text = handle.read().replace('\\\n', ' ')
    zero = set(re.findall(r'^\.names (\S+)\n(?: 0\n|(?=\.))', text, re.M))
    outputs = re.search(r'^\.outputs (.*)$', text, re.M).group(1).split()
    proved = {order[position] for position, name in enumerate(outputs) if name in zero}
    return [index in proved for index in range(count)]


def endpoint_bit(netlist, point):
    kind, owner, pin = point
    if kind == 'port':
        return netlist.port_bits[owner][1]
    cell = netlist.registers[owner] if kind == 'register' else owner
    return netlist.cells[cell][1][pin][1]


# Check of each listed register's D cone in the database netlist against the patched netlist
def check(arguments):
    patched, database = load_netlists(arguments, arguments.patched, arguments.database)
    with open(arguments.aliases) as handle:
        patched.rename(json.load(handle))
    database.rename({})
    registers = [register_name(name) for name in arguments.register]
    for register in registers:
        for netlist, label in ((patched, 'patched netlist'), (database, 'database netlist')):
            if register not in netlist.registers:
                raise SystemExit(f'{label}: no register {register}')
    points = [('register', register, 'D') for register in registers]
    results = prove(arguments, 'cones', patched, [endpoint_bit(patched, point) for point in points],
                    database, [endpoint_bit(database, point) for point in points])
    failed = [register for register, result in zip(registers, results) if not result]

    # Every other register, macro and port input under random patterns. Clock and scan pins are
    # left out, and so are the scan outputs, which the chains drive only after synthesis.
    def compared(point):
        return point[2] not in ('CLK', 'clk', 'SE', 'SI') and not point[1].startswith('scan_out')

    patched_points = [point for point in patched.endpoints() if compared(point)]
    database_points = set(point for point in database.endpoints() if compared(point))
    missing = [point for point in patched_points if point not in database_points]
    differ = [point for point in patched_points if point in database_points
              and patched.value(endpoint_bit(patched, point)) != database.value(endpoint_bit(database, point))]
    print(f'error_log_cones check: {len(patched_points) - len(missing) - len(differ)} of {len(patched_points)} '
          f'inputs of registers, macros and ports equal under {WIDTH} random patterns')
    failed += [' '.join(point) for point in missing + differ]
    with open(arguments.report, 'w') as handle:
        for point in missing:
            handle.write(f'missing {" ".join(point)}\n')
        for point in differ:
            handle.write(f'DIFFERENT under random patterns {" ".join(point)}\n')
        for register, result in zip(registers, results):
            handle.write(f'{"equal" if result else "DIFFERENT"} {register}\n')
    print(f'error_log_cones check: {sum(results)} of {len(registers)} register cones proved equal '
          f'to the patched netlist')
    if failed:
        print(f'error_log_cones check FAILED: {" ".join(failed)}')
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=['plan', 'check'])
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--base')
    parser.add_argument('--patched', required=True)
    parser.add_argument('--database')
    parser.add_argument('--database-cells')
    parser.add_argument('--neighbour', nargs='*', default=[])
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--plan')
    parser.add_argument('--register', nargs='*', default=[])
    parser.add_argument('--report')
    parser.add_argument('--aliases')
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    plan(arguments) if arguments.command == 'plan' else check(arguments)


if __name__ == '__main__':
    main()
