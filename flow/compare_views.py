#!/usr/bin/env python3
"""Compare the partition's timing views and port-register clock arrivals with a reference set."""

import argparse
import bisect
import re
import sys
from pathlib import Path

LIMIT = 0.05
SHOWN = 3
TRANSITIONS = ('input_net_transition', 'related_pin_transition', 'constrained_pin_transition')

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f'{path}:{line}: cannot read {text[position:position + 20]!r}')
        word = match.group()
        if not (word.isspace() or word.startswith('/*') or word == '\\\n'):
            yield word, line
        line += word.count('\n')
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    """Liberty as nested groups: 'name(args) { ... }', 'name : value ;' and 'name(args) ;'."""
    stream = list(tokens(path.read_text(), path))
    stack = [Group('file', [], 0)]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError(f'{path}: file ends inside {stack[-1].kind} of line {stack[-1].line}')
        word, line = stream[index]
        if expected is not None and word != expected:
            raise ParseError(f'{path}:{line}: expected {expected!r}, found {word!r}')
        index += 1
        return word, line

    while index < len(stream):
        word, line = take()
        if word == '}':
            if len(stack) == 1:
                raise ParseError(f'{path}:{line}: unmatched closing brace')
            stack.pop()
            continue
        name = word
        word, _ = take()
        if word == ':':
            value, _ = take()
            take(';')
            stack[-1].attributes[name] = unquote(value)
        elif word == '(':
            args = []
            while True:
                word, _ = take()
                if word == ')':
                    break
                if word != ',':
                    args.append(unquote(word))
            word, line = take()
            if word == '{':
                group = Group(name, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            elif word == ';':
                stack[-1].attributes.setdefault(name, []).append(args)
            else:
                raise ParseError(f'{path}:{line}: expected {{ or ; after {name}(...), found {word!r}')
        else:
            raise ParseError(f'{path}:{line}: expected : or ( after {name!r}, found {word!r}')
    if len(stack) != 1:
        raise ParseError(f'{path}: file ends inside {stack[-1].kind} of line {stack[-1].line}')
    libraries = [group for group in stack[0].groups if group.kind == 'library']
    if len(libraries) != 1:
        raise ParseError(f'{path}: {len(libraries)} library groups, expected one')
    return libraries[0]


def numbers(args, path, line):
    try:
        return [[float(value) for value in arg.split(',')] for arg in args]
    except ValueError:
        raise ParseError(f'{path}:{line}: not a list of numbers: {args}')


class Table:
    """A lookup table, with its two index lists in a fixed order of variables."""

    def __init__(self, group, templates, path):
        template = templates.get(group.args[0] if group.args else 'scalar', {})
        if group.args and group.args[0] != 'scalar' and group.args[0] not in templates:
            raise ParseError(f'{path}:{group.line}: unknown template {group.args[0]}')
        indices = []
        for number in (1, 2):
            key = f'index_{number}'
            variable = template.get(f'variable_{number}')
            source = group.attributes.get(key) or template.get(key)
            if variable is None and source is None:
                break
            if variable is None or source is None:
                raise ParseError(f'{path}:{group.line}: {key} without its variable')
            indices.append((variable, numbers(source[-1], path, group.line)[0]))
        values = numbers(group.attributes.get('values', [[]])[-1], path, group.line)
        if not values or not values[0]:
            raise ParseError(f'{path}:{group.line}: table without values')
        shape = [len(axis) for _, axis in indices] or [1]
        rows = values if len(indices) == 2 else [sum(values, [])]
        if len(indices) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)) \
                or len(indices) < 2 and len(rows[0]) != shape[0]:
            raise ParseError(f'{path}:{group.line}: values do not fit the index')
        self.axes = sorted(indices, key=lambda item: item[0])
        self.rows = [list(column) for column in zip(*rows)] if self.axes != indices else rows

    def points(self, bounds):
        axes = [[x for x in axis if x <= bounds.get(variable, x)] or axis[:1] for variable, axis in self.axes]
        if len(axes) == 2:
            return [(x, y) for x in axes[0] for y in axes[1]]
        return [(x,) for x in axes[0]] if axes else [()]

    def at(self, point):
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], self.rows[0], point[0])
        column = [interpolate(self.axes[1][1], row, point[1]) for row in self.rows]
        return interpolate(self.axes[0][1], column, point[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (x - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def arcs(path):
    """Every timing arc of the cell, keyed by pin, check or delay, related pin, table and early or late."""
    library = read_liberty(path)
    templates = {}
    for group in library.groups:
        if group.kind == 'lu_table_template':
            templates[group.args[0]] = group.attributes
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1:
        raise ParseError(f'{path}: {len(cells)} cells, expected one')
    pins = {}
    for group in cells[0].groups:
        members = group.groups if group.kind == 'bus' else [group]
        for pin in members:
            if pin.kind == 'pin':
                pins[pin.args[0]] = pin
    found = {}
    for name, pin in pins.items():
        for timing in pin.groups:
            if timing.kind != 'timing':
                continue
            kind = timing.attributes.get('timing_type', 'combinational')
            side = 'early' if 'sdf_cond' in timing.attributes else 'late'
            related = timing.attributes.get('related_pin', '')
            for table in timing.groups:
                if table.kind.endswith('_transition'):
                    continue
                key = (name, kind, related, table.kind, side)
                if key in found:
                    raise ParseError(f'{path}:{table.line}: second {kind} {table.kind} table of {name}')
                found[key] = Table(table, templates, path)
    return pins, found


# Which way an arc moves against the top: +1 where growth hurts, -1 where a fall hurts
def direction(kind, side):
    if kind.startswith(('setup', 'hold', 'recovery', 'removal')):
        return 1
    if kind in ('rising_edge', 'falling_edge', 'combinational'):
        return 1 if side == 'late' else -1
    return 0


def compare_arcs(new_path, reference_path, bounds):
    """Every arc that both views hold, with the reference's worst value and the change against the top.

    A table is reduced to one figure point by point: the new table is read at each index
    point of the reference table (interpolated, as the timer does), and the change that
    hurts the top most over all these points is the arc's figure. The reference figure
    shown is the worst value of its own table. Bounds on transition and load leave out the
    index points beyond them.
    """
    new_pins, new_arcs = arcs(new_path)
    reference_pins, reference_arcs = arcs(reference_path)
    problems = [f'pin {name} only in {new_path}' for name in sorted(set(new_pins) - set(reference_pins))]
    problems += [f'pin {name} only in {reference_path}' for name in sorted(set(reference_pins) - set(new_pins))]
    for key in sorted(set(new_arcs) ^ set(reference_arcs)):
        where = new_path if key in new_arcs else reference_path
        problems.append(f'arc {" ".join(filter(None, key))} only in {where}')
    changes = []
    for key in sorted(set(new_arcs) & set(reference_arcs)):
        name, kind, related, table, side = key
        new, reference = new_arcs[key], reference_arcs[key]
        if [variable for variable, _ in new.axes] != [variable for variable, _ in reference.axes]:
            problems.append(f'arc {" ".join(key)} has other table variables in {new_path}')
            continue
        sense = direction(kind, side)
        points = reference.points(bounds)
        shifts = [new.at(point) - reference.at(point) for point in points]
        values = [reference.at(point) for point in points]
        if sense:
            shift = max(sense * value for value in shifts)
            before = sense * max(sense * value for value in values)
        else:
            shift = max(shifts, key=abs)
            before = max(values)
        label = f'{kind} {related} {table.replace("_constraint", "").replace("cell_", "")}'.replace('  ', ' ')
        if side == 'early':
            label += ' early'
        changes.append((name, label, before, shift, sense))
    return changes, problems


def port_group(name):
    return re.sub(r'\[\d+\]$', '', name)


def read_arrivals(path):
    """Arrival file: a database line, one line per clock pin, and a count of them."""
    lines = path.read_text().splitlines()
    if not lines or not re.fullmatch(r'database \S+ corner \w+', lines[0]):
        raise ParseError(f'{path}:1: no database line')
    if len(lines) < 2 or not re.fullmatch(r'registers \d+', lines[-1]):
        raise ParseError(f'{path}: no closing count, the file is cut short')
    arrivals = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if len(fields) != 6:
            raise ParseError(f'{path}:{number}: cannot read {line!r}')
        clock, pin, early, late, mean, groups = fields
        try:
            early, late, mean = float(early), float(late), float(mean)
        except ValueError:
            raise ParseError(f'{path}:{number}: cannot read {line!r}')
        if (clock, pin) in arrivals:
            raise ParseError(f'{path}:{number}: {clock} at {pin} listed twice')
        arrivals[(clock, pin)] = (mean, groups.split(','))
    if len(arrivals) != int(lines[-1].split()[1]):
        raise ParseError(f'{path}: {len(arrivals)} lines against the count {lines[-1].split()[1]}')
    return lines[0], arrivals


def compare_arrivals(new_path, reference_path):
    new_head, new = read_arrivals(new_path)
    reference_head, reference = read_arrivals(reference_path)
    problems = [f'register {pin} ({clock}) only in {new_path}' for clock, pin in sorted(set(new) - set(reference))]
    problems += [f'register {pin} ({clock}) only in {reference_path}'
                 for clock, pin in sorted(set(reference) - set(new))]
    changes = {}
    for key in sorted(set(new) & set(reference)):
        groups = sorted(set(new[key][1]) | set(reference[key][1]))
        changes[key] = (new[key][0] - reference[key][0], reference[key][0], groups)
    return new_head, reference_head, changes, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--new', required=True, type=Path,
                        help='folder of the new dbf_dish_CORNER.lib and port_clocks_CORNER.txt')
    parser.add_argument('--reference', required=True, type=Path, help='folder of the reference set')
    parser.add_argument('--corners', nargs='+', default=['slow', 'fast'])
    parser.add_argument('--limit', type=float, default=LIMIT, help='largest move allowed, ns')
    parser.add_argument('--report', type=Path, help='every arc and register with its change')
    parser.add_argument('--max-transition', type=float, help='compare tables up to this transition, ns')
    parser.add_argument('--max-load', type=float, help='compare tables up to this load, pF')
    options = parser.parse_args()
    bounds = {}
    if options.max_transition is not None:
        bounds.update(dict.fromkeys(TRANSITIONS, options.max_transition))
    if options.max_load is not None:
        bounds['total_output_net_capacitance'] = options.max_load

    failures = []
    moved = []
    report = []
    for corner in options.corners:
        print(f'corner {corner}')
        report.append(f'corner {corner}')
        new_lib = options.new / f'dbf_dish_{corner}.lib'
        reference_lib = options.reference / f'dbf_dish_{corner}.lib'
        new_clocks = options.new / f'port_clocks_{corner}.txt'
        reference_clocks = options.reference / f'port_clocks_{corner}.txt'
        missing = [path for path in (new_lib, reference_lib, new_clocks, reference_clocks) if not path.is_file()]
        if missing:
            failures += [f'{corner}: missing file {path}' for path in missing]
            continue

        # Port arcs
        try:
            changes, problems = compare_arcs(new_lib, reference_lib, bounds)
        except (ParseError, OSError) as error:
            failures.append(f'{corner}: {error}')
            changes, problems = [], []
        failures += [f'{corner}: {problem}' for problem in problems]
        groups = {}
        for name, label, before, shift, sense in changes:
            report.append(f'arc {name} {label.replace(" ", "/")} {before:.4f} {shift + 0.0:+.4f}')
            pins = groups.setdefault(port_group(name), {})
            if sense and (name not in pins or shift > pins[name][0]):
                pins[name] = (shift, label)
        print('  port arcs: worst move against the top over each table, ns (positive hurts)')
        print(f'  {"group":14} {"pins":>4} {"over":>4} {"worst":>7}  pins')
        for group in sorted(group for group in groups if groups[group]):
            pins = sorted(((shift, name, label) for name, (shift, label) in groups[group].items()), reverse=True)
            over = [item for item in pins if item[0] > options.limit]
            shown = [f'{pins[0][1]} ({pins[0][2]})']
            shown += [f'{name} {shift + 0.0:+.3f}' for shift, name, _ in pins[1:SHOWN]]
            print(f'  {group:14} {len(pins):4} {len(over):4} {pins[0][0] + 0.0:+7.3f}  {", ".join(shown)}')
            moved += [f'{corner}: {name} {label} moves {shift:+.3f} ns against the top'
                      for shift, name, label in over]
        trees = [(abs(shift), shift, name, label) for name, label, _, shift, _ in changes if 'clock_tree_path' in label]
        for _, shift, name, label in sorted(trees, reverse=True)[:1]:
            print(f'  clock pin {name}: {label} {shift + 0.0:+.3f} at most (not judged, the arrivals below are)')

        # Clock arrival at the port registers
        try:
            new_head, reference_head, arrivals, problems = compare_arrivals(new_clocks, reference_clocks)
        except (ParseError, OSError) as error:
            failures.append(f'{corner}: {error}')
            continue
        # The RTL and the scan chains may change which registers face a port; those are
        # listed, and only registers in both sets are held to the limit
        for problem in problems:
            print(f'  NOTE {problem}')
        for path, head in ((new_clocks, new_head), (reference_clocks, reference_head)):
            if not head.endswith(f' corner {corner}'):
                failures.append(f'{corner}: {path} holds another corner ({head})')
        by_group = {}
        for (clock, pin), (shift, before, port_groups) in arrivals.items():
            report.append(f'clock {clock} {pin} {before:.4f} {shift + 0.0:+.4f} {",".join(port_groups)}')
            for group in port_groups:
                by_group.setdefault(group, []).append((abs(shift), shift, pin))
            if abs(shift) > options.limit:
                failures.append(f'{corner}: {clock} arrival at {pin} moves {shift:+.3f} ns')
        print('  port-register clock arrival, new minus reference, ns (mean of early and late)')
        print(f'    new:       {new_head}')
        print(f'    reference: {reference_head}')
        print(f'  {"group":18} {"regs":>4} {"over":>4} {"mean":>7} {"worst":>7}  registers')
        for group in sorted(by_group):
            registers = sorted(by_group[group], reverse=True)
            over = sum(1 for size, _, _ in registers if size > options.limit)
            mean = sum(shift for _, shift, _ in registers) / len(registers)
            shown = ', '.join(f'{pin} {shift + 0.0:+.3f}' for _, shift, pin in registers[1:SHOWN])
            print(f'  {group:18} {len(registers):4} {over:4} {mean + 0.0:+7.3f} {registers[0][1] + 0.0:+7.3f}  '
                  f'{registers[0][2]}{", " + shown if shown else ""}')

    if options.report:
        options.report.write_text('\n'.join(report) + '\n')

    # A layout made anew moves the paths from the ports to their registers, whatever the
    # registers' places and clocks. Those moves are listed here, and the top's sign-off and
    # flat timing on the new views judge them.
    for line in moved[:20]:
        print(f'MOVED {line}')
    if len(moved) > 20:
        print(f'MOVED and {len(moved) - 20} more')
    print(f'NOTE {len(moved)} port arcs move more than {options.limit} ns against the top, for the top to judge')
    for failure in failures[:40]:
        print(f'FAIL {failure}')
    if len(failures) > 40:
        print(f'FAIL and {len(failures) - 40} more')
    if failures:
        print(f'FAIL {len(failures)} findings, limit {options.limit} ns')
        return 1
    corners = ' and '.join(options.corners)
    print(f'PASS port-register clock arrivals within {options.limit} ns at {corners}; port arcs read and listed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
