#!/usr/bin/env python3
"""Compare two Liberty timing views of one hardened block, arc by arc."""

import argparse
import re
import sys


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


TOKEN = re.compile(r'\s*(?:(?P<string>"(?:[^"\\]|\\.)*")|(?P<punct>[(){}:;,])|(?P<word>[^\s(){}:;,"]+))')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                return
            raise LibertyError(f'unreadable text at offset {position}: {text[position:position + 40]!r}')
        position = match.end()
        if match.group('string') is not None:
            yield ('string', match.group('string')[1:-1])
        elif match.group('punct') is not None:
            yield ('punct', match.group('punct'))
        elif match.group('word') is not None:
            yield ('word', match.group('word'))


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise LibertyError('unexpected end of file')
        token = stream[index]
        index += 1
        return token

    def peek():
        return stream[index] if index < len(stream) else (None, None)

    def arguments():
        values = []
        current = []
        while True:
            kind, value = take()
            if kind == 'punct' and value == ')':
                if current:
                    values.append(' '.join(current))
                return values
            if kind == 'punct' and value == ',':
                values.append(' '.join(current))
                current = []
            elif kind == 'punct':
                raise LibertyError(f'unexpected {value!r} in an argument list')
            else:
                current.append(value)

    def body(group):
        while True:
            kind, value = take()
            if kind == 'punct' and value == '}':
                return
            if kind != 'word':
                raise LibertyError(f'expected a name, found {value!r}')
            name = value
            kind, value = take()
            if kind == 'punct' and value == ':':
                words = []
                while True:
                    kind, value = take()
                    if kind == 'punct' and value == ';':
                        break
                    if kind == 'punct' and value == '}':
                        raise LibertyError(f'attribute {name} has no closing semicolon')
                    words.append(value)
                group.attributes[name] = ' '.join(words)
            elif kind == 'punct' and value == '(':
                args = arguments()
                kind, value = peek()
                if kind == 'punct' and value == '{':
                    take()
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if kind == 'punct' and value == ';':
                        take()
                    group.complex.setdefault(name, []).append(args)
            else:
                raise LibertyError(f'unexpected {value!r} after {name}')

    kind, value = take()
    if value != 'library':
        raise LibertyError('the file does not start with a library group')
    if take() != ('punct', '('):
        raise LibertyError('library group has no name')
    library = Group('library', arguments())
    if take() != ('punct', '{'):
        raise LibertyError('library group has no body')
    body(library)
    if index != len(stream):
        raise LibertyError('text after the library group')
    return library


def numbers(rows):
    values = []
    for row in rows:
        for item in row.split(','):
            item = item.strip()
            if item:
                values.append(float(item))
    return values


def templates(library):
    found = {}
    for group in library.groups:
        if group.kind == 'lu_table_template':
            found[group.args[0]] = [numbers(group.complex[axis][0])
                                    for axis in ('index_1', 'index_2', 'index_3') if axis in group.complex]
    return found


class Table:
    """A table on its breakpoints, read with linear inter- and extrapolation as timers do."""

    def __init__(self, axes, rows):
        self.axes = axes
        if len(axes) > 2:
            raise LibertyError('tables of three dimensions are not handled')
        self.values = [numbers([row]) for row in rows]
        if len(axes) == 2:
            if len(self.values) != len(axes[0]) or any(len(row) != len(axes[1]) for row in self.values):
                raise LibertyError('a table does not match its breakpoints')
        elif len(axes) == 1:
            self.values = [[value] for value in numbers(rows)]
            if len(self.values) != len(axes[0]):
                raise LibertyError('a table does not match its breakpoints')
        else:
            self.values = [[value] for value in numbers(rows)]
            if len(self.values) != 1:
                raise LibertyError('a scalar table holds more than one value')

    @staticmethod
    def _segment(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = 0
        while index < len(axis) - 2 and x > axis[index + 1]:
            index += 1
        low, high = axis[index], axis[index + 1]
        return index, index + 1, (x - low) / (high - low) if high != low else 0.0

    def at(self, point):
        if not self.axes:
            return self.values[0][0]
        i0, i1, fi = self._segment(self.axes[0], point[0])
        if len(self.axes) == 1:
            return self.values[i0][0] * (1 - fi) + self.values[i1][0] * fi
        j0, j1, fj = self._segment(self.axes[1], point[1])
        top = self.values[i0][j0] * (1 - fj) + self.values[i0][j1] * fj
        bottom = self.values[i1][j0] * (1 - fj) + self.values[i1][j1] * fj
        return top * (1 - fi) + bottom * fi

    def points(self):
        if not self.axes:
            return [()]
        if len(self.axes) == 1:
            return [(x,) for x in self.axes[0]]
        return [(x, y) for x in self.axes[0] for y in self.axes[1]]


def difference(first, second):
    """Largest change between two tables, each read at the other's breakpoints too."""
    if len(first.axes) != len(second.axes):
        raise LibertyError('a table changed its number of dimensions')
    same_grid = all(len(a) == len(b) and all(abs(x - y) < 1e-6 for x, y in zip(a, b))
                    for a, b in zip(first.axes, second.axes))
    points = first.points() + ([] if same_grid else second.points())
    return max(abs(first.at(point) - second.at(point)) for point in points), same_grid


def arcs(library):
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1:
        raise LibertyError(f'expected one cell, found {len(cells)}')
    cell = cells[0]
    grids = templates(library)
    pins = {}
    tables = {}

    def visit_pin(pin):
        for name in pin.args:
            pins[name] = pin.attributes.get('direction', '')
            for attribute in ('capacitance', 'max_capacitance', 'max_transition'):
                if attribute in pin.attributes:
                    tables[(name, '', '', '', attribute)] = Table([], [pin.attributes[attribute]])
            for timing in pin.groups:
                if timing.kind != 'timing':
                    continue
                key = (name, timing.attributes.get('related_pin', ''), timing.attributes.get('timing_type', ''),
                       ' '.join(part for part in (timing.attributes.get('timing_sense', ''),
                                                  timing.attributes.get('sdf_cond', '')) if part))
                for table in timing.groups:
                    if 'values' not in table.complex:
                        raise LibertyError(f'table {table.kind} of {name} has no values')
                    template = table.args[0] if table.args else 'scalar'
                    if template == 'scalar':
                        axes = []
                    elif template in grids:
                        axes = list(grids[template])
                    else:
                        raise LibertyError(f'table {table.kind} of {name} names an unknown template {template}')
                    for number, axis in enumerate(('index_1', 'index_2')):
                        if axis in table.complex:
                            axes[number] = numbers(table.complex[axis][0])
                    entry = key + (table.kind,)
                    if entry in tables:
                        raise LibertyError(f'table {"/".join(part for part in entry if part)} appears twice')
                    tables[entry] = Table(axes, table.complex['values'][0])

    for group in cell.groups:
        if group.kind == 'pin':
            visit_pin(group)
        elif group.kind == 'bus':
            for pin in group.groups:
                if pin.kind == 'pin':
                    visit_pin(pin)
    if not pins:
        raise LibertyError('the cell has no pins')
    return cell.args[0] if cell.args else '', pins, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('before', help='Liberty view of the earlier stepping')
    parser.add_argument('after', help='Liberty view of the later stepping')
    parser.add_argument('--max-delta', type=float, required=True,
                        help='largest allowed change of any delay, slew or constraint value, in the time unit')
    parser.add_argument('--max-cap-delta', type=float, default=0.0,
                        help='largest allowed change of a pin capacitance or limit')
    parser.add_argument('--clock', nargs=2, metavar=('BEFORE', 'AFTER'),
                        help='the mean register latency files written beside the two views')
    parser.add_argument('--label', default='')
    parser.add_argument('--top', type=int, default=5, help='arcs to list that moved most')
    options = parser.parse_args()

    try:
        views = []
        for path in (options.before, options.after):
            with open(path) as handle:
                library = parse(handle.read())
            views.append((library, arcs(library)))
    except (OSError, LibertyError, ValueError, IndexError) as error:
        print(f'FAIL {options.label}: {error}')
        return 1

    (library_a, (cell_a, pins_a, tables_a)), (library_b, (cell_b, pins_b, tables_b)) = views
    problems = []
    unit_a = library_a.attributes.get('time_unit')
    unit_b = library_b.attributes.get('time_unit')
    if unit_a != unit_b:
        problems.append(f'time units differ: {unit_a} and {unit_b}')
    if cell_a != cell_b:
        problems.append(f'cell names differ: {cell_a} and {cell_b}')
    for pin in sorted(set(pins_a) ^ set(pins_b)):
        problems.append(f'pin {pin} is in only one view')
    for pin in sorted(set(pins_a) & set(pins_b)):
        if pins_a[pin] != pins_b[pin]:
            problems.append(f'pin {pin} is {pins_a[pin]} in one view and {pins_b[pin]} in the other')
    for key in sorted(set(tables_a) ^ set(tables_b)):
        problems.append(f'table {"/".join(part for part in key if part)} is in only one view')

    worst = {}
    moved = []
    regridded = 0
    for key in sorted(set(tables_a) & set(tables_b)):
        try:
            delta, same_grid = difference(tables_a[key], tables_b[key])
        except LibertyError as error:
            problems.append(f'table {"/".join(part for part in key if part)}: {error}')
            continue
        regridded += not same_grid
        kind = key[4]
        limit = options.max_cap_delta if kind in ('capacitance', 'max_capacitance') else options.max_delta
        if delta > worst.get(kind, (-1.0, None))[0]:
            worst[kind] = (delta, key)
        moved.append((delta, key))
        if delta > limit + 1e-9:
            problems.append(f'{"/".join(part for part in key if part)} moved by {delta:g}, over {limit:g}')

    if options.clock:
        try:
            latencies = []
            for path in options.clock:
                with open(path) as handle:
                    fields = handle.read().split()
                if len(fields) != 2 or fields[0] != 'mean_register_latency':
                    raise LibertyError(f'{path} holds no mean_register_latency line')
                latencies.append(float(fields[1]))
        except (OSError, LibertyError, ValueError) as error:
            print(f'FAIL {options.label}: {error}')
            return 1
        delta = abs(latencies[1] - latencies[0])
        worst['mean_register_latency'] = (delta, ('clk', '', '', '', 'mean_register_latency'))
        if delta > options.max_delta + 1e-9:
            problems.append(f'the mean register latency moved by {delta:g}, over {options.max_delta:g}')

    unit = (unit_a or '').strip('"')
    unit = unit[1:] if unit.startswith('1') else unit
    label = options.label + ': ' if options.label else ''
    print(f'{label}{len(pins_a)} pins, {len(tables_a)} tables and limits compared (in {unit} and fF)')
    for kind in sorted(worst):
        delta, key = worst[kind]
        print(f'  {kind:24s} largest change {delta:8.3f}  at {"/".join(part for part in key if part)}')
    for delta, key in sorted(moved, reverse=True)[:options.top]:
        if delta > 0:
            print(f'  moved {delta:8.3f}  {"/".join(part for part in key if part)}')
    changed = sum(1 for delta, _ in moved if delta > 0)
    print(f'  {changed} of {len(moved)} tables differ at all, {regridded} on other breakpoints')
    if problems:
        for problem in problems[:20]:
            print(f'  {problem}')
        if len(problems) > 20:
            print(f'  ... and {len(problems) - 20} more')
        print(f'FAIL {options.label}: {len(problems)} differences beyond the bounds')
        return 1
    print(f'PASS {options.label}: same pins and arcs, every value within {options.max_delta:g} {unit}, each capacitance within {options.max_cap_delta:g} fF')
    return 0


if __name__ == '__main__':
    sys.exit(main())
