#!/usr/bin/env python3
"""Enable duty of every register group, counted on the workload run.

A register group is the set of register bits that load under one condition.
Yosys turns the RTL of one level into a flat generic netlist (``make
power-duty`` runs it: proc, memory_map, opt_dff, flatten), in which each
register is an ``always @(posedge clk)`` block. This script reads those
blocks, finds for each the condition under which it loads, and writes a copy
of the netlist with a counter for each distinct condition and for each SRAM's
chip enable. The simulator then runs the locked bench on the instrumented
levels, and ``report`` turns the counts into duty figures.

Load conditions, as written by the generic netlist:

- ``Q <= D;``: every cycle (free).
- ``if (E) Q <= D;``, and ``if (E)`` over a nested if: E.
- ``if (R) Q <= C; else if (E) Q <= D;``: R or E (a synchronous reset ahead
  of an enable, which a clock gate must let through, R7 of the review).
- ``if (R) Q <= C; else Q <= D;``: every cycle.

A block of any other shape stops the script, so that no register is left out.

Usage:
  power_duty.py instrument NETLIST OUT GROUPS_TSV
  power_duty.py report GROUPS_TSV SIM_LOG OUT_TSV
"""
import re
import sys
from collections import OrderedDict

DECL = re.compile(r'^\s*reg\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |[A-Za-z_]\w*)\s*;')
ASSIGN = re.compile(r'^(\\\S+ |[A-Za-z_][\w.]*)\s*(\[[^\]]+\])?\s*<=\s*(.+);$')
IF_ASSIGN = re.compile(r'^if \((.+?)\) (.+;)$')
IF_OPEN = re.compile(r'^if \((.+)\)$')
ELSE_IF = re.compile(r'^else if \((.+?)\) (.+;)$')
ELSE = re.compile(r'^else (.+;)$')
MACRO = re.compile(r'^\s*(fakeram\w*)\s+(\\\S+ |\w+)\s*\($')
CE = re.compile(r'^\s*\.ce_in\((.+)\),?$')


def fail(message):
    sys.stderr.write('power_duty: %s\n' % message)
    sys.exit(1)


def plain(name):
    """A netlist name without the escape, such as a gated clock's."""
    return name.strip().lstrip('\\')


def target_bits(statement, widths):
    m = ASSIGN.match(statement)
    if not m:
        fail('unparsed assignment: %s' % statement)
    name, select = m.group(1), m.group(2)
    if select:
        s = select.strip('[]')
        if ':' in s:
            a, b = s.split(':')
            return name, abs(int(a) - int(b)) + 1
        return name, 1
    if name not in widths:
        fail('no declaration for %s' % name)
    return name, widths[name]


def blocks(lines):
    """Yield the statement lines of each always block."""
    i = 0
    while i < len(lines):
        if lines[i].strip().startswith('always @(posedge'):
            clock = lines[i].strip()
            body = []
            j = i + 1
            while j < len(lines):
                s = lines[j].strip()
                if not s or s.startswith(('always', 'assign', 'reg ', 'wire ', 'endmodule')) \
                        or MACRO.match(lines[j]) or re.match(r'^\w+ \\?\S+\s*\($', s) and not s.startswith(('if', 'else')):
                    break
                body.append(s)
                j += 1
            yield i, clock, body
            i = j
        else:
            i += 1


def load_condition(body, asynchronous=False):
    """Return (condition or None for every cycle, [assignment statements])."""
    if asynchronous:
        # if (!RST) Q <= C; else ...: the reset needs no clock edge, the rest loads as below
        m = IF_ASSIGN.match(body[0])
        if not m or len(body) != 2:
            fail('unparsed block with an asynchronous reset: %s' % ' | '.join(body))
        e = ELSE_IF.match(body[1])
        if e:
            return e.group(1), [m.group(2), e.group(2)]
        e = ELSE.match(body[1])
        if e:
            return None, [m.group(2), e.group(1)]
        fail('unparsed block with an asynchronous reset: %s' % ' | '.join(body))
    if len(body) == 1:
        m = IF_ASSIGN.match(body[0])
        if m:
            return m.group(1), [m.group(2)]
        return None, [body[0]]
    m = IF_OPEN.match(body[0])
    if m:
        # if (E) over a nested if/else: loads when E
        inner = [IF_ASSIGN.match(x) or ELSE.match(x) for x in body[1:]]
        if not all(inner):
            fail('unparsed nested block: %s' % ' | '.join(body))
        return m.group(1), [x.group(x.lastindex) for x in inner]
    m = IF_ASSIGN.match(body[0])
    if m and len(body) == 2:
        e = ELSE_IF.match(body[1])
        if e:
            return '(%s) || (%s)' % (m.group(1), e.group(1)), [m.group(2), e.group(2)]
        e = ELSE.match(body[1])
        if e:
            return None, [m.group(2), e.group(1)]
    fail('unparsed block: %s' % ' | '.join(body))


def instrument(netlist, out, groups_tsv):
    lines = open(netlist).read().split('\n')
    widths = {}
    for line in lines:
        m = DECL.match(line)
        if m:
            widths[m.group(3)] = int(m.group(1)) - int(m.group(2)) + 1 if m.group(1) else 1
    groups = OrderedDict()
    for _, clock, body in blocks(lines):
        m = re.match(r'always @\(posedge (\\\S+ |\S+?)(, (pos|neg)edge \S+)?\)$', clock)
        if not m:
            fail('unparsed event control: %s' % clock)
        cond, statements = load_condition(body, bool(m.group(2)))
        name, bits = target_bits(statements[0], widths)
        key = (m.group(1), cond if cond is not None else '1')
        g = groups.setdefault(key, {'bits': 0, 'names': OrderedDict()})
        g['bits'] += bits
        g['names'][name.strip().lstrip('\\')] = 1
    macros = []
    for i, line in enumerate(lines):
        m = MACRO.match(line)
        if m:
            for k in range(i + 1, i + 10):
                c = CE.match(lines[k])
                if c:
                    macros.append((m.group(2).strip().lstrip('\\'), m.group(1), c.group(1)))
                    break
            else:
                fail('no ce_in on %s' % m.group(2))
    end = max(i for i, l in enumerate(lines) if l.strip() == 'endmodule')
    counters = list(groups.items())
    clocks = sorted(set(c for c, _ in groups))
    total = len(counters) + len(macros)
    add = ['  // power_duty.py: one counter for each load condition and each SRAM chip enable',
           '  longint duty_cycles [0:%d];' % (len(clocks) - 1),
           '  longint duty_count [0:%d];' % (total - 1),
           '  initial begin',
           '    for (int k = 0; k < %d; k++) duty_cycles[k] = 0;' % len(clocks),
           '    for (int k = 0; k < %d; k++) duty_count[k] = 0;' % total,
           '  end']
    for c, clock in enumerate(clocks):
        add.append('  always @(posedge %s) begin' % clock)
        add.append('    duty_cycles[%d] <= duty_cycles[%d] + 1;' % (c, c))
        for k, ((clk, cond), _) in enumerate(counters):
            if clk == clock:
                add.append('    if (%s) duty_count[%d] <= duty_count[%d] + 1;' % ('1\'b1' if cond == '1' else cond, k, k))
        if clock == 'clk':
            for k, (_, _, ce) in enumerate(macros):
                n = len(counters) + k
                add.append('    if (%s) duty_count[%d] <= duty_count[%d] + 1;' % (ce, n, n))
        add.append('  end')
    add.append('  final begin')
    for c, clock in enumerate(clocks):
        add.append('    $display("DUTY %%m cycles %s %%0d", duty_cycles[%d]);' % (plain(clock), c))
    add.append('    for (int k = 0; k < %d; k++) $display("DUTY %%m %%0d %%0d", k, duty_count[k]);' % total)
    add.append('  end')
    lines[end:end] = add
    open(out, 'w').write('// generated by scripts/power_duty.py from %s: counters added\n' % netlist + '\n'.join(lines))
    with open(groups_tsv, 'w') as f:
        f.write('index\tclock\tkind\tbits\tcondition\tregisters\n')
        for k, ((clock, cond), g) in enumerate(counters):
            f.write('%d\t%s\tregisters\t%d\t%s\t%s\n' % (k, plain(clock), g['bits'], cond, ' '.join(g['names'])))
        for k, (inst, cell, ce) in enumerate(macros):
            f.write('%d\tclk\tsram %s\t0\t%s\t%s\n' % (len(counters) + k, cell, ce, inst))
    print('%d register groups, %d bits, %d SRAMs' % (len(counters), sum(g['bits'] for _, g in counters), len(macros)))


def report(groups_tsv, log, out):
    rows = [l.rstrip('\n').split('\t') for l in open(groups_tsv)][1:]
    counts = {}
    cycles = {}
    for line in open(log):
        m = re.match(r'^DUTY (\S+) cycles (\S+) (\d+)$', line.strip())
        if m:
            cycles.setdefault(m.group(1), {})[m.group(2)] = int(m.group(3))
            continue
        m = re.match(r'^DUTY (\S+) (\d+) (\d+)$', line.strip())
        if m:
            counts.setdefault(m.group(1), {})[int(m.group(2))] = int(m.group(3))
    if not cycles:
        fail('no DUTY lines in %s' % log)
    with open(out, 'w') as f:
        f.write('instance\tindex\tclock\tkind\tbits\tcycles\tloads\tduty\tcondition\tregisters\n')
        for inst in sorted(cycles):
            if set(counts.get(inst, {})) != set(range(len(rows))):
                fail('%s: %d counts for %d groups' % (inst, len(counts.get(inst, {})), len(rows)))
            for r in rows:
                n = counts[inst][int(r[0])]
                c = cycles[inst][r[1]]
                f.write('%s\t%s\t%s\t%s\t%s\t%d\t%d\t%.4f\t%s\t%s\n' % (inst, r[0], r[1], r[2], r[3], c, n,
                                                                      n / c, r[4], r[5]))
    print('%d instances, %d groups each' % (len(cycles), len(rows)))


if __name__ == '__main__':
    if len(sys.argv) == 5 and sys.argv[1] == 'instrument':
        instrument(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'report':
        report(*sys.argv[2:])
    else:
        fail(__doc__)
