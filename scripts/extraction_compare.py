#!/usr/bin/env python3
"""Compare hold end points at FF under the flow's extraction and other parasitics.

Reads two reports of scripts/extraction_compare.tcl, the flow's (--flow) and
the other (--other), and prints, for the end points that both list, how much
less hold slack the other parasitics leave, with the clock (required time)
and data (arrival) parts apart. Fails when a report is empty or unreadable,
or when the two share no end point.
"""
import argparse
import statistics
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                sys.exit(f'{path}:{number}: unreadable line: {line.strip()}')
            try:
                rows[fields[0]] = tuple(float(value) for value in fields[1:])
            except ValueError:
                sys.exit(f'{path}:{number}: unreadable figure: {line.strip()}')
    if not rows:
        sys.exit(f'{path}: no end point')
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--flow', required=True)
    parser.add_argument('--other', required=True)
    parser.add_argument('--margin', type=float, default=5.0)
    parser.add_argument('--show', type=int, default=10)
    args = parser.parse_args()
    flow = read(args.flow)
    other = read(args.other)
    common = [pin for pin in other if pin in flow]
    if not common:
        sys.exit('extraction_compare: the reports share no end point')
    # Positive: the other parasitics leave less slack than the flow's extraction
    loss = {pin: flow[pin][2] - other[pin][2] for pin in common}
    clock = {pin: other[pin][0] - flow[pin][0] for pin in common}
    data = {pin: other[pin][1] - flow[pin][1] for pin in common}
    ordered = sorted(common, key=lambda pin: -loss[pin])
    losses = sorted(loss.values())
    p95 = losses[min(len(losses) - 1, int(0.95 * len(losses)))]
    print(f'end points: flow {len(flow)}, other {len(other)}, both {len(common)}')
    print(f'worst hold slack: flow {min(v[2] for v in flow.values()):.2f} ps, '
          f'other {min(v[2] for v in other.values()):.2f} ps')
    print(f'slack lost under the other parasitics (ps): largest {losses[-1]:.2f}, '
          f'95th percentile {p95:.2f}, median {statistics.median(losses):.2f}, '
          f'smallest {losses[0]:.2f}')
    print(f'  clock part (later capture), median {statistics.median(clock.values()):.2f} ps; '
          f'data part (later arrival), median {statistics.median(data.values()):.2f} ps')
    print(f'end points losing more than the {args.margin:g} ps margin: '
          f'{sum(1 for value in losses if value > args.margin)}')
    print(f'{"end point":72} {"flow":>7} {"other":>7} {"lost":>6} {"clock":>6} {"data":>6}')
    for pin in ordered[:args.show]:
        print(f'{pin[-72:]:72} {flow[pin][2]:7.2f} {other[pin][2]:7.2f} {loss[pin]:6.2f} '
              f'{clock[pin]:6.2f} {data[pin]:6.2f}')


if __name__ == '__main__':
    main()
