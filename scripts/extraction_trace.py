#!/usr/bin/env python3
"""Which wires the flow's extraction and other parasitics price apart on hold paths, net by net."""
import argparse
import collections
import re
import statistics
import sys


def fail(message):
    sys.exit(f'extraction_trace: {message}')


def read_compare(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f'no report {path}: {error.strerror}')
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            try:
                rows[fields[0]] = float(fields[3])
            except (IndexError, ValueError):
                fail(f'{path}:{number}: unreadable line: {line.strip()}')
    if not rows:
        fail(f'{path}: no end point')
    return rows


def select(args):
    flow = read_compare(args.flow)
    other = read_compare(args.other)
    ends = [pin for pin in other if pin in flow and pin.endswith('/SI')]
    if not ends:
        fail('the reports share no scan input end point')
    ends.sort(key=lambda pin: other[pin] - flow[pin])
    with open(args.out, 'w') as handle:
        handle.write('# scan inputs by hold slack lost under the other parasitics\n')
        for pin in ends[:args.count]:
            handle.write(pin + '\n')
    print(f'extraction_trace: {min(args.count, len(ends))} of {len(ends)} scan input end points '
          f'written to {args.out}')


# Path report lines, as the timer prints them with
# -format full_clock_expanded -fields {capacitance slew fanout input_pin net}
OUTPUT_PIN = re.compile(r'^\s*(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ([\^v]) (\S+) \((\S+)\)$')
INPUT_PIN = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ([\^v]) (\S+) \((\S+)\)$')
NET = re.compile(r'^\s+(\S+) \(net\)$')
TIMED = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock \S+ \((?:rise|fall) edge\)|clock source latency|'
                   r'clock uncertainty|clock reconvergence pessimism|library hold time|'
                   r'input external delay|clock network delay \(propagated\))$')
TOTAL = re.compile(r'^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$')


def read_paths(path):
    """Paths by end point: sections launch, data and capture, each a list of stages."""
    paths = {}
    current = None
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        fail(f'no path report {path}: {error.strerror}')
    for number, line in enumerate(lines, 1):
        if line.startswith('#') or not line.strip() or set(line.strip()) == {'-'}:
            continue
        where = f'{path}:{number}'
        if line.startswith('Startpoint: '):
            current = {'start': line.split()[1], 'section': 'launch', 'stages': [], 'extra': {},
                       'net': None, 'where': where}
            continue
        if current is None:
            fail(f'{where}: line outside a path: {line.strip()}')
        if line.startswith('Endpoint: '):
            current['end_instance'] = line.split()[1]
            continue
        if line.startswith(('Path Group:', 'Path Type:', 'Fanout')):
            continue
        match = OUTPUT_PIN.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            current['stages'].append({'section': current['section'], 'pin': pin, 'cell': cell, 'edge': edge,
                                      'drive': float(delay), 'time': float(time), 'cap': float(cap),
                                      'fanout': int(fanout), 'net': None, 'wire': None, 'load': None})
            continue
        match = NET.match(line)
        if match:
            if not current['stages'] or current['stages'][-1]['net'] is not None:
                fail(f'{where}: net without a driver: {line.strip()}')
            current['stages'][-1]['net'] = match.group(1)
            continue
        match = INPUT_PIN.match(line)
        if match:
            slew, delay, time, edge, pin, cell = match.groups()
            stages = current['stages']
            if not stages or stages[-1]['load'] is not None or stages[-1]['net'] is None:
                fail(f'{where}: load pin without a driver: {line.strip()}')
            stages[-1].update(load=pin, wire=float(delay), load_time=float(time), load_edge=edge)
            instance = pin.rsplit('/', 1)[0]
            if current['section'] == 'launch' and instance == current['start']:
                current['launch_pin'] = pin
                current['section'] = 'data'
            if current['section'] == 'capture':
                current['capture_pin'] = pin
            continue
        match = TIMED.match(line)
        if match:
            delay, time, what = match.groups()
            if what.startswith('clock ') and what.endswith('edge)') and current['section'] == 'data_done':
                current['section'] = 'capture'
            current['extra'][what.split(' (')[0]] = float(delay)
            if what == 'input external delay' and current['section'] == 'launch':
                current['section'] = 'data'
            continue
        match = TOTAL.match(line)
        if match:
            value, what = match.groups()
            if what == 'data arrival time':
                if current['section'] == 'data':
                    current['arrival'] = float(value)
                    current['section'] = 'data_done'
            elif what == 'data required time':
                current['required'] = float(value)
            else:
                current['slack'] = float(value)
                data = [stage for stage in current['stages'] if stage['section'] == 'data']
                if not data or 'capture_pin' not in current:
                    fail(f'{current["where"]}: path without data or capture clock')
                current['end'] = data[-1]['load']
                paths[current['end']] = current
                current = None
            continue
        fail(f'{where}: unreadable line: {line.strip()}')
    if current is not None:
        fail(f'{path}: path to {current.get("end_instance", "?")} ends without a slack')
    if not paths:
        fail(f'{path}: no path')
    return paths


def read_wires(path):
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f'no wire report {path}: {error.strerror}')
    with handle:
        header = handle.readline().split()
        if header[:5] != ['tool', 'net', 'total_wl', '#pins', '#vias']:
            fail(f'{path}: unknown header')
        layers = [name[:-3] for name in header[5:]]
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != len(header):
                fail(f'{path}:{number}: unreadable line: {line.strip()}')
            lengths = {layer: float(value) for layer, value in zip(layers, fields[5:]) if float(value) > 0}
            nets[fields[1]] = {'length': float(fields[2]), 'pins': int(fields[3]), 'vias': int(fields[4]),
                               'layers': lengths}
    return nets


def read_spef(path, wanted):
    """Total capacitance (fF) and summed resistance (ohm) of the wanted nets."""
    index = {}
    found = {}
    unescape = re.compile(r'\\(.)')
    state = 'head'
    scale_c = scale_r = None
    try:
        handle = open(path, errors='replace')
    except OSError as error:
        fail(f'no SPEF {path}: {error.strerror}')
    with handle:
        for line in handle:
            if state == 'head':
                if line.startswith('*C_UNIT'):
                    value, unit = line.split()[1:3]
                    scale_c = float(value) * {'PF': 1e3, 'FF': 1.0}[unit.upper()]
                elif line.startswith('*R_UNIT'):
                    value, unit = line.split()[1:3]
                    scale_r = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
                elif line.startswith('*NAME_MAP'):
                    state = 'map'
                continue
            if state == 'map':
                if line.startswith('*D_NET') or line.startswith('*PORTS') or line.startswith('*POWER'):
                    state = 'body'
                elif line.startswith('*') and ' ' in line:
                    key, name = line.rstrip('\n').split(' ', 1)
                    name = unescape.sub(r'\1', name)
                    if name in wanted:
                        index[key] = name
                    continue
                else:
                    continue
            if line.startswith('*D_NET'):
                _, key, total = line.split()[:3]
                net = index.get(key, unescape.sub(r'\1', key))
                if net in wanted:
                    current = found[net] = {'cap': float(total) * scale_c, 'res': 0.0}
                    state = 'net'
                else:
                    state = 'body'
            elif state == 'net':
                if line.startswith('*RES'):
                    state = 'res'
            elif state == 'res':
                if line.startswith('*END'):
                    state = 'body'
                else:
                    fields = line.split()
                    if len(fields) == 4:
                        current['res'] += float(fields[3]) * scale_r
    if scale_c is None or scale_r is None:
        fail(f'{path}: no units')
    missing = sorted(wanted - set(found))
    if missing:
        fail(f'{path}: no parasitics for {len(missing)} nets, such as {missing[0]}')
    return found


def describe(wire):
    if wire is None:
        return 'no route'
    layers = sorted(wire['layers'].items(), key=lambda item: -item[1])
    return ' '.join(f'{layer} {length:.0f}' for layer, length in layers if length >= 0.5) or 'pin only'


def trace(args):
    flow = read_paths(args.flow_paths)
    other = read_paths(args.other_paths)
    wires = read_wires(args.wires)
    ordered = []
    for line in open(args.ends):
        pin = line.strip()
        if pin and not pin.startswith('#'):
            if pin not in flow or pin not in other:
                fail(f'no path to {pin} in both reports')
            ordered.append(pin)

    hops = []
    for pin in ordered:
        ours, theirs = flow[pin], other[pin]
        pins_ours = [(stage['pin'], stage['load']) for stage in ours['stages']]
        pins_theirs = [(stage['pin'], stage['load']) for stage in theirs['stages']]
        if pins_ours != pins_theirs:
            fail(f'the paths to {pin} differ between the two sets of parasitics')
        launch_leaf = next(stage['net'] for stage in ours['stages'] if stage['load'] == ours['launch_pin'])
        capture_leaf = next(stage['net'] for stage in ours['stages'] if stage['load'] == ours['capture_pin'])
        if launch_leaf == capture_leaf:
            continue
        hops.append(pin)
    if not hops:
        fail('no hop between clock leaves among the end points')
    hops.sort(key=lambda pin: other[pin]['slack'] - flow[pin]['slack'])
    hops = hops[:args.count]

    nets = {stage['net'] for pin in hops for stage in flow[pin]['stages']}
    missing = sorted(net for net in nets if net not in wires)
    if missing:
        fail(f'{args.wires}: no route for {len(missing)} nets, such as {missing[0]}')
    rc_flow = read_spef(args.flow_spef, nets)
    rc_other = read_spef(args.other_spef, nets)

    print(f'Hold at FF, {len(hops)} scan hops between clock leaves that lose most under the other '
          f'parasitics; times in ps, capacitance in fF (SPEF total with couplings grounded, and the '
          f'driver load that the timer uses), resistance in ohm (sum of the net\'s resistors), length in um.')
    print('Stage delay is the driving cell\'s delay plus the wire delay to the next pin of the path.')
    totals = collections.defaultdict(float)
    rows_all = []
    for rank, pin in enumerate(hops, 1):
        ours, theirs = flow[pin], other[pin]
        launch_ours = next(s['load_time'] for s in ours['stages'] if s['load'] == ours['launch_pin'])
        launch_theirs = next(s['load_time'] for s in theirs['stages'] if s['load'] == theirs['launch_pin'])
        capture_ours = next(s['load_time'] for s in ours['stages'] if s['load'] == ours['capture_pin'])
        capture_theirs = next(s['load_time'] for s in theirs['stages'] if s['load'] == theirs['capture_pin'])
        data_ours = ours['arrival'] - launch_ours
        data_theirs = theirs['arrival'] - launch_theirs
        crpr = theirs['extra'].get('clock reconvergence pessimism', 0) - ours['extra'].get('clock reconvergence pessimism', 0)
        hold = theirs['extra'].get('library hold time', 0) - ours['extra'].get('library hold time', 0)
        loss = ours['slack'] - theirs['slack']
        print()
        print(f'{rank}. {pin}  from {ours["start"]}')
        print(f'   slack {ours["slack"]:.2f} flow, {theirs["slack"]:.2f} other, lost {loss:.2f}: '
              f'capture clock {capture_theirs - capture_ours:+.2f}, launch clock {launch_theirs - launch_ours:+.2f}, '
              f'data {data_theirs - data_ours:+.2f}, reconvergence credit {crpr:+.2f}, hold time {hold:+.2f}')
        totals['loss'] += loss
        totals['capture'] += capture_theirs - capture_ours
        totals['launch'] += launch_theirs - launch_ours
        totals['data'] += data_theirs - data_ours
        totals['crpr'] += crpr
        launch_nets = {s['net'] for s in ours['stages'] if s['section'] == 'launch'}
        capture_nets = {s['net'] for s in ours['stages'] if s['section'] == 'capture'}
        print(f'   {"path":8} {"net":34} {"C flow":>7} {"C other":>7} {"load fl":>7} {"load ot":>7} '
              f'{"R flow":>7} {"R other":>7} {"wire fl":>7} {"wire ot":>7} {"stage fl":>8} {"stage ot":>8} '
              f'{"length":>6} {"vias":>4} {"fo":>3}  layers')
        for ours_stage, theirs_stage in zip(ours['stages'], theirs['stages']):
            net = ours_stage['net']
            section = ours_stage['section']
            if section in ('launch', 'capture'):
                kind = 'shared' if net in launch_nets and net in capture_nets else section
            else:
                kind = 'data'
            wire = wires[net]
            stage_ours = ours_stage['drive'] + ours_stage['wire']
            stage_theirs = theirs_stage['drive'] + theirs_stage['wire']
            print(f'   {kind:8} {net[-34:]:34} {rc_flow[net]["cap"]:7.2f} {rc_other[net]["cap"]:7.2f} '
                  f'{ours_stage["cap"]:7.2f} {theirs_stage["cap"]:7.2f} '
                  f'{rc_flow[net]["res"]:7.0f} {rc_other[net]["res"]:7.0f} '
                  f'{ours_stage["wire"]:7.2f} {theirs_stage["wire"]:7.2f} {stage_ours:8.2f} {stage_theirs:8.2f} '
                  f'{wire["length"]:6.1f} {wire["vias"]:4d} {wire["pins"] - 1:3d}  {describe(wire)}')
            rows_all.append((kind, net, ours_stage, theirs_stage))

    # Nets counted once, however many hops share them
    seen = {}
    for kind, net, ours_stage, theirs_stage in rows_all:
        seen.setdefault(net, (kind, ours_stage, theirs_stage))
    print()
    print(f'Over the {len(hops)} hops (ps): slack lost {totals["loss"] / len(hops):.2f} on average, of which '
          f'capture clock {totals["capture"] / len(hops):+.2f}, launch clock {totals["launch"] / len(hops):+.2f}, '
          f'data {totals["data"] / len(hops):+.2f}, reconvergence credit {totals["crpr"] / len(hops):+.2f}.')
    print(f'{len(seen)} distinct nets. By path kind, other against flow:')
    print(f'   {"kind":8} {"nets":>4} {"C flow":>8} {"C other":>8} {"ratio":>6} {"R flow":>8} {"R other":>8} '
          f'{"ratio":>6} {"wire fl":>8} {"wire ot":>8} {"stage fl":>8} {"stage ot":>8}')
    for kind in ('shared', 'launch', 'capture', 'data'):
        group = [(net, o, t) for net, (k, o, t) in seen.items() if k == kind]
        if not group:
            continue
        c_flow = sum(rc_flow[net]['cap'] for net, _, _ in group)
        c_other = sum(rc_other[net]['cap'] for net, _, _ in group)
        r_flow = sum(rc_flow[net]['res'] for net, _, _ in group)
        r_other = sum(rc_other[net]['res'] for net, _, _ in group)
        w_flow = sum(o['wire'] for _, o, _ in group)
        w_other = sum(t['wire'] for _, _, t in group)
        s_flow = sum(o['drive'] + o['wire'] for _, o, _ in group)
        s_other = sum(t['drive'] + t['wire'] for _, _, t in group)
        print(f'   {kind:8} {len(group):4d} {c_flow:8.1f} {c_other:8.1f} {c_other / c_flow:6.3f} '
              f'{r_flow:8.0f} {r_other:8.0f} {r_other / r_flow:6.3f} {w_flow:8.2f} {w_other:8.2f} '
              f'{s_flow:8.2f} {s_other:8.2f}')
    print('By the layer that holds most of a net\'s length:')
    print(f'   {"layer":6} {"nets":>4} {"length":>8} {"C ratio":>8} {"R ratio":>8} {"C/um fl":>8} {"C/um ot":>8}')
    by_layer = collections.defaultdict(lambda: collections.defaultdict(float))
    for net in seen:
        wire = wires[net]
        if not wire['layers']:
            continue
        entry = by_layer[max(wire['layers'], key=wire['layers'].get)]
        entry['c_flow'] += rc_flow[net]['cap']
        entry['c_other'] += rc_other[net]['cap']
        entry['r_flow'] += rc_flow[net]['res']
        entry['r_other'] += rc_other[net]['res']
        entry['length'] += wire['length']
        entry['nets'] += 1
    for layer, entry in sorted(by_layer.items()):
        print(f'   {layer:6} {entry["nets"]:4.0f} {entry["length"]:8.0f} {entry["c_other"] / entry["c_flow"]:8.3f} '
              f'{entry["r_other"] / entry["r_flow"]:8.3f} {entry["c_flow"] / entry["length"]:8.3f} '
              f'{entry["c_other"] / entry["length"]:8.3f}')
    ratios = [rc_other[net]['cap'] / rc_flow[net]['cap'] for net in seen if rc_flow[net]['cap'] > 0]
    print(f'Capacitance ratio other/flow per net: median {statistics.median(ratios):.3f}, '
          f'range {min(ratios):.3f} to {max(ratios):.3f}.')

    # Each stage as it stands in a path, so a net on several paths counts on each
    moves = collections.defaultdict(list)
    for kind, net, ours_stage, theirs_stage in rows_all:
        change = (theirs_stage['drive'] + theirs_stage['wire']) - (ours_stage['drive'] + ours_stage['wire'])
        moves[(kind, net, ours_stage['load'])].append(change)
    largest = sorted(moves.items(), key=lambda item: -abs(sum(item[1]) / len(item[1])))[:args.show_nets]
    print('Stages whose delay moves most, other against flow (ps, mean over the paths that pass them):')
    for (kind, net, load), changes in largest:
        wire = wires[net]
        print(f'   {sum(changes) / len(changes):+6.2f} {kind:8} {net:34} to {load.rsplit("/", 1)[0][-40:]:40} '
              f'{len(changes):2d} paths, {wire["length"]:6.1f} um, {describe(wire)}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    chosen = commands.add_parser('select')
    chosen.add_argument('--flow', required=True)
    chosen.add_argument('--other', required=True)
    chosen.add_argument('--count', type=int, default=40)
    chosen.add_argument('--out', required=True)
    traced = commands.add_parser('trace')
    traced.add_argument('--ends', required=True)
    traced.add_argument('--flow-paths', required=True)
    traced.add_argument('--other-paths', required=True)
    traced.add_argument('--flow-spef', required=True)
    traced.add_argument('--other-spef', required=True)
    traced.add_argument('--wires', required=True)
    traced.add_argument('--count', type=int, default=10)
    traced.add_argument('--show-nets', type=int, default=12)
    args = parser.parse_args()
    select(args) if args.command == 'select' else trace(args)


if __name__ == '__main__':
    main()
