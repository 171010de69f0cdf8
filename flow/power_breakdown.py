#!/usr/bin/env python3
"""Power of a routed level by group, unit and register bank, from sign-off's per-instance power."""
import argparse
import collections
import os
import re
import statistics
import sys

# units by instance-name pattern, first match, in the report's groups
UNITS = {
    'dish': {
        'receive path and FIFOs': [('rx FIFO', r'u_ingress\.u_rx_fifo\.'), ('parser', r'u_ingress\.u_parser\.'),
                                   ('staging FIFOs', r'u_ingress\.u_engine\d\.u_staging\.'), ('write engines', r'u_ingress\.u_engine\d\.'),
                                   ('counters', r'u_ingress\.u_counters\.'), ('index receivers', r'u_ingress\.u_receiver\d\.'),
                                   ('ingress control', r'u_ingress\.')],
        'alignment buffers and read ports': [('buffer macros', r'u_buffer\d\.u_macro'), ('read port 0', r'u_reader\.u_port0\.'),
                                             ('read port 1', r'u_reader\.u_port1\.'), ('reader', r'u_reader\.')],
        'phase table and FIR': [('phase table', r'u_(phase_)?table\.'), ('FIR', r'u_fir\.')],
        'weights and beam sums': [('weighting', r'u_weighting\.')], 'config': [('config', r'u_config\.')],
        'resets': [('reset stages', r'(dsp|pkt)_reset_stage')]},
    'top': {
        'ingress': [('ingress registers', r'u_ingress\d\.')], 'partitions': [('partition ports', r'u_dish\d$')],
        'adder tree (hub)': [('hub', r'u_hub\.(?!error)')],
        'pilot subtraction': [('pilot stores', r'u_pilot\.'), ('error registers', r'u_hub\.error')], 'LMS engine': [('LMS engine', r'u_lms\.')],
        'packer and its buffers': [('packer', r'u_packer\.'), ('beam buffer macros', r'u_beam\d\.')],
        'egress': [('egress', r'u_egress\.')], 'AHB-Lite': [('AHB-Lite slave', r'u_ahb\.'), ('config bridge', r'u_bridge\.')],
        'time and control': [('control', r'u_control\.'), ('resets', r'u_reset\.')]},
}

# register banks and their loads: a share of every cycle, a pin's duty times its clock, or its toggles, times a scale
BANKS = {
    'dish': [
        # a packet of 128 samples is pushed in 65 beats
        ('staging entries, pol 0', r'u_ingress\.u_engine0\.u_staging\.entry', 'duty', r'u_ingress\.u_engine0\.write_en\$', 65 / 128),
        ('staging entries, pol 1', r'u_ingress\.u_engine1\.u_staging\.entry', 'duty', r'u_ingress\.u_engine1\.write_en\$', 65 / 128),
        ('rx FIFO entries', r'u_ingress\.u_rx_fifo\.entry', 'duty', r'in_tvalid', 1),
        ('parser header', r'u_ingress\.u_parser\.(seconds|count_offset)', 'toggle', r'in_tlast', 1.5),
        ('packet counters', r'u_ingress\.u_counters\.(good|bad|order|discard|resync)\[', 'toggle',
         r'u_ingress\.u_counters\.(good|bad|order|discard|resync)\[0\]', 1),
        ('counter snapshot, packet side', r'u_ingress\.u_counters\.snapshot\[', 'toggle', r'u_ingress\.u_counters\.request\$', 1),
        ('counter copies, core side', r'u_ingress\.u_counters\.count_', 'toggle', r'u_ingress\.u_counters\.ack\$', 1),
        ('receiver windows', r'u_ingress\.u_receiver\d\.window_(w|r)', 'toggle', r'u_ingress\.u_receiver\d\.window_write_index\[0\]', 0.5),
        ('read ports and reader', r'u_reader\.(u_port\d\.(history|main_|skip_)|delay|sample)', 'every', '', 0.5),
        ('FIR pipeline', r'u_fir\.', 'every', '', 1), ('weighting pipeline', r'u_weighting\.(?!weight\[)', 'every', '', 1),
        ('weights', r'u_weighting\.weight\[', 'duty', r'wt_valid', 1),
        ('config and table holding', r'u_config\.delay_|u_phase_table\.(word0|access_rdata)', 'toggle', r'u_config\.cfg_ack\$', 0.5)],
    'top': [
        ('egress FIFO, beam 0', r'u_egress\.fifo_word\[0\]', 'toggle', r'u_egress\.fifo_write\[0\]\$', 1),
        ('egress FIFO, beam 1', r'u_egress\.fifo_word\[1\]', 'toggle', r'u_egress\.fifo_write\[5\]\$', 1),
        ('egress descriptors', r'u_egress\.entry_', 'toggle', r'm_axis_tlast', 0.5),
        ('hub inputs and time', r'u_hub\.(input_|stage_sample)', 'every', '', 0.5),
        ('hub sums and errors', r'u_hub\.(pair|beam|error)', 'every', '', 1),
        ('ingress registers', r'u_ingress\d\.in_', 'duty', r's\d_axis_tvalid', 0.25),
        ('LMS master weights', r'u_lms\.master\[', 'duty', r'u_lms\.stage3_valid\$', 1),
        ('LMS tap bank', r'u_lms\.tap_bank', 'duty', r'u_lms\.mac_active\$', 1),
        ('control registers', r'u_control\.(beam\d_id|pilot_|swap_time|class_oui|multiplier)', 'toggle', r'u_control\.ctl_ack\$', 0.5)],
}

def read_lines(path):
    if not os.path.isfile(path):
        sys.exit(f'power_breakdown: missing file {path}')
    return open(path).read().splitlines()

def read_instances(path):
    lines = read_lines(path)
    for index, line in enumerate(lines):
        header = r'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w'
        if not re.fullmatch(header if index == 0 else r'\S+\t\S+(\t-?\d+(\.\d*)?(e[-+]?\d+)?){4}', line):
            sys.exit(f'power_breakdown: {path}:{index + 1}: unparsed line')
    return {name: (cell, *[float(value) * 1e3 for value in values]) for name, cell, *values in (line.split('\t') for line in lines[1:])}

def read_activity(path):
    # toggles per second and duty of each pin; the loop at the end applies them
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    loop = re.compile(r'(foreach |    foreach |        set name |        if \{\[info exists |    \}$|\}$)')
    activity = {}
    for number, line in enumerate(read_lines(path), 1):
        if match := pattern.match(line):
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
        elif not loop.match(line):
            sys.exit(f'power_breakdown: {path}:{number}: unparsed line')
    return activity

def read_liberty(paths):
    # output pins and the scalar clock-pin energies (pJ) by state
    cells = {}
    for path in paths:
        cell = pin = when = None
        for text in (line.strip() for line in read_lines(path)):
            if match := re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text):
                cell = cells.setdefault(match.group(1), {'out': set(), 'energy': {}})
            elif match := re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text):
                pin = match.group(2)
            elif re.match(r'direction\s*:\s*"?output', text):
                cell['out'].add(re.sub(r'\[\d+\]$', '', pin))
            elif match := re.match(r'when\s*:\s*"([^"]*)"', text):
                when = ' & '.join(term.strip() for term in match.group(1).split('&'))
            elif match := re.match(r'values\s*\(\s*"?([-\d.]+)"?\s*\)', text):
                if when and pin and pin.endswith('CLK'):
                    cell['energy'].setdefault(pin, {}).setdefault(when, float(match.group(1)))
                when = None
    return cells

def read_netlist(path):
    instances, ports, aliases = {}, {}, []
    name = r'(\\\S+|[\w\[\]$.]+)'
    for statement in '\n'.join(read_lines(path)).split(';'):
        statement = ' '.join(statement.split())
        if not statement or statement == 'endmodule' or re.match(r'(module|wire) ', statement):
            continue
        if match := re.fullmatch(r'(input|output|inout)( \[(\d+):(\d+)\])? (.+)', statement):
            bits = [f'[{bit}]' for bit in range(int(match.group(4)), int(match.group(3)) + 1)] if match.group(2) else ['']
            ports.update({port.strip().lstrip('\\') + bit: match.group(1) for port in match.group(5).split(',') for bit in bits})
        elif match := re.fullmatch(rf'assign {name} = {name}', statement):
            aliases.append((match.group(1).lstrip('\\'), match.group(2).lstrip('\\')))
        elif match := re.fullmatch(rf'(\w+) {name} \((.*)\)', statement):
            pins = re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)', match.group(3))
            instances[match.group(2).lstrip('\\')] = (match.group(1), {pin: [net.strip().lstrip('\\') for net in nets.strip('{}').split(',')]
                                                                      for pin, nets in pins})
        else:
            sys.exit(f'power_breakdown: {path}: unparsed statement "{statement[:80]}"')
    return instances, ports, aliases

def states(activity, name):
    # sign-off takes D and Q as independent when it weighs the Liberty's states
    d, q = (activity.get(f'{name}.{pin}', (0, 0))[1] for pin in ('D', 'Q'))
    return ((1 - d) * (1 - q), d * q, d + q - 2 * d * q)

def fit(points):
    # least squares for the three state energies, by Cramer's rule on the normal equations
    matrix = [[sum(p[i] * p[j] for p, _ in points) for j in range(3)] for i in range(3)]
    right = [sum(p[i] * e for p, e in points) for i in range(3)]
    det = lambda m: sum(m[0][k] * (m[1][(k + 1) % 3] * m[2][(k + 2) % 3] - m[1][(k + 2) % 3] * m[2][(k + 1) % 3]) for k in range(3))
    if abs(det(matrix)) < 1e-9 * max(map(abs, sum(matrix, []))) ** 3:
        sys.exit('power_breakdown: the quiet flops do not cover the three states')
    return [det([[right[r] if c == k else matrix[r][c] for c in range(3)] for r in range(3)]) / det(matrix) for k in range(3)]

def table(title, header, rows):
    cells = [header] + [['' if value is None else f'{value:.3f}' if isinstance(value, float) else str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = ['  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells]
    return '\n'.join([title, '', rule, lines[0], rule] + lines[1:] + [rule, '', ''])

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True, choices=sorted(UNITS))
    for option in ('power', 'netlist', 'liberty', 'out'):
        parser.add_argument(f'--{option}', required=True)
    args = parser.parse_args()
    power = read_instances(os.path.join(args.power, 'instances.tsv'))
    activity = read_activity(os.path.join(args.power, '..', 'activity', 'activity.tcl'))
    standard = read_liberty([args.liberty])
    macros = sorted(os.path.join(args.power, one) for one in os.listdir(args.power) if re.fullmatch(r'macro\d+\.lib', one))
    cells = dict(standard, **read_liberty(macros))
    instances, ports, aliases = read_netlist(args.netlist)
    units = [(group, label, pattern) for group, pairs in UNITS[args.level].items() for label, pattern in pairs]
    unit_of = lambda name: next((label for _, label, pattern in units if re.match(pattern, name)), 'other')

    # nets by sink, cells by kind
    sinks, outputs, kind = collections.defaultdict(list), collections.defaultdict(list), {}
    for name, (cell, pins) in instances.items():
        if cell not in cells or name not in power:
            sys.exit(f'power_breakdown: {name} ({cell}) has no Liberty or no row in the power table')
        kind[name] = 'macro' if cell not in standard else 'flop' if 'Q' in cells[cell]['out'] else 'comb'
        for pin, net in ((pin, net) for pin, nets in pins.items() for net in nets):
            outputs[name].append(net) if pin in cells[cell]['out'] else sinks[net].append((name, pin))
    for port, net in [(port, port) for port, direction in ports.items() if direction == 'output'] + aliases:
        sinks[net].append(('<port>', port))

    # clock network from the clock ports down to the flop, macro and partition pins
    stack = [port for port in ('clk_dsp', 'clk_pkt', 'hclk') if port in ports]
    while stack:
        for name, pin in sinks[stack.pop()]:
            if name != '<port>' and kind[name] == 'comb':
                kind[name] = 'clock'
                stack += outputs[name]
    members = {group: [name for name in instances if kind[name] == group] for group in ('flop', 'comb', 'clock', 'macro')}
    children = {name: [sink for net in outputs[name] for sink, _ in sinks[net] if sink != '<port>'] for name in members['clock']}
    below = {}

    def leaves_below(name):
        if name not in below:
            below[name] = collections.Counter(unit_of(sink) for sink in children[name] if kind[sink] != 'clock')
            for child in {sink for sink in children[name] if kind[sink] == 'clock'}:
                below[name].update(leaves_below(child))
        return below[name]

    # clock-pin energy per edge, fitted on flops whose D, Q and SCD never toggle
    flops = members['flop']
    if any(f'{name}.CLK' not in activity for name in flops):
        sys.exit('power_breakdown: a flop has no clock activity')
    quiet = collections.defaultdict(list)
    for name in flops:
        clock = activity[f'{name}.CLK'][0]
        if clock > 0 and max(activity.get(f'{name}.{pin}', (0, 0))[0] for pin in ('D', 'Q', 'SCD')) < 1e-4 * clock:
            quiet[power[name][0]].append((states(activity, name), power[name][1] / (clock / 2)))
    energy = {cell: fit(points) for cell, points in quiet.items() if len(points) >= 20}
    if not energy:
        sys.exit('power_breakdown: too few quiet flops to fit the clock-pin energy')
    common = energy[max(energy, key=lambda cell: len(quiet[cell]))]
    clock_pin = {name: sum(p * e for p, e in zip(states(activity, name), energy.get(power[name][0], common)))
                 * activity[f'{name}.CLK'][0] / 2 for name in flops}
    report = [f'.. Generated by flow/power_breakdown.py from {os.path.abspath(args.power)}\n',
              table('Clock-pin energy per edge (pJ)', ['flop cell', 'quiet flops', 'D = Q = 0', 'D = Q = 1', 'D unequal to Q'],
                    [[cell, len(quiet[cell])] + [value * 1e9 for value in energy[cell]] for cell in sorted(energy)])]

    # groups
    dynamic = {group: sum(power[name][1] + power[name][2] for name in names) for group, names in members.items()}
    pins = sum(clock_pin.values())
    rows = [['clock tree cells', len(members['clock']), dynamic['clock']], ['flop clock pins', len(flops), pins],
            ['registers (flops less clock pins)', len(flops), dynamic['flop'] - pins],
            ['combinational', len(members['comb']), dynamic['comb']], ['macros and partition blocks', len(members['macro']), dynamic['macro']],
            ['leakage, every cell', len(power), sum(row[3] for row in power.values())]]
    report.append(table('Power by group (mW)', ['group', 'instances', 'mW'], rows + [['total', len(power), sum(row[2] for row in rows)]]))

    # every flop, macro and output port that a combinational gate feeds, through other gates
    cone = {}

    def ends_of(name):
        if name not in cone:
            ends = set()
            for sink, pin in ((sink, pin) for net in outputs[name] for sink, pin in sinks[net]):
                ends |= {('output ports', 'data', pin)} if sink == '<port>' else ends_of(sink) if kind[sink] == 'comb' else \
                    {(unit_of(sink), 'control' if pin in ('RESET_B', 'SCE') else 'data', sink)}
            cone[name] = frozenset(ends)
        return cone[name]

    # by unit: a gate goes where most of its data ends are, clock cells are shared out over their leaves
    total = {name: row[4] for name, row in power.items()}
    columns = ['flops', 'flops mW', 'gates', 'gates mW', 'clock tree mW', 'macros', 'macros mW']
    by_unit = collections.defaultdict(lambda: dict.fromkeys(columns, 0))
    for name in members['flop'] + members['comb'] + members['macro']:
        votes = collections.Counter(end[0] for end in ends_of(name) if end[1] == 'data') if kind[name] == 'comb' else None
        label = unit_of(name) if votes is None else votes.most_common(1)[0][0] if votes else \
            'reset and scan-enable trees' if cone[name] else f'unattributed {power[name][0]}'
        by_unit[label][kind[name].replace('comb', 'gate') + 's'] += 1
        by_unit[label][kind[name].replace('comb', 'gate') + 's mW'] += total[name]
    for name in members['clock']:
        leaves = leaves_below(name) or {'unattributed clock cells': 1}
        for label, count in leaves.items():
            by_unit[label]['clock tree mW'] += total[name] * count / sum(leaves.values())
    by_unit['fill cells'].update({'gates': len(power) - len(instances), 'gates mW': sum(total[name] for name in set(power) - set(instances))})
    rows = []
    for group in [*UNITS[args.level], 'outside the units']:
        labels = [label for one, label, _ in units if one == group] or sorted(set(by_unit) - {label for _, label, _ in units})
        part = [[label] + [by_unit[label][c] for c in columns] + [sum(by_unit[label][c] for c in columns if 'mW' in c)] for label in labels]
        rows += part + [[f'*{group}*'] + [None] * len(columns) + [sum(row[-1] for row in part)]]
    rows.append(['total'] + [sum(row[index] or 0 for row in rows if row[1] is not None) for index in range(1, len(columns) + 2)])
    report.append(table('Power by unit (mW, leakage included)', ['unit'] + columns + ['total mW'], rows))

    # register banks, their loads against their clock edges, and what a gate on their leaves would save
    leaf_share = {sink: total[name] / len(children[name]) for name in members['clock'] for sink in children[name]}
    taken, rows = set(), []
    for label, pattern, source, pin_pattern, scale in BANKS[args.level]:
        bank = [name for name in flops if re.match(pattern, name) and name not in taken]
        keys = [key for key in activity if pin_pattern and re.match(pin_pattern, key) and (key.endswith('.Q') or key in ports)]
        if not bank or (source != 'every') != bool(keys):
            sys.exit(f'power_breakdown: bank "{label}" matches no flop, or no pin to count its loads')
        taken.update(bank)
        clock = statistics.mean(activity[f'{name}.CLK'][0] for name in bank) / 2
        events = {'every': clock, 'toggle': sum(activity[key][0] for key in keys),
                  'duty': sum(activity[key][1] * (activity[key[:-1] + 'CLK'][0] / 2 if key.endswith('.Q') else clock) for key in keys)}
        load = min(1.0, scale * events[source] / clock)
        pins_mw, leaf_mw = sum(clock_pin[name] for name in bank), sum(leaf_share.get(name, 0) for name in bank)
        rows.append([label, len(bank), clock / 1e6, sum(total[name] for name in bank), pins_mw, leaf_mw, load,
                     statistics.mean(activity[f'{name}.Q'][0] for name in bank) / clock, (1 - load) * (pins_mw + leaf_mw)])
    rest = [name for name in flops if name not in taken]
    rows.append(['other flops', len(rest), None, sum(total[name] for name in rest), sum(clock_pin[name] for name in rest),
                 sum(leaf_share.get(name, 0) for name in rest)] + [None] * 3)
    report.append(table('Register banks', ['bank', 'flops', 'clock MHz', 'flops mW', 'clock pins mW', 'leaf buffers mW',
                                           'loads per edge', 'Q toggles per flop and edge', 'gate saves mW'], rows))
    report.append(table('Largest savings of a bank gate', ['bank', 'flops', 'loads per edge', 'gate saves mW'],
                        [[row[0], row[1], row[6], row[8]] for row in sorted(rows[:-1], key=lambda row: -row[8])[:5]]))

    # two-port macros, from the Liberty's energy per edge and the enables' duty
    phase = [activity[key][1] for key in activity if re.match(r'u_reader\.phase\$.*\.Q$', key)]
    rows = []
    for name in sorted(name for name in members['macro'] if instances[name][0].startswith('RM_IHPSG13_2P')):
        cell, pins = instances[name]
        for port, operation, enable, other, when in (('A', 'write', 'WEN', 'REN', 'A_MEN & A_WEN & !A_REN'),
                                                     ('B', 'read', 'REN', 'WEN', 'B_MEN & !B_WEN & B_REN')):
            duty = {pin: activity[f'{name}.{port}_{pin}'][1] for pin in ('MEN', 'WEN', 'REN')}
            edges, share = activity[f'{name}.{port}_CLK'][0] / 2, duty[enable] * (1 - duty[other])
            # sign-off multiplies the enables' duties, also where one net drives both
            wired = share if pins[f'{port}_MEN'] == pins[f'{port}_{enable}'] else duty['MEN'] * share
            picojoule = cells[cell]['energy'][f'{port}_CLK'][when]
            for suffix, fraction in [(', main', 1 - phase[0]), (', idle', phase[0])] if port == 'B' and phase else [('', 1.0)]:
                rows.append([name, f'{port} {operation}{suffix}', edges * wired * fraction / 1e6, picojoule,
                             edges * wired * fraction * picojoule * 1e-9, edges * duty['MEN'] * share * fraction * picojoule * 1e-9])
        rows.append([name, "sign-off's row", None, None, None, total[name]])
    report.append(table('Two-port macros', ['macro', 'operation', 'million per s', 'pJ', 'mW, enables as wired',
                                            'mW, enables independent'], rows))
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(report))

if __name__ == '__main__':
    main()
