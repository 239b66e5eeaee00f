#!/usr/bin/env python3
"""Register difference between the base and ECO netlists, and the patch that carries it."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys


def liberty_cells(path):
    """Cell names of a Liberty file, and those holding state."""
    cells = set()
    sequential = set()
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                current = match.group(1)
                cells.add(current)
            elif current and re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                sequential.add(current)
    return cells, sequential


def register_nets(json_path, names):
    """The net on each new register's Q in the ECO's Verilog netlist, beside
    its JSON, so that the layout names it as synthesis did, as the base's
    registers are named; sign-off's activity and parasitics follow net names"""
    text = open(os.path.join(os.path.dirname(json_path), 'synth.v')).read()
    nets = []
    for name in names:
        match = re.search(r'\s\\?' + re.escape(name) + r'\s+\((.*?)\);', text, re.S)
        if not match:
            sys.exit(f'netlist_diff: register {name} is not in the ECO Verilog netlist')
        pin = re.search(r'\.Q\(\s*(\\\S+|[\w$.]+)\s*\)', match.group(1))
        if not pin:
            sys.exit(f'netlist_diff: register {name} has no net on Q in the ECO Verilog netlist')
        nets.append([name, pin.group(1).lstrip('\\')])
    return nets


class Netlist:
    def __init__(self, path, combinational):
        module = json.load(open(path))['modules']['zionsville']
        self.cells = module['cells']
        self.ports = module['ports']
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.cut = set()
        for name, cell in self.cells.items():
            if (cell['type'] not in combinational or not cell.get('hide_name')) and not is_tie(cell['type']):
                self.cut.add(name)
            for pin, bits in cell['connections'].items():
                direction = cell['port_directions'][pin]
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == 'output':
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        for name, port in self.ports.items():
            for index, bit in enumerate(port['bits']):
                if isinstance(bit, str):
                    continue
                if port['direction'] == 'input':
                    self.driver[bit] = ('', name, index)
                else:
                    self.loads[bit].append(('', name, index))

    def key(self, name, pin, index):
        """A compare point: instance/pin[bit], or port[bit] for a top port"""
        if name == '':
            bits = self.ports[pin]['bits']
            return f'{pin}[{index}]' if len(bits) > 1 else pin
        bits = self.cells[name]['connections'][pin]
        return f'{name}/{pin}[{index}]' if len(bits) > 1 else f'{name}/{pin}'

    def endpoints(self):
        """Compare points that the logic drives: cut cells' inputs and output ports"""
        points = {}
        for name in self.cut:
            cell = self.cells[name]
            for pin, bits in cell['connections'].items():
                if cell['port_directions'][pin] != 'output':
                    for index, bit in enumerate(bits):
                        points[self.key(name, pin, index)] = bit
        for name, port in self.ports.items():
            if port['direction'] == 'output':
                for index, bit in enumerate(port['bits']):
                    points[self.key('', name, index)] = bit
        return points

    def sources(self):
        """Compare points that drive the logic: cut cells' outputs and input ports"""
        points = {}
        for name in self.cut:
            cell = self.cells[name]
            for pin, bits in cell['connections'].items():
                if cell['port_directions'][pin] == 'output':
                    for index, bit in enumerate(bits):
                        points[self.key(name, pin, index)] = bit
        for name, port in self.ports.items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    points[self.key('', name, index)] = bit
        return points


def is_tie(cell_type):
    return cell_type in ('sg13g2_tiehi', 'sg13g2_tielo')


def write_cut(netlist, module, identifiers, source_keys, path):
    """The netlist's logic between its compare points, as a module whose ports
    are the points of both netlists"""
    def net(bit):
        if bit in ('0', '1'):
            return f"1'b{bit}"
        if isinstance(bit, str):
            return "1'bx"
        return f'n{bit}'

    endpoints = netlist.endpoints()
    sources = netlist.sources()
    lines = [f'module {module} ({", ".join(sorted(identifiers.values()))});']
    for key, identifier in sorted(identifiers.items()):
        lines.append(f'  {"input" if key in source_keys else "output"} {identifier};')
    bits = set()
    for cell in netlist.cells.values():
        for connection in cell['connections'].values():
            bits.update(bit for bit in connection if not isinstance(bit, str))
    for port in netlist.ports.values():
        bits.update(bit for bit in port['bits'] if not isinstance(bit, str))
    lines += [f'  wire n{bit};' for bit in sorted(bits)]
    for key, identifier in sorted(identifiers.items()):
        if key in sources and not isinstance(sources[key], str):
            lines.append(f'  assign n{sources[key]} = {identifier};')
        elif key in endpoints:
            lines.append(f'  assign {identifier} = {net(endpoints[key])};')
        elif key not in source_keys:
            lines.append(f"  assign {identifier} = 1'bx;")
    for number, (name, cell) in enumerate(sorted(netlist.cells.items())):
        if name in netlist.cut:
            continue
        pins = [f'.{pin}({net(connection[0])})' for pin, connection in cell['connections'].items()]
        lines.append(f'  {cell["type"]} g{number} ({", ".join(pins)});')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def prove(base, eco, liberty, out):
    """Each compare point common to both netlists, proved equal or not"""
    base_points = base.endpoints()
    eco_points = eco.endpoints()
    source_keys = set(base.sources()) | set(eco.sources())
    keys = sorted(set(base_points) | set(eco_points) | source_keys)
    identifiers = {key: f'p{number}' for number, key in enumerate(keys)}
    write_cut(base, 'gold', identifiers, source_keys, os.path.join(out, 'base_cut.v'))
    write_cut(eco, 'gate', identifiers, source_keys, os.path.join(out, 'eco_cut.v'))

    # MITER
    # One output a common point, the exclusive OR of the two. ABC's SAT sweep
    # merges every pair of nets that it proves equal, so an output left other
    # than constant 0 is a point that differs or was not proved, and counts as
    # changed. Yosys's equiv_simple, one SAT call a point, stalled for over
    # ten minutes on single points of this netlist; the sweep takes about 90
    # seconds for all of them.
    common = sorted(set(base_points) & set(eco_points))
    inputs = sorted(identifiers[key] for key in source_keys)
    outputs = [identifiers[key] for key in common]
    compared = set(outputs)
    every_output = sorted(identifiers[key] for key in set(base_points) | set(eco_points))
    lines = [f'module miter ({", ".join(inputs + ["d_" + name for name in outputs])});']
    lines += [f'  input {name};' for name in inputs]
    lines += [f'  output d_{name};' for name in outputs]
    lines += [f'  wire g_{name}, e_{name};' for name in outputs]
    for module, prefix in (('gold', 'g'), ('gate', 'e')):
        pins = [f'.{name}({name})' for name in inputs]
        pins += [f'.{name}({prefix}_{name})' if name in compared else f'.{name}()' for name in every_output]
        lines.append(f'  {module} {module}_copy ({", ".join(pins)});')
    lines += [f'  assign d_{name} = g_{name} ^ e_{name};' for name in outputs]
    lines.append('endmodule')
    with open(os.path.join(out, 'miter.v'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    script = os.path.join(out, 'prove.ys')
    with open(script, 'w') as handle:
        handle.write(f'read_liberty -ignore_miss_func {liberty}\n')
        handle.write(f'read_verilog {out}/base_cut.v {out}/eco_cut.v {out}/miter.v\n')
        handle.write('hierarchy -top miter\nflatten\nopt_clean\ntechmap\nopt -fast\n')
        handle.write('abc -script +strash;&get,-n;&fraig,-x;&put;dc2;\nopt_clean\n')
        handle.write(f'write_verilog -noattr {out}/proved.v\n')
    log = os.path.join(out, 'prove.log')
    result = subprocess.run(['yosys', '-q', '-l', log, '-s', script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f'netlist_diff: yosys failed, see {log}')
    assigned = dict(re.findall(r'^\s*assign d_(p\d+) = (.*);$', open(os.path.join(out, 'proved.v')).read(), re.M))
    missing = [name for name in outputs if name not in assigned]
    if missing:
        sys.exit(f'netlist_diff: {len(missing)} miter outputs without a driver, first d_{missing[0]}')
    keys_by_identifier = {identifier: key for key, identifier in identifiers.items()}
    unproven = {keys_by_identifier[name] for name in outputs if assigned[name] != "1'h0"}
    return set(common), unproven, len(outputs) - len(unproven)


def instance_of(key):
    return key.rsplit('/', 1)[0] if '/' in key else ''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cells, sequential = liberty_cells(args.liberty)
    combinational = cells - sequential
    base = Netlist(args.base, combinational)
    eco = Netlist(args.eco, combinational)

    # PROOF
    common, unproven, proved = prove(base, eco, args.liberty, args.out)
    changed = sorted(key for key in common if key in unproven)
    only_base = sorted(set(base.endpoints()) - set(eco.endpoints()))
    only_eco = sorted(set(eco.endpoints()) - set(base.endpoints()))
    unchanged = common - set(changed)
    added = sorted(name for name in eco.cut if name not in base.cut)
    removed = sorted(name for name in base.cut if name not in eco.cut)
    for name in added + removed:
        cell_type = (eco.cells.get(name) or base.cells[name])['type']
        if cell_type not in sequential or not cell_type.startswith('sg13g2_df'):
            sys.exit(f'netlist_diff: {name} ({cell_type}) is added or removed, and only flip-flops may be')
    for key in changed:
        pin = key.rsplit('/', 1)[-1]
        if pin.startswith('CLK') or pin.startswith('GATE'):
            sys.exit(f'netlist_diff: the clock of {key} changes, which the round does not patch')
    stray = [key for key in only_base + only_eco if instance_of(key) not in added + removed]
    if stray:
        sys.exit(f'netlist_diff: compare points without their instance: {stray[:5]}')

    # PATCH CONE
    # Walked back from every changed or added endpoint through the ECO's gates.
    # A net stops the walk where the base has it: a cut cell's output present
    # in both, or the net of an unchanged endpoint that it also drives.
    copies = {}
    order = []
    groups = {}

    def group(members):
        members = tuple(sorted(members))
        if members not in groups:
            groups[members] = f'g{len(groups)}'
        return groups[members]

    def resolve(bit):
        if bit in ('0', '1'):
            return ['const', bit]
        if isinstance(bit, str):
            sys.exit('netlist_diff: an endpoint of the patch reads x or z')
        name, pin, index = eco.driver[bit]
        if name == '':
            sys.exit(f'netlist_diff: port {pin} drives logic without a pad')
        cell = eco.cells[name]
        if is_tie(cell['type']):
            return ['const', '1' if cell['type'] == 'sg13g2_tiehi' else '0']
        if name in eco.cut:
            if name in base.cut:
                return ['pin', name, eco.key(name, pin, index).rsplit('/', 1)[1]]
            return ['new', name, eco.key(name, pin, index).rsplit('/', 1)[1]]
        shared = [eco.key(*load) for load in eco.loads[bit] if load[0] in eco.cut and eco.key(*load) in unchanged]
        if shared:
            return ['base', group(shared)]
        # Synthesis buffers are not copied; the layout's repair buffers the
        # patched nets as their loads and lengths need.
        if cell['type'].startswith('sg13g2_buf_'):
            return resolve(cell['connections']['A'][0])
        if name not in copies:
            copies[name] = f'restart_{len(copies)}'
            order.append(name)
        return ['new', copies[name], pin]

    connections = []
    for key in changed:
        instance, pin = key.rsplit('/', 1)
        connections.append([instance, pin, resolve(eco.endpoints()[key])])
    new_registers = []
    for name in added:
        cell = eco.cells[name]
        new_registers.append([name, cell['type']])
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] == 'output':
                continue
            if pin == 'CLK':
                bit = bits[0]
                siblings = [load[0] for load in eco.loads[bit]
                            if load[1] == 'CLK' and load[0] in base.cut and eco.key(*load) in unchanged]
                if not siblings:
                    sys.exit(f'netlist_diff: the clock of {name} reaches no register of the base')
                connections.append([name, pin, ['clock', group(siblings)]])
            else:
                connections.append([name, pin, resolve(bits[0])])
    position = 0
    while position < len(order):
        name = order[position]
        cell = eco.cells[name]
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] != 'output':
                connections.append([copies[name], pin, resolve(bits[0])])
        position += 1

    # ESTIMATE
    # Gates of the base that only changed or removed endpoints read
    live = set()
    stack = [bit for key, bit in base.endpoints().items() if key in unchanged]
    seen = set()
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        if bit not in base.driver:
            continue
        name = base.driver[bit][0]
        if name == '' or name in base.cut or name in live:
            continue
        live.add(name)
        cell = base.cells[name]
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] != 'output':
                stack.extend(bits)
    dead = sorted(name for name in base.cells if name not in base.cut and name not in live)
    buffer_types = re.compile(r'sg13g2_buf_')
    added_logic = sum(1 for name in order if not buffer_types.match(eco.cells[name]['type']))
    removed_logic = sum(1 for name in dead if not buffer_types.match(base.cells[name]['type']))

    def bus(names):
        """Register bits gathered under their register's name"""
        counts = collections.Counter(re.sub(r'\[\d+\]$', '', name) for name in names)
        return [f'{name} ({count})' if count > 1 else name for name, count in sorted(counts.items())]

    changed_instances = sorted({instance_of(key) for key in changed})
    changed_registers = [name for name in changed_instances if base.cells[name]['type'] in sequential
                         and base.cells[name]['type'].startswith('sg13g2_df')]
    changed_other = [key for key in changed if instance_of(key) not in changed_registers]
    report = []
    report.append(f'compare points proved equal: {proved} of {len(common)} common to both netlists')
    report.append(f'registers with a changed next state: {len(changed_registers)}')
    report.extend(f'    {name}' for name in bus(changed_registers))
    report.append(f'other changed endpoints (macro, pad or port inputs): {len(changed_other)}')
    report.extend(f'    {key}' for key in changed_other)
    report.append(f'registers added: {len(added)}')
    report.extend(f'    {name}' for name in bus(added))
    report.append(f'registers removed: {len(removed)}')
    report.extend(f'    {name}' for name in bus(removed))
    report.append('')
    report.append('patch estimate, from the synthesized netlists (buffers of the layout not counted):')
    report.append(f'    cells added    {len(order) + len(added)} ({len(added)} flip-flops, '
                  f'{added_logic} gates, {len(order) - added_logic} buffers)')
    report.append(f'    cells removed  {len(dead) + len(removed)} ({len(removed)} flip-flops, '
                  f'{removed_logic} gates, {len(dead) - removed_logic} buffers)')
    report.append(f'    new clock sinks {len(added)}, endpoints reconnected {len(connections) - len(order)}')
    with open(os.path.join(args.out, 'estimate.txt'), 'w') as handle:
        handle.write('\n'.join(report) + '\n')

    # PATCH FOR THE LAYOUT STAGE
    def tcl_list(items):
        return '{' + ' '.join(tcl_word(item) for item in items) + '}'

    def tcl_word(item):
        if isinstance(item, list):
            return tcl_list(item)
        return '{' + item + '}'

    lines = ['# Generated by scripts/restart/netlist_diff.py from the base and ECO synthesis netlists']
    for members, name in groups.items():
        lines.append(f'set restart_group({name}) {tcl_list(list(members))}')
    lines.append(f'set restart_registers {tcl_list(new_registers)}')
    lines.append(f'set restart_register_nets {tcl_list(register_nets(args.eco, [entry[0] for entry in new_registers]))}')
    lines.append(f'set restart_gates {tcl_list([[copies[name], eco.cells[name]["type"]] for name in order])}')
    lines.append(f'set restart_removed {tcl_list(removed)}')
    lines.append('set restart_connections {')
    for connection in connections:
        lines.append('    ' + tcl_list(connection))
    lines.append('}')
    with open(os.path.join(args.out, 'patch.tcl'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(os.path.join(args.out, 'diff.json'), 'w') as handle:
        json.dump({'changed': changed, 'added': added, 'removed': removed, 'copied': order,
                   'dead': dead}, handle, indent=1)
    with open(os.path.join(args.out, 'metrics.txt'), 'w') as handle:
        handle.write(f'changed_registers {len(changed_registers)}\nchanged_other {len(changed_other)}\n'
                     f'added_registers {len(added)}\nremoved_registers {len(removed)}\n'
                     f'estimate_cells_added {len(order) + len(added)}\n'
                     f'estimate_cells_removed {len(dead) + len(removed)}\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
