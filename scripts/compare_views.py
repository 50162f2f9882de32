#!/usr/bin/env python3

import argparse
import re
import statistics
import sys
from itertools import product

GROUP = re.compile(r'^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;')
AXIS = re.compile(r'^\s*(index_[12]|variable_[12])\s*[(:]\s*"?([^");]*)')
NUMBER = re.compile(r'-?[0-9.]+(?:[eE][-+]?[0-9]+)?')

# Arc classes: label, timing types, tables
CLASSES = [
    ('clock to output', ('rising_edge', 'falling_edge'), ('cell_rise', 'cell_fall')),
    ('output transition', ('rising_edge', 'falling_edge'), ('rise_transition', 'fall_transition')),
    ('setup', ('setup_rising', 'setup_falling'), ('rise_constraint', 'fall_constraint')),
    ('hold', ('hold_rising', 'hold_falling'), ('rise_constraint', 'fall_constraint')),
    ('clock tree', ('min_clock_tree_path', 'max_clock_tree_path'), ('cell_rise', 'cell_fall')),
]


def read_liberty(path):
    """Tables by (pin, related pin, timing type, early or late, table), templates and pin loads."""
    tables, templates, loads = {}, {}, {}
    stack = []
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
    for line in text.replace('\\\n', ' ').split('\n'):
        group = GROUP.match(line)
        if group:
            stack.append({'kind': group.group(1), 'name': group.group(2).strip('"'), 'attributes': {}})
            continue
        if not stack:
            continue
        if stack[-1]['kind'] == 'lu_table_template':
            axis = AXIS.match(line)
            if axis:
                templates.setdefault(stack[-1]['name'], {})[axis.group(1)] = axis.group(2).strip()
                continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            name, value = attribute.groups()
            stack[-1]['attributes'][name] = value.strip()
            if stack[-1]['kind'] == 'pin' and name == 'capacitance':
                loads[stack[-1]['name']] = float(value)
            continue
        if re.match(r'^\s*values\s*\(', line):
            if ');' not in line:
                raise ValueError(f'{path}: a values table that does not end on its line')
            stack[-1]['values'] = [float(number) for number in NUMBER.findall(line.split('values', 1)[1])]
            continue
        if line.strip() == '}':
            table = stack.pop()
            if 'values' in table and stack and stack[-1]['kind'] == 'timing':
                timing = stack[-1]['attributes']
                pin = next((group['name'] for group in reversed(stack) if group['kind'] == 'pin'), None)
                side = 'early' if 'sdf_cond' in timing else 'late'
                key = (pin, timing.get('related_pin', ''), timing.get('timing_type', ''), side, table['kind'])
                tables[key] = (table['name'], table['values'])
    if stack:
        raise ValueError(f'{path}: {len(stack)} groups left open')
    return tables, templates, loads


def axes(templates, template, values):
    """The table's variables with their indices, checked against the number of values."""
    found = templates.get(template)
    if found is None:
        raise ValueError(f'no template {template}')
    grid = []
    for number in ('1', '2'):
        if f'variable_{number}' in found:
            grid.append((found[f'variable_{number}'], [float(value) for value in found[f'index_{number}'].split(',')]))
    size = 1
    for _, index in grid:
        size *= len(index)
    if size != len(values):
        raise ValueError(f'{template}: {len(values)} values for {size} points')
    return grid


def neighbour(index, value):
    """Lower neighbour of value on index and its weight, extrapolated beyond the ends."""
    if len(index) == 1:
        return 0, 0.0
    lower = next((i - 1 for i, point in enumerate(index) if point > value), len(index) - 2)
    lower = max(0, min(len(index) - 2, lower))
    return lower, (value - index[lower]) / (index[lower + 1] - index[lower])


def lookup(grid, values, point):
    """Table value at a point, linear along each axis."""
    rows = grid[0][1]
    row, row_weight = neighbour(rows, point[0])
    if len(grid) == 1:
        return values[row] * (1 - row_weight) + values[min(row + 1, len(rows) - 1)] * row_weight
    columns = grid[1][1]
    column, column_weight = neighbour(columns, point[1])

    def at(i, j):
        return values[min(i, len(rows) - 1) * len(columns) + min(j, len(columns) - 1)]
    return ((at(row, column) * (1 - column_weight) + at(row, column + 1) * column_weight) * (1 - row_weight)
            + (at(row + 1, column) * (1 - column_weight) + at(row + 1, column + 1) * column_weight) * row_weight)


def compare(before_path, after_path):
    """Mean change of every arc's table over the points of the first view's table, by class."""
    before, before_templates, before_loads = read_liberty(before_path)
    after, after_templates, after_loads = read_liberty(after_path)
    if not before or not after:
        raise ValueError('no timing tables read')
    if set(before) != set(after):
        differing = sorted(set(before) ^ set(after))[:5]
        raise ValueError(f'the views have different arcs, such as {differing}')
    rows = []
    for label, types, kinds in CLASSES:
        changes = []
        for key in sorted(before):
            if key[2] not in types or key[4] not in kinds:
                continue
            template_before, values_before = before[key]
            template_after, values_after = after[key]
            grid_before = axes(before_templates, template_before, values_before)
            grid_after = axes(after_templates, template_after, values_after)
            if [name for name, _ in grid_before] != [name for name, _ in grid_after]:
                raise ValueError(f'{key}: table variables differ between the views')
            points = product(*[index for _, index in grid_before])
            mean = statistics.fmean(lookup(grid_after, values_after, point) - lookup(grid_before, values_before, point)
                                    for point in points)
            changes.append((1000.0 * mean, key))
        if not changes:
            raise ValueError(f'no {label} arcs')
        rows.append((label, changes))
    if set(before_loads) != set(after_loads):
        raise ValueError('the views have different pins')
    loads = [(1000.0 * (after_loads[pin] - before_loads[pin]), (pin,)) for pin in sorted(before_loads)]
    rows.append(('pin capacitance', loads))
    return rows


def main():
    parser = argparse.ArgumentParser(description='Change of a block\'s Liberty view against another, arc by arc: '
                                     'median and extremes in ps, pin loads in fF.')
    parser.add_argument('before')
    parser.add_argument('after')
    options = parser.parse_args()
    try:
        rows = compare(options.before, options.after)
    except (OSError, ValueError, KeyError) as fault:
        print(f'COMPARE FAIL: {fault}')
        return 1
    print(f'{"class":<18} {"arcs":>5} {"median":>9} {"lowest":>9} {"highest":>9}  extremes at')
    for label, changes in rows:
        low, high = min(changes), max(changes)
        median = statistics.median(change for change, _ in changes)
        print(f'{label:<18} {len(changes):5d} {median:+9.1f} {low[0]:+9.1f} {high[0]:+9.1f}  '
              f'{"/".join(low[1][:4])}, {"/".join(high[1][:4])}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
