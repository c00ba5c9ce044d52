#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py   Functional ECO: changed register cones into a netlist
# ==============================================================================
"""Compare a released netlist with a new synthesis, register by register, and
write the edits that give the released netlist the new logic.

Both netlists are simulated with random words on every register output,
macro output and input port, keyed by name, so that a net of either netlist
carries a signature of its function over those points. A register pin, macro
pin or output port whose signatures differ has a changed next state. The new
netlist's fan-in cone of each such pin is copied back to the first nets whose
function the released netlist already has, and the released pin is moved to
the copy. Released gates that then drive nothing are swept.

Signatures are a filter, not a proof: the sign-off equivalence check compares
the edited netlist with the new synthesis afterwards.
"""

import argparse
import fnmatch
import hashlib
import re
import sys

WIDTH = 2048
CLOCK_PINS = {'CLK', 'clk', 'wclk', 'rclk'}
MASK = (1 << WIDTH) - 1


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
def liberty_cells(path):
    """Cell name -> {'seq': bool, 'pins': {pin: (direction, function)}, 'buses': {bus: width}}"""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)|'
                       r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)[ \t]*;?)')
    stack = []
    cells = {}
    position = 0
    length = len(text)
    while position < length:
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise SystemExit(f"liberty {path}: cannot read at offset {position}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, argument))
            if group == 'cell':
                cells[argument] = {'seq': False, 'pins': {}, 'buses': {}}
            elif group in ('ff', 'latch', 'statetable', 'memory') and len(stack) >= 2 and stack[-2][0] == 'cell':
                cells[stack[-2][1]]['seq'] = True
            elif group == 'bus' and len(stack) >= 2 and stack[-2][0] == 'cell':
                cells[stack[-2][1]]['buses'][argument] = None
        elif text[match.start():match.end()].strip() == '}':
            if not stack:
                raise SystemExit(f"liberty {path}: unbalanced braces")
            stack.pop()
        elif match.group(3):
            name, value = match.group(3), match.group(4).strip().strip('"')
            if not stack:
                continue
            group, argument = stack[-1]
            if group == 'cell' and name == 'clock_gating_integrated_cell':
                cells[argument]['seq'] = True
            if group == 'pin' and len(stack) >= 2 and stack[-2][0] in ('cell', 'bus'):
                cell = [a for g, a in stack if g == 'cell'][0]
                pins = cells[cell]['pins']
                direction, function = pins.get(argument, (None, None))
                if name == 'direction':
                    direction = value
                elif name == 'function':
                    function = value
                pins[argument] = (direction, function)
            if group == 'bus' and len(stack) >= 2 and stack[-2][0] == 'cell' and name == 'direction':
                cells[stack[-2][1]]['pins'][argument] = (value, None)
            if group == 'bus' and name == 'bus_type':
                cells[stack[-2][1]]['buses'][argument] = value
    return cells


def compile_function(text, inputs):
    """Liberty boolean function -> Python function over big-integer words"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '(':
            inner = or_expression()
            if take() != ')':
                raise SystemExit(f"function {text!r}: unbalanced parentheses")
            result = f'({inner})'
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'MASK'
        elif token == '!':
            return f'(MASK ^ {primary()})'
        elif token in inputs:
            result = f'v[{token!r}]'
        else:
            raise SystemExit(f"function {text!r} names {token}, not an input")
        while peek() == "'":
            take()
            result = f'(MASK ^ {result})'
        return result

    def xor_expression():
        result = primary()
        while peek() == '^':
            take()
            result = f'({result} ^ {primary()})'
        return result

    def and_expression():
        result = xor_expression()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')')):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {xor_expression()})'
        return result

    def or_expression():
        result = and_expression()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {and_expression()})'
        return result

    source = or_expression()
    if peek() is not None:
        raise SystemExit(f"function {text!r}: cannot read past {peek()!r}")
    return eval(f'lambda v: {source}', {'MASK': MASK})


def register_key(instance):
    """A register's name without the cell suffix that synthesis gives it
    ($_DFFE_PP_ for one with an enable, $_DFF_P_ without)"""
    return re.sub(r'\$_[A-Z0-9]+_[A-Z0-9]*_?$', '', instance)


def base_name(cell):
    return re.sub(r'_ASAP7_75t_[A-Z]+$', '', cell)


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            for name, cell in liberty_cells(path).items():
                self.cells.setdefault(base_name(name), cell)
        self.functions = {}

    def cell(self, master):
        cell = self.cells.get(base_name(master))
        if cell is None:
            raise SystemExit(f"cell {master} is in no Liberty file given")
        return cell

    def function(self, master, pin):
        key = (base_name(master), pin)
        if key not in self.functions:
            cell = self.cell(master)
            inputs = [p for p, (d, f) in cell['pins'].items() if d == 'input']
            self.functions[key] = compile_function(cell['pins'][pin][1], inputs)
        return self.functions[key]


# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------
IDENT = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.cells = {}            # instance -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ('input', 'output', 'inout', 'wire'):
                match = re.match(r'(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
                kind, high, low, names = match.groups()
                for name in [n.strip() for n in names.split(',') if n.strip()]:
                    bits = [name] if high is None else [f'{name}[{i}]' for i in range(int(high), int(low) - 1 if int(low) <= int(high) else int(low) + 1, -1 if int(low) <= int(high) else 1)]
                    if high is not None:
                        self.ranges[name] = bits
                    if kind == 'input':
                        self.inputs.extend(bits)
                    elif kind == 'output':
                        self.outputs.extend(bits)
                    elif kind == 'inout':
                        raise SystemExit(f"{path}: inout port {name} is not handled")
                continue
            if words[0] == 'assign':
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r'(\S+)\s+(' + IDENT + r')\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit(f"{path}: cannot read statement {statement[:100]!r}")
            master, instance, connections = match.groups()
            instance = self.name(instance)
            cell = library.cell(master)
            pins = {}
            for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections):
                nets = self.expression(expression)
                if not nets:
                    continue
                if len(nets) == 1 and pin in cell['pins']:
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for index, net in enumerate(nets):
                        pins[f'{pin}[{width - 1 - index}]'] = net
            self.cells[instance] = (master, pins)

    @staticmethod
    def statements(body):
        statement = []
        for line in body.split(';'):
            yield line.strip()

    @staticmethod
    def name(text):
        text = text.strip()
        return text[1:] if text.startswith('\\') else text

    def expression(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith('{'):
            parts = re.findall(r"\\\S+|[^\s,{}]+", text[1:-1])
            nets = []
            for part in parts:
                nets.extend(self.expression(part))
            return nets
        constant = re.fullmatch(r"\d+'[bh]([0-9a-fA-F]+)", text)
        if constant:
            return ['1\'1' if int(constant.group(1), 16 if "'h" in text else 2) else "1'0"]
        name = self.name(text)
        if name in self.ranges:
            return list(self.ranges[name])
        return [name]


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------
def random_word(key):
    data = b''
    counter = 0
    while len(data) * 8 < WIDTH:
        data += hashlib.sha256(f'{key}/{counter}'.encode()).digest()
        counter += 1
    return int.from_bytes(data, 'little') & MASK


class Simulation:
    def __init__(self, netlist, library, holds):
        self.netlist = netlist
        self.library = library
        self.driver = {}           # net -> (instance, pin) or ('port', name)
        self.loads = {}            # net -> [(instance, pin)]
        self.value = {}
        for port in netlist.inputs:
            self.driver[port] = ('port', port)
        for instance, (master, pins) in netlist.cells.items():
            cell = library.cell(master)
            for pin, net in pins.items():
                direction = cell['pins'].get(pin.split('[')[0], ('input', None))[0]
                if direction == 'output':
                    if net in self.driver and not net.startswith("1'"):
                        raise SystemExit(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port in netlist.inputs:
            held = [value for pattern, value in holds if fnmatch.fnmatchcase(port, pattern)]
            self.value[port] = (MASK if held[0] else 0) if held else random_word('port:' + port)
        self.value["1'0"] = 0
        self.value["1'1"] = MASK

    def sequential(self, instance):
        master = self.netlist.cells[instance][0]
        return self.library.cell(master)['seq']

    def evaluate(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.value[current] = random_word('undriven:' + current)
                stack.pop()
                continue
            instance, pin = source
            master, pins = self.netlist.cells[instance]
            if self.sequential(instance):
                key = f'gate of {self.first_register(instance)}' if 'GCLK' in pins else register_key(instance)
                self.value[current] = random_word(f'{key}/{pin}')
                stack.pop()
                continue
            cell = self.library.cell(master)
            inputs = [p for p, (d, f) in cell['pins'].items() if d == 'input']
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in self.value]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise SystemExit(f"{self.netlist.path}: combinational loop near {current}")
                continue
            values = {p: self.value[pins[p]] if p in pins else 0 for p in inputs}
            function = cell['pins'][pin][1]
            if function is None:
                self.value[current] = random_word(f'{instance}/{pin}')
            else:
                self.value[current] = self.library.function(master, pin)(values)
            stack.pop()
        return self.value[net]

    def first_register(self, instance):
        """Lowest-named register that a clock gate clocks, through buffers"""
        seen = set()
        work = [net for pin, net in self.netlist.cells[instance][1].items() if pin == 'GCLK']
        registers = []
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if self.sequential(load):
                    if pin in CLOCK_PINS and 'GCLK' not in self.netlist.cells[load][1]:
                        registers.append(load)
                    elif pin in CLOCK_PINS:
                        work.extend(n for p, n in self.netlist.cells[load][1].items() if p == 'GCLK')
                else:
                    master, pins = self.netlist.cells[load]
                    cell = self.library.cell(master)
                    work.extend(n for p, n in pins.items() if cell['pins'].get(p, ('input',))[0] == 'output')
        if not registers:
            raise SystemExit(f"{self.netlist.path}: clock gate {instance} clocks no register")
        return register_key(min(registers))

    def endpoints(self, ignore_ports):
        """(key, net) of every sequential or macro input pin and output port.
        Clock pins are left out, and a clock gate, whose name synthesis
        numbers afresh, is keyed by the first register that it clocks."""
        points = {}
        self.point_pins = {}
        for instance, (master, pins) in self.netlist.cells.items():
            if not self.sequential(instance):
                continue
            cell = self.library.cell(master)
            key = f'gate of {self.first_register(instance)}' if 'GCLK' in pins else register_key(instance)
            for pin, net in pins.items():
                if pin in CLOCK_PINS:
                    continue
                if cell['pins'].get(pin.split('[')[0], ('input',))[0] != 'output':
                    points[f'{key}/{pin}'] = net
                    self.point_pins[f'{key}/{pin}'] = (instance, pin)
        for port in self.netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignore_ports):
                points['port:' + port] = port
        return points


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
BUFFERS = re.compile(r'^(BUF|HB)')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old', required=True, help='released netlist (Verilog)')
    parser.add_argument('--new', required=True, help='new synthesis netlist (Verilog)')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=0|1, wildcards allowed')
    parser.add_argument('--ignore-port', action='append', default=[], help='output ports not compared')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--inverter', default='', help='inverter cell for nets of the opposite polarity')
    parser.add_argument('--max-changed', type=int, default=16)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    holds = []
    for hold in args.hold:
        port, value = hold.split('=')
        holds.append((port, int(value)))
    library = Library(args.liberty)
    old = Simulation(Netlist(args.old, library), library, holds)
    new = Simulation(Netlist(args.new, library), library, holds)

    # Changed endpoints
    old_points = old.endpoints(args.ignore_port)
    new_points = new.endpoints(args.ignore_port)
    only_new = sorted(set(new_points) - set(old_points))
    changed = []
    for key in sorted(set(new_points) & set(old_points)):
        if new.evaluate(new_points[key]) != old.evaluate(old_points[key]):
            changed.append(key)
    report = open(args.report, 'w')
    report.write(f"old netlist          {args.old}: {len(old.netlist.cells)} cells, {len(old_points)} endpoints\n")
    report.write(f"new netlist          {args.new}: {len(new.netlist.cells)} cells, {len(new_points)} endpoints\n")
    report.write(f"endpoints compared   {len(set(new_points) & set(old_points))}\n")
    report.write(f"endpoints new only   {len(only_new)}\n")
    for key in only_new:
        report.write(f"  new only: {key}\n")
    report.write(f"endpoints changed    {len(changed)}\n")
    for key in changed:
        report.write(f"  changed: {key}\n")
    if only_new:
        raise SystemExit(f"{len(only_new)} endpoints of the new netlist are not in the released one (see {args.report})")
    if not changed:
        raise SystemExit("no endpoint changed: nothing to do")
    if len(changed) > args.max_changed:
        raise SystemExit(f"{len(changed)} endpoints changed, more than --max-changed {args.max_changed}")

    # Released nets by signature; scan muxes and clock nets are not taken
    for net in list(old.driver):
        old.evaluate(net)
    clock_nets = {net for net, loads in old.loads.items() if any(pin in CLOCK_PINS for _, pin in loads)}
    by_signature = {}
    for net, source in old.driver.items():
        if net in clock_nets or net.startswith("1'"):
            continue
        if source[0] != 'port' and source[0].startswith('scan_mux'):
            continue
        rank = (0 if source[0] == 'port' or not BUFFERS.match(old.netlist.cells[source[0]][0]) else 1, net)
        signature = old.value[net]
        if signature not in by_signature or rank < by_signature[signature][0]:
            by_signature[signature] = (rank, net)

    # Cones of the new netlist, copied back to released nets
    new_cells = []             # (name, master, {pin: net reference})
    made = {}                  # new net -> reference
    counter = [0, 0]

    def reference(net):
        """A released net as ('old', net) or a copied one as ('new', name)"""
        if net in made:
            return made[net]
        signature = new.evaluate(net)
        if signature in by_signature:
            made[net] = ('old', by_signature[signature][1])
            return made[net]
        if signature in (0, MASK):
            made[net] = ('const', 1 if signature else 0)
            return made[net]
        # A released net of the opposite polarity costs one inverter
        if signature ^ MASK in by_signature and args.inverter:
            counter[0] += 1
            counter[1] += 1
            name = f'{args.prefix}cell_{counter[0]}'
            net_name = f'{args.prefix}net_{counter[1]}'
            connections = {'A': ('old', by_signature[signature ^ MASK][1]), 'Y': ('new', net_name)}
            new_cells.append((name, args.inverter, connections, 'inverter of a released net'))
            made[net] = ('new', net_name)
            return made[net]
        source = new.driver.get(net)
        if source is None or source[0] == 'port' or new.sequential(source[0]):
            raise SystemExit(f"new net {net} reaches {source} with no released equivalent")
        instance, pin = source
        master, pins = new.netlist.cells[instance]
        cell = library.cell(master)
        connections = {}
        for input_pin, (direction, function) in cell['pins'].items():
            if direction == 'input' and input_pin in pins:
                connections[input_pin] = reference(pins[input_pin])
        counter[0] += 1
        counter[1] += 1
        name = f'{args.prefix}cell_{counter[0]}'
        net_name = f'{args.prefix}net_{counter[1]}'
        connections[pin] = ('new', net_name)
        new_cells.append((name, master, connections, instance))
        made[net] = ('new', net_name)
        return made[net]

    moves = []                 # (released instance, pin, reference)
    for key in changed:
        if key.startswith('port:'):
            raise SystemExit(f"output port {key[5:]} changed: not handled")
        instance, pin = old.point_pins[key]
        target = reference(new_points[key])
        # The released pin, or the scan mux input that carries its function
        net = old_points[key]
        place = (instance, pin)
        for _ in range(8):
            source = old.driver.get(net)
            if source is None or source[0] == 'port':
                break
            driver, driver_pin = source
            master, pins = old.netlist.cells[driver]
            if not driver.startswith('scan_mux') and not BUFFERS.match(master):
                break
            carrier = [p for p, n in pins.items() if p != driver_pin and old.value.get(n) == old.value[net]]
            if len(carrier) != 1:
                break
            place = (driver, carrier[0])
            net = pins[carrier[0]]
            if driver.startswith('scan_mux'):
                break
        moves.append((place[0], place[1], target, old.netlist.cells[place[0]][1][place[1]]))

    # Released cells that drive nothing after the moves
    loads = {net: list(pins) for net, pins in old.loads.items()}
    for instance, pin, target, net in moves:
        loads[net].remove((instance, pin))
    for _, _, connections, _ in new_cells:
        pass
    used = {ref[1] for _, _, connections, _ in new_cells for ref in connections.values() if ref[0] == 'old'}
    used |= {target[1] for _, _, target, _ in moves if target[0] == 'old'}
    outputs = set(old.netlist.outputs)
    swept = []
    work = [net for _, _, _, net in moves]
    while work:
        net = work.pop()
        if loads.get(net) or net in used or net in outputs:
            continue
        source = old.driver.get(net)
        if source is None or source[0] == 'port':
            continue
        instance = source[0]
        if old.sequential(instance) or instance in swept:
            continue
        master, pins = old.netlist.cells[instance]
        cell = library.cell(master)
        driven = [n for p, n in pins.items() if cell['pins'].get(p, ('input',))[0] == 'output']
        if any(loads.get(n) or n in used or n in outputs for n in driven):
            continue
        swept.append(instance)
        for p, n in pins.items():
            if cell['pins'].get(p, ('output',))[0] == 'input':
                loads[n].remove((instance, p))
                work.append(n)

    # Tcl for the database
    def tcl_reference(ref):
        if ref[0] == 'new':
            return f'new {ref[1]}'
        if ref[0] == 'const':
            return f'const {ref[1]}'
        net = ref[1]
        source = old.driver[net]
        if source[0] == 'port':
            return f'port {{{net}}}'
        return f'pin {{{source[0]}}} {source[1]}'

    tcl = open(args.tcl, 'w')
    tcl.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}. Do not edit.\n")
    tcl.write("set eco_cells {\n")
    for name, master, connections, origin in new_cells:
        tcl.write(f"    {{{name} {master} {{{origin}}}}}\n")
    tcl.write("}\nset eco_connections {\n")
    for name, master, connections, origin in new_cells:
        for pin, ref in sorted(connections.items()):
            tcl.write(f"    {{{name} {pin} {tcl_reference(ref)}}}\n")
    tcl.write("}\nset eco_moves {\n")
    for instance, pin, target, net in moves:
        tcl.write(f"    {{{{{instance}}} {pin} {tcl_reference(target)}}}\n")
    tcl.write("}\nset eco_swept {\n")
    for instance in swept:
        tcl.write(f"    {{{instance}}}\n")
    tcl.write("}\n")
    tcl.close()

    report.write(f"cells copied         {len(new_cells)}\n")
    for name, master, connections, origin in new_cells:
        inputs = ', '.join(f'{pin}={ref[0]}:{ref[1]}' for pin, ref in sorted(connections.items()))
        report.write(f"  {name:<20} {master:<24} from {origin}: {inputs}\n")
    report.write(f"pins moved           {len(moves)}\n")
    for instance, pin, target, net in moves:
        report.write(f"  {instance}/{pin}: {net} -> {target[0]}:{target[1]}\n")
    report.write(f"cells swept          {len(swept)}\n")
    for instance in swept:
        report.write(f"  {instance} {old.netlist.cells[instance][0]}\n")
    report.close()
    print(open(args.report).read())


if __name__ == '__main__':
    main()
