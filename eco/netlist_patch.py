#!/usr/bin/env python3
# Functional patch of the routed netlist

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|fakeram)')
CLOCK_PINS = {'CLK', 'clk'}


def progress(message):
    print(f'netlist_patch: {message}', flush=True)


def norm(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].strip()
    return net


# Read a flat structural netlist
def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    insts = {}
    ports = {}
    modules = 0
    for statement in text.split(';'):
        s = statement.strip()
        if not s:
            continue
        if s.startswith('module'):
            modules += 1
            continue
        if s.startswith('endmodule'):
            if s[len('endmodule'):].strip():
                sys.exit(f'netlist_patch: FAIL, more than one module in {path}')
            continue
        if s.startswith('wire'):
            continue
        m = PORT.match(s)
        if m:
            for name in m.group(4).split(','):
                name = name.strip()
                if m.group(2) is not None:
                    hi, lo = int(m.group(2)), int(m.group(3))
                    for i in range(min(hi, lo), max(hi, lo) + 1):
                        ports[f'{name}[{i}]'] = m.group(1)
                else:
                    ports[name] = m.group(1)
            continue
        m = STATEMENT.match(s)
        if not m:
            sys.exit(f'netlist_patch: FAIL, unparsed statement in {path}: {s[:120]}')
        cell, name, body = m.group(1), norm(m.group(2)), m.group(3)
        pins = {}
        for pm in PIN.finditer(body):
            value = pm.group(2).strip()
            if value.startswith('{'):
                nets = [v.strip() for v in value.strip('{} ').split(',')]
                for i, net in enumerate(nets):
                    pins[f'{pm.group(1)}[{len(nets) - 1 - i}]'] = norm(net)
            elif value:
                pins[pm.group(1)] = norm(value)
        insts[name] = (cell, pins)
    if modules != 1:
        sys.exit(f'netlist_patch: FAIL, {path} holds {modules} modules')
    return insts, ports


# Pin directions from the LEF views
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.insts, self.ports = parse(path)
        self.index(directions)

    def index(self, directions):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('PORT', name)
            else:
                self.loads[name].append(('PORT', name))
        for name, (cell, pins) in self.insts.items():
            if cell not in directions:
                sys.exit(f'netlist_patch: FAIL, no LEF view of {cell} ({name} in {path})')
            for pin, net in pins.items():
                base = pin.split('[')[0]
                direction = directions[cell].get(pin, directions[cell].get(base))
                if direction is None:
                    sys.exit(f'netlist_patch: FAIL, {cell} has no pin {pin}')
                if direction == 'OUTPUT':
                    if net in self.driver:
                        sys.exit(f'netlist_patch: FAIL, {net} has two drivers in {path}')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    # Give registers of the start synthesis back their names
    # Synthesis names a register after its RTL name and the kind of flop that it infers, so a
    # register that gains or loses a synchronous reset or an enable changes its name. It keeps its
    # place in the start layout, under the start name.
    def rename_registers(self, start, directions):
        base = re.compile(r'\$_[A-Z0-9_]+_$')
        start_names = defaultdict(list)
        for name in start.insts:
            if start.sequential(name) and name not in self.insts:
                start_names[base.sub('', name)].append(name)
        renamed = {}
        for name in sorted(self.insts):
            if not self.sequential(name) or name in start.insts:
                continue
            candidates = start_names.get(base.sub('', name), [])
            if len(candidates) != 1:
                continue
            if start.insts[candidates[0]][0] != self.insts[name][0]:
                sys.exit(f'netlist_patch: FAIL, {name} is a {self.insts[name][0]} and its start register '
                         f'{candidates[0]} a {start.insts[candidates[0]][0]}')
            renamed[name] = candidates[0]
        self.insts = {renamed.get(name, name): entry for name, entry in self.insts.items()}
        self.index(directions)
        return renamed

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.insts[name][0]))

    def inputs(self, name, directions):
        cell, pins = self.insts[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if directions[cell].get(pin, 'INPUT') != 'OUTPUT']

    # Value of a net under random register and port values
    # Every register output, macro output and input port takes a random word named after it, the
    # same in both syntheses, and gates are evaluated through their Liberty functions. Clock gates
    # pass their enable, so that a register behind another gate with the same enable keeps its value.
    def value(self, net, functions):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name == 'PORT':
                self.memo[current] = random_word(f'port {pin}')
                stack.pop()
                continue
            cell, pins = self.insts[name]
            if cell.startswith('ICG'):
                enable = pins.get('ENA')
                if enable not in self.memo:
                    stack.append(enable)
                    continue
                self.memo[current] = self.memo[enable]
                stack.pop()
                continue
            if self.sequential(name):
                self.memo[current] = random_word(f'register {name} {pin}')
                stack.pop()
                continue
            if cell not in functions or pin not in functions[cell]['outputs']:
                self.memo[current] = random_word(f'cell {name} {pin}')
                stack.pop()
                continue
            inputs = [(p, n) for p, n in pins.items() if p != pin and p in functions[cell]['inputs']]
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            scope = {p: self.memo[n] for p, n in inputs}
            scope['MASK'] = MASK
            self.memo[current] = eval(functions[cell]['outputs'][pin], {}, scope) & MASK
            stack.pop()
        return self.memo[net]


WIDTH = 2048
MASK = (1 << WIDTH) - 1
SUPPORT_LIMIT = 4


def random_word(label):
    digest = b''
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f'{label} {counter}'.encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], 'little')


# Cell functions from the Liberty views, as Python expressions on words
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            cell = cell_match.group(1)
            start = cell_match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            entry = {'inputs': set(), 'outputs': {}}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_start = pin_match.end()
                pin_depth = 1
                pin_index = pin_start
                while pin_depth and pin_index < len(body):
                    if body[pin_index] == '{':
                        pin_depth += 1
                    elif body[pin_index] == '}':
                        pin_depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'(?<![\w_])function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == 'input':
                    entry['inputs'].add(pin_match.group(1))
                elif direction and direction.group(1) == 'output' and function:
                    entry['outputs'][pin_match.group(1)] = python_expression(function.group(1))
            functions[cell] = entry
    return functions


def python_expression(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b0\b', '0', expression)
    expression = re.sub(r'\b1\b', 'MASK', expression)
    if re.search(r'[^\w\s&|^~()]', expression):
        sys.exit(f'netlist_patch: FAIL, unread Liberty function "{text}"')
    return expression


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='synthesis of the start RTL')
    parser.add_argument('--new', required=True, help='synthesis of the patched RTL')
    parser.add_argument('--final', required=True, help='netlist of the start layout')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--tcl', required=True, help='edit script to write')
    parser.add_argument('--summary', required=True, help='JSON summary to write')
    parser.add_argument('--prefix', default='eco_cap')
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    progress(f'read {len(directions)} cell views and {len(functions)} cell functions')
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    final = Netlist(args.final, directions)
    progress(f'read {len(old.insts)} cells of {args.old}, {len(new.insts)} of {args.new}, {len(final.insts)} of {args.final}')
    renamed = new.rename_registers(old, directions)
    for name in sorted(renamed):
        progress(f'  register {name} keeps its start name {renamed[name]}')

    # Find the changed register inputs and output ports
    new_registers = sorted(n for n in new.insts if new.sequential(n) and n not in old.insts
                           and not new.insts[n][0].startswith('ICG'))
    removed_registers = sorted(n for n in old.insts if old.sequential(n) and n not in new.insts
                               and not old.insts[n][0].startswith('ICG'))
    changed = []
    clock_changed = []
    for name in sorted(new.insts):
        cell, pins = new.insts[name]
        if not new.sequential(name) or cell.startswith('ICG') or name not in old.insts:
            continue
        old_pins = old.insts[name][1]
        for pin, net in new.inputs(name, directions):
            if pin not in old_pins:
                sys.exit(f'netlist_patch: FAIL, {name}/{pin} is new in the patched synthesis')
            if new.value(net, functions) != old.value(old_pins[pin], functions):
                if pin in CLOCK_PINS:
                    clock_changed.append(name)
                else:
                    changed.append((name, pin))
    for port, direction in new.ports.items():
        if direction == 'output' and new.value(port, functions) != old.value(port, functions):
            sys.exit(f'netlist_patch: FAIL, output port {port} changes function; the patch handles registers only')
    if removed_registers:
        sys.exit(f'netlist_patch: FAIL, registers removed by the patch: {removed_registers[:5]}')
    if clock_changed:
        sys.exit(f'netlist_patch: FAIL, registers whose clock gating changes: {clock_changed[:5]}')
    for name in new_registers:
        if name in final.insts:
            sys.exit(f'netlist_patch: FAIL, new register {name} already in the start layout')
    progress(f'{len(new_registers)} new registers, {len(changed)} changed register inputs')
    for name, pin in changed:
        progress(f'  changed input {name}/{pin}')

    # Index the nets of the start layout by their value
    # A net of the patched synthesis whose value, or its inverse, equals that of a net of the start
    # layout is taken from there and not copied, so the change reuses the start layout's logic, its
    # reset net among it. A nearly constant value is not matched, since random values cannot tell
    # such functions apart. Port nets are left to their buffers, clock nets are never used, and a
    # net behind a hold buffer is used only where no other net has its value.
    clock_nets = set()
    for name, (cell, pins) in final.insts.items():
        if cell.startswith('ICG'):
            clock_nets.add(pins.get('GCLK'))
        for pin, net in pins.items():
            if pin in CLOCK_PINS or net.startswith('clknet'):
                clock_nets.add(net)
    matches = {}
    for net, (name, pin) in final.driver.items():
        if name == 'PORT' or net in clock_nets:
            continue
        value = final.value(net, functions)
        ones = bin(value).count('1')
        if ones < WIDTH // 32 or ones > WIDTH - WIDTH // 32:
            continue
        rank = 1 if final.insts[name][0].startswith(('HB', 'BUF')) else 0
        matches.setdefault(value, []).append((rank, net))
    progress(f'{len(matches)} values of the start layout indexed')

    # Find the logic that reaches an input port
    # Only such logic with at most SUPPORT_LIMIT inputs, which is the core reset, is taken from the
    # start layout; logic between registers, and logic that mixes the reset with data, is copied,
    # so that it can be placed and sized for the new registers.
    port_memo = {}

    def reaches_port(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in port_memo:
                stack.pop()
                continue
            source = new.driver.get(current)
            if source is None:
                port_memo[current] = False
                stack.pop()
                continue
            if source[0] == 'PORT':
                port_memo[current] = source[1] not in ('clk', 'tck')
                stack.pop()
                continue
            if new.sequential(source[0]):
                port_memo[current] = False
                stack.pop()
                continue
            inputs = [n for _, n in new.inputs(source[0], directions)]
            pending = [n for n in inputs if n not in port_memo]
            if pending:
                stack.extend(pending)
                continue
            port_memo[current] = any(port_memo[n] for n in inputs)
            stack.pop()
        return port_memo[net]

    # Inputs of the logic behind a net: ports, registers and macros, by name
    # A net of the patched synthesis is taken from the start layout only where the start net has
    # the same inputs: random words alone can miss a difference that needs many of the start net's
    # other inputs at once (a trial took a start net of the lanes' cycle counters for the core
    # reset, and the sign-off equivalence check found the 64 cap-table registers wrong). Over
    # at most SUPPORT_LIMIT common inputs the 2048 words give every combination.
    def make_support(netlist):
        memo = {}

        def support(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                source = netlist.driver.get(current)
                if source is None:
                    memo[current] = frozenset()
                    stack.pop()
                    continue
                if source[0] == 'PORT' or netlist.sequential(source[0]):
                    label = source[1] if source[0] == 'PORT' else source[0]
                    memo[current] = frozenset([label.replace('\\', '')])
                    stack.pop()
                    continue
                inputs = [n for _, n in netlist.inputs(source[0], directions)]
                pending = [n for n in inputs if n not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                memo[current] = frozenset().union(*(memo[n] for n in inputs))
                stack.pop()
            return memo[net]
        return support

    support = make_support(new)
    final_support = make_support(final)

    def start_net(value, inputs):
        for _, candidate in sorted(matches.get(value, [])):
            if final_support(candidate) == inputs:
                return candidate
        return None

    # Collect the cones to carry over
    endpoints = [(name, pin, new.insts[name][1][pin]) for name, pin in changed]
    for name in new_registers:
        for pin, net in new.inputs(name, directions):
            if pin not in CLOCK_PINS:
                endpoints.append((name, pin, net))
    carried = []
    carried_set = set()
    boundary = set()
    reused = {}
    stack = [net for _, _, net in endpoints]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = new.driver.get(net)
        if source is None:
            sys.exit(f'netlist_patch: FAIL, {net} has no driver in {args.new}')
        name, pin = source
        if name == 'PORT' or new.sequential(name):
            boundary.add(net)
            continue
        if reaches_port(net) and len(support(net)) <= SUPPORT_LIMIT:
            value = new.value(net, functions)
            inputs = support(net)
            candidate = start_net(value, inputs)
            if candidate is not None:
                reused[net] = ('net', candidate)
                continue
            candidate = start_net(value ^ MASK, inputs)
            if candidate is not None:
                reused[net] = ('inverse', candidate)
                continue
        if name not in carried_set:
            carried_set.add(name)
            carried.append(name)
        for _, input_net in new.inputs(name, directions):
            stack.append(input_net)
    progress(f'{len(carried)} cells carried over, {len(boundary)} nets at the cone boundary, '
             f'{len(reused)} nets taken from the start layout '
             f'({sum(1 for e in reused.values() if e[0] == "inverse")} of them inverted)')

    # Map boundary nets of the patched synthesis to nets of the start layout
    net_map = dict(reused)
    for net in sorted(boundary):
        name, pin = new.driver[net]
        if name == 'PORT':
            target = pin
            loads = final.loads.get(target, [])
            if len(loads) == 1 and loads[0][0] != 'PORT' and final.insts[loads[0][0]][0].startswith('BUF'):
                buffer = loads[0][0]
                target = final.insts[buffer][1]['Y']
            net_map[net] = ('net', target)
        elif name in new_registers:
            net_map[net] = ('new_register', name, pin)
        elif name in final.insts:
            target = final.insts[name][1].get(pin)
            net_map[net] = ('pin', name, pin, target)
        else:
            sys.exit(f'netlist_patch: FAIL, boundary register {name} is missing from the start layout')

    # Disconnect the changed inputs and sweep the gates that die
    detached = set()
    for name, pin in changed:
        if name not in final.insts:
            sys.exit(f'netlist_patch: FAIL, changed register {name} is missing from the start layout')
        detached.add((name, pin))
    used = {entry[-1] for entry in net_map.values() if entry[0] != 'new_register'}
    dead = set()
    candidates = [final.insts[name][1].get(pin) for name, pin in changed]
    while candidates:
        net = candidates.pop()
        if net is None:
            continue
        source = final.driver.get(net)
        if source is None or source[0] == 'PORT':
            continue
        driver = source[0]
        if driver in dead or final.sequential(driver):
            continue
        cell = final.insts[driver][0]
        outputs = [n for p, n in final.insts[driver][1].items() if directions[cell].get(p) == 'OUTPUT']
        alive = any(output in used for output in outputs)
        for output in outputs:
            for load in final.loads.get(output, []):
                if load[0] == 'PORT':
                    alive = True
                elif load not in detached and load[0] not in dead:
                    alive = True
        if alive:
            continue
        dead.add(driver)
        for _, input_net in final.inputs(driver, directions):
            candidates.append(input_net)
    progress(f'{len(dead)} cells of the start layout die')

    # Clock and scan hookups of new registers
    clock_hooks = {}
    for name in new_registers:
        clock_net = new.insts[name][1].get('CLK')
        source = new.driver.get(clock_net)
        if source == ('PORT', 'clk'):
            clock_hooks[name] = {'kind': 'root', 'nets': []}
            continue
        if source is None or not new.insts[source[0]][0].startswith('ICG'):
            sys.exit(f'netlist_patch: FAIL, clock of {name} is neither clk nor a clock gate')
        gate = source[0]
        enable = new.value(clock_net, functions)
        siblings = sorted(n for n, _ in new.loads[clock_net] if n in old.insts and n in final.insts)
        nets = sorted({final.insts[n][1]['CLK'] for n in siblings
                       if old.value(old.insts[n][1]['CLK'], functions) == enable})
        if not nets:
            sys.exit(f'netlist_patch: FAIL, no register of the start layout shares the clock gate of {name}')
        clock_hooks[name] = {'kind': 'gated', 'gate': gate, 'nets': nets}

    # Write the edit script
    def tcl(text):
        return '{' + text + '}'

    # Instance names as the database holds them, with the brackets escaped
    def db_name(text):
        return text.replace('[', '\\[').replace(']', '\\]')

    lines = ['# Written by eco/netlist_patch.py from the two syntheses and the start netlist; regenerate, do not edit', '']
    names = {}
    for index, name in enumerate(carried):
        names[name] = f'{args.prefix}_{index}'
    new_nets = {}

    def net_for(net):
        if net in net_map:
            entry = net_map[net]
            if entry[0] == 'net':
                return f'[eco_net {tcl(db_name(entry[1]))}]'
            if entry[0] == 'inverse':
                return f'[eco_inverse {tcl(db_name(entry[1]))}]'
            if entry[0] == 'new_register':
                return f'[eco_output {tcl(db_name(entry[1]))} {entry[2]}]'
            return f'[eco_output {tcl(db_name(entry[1]))} {entry[2]}]'
        if net not in new_nets:
            new_nets[net] = f'{args.prefix}_net_{len(new_nets)}'
        return f'[eco_new_net {new_nets[net]}]'

    lines.append('# New registers')
    for name in new_registers:
        cell = new.insts[name][0]
        m = re.match(r'^DFFHQNx(\d)_ASAP7_75t_(\w+)$', cell)
        if not m:
            sys.exit(f'netlist_patch: FAIL, new register {name} is a {cell}, which has no scan twin here')
        lines.append(f'eco_add_register {tcl(db_name(name))} SDFHx{m.group(1)}_ASAP7_75t_{m.group(2)}')
    lines.append('')
    lines.append('# Carried cells')
    for name in carried:
        lines.append(f'eco_add_cell {names[name]} {new.insts[name][0]}')
    lines.append('')
    lines.append('# Carried connections')
    for name in carried:
        cell, pins = new.insts[name]
        for pin, net in sorted(pins.items()):
            if directions[cell].get(pin) == 'OUTPUT':
                if net not in new_nets:
                    new_nets[net] = f'{args.prefix}_net_{len(new_nets)}'
                lines.append(f'eco_connect {names[name]} {pin} [eco_new_net {new_nets[net]}]')
        for pin, net in new.inputs(name, directions):
            lines.append(f'eco_connect {names[name]} {pin} {net_for(net)}')
    lines.append('')
    lines.append('# Register inputs')
    for name, pin, net in endpoints:
        lines.append(f'eco_connect {tcl(db_name(name))} {pin} {net_for(net)}')
    lines.append('')
    lines.append('# Dead cells')
    for name in sorted(dead):
        lines.append(f'eco_remove_cell {tcl(db_name(name))}')
    lines.append('')
    lines.append('# Clock hookups')
    for name in new_registers:
        hook = clock_hooks[name]
        lines.append(f'eco_clock {tcl(db_name(name))} {hook["kind"]} {tcl(" ".join(tcl(db_name(n)) for n in hook["nets"]))}')
    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    summary = {
        'new_registers': new_registers,
        'renamed_registers': {start: name for name, start in sorted(renamed.items())},
        'changed_inputs': [f'{n}/{p}' for n, p in changed],
        'carried_cells': len(carried),
        'carried_by_type': {},
        'removed_cells': sorted(dead),
        'removed_by_type': {},
        'clock_hooks': clock_hooks,
    }
    for name in carried:
        cell = new.insts[name][0]
        summary['carried_by_type'][cell] = summary['carried_by_type'].get(cell, 0) + 1
    for name in dead:
        cell = final.insts[name][0]
        summary['removed_by_type'][cell] = summary['removed_by_type'].get(cell, 0) + 1
    with open(args.summary, 'w') as handle:
        json.dump(summary, handle, indent=1)
        handle.write('\n')
    progress(f'wrote {args.tcl}: {len(new_registers)} registers and {len(carried)} cells to add, {len(dead)} to remove')


if __name__ == '__main__':
    main()
