#!/usr/bin/env python3
"""Setup and hold slack by mode and corner, and the worst paths, from a sign-off run."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SIDES = {'max': 'setup', 'min': 'hold'}


class TimingError(Exception):
    pass


def load_report(report_path):
    path = Path(report_path)
    if not path.is_file():
        raise TimingError(f'no sign-off report at {path}')
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise TimingError(f'{path} is not whole JSON ({error})')
    for key in ('verdict', 'figures', 'checks'):
        if key not in report:
            raise TimingError(f'{path} has no "{key}" section')
    if 'slack' not in report['checks'] or not report['checks']['slack'].get('items'):
        raise TimingError(f'{path} has no slack check or it lists no items')
    return report


def modes_and_corners(report):
    """Modes and corners in the order that the slack check lists them."""
    modes, corners = [], []
    for item in report['checks']['slack']['items']:
        parts = item.get('name', '').split('/')
        if len(parts) != 3:
            raise TimingError(f'slack item name not understood: {item.get("name")!r}')
        if parts[1] not in modes:
            modes.append(parts[1])
        if parts[2] not in corners:
            corners.append(parts[2])
    return modes, corners


def read_slacks(tsv_path):
    """Every endpoint slack of one mode and corner, and the two worst figures."""
    if not tsv_path.is_file():
        raise TimingError(f'no timing facts at {tsv_path}')
    text = tsv_path.read_text()
    if not text.endswith('\n'):
        raise TimingError(f'{tsv_path} ends within a line, so it is cut short')
    if text.rsplit('\n', 2)[-2] != 'end':
        raise TimingError(f'{tsv_path} lacks its closing end line, so it is cut short')
    ends = {'max': [], 'min': []}
    worst = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split('\t')
        if fields[0] == 'slack':
            if len(fields) != 7 or fields[1] not in SIDES:
                raise TimingError(f'{tsv_path}:{number}: slack line not understood: {line[:120]!r}')
            try:
                slack = float(fields[4])
            except ValueError:
                raise TimingError(f'{tsv_path}:{number}: slack is not a number: {fields[4]!r}')
            if not math.isfinite(slack):
                raise TimingError(f'{tsv_path}:{number}: slack is not finite: {fields[4]!r}')
            ends[fields[1]].append({'role': fields[2], 'slack': slack, 'end': fields[5], 'start': fields[6]})
        elif fields[0] == 'worst':
            if len(fields) != 3 or fields[1] not in SIDES:
                raise TimingError(f'{tsv_path}:{number}: worst line not understood: {line!r}')
            try:
                worst[fields[1]] = float(fields[2])
            except ValueError:
                raise TimingError(f'{tsv_path}:{number}: worst slack is not a number: {fields[2]!r}')
    for side in SIDES:
        if side not in worst:
            raise TimingError(f'{tsv_path} has no worst {SIDES[side]} slack, so it is cut short')
        if not ends[side]:
            raise TimingError(f'{tsv_path} lists no {SIDES[side]} endpoint')
        lowest = min(end['slack'] for end in ends[side])
        if abs(lowest - worst[side]) > 1e-5:
            raise TimingError(f'{tsv_path}: worst {SIDES[side]} {worst[side]} but the endpoints give {lowest}')
    return ends, worst


def read_timing(report_path, paths_per_mode=3):
    report = load_report(report_path)
    modes, corners = modes_and_corners(report)
    timing_dir = Path(report_path).parent / 'timing'
    figures = report['figures']
    table = []
    paths = []
    for mode in modes:
        candidates = {'max': [], 'min': []}
        for corner in corners:
            ends, worst = read_slacks(timing_dir / mode / corner / 'sta.tsv')
            row = {'mode': mode, 'corner': corner}
            for side, word in SIDES.items():
                key = f'{word}_slack_{mode}_{corner}_ns'
                if key not in figures:
                    raise TimingError(f'{report_path} has no figure {key}')
                if abs(float(figures[key]) - worst[side]) > 1e-5:
                    raise TimingError(f'{key} is {figures[key]} in the report but {worst[side]} in its timing facts')
                row[f'{word}_ns'] = float(figures[key])
                candidates[side].extend(dict(end, corner=corner) for end in ends[side])
            table.append(row)

        # worst paths of the mode over its corners, one per start and end
        for side, word in SIDES.items():
            seen = set()
            rank = 0
            for end in sorted(candidates[side], key=lambda end: end['slack']):
                if (end['start'], end['end']) in seen:
                    continue
                seen.add((end['start'], end['end']))
                rank += 1
                paths.append({'mode': mode, 'check': word, 'rank': rank, 'corner': end['corner'],
                              'role': end['role'], 'slack_ns': end['slack'], 'start': end['start'], 'end': end['end']})
                if rank == paths_per_mode:
                    break
            if rank < paths_per_mode:
                raise TimingError(f'mode {mode} has fewer than {paths_per_mode} {word} paths')
    if not table:
        raise TimingError(f'{report_path} gives no mode or corner')
    summary = {
        'verdict': report['verdict'],
        'slack_check': report['checks']['slack'].get('status', ''),
        'inputs': report.get('inputs', {}),
        'modes': modes,
        'corners': corners,
    }
    return summary, table, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report', help="sign-off's report.json")
    args = parser.parse_args()
    try:
        summary, table, paths = read_timing(args.report)
    except (TimingError, OSError) as error:
        print(f'signoff timing: FAIL, {error}')
        return 1
    print(f'sign-off verdict {summary["verdict"]}, slack check {summary["slack_check"]}')
    for row in table:
        print(f'{row["mode"]:8} {row["corner"]:18} setup {row["setup_ns"]:8.3f} ns  hold {row["hold_ns"]:7.3f} ns')
    for path in paths:
        print(f'{path["mode"]:8} {path["check"]:5} {path["rank"]} {path["slack_ns"]:8.3f} ns {path["corner"]:18} '
              f'{path["role"]:14} {path["start"]} -> {path["end"]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
