#!/usr/bin/env python3
"""Copy a functional change from a resynthesized netlist into a routed netlist.

The patched netlist keeps the nets on both sides of the change (for example
the adder outputs and the clamp outputs). Both netlists are simulated from
the same random register, port and macro values, so that every net carries a
signature of its function. The script finds the routed net that carries each
kept input net, copies the cells between the kept nets from the patched
netlist, and moves the loads of the routed net onto the copy of the kept
output net. It writes the routed netlist with the change and a report.
"""

import argparse
import glob
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# Patterns come in blocks, each with its own chance of a one, so that wide
# conditions (an exponent of all ones, say) are met often enough.
BLOCK = 1024
ONE_CHANCES = (0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01, 0.75, 0.25)
WIDTH = BLOCK * len(ONE_CHANCES)
MASK = (1 << WIDTH) - 1


# LIBERTY

def read_liberty(paths):
    """Cell name -> {'outputs': {pin: function or None}, 'inputs': set, 'sequential': bool}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        stack = []
        cell = None
        pin = None
        direction = None
        function = None
        for line in text.splitlines():
            stripped = line.strip()
            group = re.match(r'(\w+)\s*\((.*)\)\s*\{', stripped)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == 'cell' and len(stack) == 2:
                    cell = {'outputs': {}, 'inputs': set(), 'sequential': False}
                    cells[name] = cell
                elif kind in ('pin', 'bus') and cell is not None and stack[-2] == 'cell':
                    pin, direction, function = name, None, None
                elif kind in ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank') and cell is not None:
                    cell['sequential'] = True
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if attribute and stack and stack[-1] in ('pin', 'bus') and pin is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == 'direction':
                    direction = value
                elif key == 'function':
                    function = value
            if attribute and stack and stack[-1] == 'cell' and cell is not None:
                if attribute.group(1) == 'clock_gating_integrated_cell':
                    cell['sequential'] = True
            closes = stripped.count('}')
            for _ in range(closes):
                if not stack:
                    break
                kind = stack.pop()
                if kind in ('pin', 'bus') and cell is not None and pin is not None:
                    if direction == 'output':
                        cell['outputs'][pin] = function
                    elif direction == 'input':
                        cell['inputs'].add(pin)
                    pin = None
                elif kind == 'cell':
                    cell = None
    return cells


def compile_function(text):
    """Liberty function -> Python expression over the pin names."""
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'pins["\1"]', expression)
    return compile(expression.strip(), text, "eval")


# VERILOG

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\[|\]|\(|\)|\{|\}|,|;|\.|=|:|\d+|\S")


def tokens(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}        # name -> (master, {pin: net})
        self.ports = {}            # name -> direction, bit-blasted
        self.aliases = {}          # net -> net, from assign
        self._parse()

    def _net_list(self, words):
        """Bit names of one connection expression."""
        if not words:
            return []
        if words[0] == '{':
            result = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == ',' and depth == 0:
                    result += self._net_list(part)
                    part = []
                else:
                    depth += word == '{'
                    depth -= word == '}'
                    part.append(word)
            return result + self._net_list(part)
        if re.match(r"\d+'", words[0]):
            return [words[0]]
        name = plain(words[0])
        if len(words) == 4 and words[1] == '[':
            return [f'{name}[{words[2]}]']
        if len(words) == 6 and words[1] == '[':
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        if len(words) == 1:
            return [name] if name not in self.widths else [f'{name}[{bit}]' for bit in self.widths[name]]
        raise ValueError(f'unparsed connection {" ".join(words)}')

    def _parse(self):
        words = list(tokens(self.text))
        self.widths = {}
        statements = []
        current = []
        for word in words:
            if word == ';':
                statements.append(current)
                current = []
            elif word in ('endmodule',):
                current = []
            else:
                current.append(word)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == 'module':
                continue
            if head in ('input', 'output', 'inout', 'wire'):
                rest = statement[1:]
                bits = None
                if rest and rest[0] == '[':
                    high, low = int(rest[1]), int(rest[3])
                    step = -1 if high >= low else 1
                    bits = list(range(high, low + step, step))
                    rest = rest[5:]
                for name in [plain(word) for word in rest if word != ',']:
                    if bits is not None:
                        self.widths[name] = bits
                    if head != 'wire':
                        for bit in ([f'{name}[{b}]' for b in bits] if bits is not None else [name]):
                            self.ports[bit] = head
                continue
            if head == 'assign':
                equal = statement.index('=')
                left = self._net_list(statement[1:equal])
                right = self._net_list(statement[equal + 1:])
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            master = head
            name = plain(statement[1])
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == '.':
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        word = statement[end]
                        if word == '(':
                            depth += 1
                        elif word == ')':
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    bits = self._net_list(statement[start:end])
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for position, bit in enumerate(bits):
                            pins[f'{pin}[{len(bits) - 1 - position}]'] = bit
                    index = end + 1
                else:
                    index += 1
            self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def source_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    generator = random.Random(digest)
    value = 0
    for block, chance in enumerate(ONE_CHANCES):
        bits = 0
        for position in range(BLOCK):
            if generator.random() < chance:
                bits |= 1 << position
        value |= bits << (block * BLOCK)
    return value


def simulate(netlist, library):
    """Net -> signature, and net -> driving (instance, pin)."""
    values = {}
    driver = {}
    for port, direction in netlist.ports.items():
        if direction == 'input':
            values[port] = source_value('port:' + port)
    pending = []
    for name, (master, pins) in netlist.instances.items():
        cell = library.get(master)
        if cell is None or cell['sequential'] or any(f is None for f in cell['outputs'].values()):
            if cell is None:
                raise RuntimeError(f'no library cell {master} for {name}')
            outputs = cell['outputs']
            for pin, net in pins.items():
                if pin.split('[')[0] in outputs:
                    driver[net] = (name, pin)
                    function = outputs.get(pin)
                    state = source_value('state:' + name)
                    if function == 'IQN' or function == 'IQ':
                        values[net] = state
                    elif function in ('!IQN', '!IQ', 'IQNN'):
                        values[net] = ~state & MASK
                    else:
                        values[net] = source_value(f'pin:{name}/{pin}')
            continue
        for pin, net in pins.items():
            if pin in cell['outputs']:
                driver[net] = (name, pin)
        pending.append(name)
    for literal, value in (("1'b0", 0), ("1'b1", MASK)):
        values[literal] = value
    compiled = {}
    order = []
    waiting = defaultdict(list)
    missing = {}
    for name in pending:
        master, pins = netlist.instances[name]
        cell = library[master]
        needs = [netlist.resolve(pins[pin]) for pin in cell['inputs'] if pin in pins]
        count = sum(1 for net in needs if net not in values and net in driver)
        missing[name] = count
        for net in needs:
            if net not in values and net in driver:
                waiting[net].append(name)
        if count == 0:
            order.append(name)
    index = 0
    while index < len(order):
        name = order[index]
        index += 1
        master, pins = netlist.instances[name]
        cell = library[master]
        inputs = {}
        for pin in cell['inputs']:
            net = netlist.resolve(pins.get(pin, "1'b0"))
            if net not in values:
                values[net] = source_value('floating:' + net)
            inputs[pin] = values[net]
        for pin, function in cell['outputs'].items():
            if pin not in pins:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function)
            value = eval(compiled[key], {}, {'pins': inputs}) & MASK
            net = pins[pin]
            values[net] = value
            for reader in waiting.pop(net, []):
                missing[reader] -= 1
                if missing[reader] == 0:
                    order.append(reader)
    stuck = [name for name, count in missing.items() if count > 0]
    if stuck:
        raise RuntimeError(f'{len(stuck)} cells in a combinational loop or undriven, e.g. {stuck[:3]}')
    for net, source in netlist.aliases.items():
        resolved = netlist.resolve(net)
        if resolved in values:
            values[net] = values[resolved]
    return values, driver


def fanout_cone(netlist, library, roots):
    """Every net that a combinational path reaches from the roots."""
    readers = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = library.get(master)
        if cell is None or cell['sequential']:
            continue
        for pin in cell['inputs']:
            if pin in pins:
                readers[netlist.resolve(pins[pin])].append(name)
    reached = set(roots)
    stack = list(roots)
    while stack:
        net = stack.pop()
        for name in readers.get(net, []):
            master, pins = netlist.instances[name]
            for pin in library[master]['outputs']:
                output = pins.get(pin)
                if output and output not in reached:
                    reached.add(output)
                    stack.append(output)
    return reached


def escape(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--base', required=True, help='routed netlist')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--replace', required=True, help='KEPT_INPUT=KEPT_OUTPUT net name stems')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--out', required=True, help='edit script for the layout database')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    paths = []
    for pattern in arguments.liberty:
        paths += sorted(glob.glob(pattern))
    library = read_liberty(paths)
    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    base_values, base_driver = simulate(base, library)
    patched_values, patched_driver = simulate(patched, library)

    by_value = defaultdict(list)
    for net, value in base_values.items():
        if net in base_driver:
            by_value[value].append(net)

    readers = defaultdict(list)
    for name, (master, pins) in base.instances.items():
        outputs = library[master]['outputs']
        for pin, net in pins.items():
            if pin.split('[')[0] not in outputs:
                readers[base.resolve(net)].append((name, pin))

    def chain_source(net, candidates):
        """The candidate that a chain of buffers and inverters leads to net from, if any."""
        current = net
        for _ in range(32):
            name, pin = base_driver[current]
            master, pins = base.instances[name]
            cell = library[master]
            if cell['sequential'] or len(cell['inputs']) != 1:
                return None
            current = base.resolve(pins[next(iter(cell['inputs']))])
            if current in candidates:
                return current
            if current not in base_driver:
                return None
        return None

    # KEPT INPUT NETS IN THE ROUTED NETLIST
    kept_input, kept_output = arguments.replace.split('=')
    stem = re.compile(re.escape(kept_input) + r'(\[\d+\])$')
    merged = []
    changes = []               # (patched output net, root base net, base nets whose loads move)
    input_map = {}
    for net in sorted(patched_values):
        match = stem.match(net)
        if not match:
            continue
        output = kept_output + match.group(1)
        if output not in patched_values:
            # Synthesis joins a kept output to its input where the change leaves the bit as it is
            merged.append(output)
            output = net
        candidates = set(by_value.get(patched_values[net], []))
        if not candidates:
            raise RuntimeError(f'no routed net carries {net}')
        # Nets fed from another candidate by buffers and inverters follow it. Every
        # other candidate is a copy that logic made, and its loads move as well.
        heads = sorted(c for c in candidates if chain_source(c, candidates) is None)
        roots = [c for c in heads if base_driver[c][0] not in
                 {base_driver[other][0] for other in heads if other != c}]
        root = min(heads, key=lambda c: (len(fanout_cone(base, library, [c]) & candidates) == 0, c))
        input_map[net] = root
        if output != net:
            name, pin = patched_driver[output]
            master, pins = patched.instances[name]
            cell = library[master]
            alias = (len(cell['inputs']) == 1 and cell['outputs'][pin] == next(iter(cell['inputs']))
                     and patched.resolve(pins[next(iter(cell['inputs']))]) == net)
            if not alias:
                changes.append((output, root, heads))

    # CELLS OF THE CHANGE
    # The copy stops only at the kept input nets and at register, macro and port
    # outputs, which pair by name. A signature alone can't tell two nets apart
    # where they differ only in a rare case, such as the clamp condition itself.
    base_source = {}
    for net, (name, pin) in base_driver.items():
        if library[base.instances[name][0]]['sequential'] or not library[base.instances[name][0]]['outputs'].get(pin.split('[')[0]):
            base_source[(name, pin)] = net
    new_cells = {}
    new_nets = {}
    mapped = dict(input_map)

    def build(net):
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            return net
        if net in patched.ports:
            mapped[net] = net
            return net
        name, pin = patched_driver[net]
        master, pins = patched.instances[name]
        cell = library[master]
        if cell['sequential'] or not cell['outputs'].get(pin.split('[')[0]):
            if (name, pin) not in base_source:
                raise RuntimeError(f'{name}/{pin} has no twin in the routed netlist')
            mapped[net] = base_source[(name, pin)]
            return mapped[net]
        new_net = arguments.prefix + re.sub(r'[^\w]', '_', net).strip('_')
        mapped[net] = new_net
        new_nets[new_net] = net
        connections = {}
        for cell_pin, cell_net in pins.items():
            if cell_pin in cell['outputs']:
                if cell_net == net:
                    connections[cell_pin] = new_net
            else:
                connections[cell_pin] = build(patched.resolve(cell_net))
        new_cells[arguments.prefix + f'cell_{len(new_cells)}'] = (master, connections)
        return new_net

    for output, root, heads in changes:
        build(output)

    # LOAD MOVES
    new_cell_names = set(new_cells)
    moves = []
    for output, root, heads in changes:
        target = mapped[output]
        for head in heads:
            for name, pin in readers.get(head, []):
                master = base.instances[name][0]
                cell = library[master]
                driven = [base.instances[name][1].get(p) for p in cell['outputs']]
                # A buffer or inverter towards another head carries the new value along
                if not cell['sequential'] and len(cell['inputs']) == 1 and any(d in heads for d in driven):
                    continue
                moves.append((name, pin, head, target))

    # DEAD CELLS
    # Logic that only fed a moved head is left without loads and goes.
    load_count = {net: len(loads) for net, loads in readers.items()}
    for name, pin, head, target in moves:
        load_count[head] -= 1
    removed = []
    queue = sorted(set(head for output, root, heads in changes for head in heads))
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in base.ports:
            continue
        name, pin = base_driver[net]
        master, pins = base.instances[name]
        cell = library[master]
        if cell['sequential'] or name in removed:
            continue
        if any(load_count.get(pins.get(p), 0) > 0 or pins.get(p) in base.ports for p in cell['outputs']):
            continue
        if net in input_map.values() and any(net in c.values() for m, c in new_cells.values()):
            continue
        removed.append(name)
        for input_pin in cell['inputs']:
            source = base.resolve(pins.get(input_pin, ''))
            if source in load_count:
                load_count[source] -= 1
                queue.append(source)

    # EDIT SCRIPT
    lines = ['set block [ord::get_db_block]', 'set db [ord::get_db]', '']
    lines.append('# NEW NETS')
    for net in sorted(new_nets):
        lines.append(f'odb::dbNet_create $block {{{net}}}')
    lines.append('')
    lines.append('# NEW CELLS')
    for cell_name, (master, connections) in sorted(new_cells.items()):
        lines.append(f'set inst [odb::dbInst_create $block [$db findMaster {master}] {{{cell_name}}}]')
        for pin, net in sorted(connections.items()):
            if net in ("1'b0", "1'b1"):
                raise RuntimeError(f'{cell_name}/{pin} is tied to a constant')
            lines.append(f'[$inst findITerm {pin}] connect [$block findNet {{{net}}}]')
    lines.append('')
    lines.append('# LOADS MOVED TO THE CHANGED NETS')
    for name, pin, head, target in sorted(moves):
        lines.append(f'set iterm [[$block findInst {{{name}}}] findITerm {{{pin}}}]')
        lines.append('$iterm disconnect')
        lines.append(f'$iterm connect [$block findNet {{{target}}}]')
    lines.append('')
    lines.append('# CELLS LEFT WITHOUT LOADS')
    for name in sorted(removed):
        lines.append(f'odb::dbInst_destroy [$block findInst {{{name}}}]')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    masters = defaultdict(int)
    for master, connections in new_cells.values():
        masters[master] += 1
    report = [
        f'kept input nets found in the routed netlist {len(input_map)}',
        f'kept output nets joined to their input {len(merged)}',
        f'changed bits {len(changes)}',
        f'routed nets whose loads move {len(set(m[2] for m in moves))}',
        f'loads moved {len(moves)}',
        f'cells added {len(new_cells)}',
        f'cells removed {len(removed)}',
        f'nets added {len(new_nets)}',
    ]
    for master in sorted(masters):
        report.append(f'  {master} {masters[master]}')
    for output, root, heads in changes:
        report.append(f'{output}: {mapped[output]} takes the loads of {" ".join(heads)}')
    for name in sorted(removed):
        report.append(f'removed {name}')
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:8 + len(masters)]))


if __name__ == '__main__':
    sys.exit(main())
