import argparse
import glob
import gzip
import os
import re
import sys

# Pin directions come from the ASAP7 Liberty; a net touching a pin the Liberty does not name fails the bit.
# Stage registers are the QN-only rising-edge flops; each QN counts as one inversion.
WIDTH = 520
CORE_MUX = 'u_clock_reset/u_core_mux/'
REGISTER_TYPES = ('SDFH', 'DFFHQN')
BUFFER_TYPES = ('BUF', 'INV', 'HB')
CLOCK_GATES = {'NAND': all, 'NOR': any, 'AND': all, 'OR': any, 'BUF': all, 'INV': all}
FUNCTIONAL_PORTS = {'core_clk': (0, 0, 1, 1), 'scan_clk': (0, 1, 0, 1), 'scan_mode': (0, 0, 0, 0)}


def fail(message):
    print(f'FAIL pass-through: {message}')
    sys.exit(1)


def read_liberty(lib_dir):
    directions = {}
    files = [f for f in glob.glob(os.path.join(lib_dir, '*.lib*')) if '_TT_' in f or os.path.basename(f).startswith('fake')]
    if not files:
        fail(f'no Liberty files in {lib_dir}')
    token = re.compile(r'\b(cell|pin|bus|direction)\s*[:(]\s*"?(\w+)')
    for name in files:
        text = (gzip.open if name.endswith('.gz') else open)(name, 'rt').read()
        cell = pin = None
        for match in token.finditer(text):
            key, value = match.groups()
            if key == 'cell':
                cell, directions[value] = value, {}
            elif key in ('pin', 'bus'):
                pin = value
            elif cell and pin:
                directions[cell][pin] = value
    return directions


# NETLIST
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)')
NET = re.compile(r'\\(\S+)\s(?:\s*(\[\d+\]))?|([A-Za-z_][\w$]*)(?:\s*(\[\d+\]))?|(\d+\'\w+)')
DECLARATION = re.compile(r'^\s*(input|output|inout|wire)\b[^;\n]*;|^\s*endmodule\b', re.M)
PORT = re.compile(r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;', re.M)


def net_names(text):
    return [(m[0] or m[2]) + (m[1] or m[3]) or m[4] for m in NET.findall(text)]


def read_netlist(path, directions):
    text = open(path).read()
    if len(re.findall(r'^\s*module\b', text, re.M)) != 1:
        fail(f'{path} is not a single flat module')
    ports = {}
    for kind, msb, lsb, name in PORT.findall(text):
        name = name.lstrip('\\')
        bits = [f'{name}[{i}]' for i in range(int(lsb), int(msb) + 1)] if msb else [name]
        ports.update((bit, kind) for bit in bits)
    cells, drivers, unknown, spans = {}, {}, {}, {}
    last = 0
    for match in list(INSTANCE.finditer(text)) + [None]:
        gap = text[last:match.start() if match else len(text)]
        if DECLARATION.sub('', gap).strip():
            fail(f'unparsed netlist text: {DECLARATION.sub("", gap).split()[0][:80]}')
        if not match:
            break
        last = match.end()
        cell_type, name, body = match.groups()
        if cell_type == 'module':
            continue
        name = name.lstrip('\\')
        pins = {pin: net_names(nets) for pin, nets in CONNECTION.findall(body)}
        cells[name] = (cell_type, {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1})
        spans[name] = match.span()
        for pin, nets in pins.items():
            direction = directions.get(cell_type, {}).get(pin)
            for net in nets:
                if direction is None:
                    unknown[net] = f'{cell_type} {name} pin {pin}'
                elif direction == 'output':
                    drivers.setdefault(net, []).append((name, pin))
    for port, kind in ports.items():
        if kind == 'input':
            drivers.setdefault(port, []).append((None, port))
    return text, ports, cells, drivers, unknown, spans


class Check:
    def __init__(self, netlist, directions):
        self.text, self.ports, self.cells, self.drivers, self.unknown, self.spans = netlist
        self.directions, self.clock_values = directions, {}

    def driver(self, net):
        if net in self.unknown:
            raise ValueError(f'net {net} touches {self.unknown[net]} of unknown pin direction')
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise ValueError(f'net {net} has {len(found)} drivers')
        return found[0]

    def back_to_stage(self, net):
        inversions = 0
        while True:
            name, pin = self.driver(net)
            if name is None:
                return pin, inversions
            cell_type = self.cells[name][0]
            if cell_type.startswith(REGISTER_TYPES):
                return name, inversions + (pin == 'QN')
            if not cell_type.startswith(BUFFER_TYPES):
                raise ValueError(f'{cell_type} {name} on the path is no buffer, inverter, hold cell or register')
            inputs = [self.cells[name][1].get(p) for p, d in self.directions[cell_type].items() if d == 'input']
            if len(inputs) != 1:
                raise ValueError(f'{cell_type} {name} has {len(inputs)} inputs')
            inversions += cell_type.startswith('INV')
            net = inputs[0]

    def clock(self, net):
        # Evaluated for (core_clk, scan_clk) = 00, 01, 10, 11 with scan_mode low, so the mux must pass core_clk.
        if net in self.clock_values:
            return self.clock_values[net]
        name, pin = self.driver(net)
        if name is None and pin not in FUNCTIONAL_PORTS:
            raise ValueError(f'clock tree reaches port {pin}')
        if name is None:
            value = FUNCTIONAL_PORTS[pin]
        else:
            cell_type, pins = self.cells[name]
            family = next((g for g in CLOCK_GATES if cell_type.startswith(g)), None)
            if not family or (family not in ('BUF', 'INV') and not name.startswith(CORE_MUX)):
                raise ValueError(f'clock tree passes {cell_type} {name}')
            inputs = [self.clock(pins.get(p)) for p, d in self.directions[cell_type].items() if d == 'input']
            value = tuple(int(CLOCK_GATES[family](v)) ^ family.startswith(('N', 'I')) for v in zip(*inputs))
        self.clock_values[net] = value
        return value

    def bit(self, index, owners):
        stages, inversions, net = [], 0, f'pass_out[{index}]'
        while len(stages) < 3:
            source, count = self.back_to_stage(net)
            inversions += count
            if source in self.ports:
                break
            stages.append(source)
            net = self.cells[source][1].get('D')
        if len(stages) == 3:
            raise ValueError(f'third register {stages[2]} ahead of stage 1')
        if len(stages) < 2:
            raise ValueError(f'pass_out[{index}] reaches port {source} through {len(stages)} of 2 registers')
        if source != f'pass_in[{index}]':
            raise ValueError(f'stage 1 is fed from {source}, not pass_in[{index}]')
        if inversions % 2:
            raise ValueError(f'{inversions} inversions from pass_in to pass_out, polarity not restored')
        for register in stages:
            try:
                value = self.clock(self.cells[register][1].get('CLK'))
            except ValueError as error:
                raise ValueError(f'register {register} clock: {error}')
            if value != FUNCTIONAL_PORTS['core_clk']:
                raise ValueError(f'register {register} clock: not core_clk in functional mode {value}')
            if register in owners:
                raise ValueError(f'register {register} also serves bit {owners[register]}')
            owners[register] = index
        return stages


def check(args, directions):
    run = Check(read_netlist(args.netlist, directions), directions)
    missing = [f'{bus}[{i}]' for bus in ('pass_in', 'pass_out') for i in range(WIDTH) if f'{bus}[{i}]' not in run.ports]
    if missing:
        fail(f'{len(missing)} pass_in/pass_out ports missing, first {missing[0]}')
    good, owners = 0, {}
    for index in range(WIDTH):
        try:
            run.bit(index, owners)
            good += 1
        except ValueError as error:
            print(f'bit {index}: {error}')
    verdict = 'PASS' if good == WIDTH else 'FAIL'
    print(f'{verdict} pass-through: {good} of {WIDTH} bits, two core_clk stages')
    return good != WIDTH


# DAMAGED COPIES
def damage(args, directions):
    run = Check(read_netlist(args.netlist, directions), directions)
    south, north = run.bit(args.bit, {})
    north_pins, south_pins = run.cells[north][1], run.cells[south][1]
    text, name, pin, net = run.text, south, 'D', 'pass_damage_extra'
    if args.damage == 'cross':
        net = run.cells[run.bit((args.bit + 1) % WIDTH, {})[1]][1]['QN']
    elif args.damage == 'skip':
        net = north_pins['D']
    elif args.damage == 'clock':
        name, pin, net = north, 'CLK', 'rx_clk_0'
    elif args.damage == 'polarity':
        name = run.driver(north_pins['D'])[0]
        pin = None
    start, end = run.spans[name]
    escape = lambda net: net if re.fullmatch(r'[A-Za-z_]\w*(\[\d+\])?', net) else f'\\{net} '
    if pin:
        body = re.sub(rf'\.{pin}\s*\(((?:\\\S+\s|[^()\\])*)\)', lambda m: f'.{pin}({escape(net)})', text[start:end])
    else:
        body = text[start:end].replace(run.cells[name][0], 'INVx1_ASAP7_75t_R', 1)
    text = text[:start] + body + text[end:]
    if args.damage == 'extra':
        pins = dict(north_pins, D=south_pins['D'], QN=net)
        connections = ', '.join(f'.{p}({escape(n)})' for p, n in pins.items())
        text = text.replace('\n wire ', f'\n wire {net};\n wire ', 1)
        text = text.replace('\nendmodule', f'\n {run.cells[north][0]} pass_damage_register ({connections});\nendmodule', 1)
    open(args.damaged, 'w').write(text)
    return 0


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--liberty', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM'))
    parser.add_argument('--damage', choices=('extra', 'cross', 'skip', 'clock', 'polarity'))
    parser.add_argument('--damaged')
    parser.add_argument('--bit', type=int, default=5)
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        fail(f'no netlist {args.netlist}')
    directions = read_liberty(args.liberty)
    sys.exit(damage(args, directions) if args.damage else check(args, directions))
