#!/usr/bin/env python3
"""Register groups and clock buffers of the engine, with their activity and TT power"""
import argparse
import collections
import re
import sys

OUTPUTS = {'Y', 'GCLK', 'QN', 'Q'}
SCOPE = ['idle_power_bench', 'bench', 'dut']
COPIES = ['u_cascade%d' % index for index in range(4)]


def read_netlist(path):
    text = open(path).read()
    match = re.search(r'module\s+(\S+)\s*\((.*?)endmodule', text, re.S)
    if not match:
        sys.exit('register_activity: no module in %s' % path)
    instances = {}
    for found in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', match.group(2), re.S | re.M):
        cell, name, body = found.groups()
        if cell in ('input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)', body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        instances[name.lstrip('\\')] = (cell, pins)
    return instances


def read_saif(path, wanted):
    """{instance path below the scope: {pin: toggle count}}, and the duration"""
    pins = {}
    stack = []
    duration = None
    line_pattern = re.compile(r'^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)')
    with open(path) as stream:
        for line in stream:
            if line.startswith('(INSTANCE'):
                stack.append(line.split()[1])
            elif line.startswith('(NET'):
                stack.append(None)
            elif line.startswith(')'):
                if stack:
                    stack.pop()
            elif line.startswith('(DURATION'):
                duration = int(line.split()[1].rstrip(')'))
            elif stack and stack[-1] is None and stack[:3] == SCOPE:
                found = line_pattern.match(line)
                if found and found.group(1) in wanted and len(stack) > 4:
                    pins.setdefault('/'.join(stack[3:-1]), {})[found.group(1)] = int(found.group(2))
    if duration is None:
        sys.exit('register_activity: %s gives no duration' % path)
    return pins, duration


def read_power(path):
    text = open(path).read()
    power = {}
    pattern = r'"name": "(.*?)",\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),\s*"total": (\S+)\s*\}'
    for found in re.finditer(pattern, text):
        power[found.group(1).replace('\\', '')] = tuple(float(value.rstrip(',')) for value in found.groups()[1:])
    if not power:
        sys.exit('register_activity: no instance in %s' % path)
    return power


def is_register(cell):
    return cell.startswith(('SDF', 'DFF'))


def is_buffer(cell):
    return cell.startswith(('BUF', 'INV'))


def size_of(cell):
    return re.sub(r'_ASAP7_75t_\w+$', '', cell)


def group_of(name):
    return re.sub(r'(\[\d+\])+$', '', re.sub(r'\$_\w+$', '', name))


def nearest_gates(instances):
    """Clock gate nearest to each register clock pin, through buffers"""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    found = {}
    for name, (cell, pins) in instances.items():
        if not is_register(cell) or 'CLK' not in pins:
            continue
        net = pins['CLK']
        gate = '(none)'
        while net in drivers:
            driver_cell, driver_pins = instances[drivers[net]]
            if driver_cell.startswith('ICG'):
                gate = drivers[net]
                break
            if not is_buffer(driver_cell):
                break
            net = driver_pins.get('A')
        found[name] = (cell, gate)
    return found


def tree_levels(instances):
    """Clock buffers from the clk port down: {name: (cell, level, fanout)}"""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    found = {}
    pending = [('clk', 0)]
    while pending:
        net, level = pending.pop()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if is_buffer(cell) and pin == 'A':
                found[name] = (cell, level + 1, len(loads[pins['Y']]))
                pending.append((pins['Y'], level + 1))
            elif cell.startswith('ICG') and pin == 'CLK':
                pending.append((pins['GCLK'], level))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top-netlist', required=True)
    parser.add_argument('--cascade-netlist', required=True)
    parser.add_argument('--saif', required=True, help='one window, as *.names.saif of scripts/idle_power.tcl')
    parser.add_argument('--power', required=True, help='JSON of scripts/instance_power.tcl on the same files')
    parser.add_argument('--period-ps', type=float, default=740.0)
    parser.add_argument('--rows', type=int, default=40)
    options = parser.parse_args()

    levels = {'top': read_netlist(options.top_netlist), 'partition': read_netlist(options.cascade_netlist)}
    activity, duration = read_saif(options.saif, {'CLK', 'QN', 'Q', 'Y'})
    power = read_power(options.power)
    cycles = duration / options.period_ps
    print('window: %.1f ns, %.0f cycles of clk' % (duration / 1000.0, cycles))

    # register groups
    groups = collections.defaultdict(lambda: {'bits': 0, 'clock': 0, 'loads': 0, 'internal': 0.0, 'gates': collections.Counter()})
    missing = 0
    for level, instances in levels.items():
        prefixes = [copy + '/' for copy in COPIES] if level == 'partition' else ['']
        for name, (cell, gate) in nearest_gates(instances).items():
            for prefix in prefixes:
                pins = activity.get(prefix + name)
                if pins is None or prefix + name not in power:
                    missing += 1
                    continue
                group = groups[(level, group_of(name))]
                group['bits'] += 1
                group['clock'] += pins.get('CLK', 0) / 2
                group['loads'] += pins.get('QN', pins.get('Q', 0))
                group['internal'] += power[prefix + name][0]
                group['gates'][gate] += 1
    if missing:
        sys.exit('register_activity: %d registers without activity or power' % missing)
    total = sum(group['internal'] for group in groups.values())
    print('register internal power %.2f mW over %d bits' % (total * 1e3, sum(g['bits'] for g in groups.values())))
    print('%-9s %-42s %6s %7s %7s %8s  %s' % ('level', 'group', 'bits', 'clock%', 'load%', 'int mW', 'nearest gate'))
    ranked = sorted(groups.items(), key=lambda item: -item[1]['internal'])
    for (level, name), group in ranked[:options.rows]:
        print('%-9s %-42s %6d %7.1f %7.2f %8.3f  %s' % (
            level, name, group['bits'], 100.0 * group['clock'] / group['bits'] / cycles,
            100.0 * group['loads'] / group['bits'] / cycles, group['internal'] * 1e3,
            group['gates'].most_common(1)[0][0]))

    # clock buffers by level and size
    print('%-9s %5s %-8s %5s %8s %9s %9s %9s' % ('level', 'depth', 'cell', 'count', 'fanout', 'active%', 'int mW', 'switch mW'))
    for level, instances in levels.items():
        prefixes = [copy + '/' for copy in COPIES] if level == 'partition' else ['']
        rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
        for name, (cell, depth, fanout) in tree_levels(instances).items():
            row = rows[(depth, size_of(cell))]
            row[0] += 1
            row[1] += fanout
            for prefix in prefixes:
                row[2] += activity.get(prefix + name, {}).get('Y', 0) / 2 / cycles / len(prefixes)
                row[3] += power.get(prefix + name, (0.0, 0.0))[0]
                row[4] += power.get(prefix + name, (0.0, 0.0))[1]
        for (depth, size), row in sorted(rows.items()):
            print('%-9s %5d %-8s %5d %8.1f %9.1f %9.3f %9.3f' % (
                level, depth, size, row[0], row[1] / row[0], 100.0 * row[2] / row[0], row[3] * 1e3, row[4] * 1e3))


if __name__ == '__main__':
    main()
