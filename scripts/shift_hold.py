#!/usr/bin/env python3
"""Worst shift-mode hold ends on the scan hops into and out of gated registers, by corner."""
import argparse
import json
import sys


def fail(message):
    sys.exit(f'shift_hold: {message}')


def read_summary(path):
    summary = {'untimed_into': [], 'untimed_out_of': []}
    try:
        handle = open(path)
    except OSError as error:
        fail(f'no report {path}: {error.strerror}')
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2:
                fail(f'{path}:{number}: unreadable line: {line.strip()}')
            key, value = fields
            if key in ('untimed_into', 'untimed_out_of'):
                summary[key].append(value)
            else:
                summary[key] = value
    for key in ('corner', 'gated_scan_registers', 'timed_held', 'timed_into', 'timed_out_of', 'hop_ends'):
        if key not in summary:
            fail(f'{path}: no {key}')
    return summary


def latency(points):
    # An end launched from a scan input port has no launch clock path
    return points[-1]['arrival'] * 1e12 if points else None


def behind_gate(points):
    return any(point['cell'].startswith('ICG') for point in points)


def read_paths(path):
    try:
        with open(path) as handle:
            checks = json.load(handle)['checks']
    except (OSError, ValueError, KeyError) as error:
        fail(f'unreadable path report {path}: {error}')
    ends = []
    for check in checks:
        try:
            ends.append({
                'slack': check['slack'] * 1e12,
                'launch': latency(check['source_clock_path']),
                'capture': latency(check['target_clock_path']),
                'into': behind_gate(check['target_clock_path']),
                'out_of': behind_gate(check['source_clock_path']),
                'startpoint': check['startpoint'],
                'endpoint': check['endpoint'],
                'group': check['path_group'],
            })
        except (KeyError, IndexError, TypeError) as error:
            fail(f'{path}: unreadable path to {check.get("endpoint", "?")}: {error}')
    if not ends:
        fail(f'{path}: no path')
    return sorted(ends, key=lambda end: end['slack'])


def side(end):
    return {(True, True): 'both', (True, False): 'into', (False, True): 'out of'}.get(
        (end['into'], end['out_of']), 'neither')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', action='append', required=True,
                        help='report prefix of one corner (PREFIX.txt and PREFIX.json)')
    parser.add_argument('--show', type=int, default=10)
    args = parser.parse_args()
    worst = {}
    failures = []
    for prefix in args.report:
        summary = read_summary(prefix + '.txt')
        ends = read_paths(prefix + '.json')
        corner = summary['corner']
        timed = int(summary['timed_into']) + int(summary['timed_out_of'])
        if timed == 0:
            failures.append(f'{corner}: no gated register timed')
        stray = [end for end in ends if side(end) == 'neither']
        if stray:
            failures.append(f'{corner}: {len(stray)} listed ends touch no gated register, '
                            f'such as {stray[0]["endpoint"]}')
        worst[corner] = ends[0]['slack']
        print(f'{corner}: {summary["gated_scan_registers"]} gated scan registers of '
              f'{summary["gated_registers"]} gated registers behind {summary["gates"]} clock gates; '
              f'hops timed into {summary["timed_into"]}, out of {summary["timed_out_of"]} '
              f'({summary["timed_held"]} into with the gates held by test_se); '
              f'parasitics {summary["parasitics"]}')
        for way in ('into', 'out_of'):
            names = summary['untimed_' + way]
            if names:
                print(f'  {len(names)} hops {way.replace("_", " ")} gated registers untimed, '
                      f'such as {", ".join(names[:3])}')
        print(f'  {"slack":>7} {"launch":>7} {"capture":>7} {"skew":>6} {"gated":7} {"group":8} endpoint <- startpoint')
        for end in ends[:args.show]:
            launch = f'{end["launch"]:7.1f}' if end['launch'] is not None else f'{"port":>7}'
            skew = f'{end["capture"] - end["launch"]:6.1f}' if end['launch'] is not None else f'{"":6}'
            print(f'  {end["slack"]:7.2f} {launch} {end["capture"]:7.1f} {skew} {side(end):7} '
                  f'{end["group"]:8} {end["endpoint"]} <- {end["startpoint"]}')
        if ends[0]['slack'] < 0:
            failures.append(f'{corner}: hold missed by {-ends[0]["slack"]:.2f} ps at {ends[0]["endpoint"]}')
    print('worst shift hold on gated hops (ps): '
          + ', '.join(f'{corner} {slack:+.2f}' for corner, slack in worst.items()))
    if failures:
        fail('; '.join(failures))
    print('shift hold passed')


if __name__ == '__main__':
    main()
