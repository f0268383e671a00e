#!/usr/bin/env python3
"""Power of release 1.1 against release 1.0.1 and against the saving budget.

  power_compare.py OLD_RUN NEW_RUN OLD_DUTY_TSV LEVEL [--exclude NAME ...]
                   [--extra UNIT:BITS:DUTY ...] [--eight RUN ...]

OLD_RUN and NEW_RUN are sign-off runs' folders (report.json, power/instances.tsv)
of the same level. OLD_DUTY_TSV is make power-duty's table of the old RTL, from
which each unit's budget is taken as in power_table.py: bits times closed share
times the old flip-flop's measured power, less 2 uW a gate, for every group of at
least 16 bits under one enable. The measured saving of a unit is the old power of
its flip-flops less the new power of its flip-flops and clock gates. The clock
tree and other logic have no unit in the flat netlist and are given as totals.
--eight adds a table of the power check of each partition's run.
Prints reStructuredText tables.
"""
import argparse
import collections
import csv
import json
import os
import re
import sys

GATE_UW = 2.0
MIN_BITS = 16
SEQUENTIAL = ('SDF', 'DFF', 'DHL', 'DLL', 'ASYNC')


def fail(message):
    sys.stderr.write('power_compare: %s\n' % message)
    sys.exit(1)


def table(header, rows):
    out = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        out.append('   * - ' + str(row[0]))
        out.extend('     - ' + str(x) for x in row[1:])
    return '\n'.join(out) + '\n'


def unit_of(name):
    parts = name.split('.')
    if len(parts) == 1:
        return '(level)'
    return '.'.join(parts[:min(2, len(parts) - 1)])


def figures(run):
    path = os.path.join(run, 'report.json')
    if not os.path.exists(path):
        fail('missing %s' % path)
    report = json.load(open(path))
    power = report['checks'].get('power')
    if not power or power.get('status') != 'pass':
        fail('%s: the power check did not pass' % path)
    return {k: v['value'] for k, v in power['figures'].items()}


def instances(run):
    path = os.path.join(run, 'power', 'instances.tsv')
    if not os.path.exists(path):
        fail('missing %s' % path)
    kinds = collections.defaultdict(float)
    units = collections.defaultdict(float)
    counts = collections.Counter()
    with open(path) as fh:
        for r in csv.DictReader(fh, delimiter='\t'):
            try:
                w = float(r['total_w']) * 1e3
            except ValueError:
                fail('unparsed power in %s: %s' % (path, r))
            cell, name = r['cell'], r['instance']
            if cell.startswith(('FILLER', 'DECAP', 'TAP')):
                continue
            if cell.startswith('fakeram') or cell == 'ire_part':
                kinds['SRAMs and partitions (Liberty part)'] += w
            elif cell.startswith('ICG'):
                kinds['clock gates'] += w
                units[unit_of(name)] += w
                counts['clock gates'] += 1
            elif cell.startswith(SEQUENTIAL):
                kinds['flip-flops and latches'] += w
                units[unit_of(name)] += w
                counts['flip-flops and latches'] += 1
            elif name.startswith(('clkbuf', 'clkload', 'clkinv')):
                kinds['clock tree buffers'] += w
            else:
                kinds['other logic'] += w
    return kinds, units, counts


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('old_run')
    ap.add_argument('new_run')
    ap.add_argument('old_duty')
    ap.add_argument('level')
    ap.add_argument('--exclude', nargs='*', default=[])
    ap.add_argument('--extra', nargs='*', default=[])
    ap.add_argument('--eight', nargs='*', default=[])
    ap.add_argument('--generic', help='make power-duty\'s generic netlist of the old RTL, for the width of each register')
    a = ap.parse_args()

    old_f, new_f = figures(a.old_run), figures(a.new_run)
    old_k, old_u, old_c = instances(a.old_run)
    new_k, new_u, new_c = instances(a.new_run)
    e_ff = old_k['flip-flops and latches'] / old_c['flip-flops and latches'] * 1e3

    print('Power of %s, release 1.0.1 and release 1.1 (sign-off power check, corner TT, workload run)\n' % a.level)
    rows = []
    for key in ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw',
                'macro_power_mw', 'leakage_power_mw'):
        if key not in old_f or key not in new_f:
            fail('no %s in a report' % key)
        rows.append([key.replace('_mw', '').replace('_', ' '), '%.2f' % old_f[key], '%.2f' % new_f[key],
                     '%+.2f' % (new_f[key] - old_f[key])])
    print(table(['figure (mW)', '1.0.1', '1.1', 'change'], rows))
    rows = [[k, '%.3f' % old_k.get(k, 0.0), '%.3f' % new_k.get(k, 0.0), '%+.3f' % (new_k.get(k, 0.0) - old_k.get(k, 0.0))]
            for k in ('flip-flops and latches', 'clock gates', 'clock tree buffers', 'other logic',
                      'SRAMs and partitions (Liberty part)')]
    print('Instances by kind (mW; %d flip-flops and %d clock gates in release 1.1, %d flip-flops before)\n'
          % (new_c['flip-flops and latches'], new_c['clock gates'], old_c['flip-flops and latches']))
    print(table(['kind', '1.0.1', '1.1', 'change'], rows))

    widths = {}
    if a.generic:
        for line in open(a.generic):
            m = re.match(r'^\s*reg\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;', line)
            if m:
                widths[m.group(3)] = abs(int(m.group(1)) - int(m.group(2))) + 1 if m.group(1) else 1
        if not widths:
            fail('no register declarations in %s' % a.generic)
    budget = collections.defaultdict(float)
    groups = collections.OrderedDict()
    with open(a.old_duty) as fh:
        for r in csv.DictReader(fh, delimiter='\t'):
            if r['kind'] != 'registers':
                continue
            g = groups.setdefault(r['index'], {'row': r, 'duty': []})
            g['duty'].append(float(r['duty']))
    if not groups:
        fail('no register groups in %s' % a.old_duty)
    for g in groups.values():
        r = g['row']
        bits = int(r['bits'])
        regs = r['registers'].split()
        if r['condition'] == '1' or any(x in regs for x in a.exclude) or bits < MIN_BITS or r['clock'] != 'clk':
            continue
        saving = bits * (1 - sum(g['duty']) / len(g['duty'])) * e_ff - GATE_UW
        if saving > 0:
            # a group that spans units goes to the unit that holds most of its bits
            weight = collections.Counter()
            for x in regs:
                weight[unit_of(x)] += widths.get(x, 1)
            unit = weight.most_common(1)[0][0]
            budget[unit] += saving / 1e3
    for e in a.extra:
        unit, bits, duty = e.split(':')
        budget[unit] += (int(bits) * (1 - float(duty)) * e_ff - GATE_UW) / 1e3

    rows = []
    totals = [0.0, 0.0]
    for unit in sorted(set(old_u) | set(new_u) | set(budget), key=lambda u: -budget.get(u, 0.0)):
        measured = old_u.get(unit, 0.0) - new_u.get(unit, 0.0)
        if abs(measured) < 0.0005 and unit not in budget:
            continue
        totals[0] += budget.get(unit, 0.0)
        totals[1] += measured
        rows.append([unit, '%.3f' % old_u.get(unit, 0.0), '%.3f' % new_u.get(unit, 0.0),
                     '%.3f' % budget.get(unit, 0.0), '%.3f' % measured])
    rows.append(['all units', '', '', '%.3f' % totals[0], '%.3f' % totals[1]])
    tree = old_k['clock tree buffers'] - new_k['clock tree buffers']
    logic = old_k['other logic'] - new_k['other logic']
    rows.append(['clock tree (no budget, a reserve)', '%.3f' % old_k['clock tree buffers'],
                 '%.3f' % new_k['clock tree buffers'], '0.000', '%.3f' % tree])
    rows.append(['other logic (hold multiplexers removed; no budget)', '%.3f' % old_k['other logic'],
                 '%.3f' % new_k['other logic'], '0.000', '%.3f' % logic])
    print('Saving by unit: the flip-flops and clock gates of each unit, against the budget of its gated groups (mW)\n')
    print(table(['unit', '1.0.1', '1.1', 'budget', 'measured saving'], rows))
    print('Budget %.2f mW; measured %.2f mW in the units, %.2f mW in the tree and %.2f mW in other logic; '
          'the level\'s figure fell by %.2f mW.\n' % (totals[0], totals[1], tree, logic, old_f['power_mw'] - new_f['power_mw']))

    if a.eight:
        rows = []
        values = []
        for run in a.eight:
            f = figures(run)
            name = os.path.basename(os.path.normpath(run))
            values.append(f['power_mw'])
            rows.append([name, '%.2f' % f['power_mw'], '%.2f' % f['sequential_power_mw'],
                         '%.2f' % f['clock_power_mw'], '%.2f' % f['combinational_power_mw']])
        print('Each partition, measured by the power check with the bench instance set to it (mW)\n')
        print(table(['run', 'power', 'sequential', 'clock', 'combinational'], rows))
        print('Spread %.2f to %.2f mW, mean %.2f mW.\n' % (min(values), max(values), sum(values) / len(values)))


if __name__ == '__main__':
    main()
