#!/usr/bin/env python3
"""Power breakdown of one level from a sign-off run, by unit, and the saving
budget of each register group from its measured enable duty.

  power_table.py SIGNOFF_DIR DUTY_TSV LEVEL [--goal-mw X] [--extra NAME:BITS:DUTY ...]

SIGNOFF_DIR is a sign-off run's folder (report.json and power/instances.tsv).
DUTY_TSV comes from make power-duty. A group's budget is its bits times its
closed share (1 - duty) times the measured power of a flip-flop of that level
(all flip-flops' power over their number), less the gate's own power.
Prints reStructuredText tables.
"""
import argparse
import collections
import csv
import json
import os
import sys

GATE_UW = 2.0          # an integrated clock gate, until measured on a gated layout
MIN_BITS = 16
SEQUENTIAL = ('SDF', 'DFF', 'DHL', 'DLL', 'ICG', 'ASYNC')


def fail(message):
    sys.stderr.write('power_table: %s\n' % message)
    sys.exit(1)


def table(header, rows):
    out = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        out.append('   * - ' + str(row[0]))
        out.extend('     - ' + str(x) for x in row[1:])
    return '\n'.join(out) + '\n'


def unit_of(name, depth=2):
    parts = name.split('.')
    if len(parts) == 1:
        return '(top of level)'
    return '.'.join(parts[:min(depth, len(parts) - 1)])


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('signoff_dir')
    ap.add_argument('duty')
    ap.add_argument('level')
    ap.add_argument('--goal-mw', type=float)
    ap.add_argument('--exclude', nargs='*', default=[], help='register names that stay on the free clock')
    ap.add_argument('--extra', nargs='*', default=[], help='NAME:BITS:DUTY for a group that has no enable yet')
    a = ap.parse_args()

    report = os.path.join(a.signoff_dir, 'report.json')
    instances = os.path.join(a.signoff_dir, 'power', 'instances.tsv')
    for p in (report, instances, a.duty):
        if not os.path.exists(p):
            fail('missing %s' % p)
    fig = json.load(open(report))['checks']['power']['figures']
    f = {k: v['value'] for k, v in fig.items()}
    for key in ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw',
                'leakage_power_mw', 'macro_power_mw'):
        if key not in f:
            fail('no %s in %s' % (key, report))

    print('Breakdown of %s (sign-off power check, corner TT, workload run)\n' % a.level)
    rows = [[k.replace('_mw', '').replace('_', ' '), '%.2f' % f[k]] for k in
            ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
             'internal_power_mw', 'switching_power_mw', 'leakage_power_mw') if k in f]
    print(table(['figure', 'mW'], rows))

    units = collections.defaultdict(lambda: [0, 0.0])
    kinds = collections.defaultdict(lambda: [0, 0.0])
    flops = [0, 0.0]
    with open(instances) as fh:
        for r in csv.DictReader(fh, delimiter='\t'):
            try:
                w = float(r['total_w'])
            except ValueError:
                fail('unparsed power in %s: %s' % (instances, r))
            cell = r['cell']
            name = r['instance']
            if cell.startswith('fakeram') or cell == 'ire_part':
                kind = 'macro ' + cell
                u = units['%s (%s)' % (name, cell)]
            elif cell.startswith(SEQUENTIAL):
                kind = 'clock gate' if cell.startswith('ICG') else 'flip-flop or latch'
                if not cell.startswith('ICG'):
                    flops[0] += 1
                    flops[1] += w
                u = units[unit_of(name)]
            elif name.startswith(('clkbuf', 'clkload', 'clkinv')):
                kind = 'clock tree buffer'
                u = None
            elif cell.startswith(('FILLER', 'DECAP', 'TAP', 'FILL')):
                continue
            else:
                kind = 'other logic (names flattened by synthesis)'
                u = None
            kinds[kind][0] += 1
            kinds[kind][1] += w
            if u is not None:
                u[0] += 1
                u[1] += w
    print('Instances by kind (instance file; the stated macro power of the limits comes on top)\n')
    print(table(['kind', 'cells', 'mW'], [[k, v[0], '%.3f' % (v[1] * 1e3)] for k, v in
                                          sorted(kinds.items(), key=lambda x: -x[1][1])]))
    print('Flip-flops and macros by unit\n')
    print(table(['unit', 'cells', 'mW'], [[k, v[0], '%.3f' % (v[1] * 1e3)] for k, v in
                                          sorted(units.items(), key=lambda x: -x[1][1])]))
    if not flops[0]:
        fail('no flip-flops in %s' % instances)
    e_ff = flops[1] / flops[0] * 1e6
    print('Measured power of one flip-flop: %.3f uW (%d flip-flops, %.3f mW).\n' % (e_ff, flops[0], flops[1] * 1e3))

    groups = collections.OrderedDict()
    with open(a.duty) as fh:
        for r in csv.DictReader(fh, delimiter='\t'):
            if not r['kind'] == 'registers':
                continue
            g = groups.setdefault(r['index'], {'row': r, 'duty': []})
            g['duty'].append(float(r['duty']))
    if not groups:
        fail('no register groups in %s' % a.duty)
    cand = []
    free_bits = 0
    small_bits = 0
    for g in groups.values():
        r = g['row']
        bits = int(r['bits'])
        regs = r['registers'].split()
        if r['condition'] == '1':
            free_bits += bits
            continue
        if any(x in regs for x in a.exclude):
            free_bits += bits
            continue
        if bits < MIN_BITS or r['clock'] != 'clk':
            small_bits += bits
            continue
        mean = sum(g['duty']) / len(g['duty'])
        budget = bits * (1 - mean) * e_ff - GATE_UW
        cand.append([' '.join(regs)[:60], bits, '%.3f' % min(g['duty']), '%.3f' % max(g['duty']),
                     '%.3f' % mean, '%.3f' % (budget / 1e3)])
    for e in a.extra:
        name, bits, duty = e.split(':')
        bits, duty = int(bits), float(duty)
        cand.append([name, bits, '%.3f' % duty, '%.3f' % duty, '%.3f' % duty,
                     '%.3f' % ((bits * (1 - duty) * e_ff - GATE_UW) / 1e3)])
    cand.sort(key=lambda x: -float(x[5]))
    paying = [c for c in cand if float(c[5]) > 0]
    total = sum(float(c[5]) for c in paying)
    print('Saving budget of each candidate group (bits x closed share x %.3f uW, less %.1f uW a gate)\n'
          % (e_ff, GATE_UW))
    print(table(['registers', 'bits', 'duty min', 'duty max', 'duty mean', 'budget mW'], cand))
    print('%d groups pay, %d bits, budget %.3f mW. Left on the free clock: %d bits that load in every cycle '
          'or are port registers, and %d bits in groups under %d bits or on another clock.\n'
          % (len(paying), sum(int(c[1]) for c in paying), total, free_bits, small_bits, MIN_BITS))
    if a.goal_mw is not None:
        print('Goal: %.2f mW of saving; the gates\' budget is %.2f mW (%s).\n'
              % (a.goal_mw, total, 'met' if total >= a.goal_mw else 'short by %.2f mW' % (a.goal_mw - total)))


if __name__ == '__main__':
    main()
