#!/usr/bin/env python3
"""Cells, clock tree, hold cells, repair buffers, power and slack of one layout."""

import argparse
import collections
import csv
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

import signoff_timing

POWER_RUNS = ('sustained', 'virus', 'idle')
STAGE_LABELS = {
    '2_floorplan': 'netlist and floorplan', '3_3_place_gp': 'global placement', '3_4_place_resized': 'placement repair',
    '4_1_cts': 'clock tree', '5_1_grt': 'global route', '5_2_route': 'detailed route',
    '5_3_fillcell': 'routed ECO and fill', '6_final': 'final',
}

GROUPS = [
    'clock tree buffers and inverters', 'clock gates', 'clock muxes',
    'hold buffers', 'hold delay gates', 'delay gates under repair names', 'scan enable delay chain',
    'repair buffers', 'scan and test cells', 'registers', 'tie cells', 'logic',
    'SRAM macros', 'pad ring', 'fill', 'tap cells', 'antenna diodes',
]
HOLD_GROUPS = ['hold buffers', 'hold delay gates', 'delay gates under repair names', 'scan enable delay chain']
PHYSICAL_GROUPS = ['fill', 'tap cells', 'antenna diodes']
STANDARD_GROUPS = [group for group in GROUPS if group not in ('SRAM macros', 'pad ring', *PHYSICAL_GROUPS)]

HOLD_CLASSES = [
    'scan enable delay chain', 'scan enables', 'shift hops between chain flops', 'SRAM functional inputs',
    'SRAM BIST inputs', 'link data pads', 'other input pads', 'reset', 'other data paths',
]
SLACK_BINS = [(None, 0.0, 'at most 0'), (0.0, 0.25, '0 to 0.25'), (0.25, 0.5, '0.25 to 0.5'), (0.5, 1.0, '0.5 to 1'),
              (1.0, 2.0, '1 to 2'), (2.0, 4.0, '2 to 4'), (4.0, None, 'over 4')]


class ReportError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def read_csv(path, columns):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f'missing input {path}')
    with open(path, newline='') as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise ReportError(f'{path} has no column {", ".join(missing)}')
        rows = []
        for number, row in enumerate(reader, 2):
            if None in row or any(row[column] is None for column in columns):
                raise ReportError(f'{path}:{number}: line not understood')
            rows.append(row)
    if not rows:
        raise ReportError(f'{path} is empty')
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f'{where}: not a number: {text!r}')


def read_outline(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f'missing input {path}')
    outline = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ReportError(f'{path}: line not understood: {line!r}')
        outline[fields[0]] = number(fields[1], path)
    for key in ('core_um2', 'core_width_um', 'die_um2', 'instances'):
        if key not in outline:
            raise ReportError(f'{path} has no {key}')
    return outline


def read_power(figures_dir, layout_digest, layout_names):
    """Instance power of each run, if the figures were made on this layout."""
    power_dir = Path(figures_dir) / 'power'
    stage = Path(figures_dir) / 'layout' / 'stage.odb'
    if not stage.is_file():
        raise ReportError(f'no {stage}, so the power reports cannot be tied to a layout')
    stage_digest = digest(stage)
    if stage_digest != layout_digest:
        raise ReportError(f'the power reports in {power_dir} were made on another layout (sha256 {stage_digest[:12]})')
    power = {}
    for run in POWER_RUNS:
        path = power_dir / f'{run}.instances'
        if not path.is_file():
            raise ReportError(f'missing power report {path}')
        values = {}
        lines = path.read_text().splitlines()
        if len(lines) < 4 or not lines[2].startswith('---'):
            raise ReportError(f'{path} has no instance table')
        for number_, line in enumerate(lines[3:], 4):
            fields = line.split()
            if len(fields) != 5:
                raise ReportError(f'{path}:{number_}: line not understood: {line[:100]!r}')
            internal, switching, leakage, total = (number(field, f'{path}:{number_}') for field in fields[:4])
            values[fields[4]] = (internal, switching, leakage, total)
        missing = layout_names - values.keys()
        if missing:
            raise ReportError(f'{path} lacks {len(missing)} instances of the layout, {sorted(missing)[0]} among them')
        power[run] = values
    return power, stage


def group_of(row, tree, options):
    name, cell, kind = row['name'], row['cell'], row['type']
    if kind == 'BLOCK':
        return 'SRAM macros'
    if kind.startswith('PAD') or kind == 'COVER':
        return 'pad ring'
    if kind == 'CORE_SPACER' or matches(cell, options.fill_cells):
        return 'fill'
    if kind == 'CORE_WELLTAP':
        return 'tap cells'
    if kind == 'CORE_ANTENNACELL':
        return 'antenna diodes'
    if kind in ('CORE_TIEHIGH', 'CORE_TIELOW') or matches(cell, options.tie_cells):
        return 'tie cells'
    if name in tree:
        return {'buffer': 'clock tree buffers and inverters', 'inverter': 'clock tree buffers and inverters',
                'gate': 'clock gates', 'mux': 'clock muxes'}[tree[name]['kind']]
    if matches(cell, options.gate_cells):
        return 'clock gates'
    if matches(name, options.scan_delay_names):
        return 'scan enable delay chain'
    if matches(name, options.hold_names):
        return 'hold delay gates' if matches(cell, options.delay_cells) else 'hold buffers'
    if matches(cell, options.delay_cells):
        return 'delay gates under repair names' if matches(name, options.repair_names) else 'hold delay gates'
    if matches(name, options.repair_names):
        return 'repair buffers'
    if row['sequential'] == '1':
        return 'registers'
    if matches(name, options.test_names):
        return 'scan and test cells'
    if kind == 'CORE':
        return 'logic'
    raise ReportError(f'instance {name} of {cell} ({kind}) fits no group')


def name_prefix(name):
    match = re.match(r'^([A-Za-z]+(?:_[A-Za-z]+)*)(?:_?\d)', name)
    return match.group(1) if match else None


def hold_class(chain, options):
    cells = chain['cells'].split()
    ends = set(chain['end_kinds'].split())
    source = chain['source']
    if all(matches(cell, options.scan_delay_names) for cell in cells):
        return 'scan enable delay chain'
    if (chain['source_kind'] in ('pad', 'port') and source in options.scan_enable_ports) or 'SCE' in ends:
        return 'scan enables'
    if (chain['source_kind'] in ('pad', 'port') and source in options.reset_ports) or ends & {'RESET_B', 'SET_B'}:
        return 'reset'
    if chain['source_kind'] in ('pad', 'port'):
        return 'link data pads' if matches(source, options.link_ports) else 'other input pads'
    if 'SCD' in ends:
        return 'shift hops between chain flops'
    if 'macro' in ends:
        return 'SRAM functional inputs'
    if 'macro_bist' in ends:
        return 'SRAM BIST inputs'
    return 'other data paths'


def slack_bin(value):
    for low, high, label in SLACK_BINS:
        if (low is None or value > low) and (high is None or value <= high):
            return label
    raise ReportError(f'slack {value} fits no bin')


def table(headers, rows):
    """A reStructuredText simple table."""
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    lines.append(rule)
    return '\n'.join(lines) + '\n'


def heading(text, underline):
    return f'{text}\n{underline * len(text)}\n\n'


# Tables are written only once the whole report has been made.
PENDING = []


def write_csv(out_dir, name, headers, rows):
    PENDING.append((out_dir / name, headers, rows))


def flush_csv():
    for path, headers, rows in PENDING:
        with open(path, 'w', newline='') as stream:
            writer = csv.writer(stream)
            writer.writerow(headers)
            writer.writerows(rows)


def milliwatts(value):
    return f'{value * 1e3:.2f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True)
    parser.add_argument('--raw', required=True, help='folder of the layout scripts\' tables')
    parser.add_argument('--layout-source', required=True, help='where the layout was copied from')
    parser.add_argument('--stages', nargs='+', required=True, help='stage layouts in flow order, the layout last')
    parser.add_argument('--figures', required=True, help="own checks' figures folder, or none")
    parser.add_argument('--signoff', required=True, help="sign-off's report.json, or none")
    parser.add_argument('--signoff-layout', help="the layout file that sign-off read")
    parser.add_argument('--out', required=True)
    parser.add_argument('--commit', default='')
    parser.add_argument('--repair-timing', default='', help='how the slack through repair buffers was timed')
    parser.add_argument('--fanout-limit', type=int, default=8)
    parser.add_argument('--hold-names', nargs='+', default=['hold*'])
    parser.add_argument('--scan-delay-names', nargs='+', default=['scan_en_delay*', 'scan_en_link_delay*'])
    parser.add_argument('--repair-names', nargs='+', required=True)
    parser.add_argument('--test-names', nargs='+', default=[])
    parser.add_argument('--gate-cells', nargs='+', default=['*lgcp*'])
    parser.add_argument('--delay-cells', nargs='+', default=['sg13g2_dlygate*'])
    parser.add_argument('--tie-cells', nargs='+', default=['sg13g2_tie*'])
    parser.add_argument('--fill-cells', nargs='+', default=['sg13g2_fill_*', 'sg13g2_decap_*'])
    parser.add_argument('--scan-enable-ports', nargs='+', default=['scan_en'])
    parser.add_argument('--reset-ports', nargs='+', default=['rst_n'])
    parser.add_argument('--reset-names', nargs='+', default=['*u_reset_*'])
    parser.add_argument('--link-ports', nargs='+', default=['link_*'])
    options = parser.parse_args()
    try:
        return report(options)
    except (ReportError, signoff_timing.TimingError, OSError) as error:
        print(f'layout report: FAIL, {error}')
        return 1


def report(options):
    raw = Path(options.raw)
    out_dir = Path(options.out)
    layout = Path(options.layout)
    if not layout.is_file():
        raise ReportError(f'no layout at {layout}')
    layout_digest = digest(layout)
    stages = []
    for stage in options.stages:
        stages.append((stage, STAGE_LABELS.get(stage, stage)))
    final_stage = stages[-1][0]
    sections = []
    csv_files = []

    # cells by group
    cells = read_csv(raw / f'{final_stage}.cells.csv', ['name', 'cell', 'type', 'area_um2', 'sequential', 'placed'])
    outline = read_outline(raw / f'{final_stage}.outline.txt')
    if len(cells) != int(outline['instances']):
        raise ReportError(f'{final_stage}.cells.csv holds {len(cells)} instances, the layout {int(outline["instances"])}')
    tree_rows = read_csv(raw / 'tree_cells.csv', ['clock', 'level', 'name', 'cell', 'kind', 'fanout', 'tree_fanout',
                                                  'wire_um', 'wire_source', 'gates_above', 'nearest_gate', 'top_gate'])
    sink_rows = read_csv(raw / 'tree_sinks.csv', ['clock', 'level', 'pin', 'cell', 'kind', 'gates_above', 'nearest_gate'])

    # A cell below a clock mux is reached from both clocks; it belongs to
    # the one that reaches it in fewer stages.
    tree = {}
    for row in tree_rows:
        row['level'] = int(row['level'])
        if row['kind'] == 'pad':
            continue
        if row['name'] not in tree or row['level'] < tree[row['name']]['level']:
            tree[row['name']] = row
    sinks = {}
    for row in sink_rows:
        row['level'] = int(row['level'])
        if row['pin'] not in sinks or row['level'] < sinks[row['pin']]['level']:
            sinks[row['pin']] = row

    groups = {}
    area = collections.Counter()
    count = collections.Counter()
    for row in cells:
        group = group_of(row, tree, options)
        groups[row['name']] = group
        area[group] += number(row['area_um2'], row['name'])
        count[group] += 1
        if row['placed'] != '1' and group not in ('pad ring',):
            raise ReportError(f'{row["name"]} is not placed')
    if sum(count.values()) != len(cells):
        raise ReportError('the groups do not add up to the instances')
    for group in ('clock tree buffers and inverters', 'clock gates', 'registers', 'logic', 'repair buffers'):
        if count[group] == 0:
            raise ReportError(f'no cell in group "{group}"')
    core = outline['core_um2']
    inside = [group for group in GROUPS if group not in ('pad ring', 'fill')]
    used = sum(area[group] for group in inside)
    rows = [[group, count[group], f'{area[group]:.0f}', f'{100 * area[group] / core:.2f}'] for group in GROUPS]
    write_csv(out_dir, 'cells_by_group.csv', ['group', 'cells', 'area_um2', 'core_pct'], rows)
    csv_files.append('cells_by_group.csv')
    standard = sum(count[group] for group in STANDARD_GROUPS)
    text = heading('Cells by group', '-')
    text += (f'The core is {outline["core_width_um"]:.2f} um square ({core:.0f} um2). Cells and macros inside it, '
             f'fill left out, take {used:.0f} um2, a utilization of {100 * used / core:.2f}%. '
             f'There are {standard} standard cells that are neither fill, tap nor antenna cells. '
             'Clock tree cells are the buffers and inverters that the walk from each clock pad passes, '
             'whatever their names. Hold cells are the cells named by the hold repair and every delay gate. '
             'Repair buffers go by the repair\'s names; the delay gates among them are counted with the hold cells. '
             'Scan and test cells are the scan enable branch drivers and the cells that the RTL\'s test control names; '
             'the rest of the test logic is merged into the logic by synthesis and is not told apart. '
             'Registers are every sequential cell but the clock gates, and every one is a scan flop.\n\n')
    text += table(['group', 'cells', 'area (um2)', 'core (%)'], rows)
    sections.append(text)

    # names that the flow gave
    prefixes = collections.Counter()
    for row in cells:
        prefix = name_prefix(row['name'])
        if prefix and groups[row['name']] not in ('pad ring', 'fill'):
            prefixes[prefix] += 1
    rows = [[prefix, value] for prefix, value in sorted(prefixes.items(), key=lambda item: (-item[1], item[0]))]
    write_csv(out_dir, 'names_by_prefix.csv', ['prefix', 'cells'], rows)
    csv_files.append('names_by_prefix.csv')
    repair_named = sum(1 for row in cells if matches(row['name'], options.repair_names))
    hold_named = sum(1 for row in cells if matches(row['name'], options.hold_names))
    text = heading('Names given by the flow', '-')
    text += ('Instance names that the flow\'s stages gave, by prefix. ' f'By name alone there are {hold_named} hold cells '
             f'and {repair_named} repair buffers, the delay gates among the repair buffers included.\n\n')
    text += table(['prefix', 'cells'], rows)
    sections.append(text)

    # the stage that made each cell
    seen = {}
    for stage, label in stages:
        stage_cells = read_csv(raw / f'{stage}.cells.csv', ['name'])
        for row in stage_cells:
            seen.setdefault(row['name'], stage)
    by_stage = collections.defaultdict(collections.Counter)
    for row in cells:
        if row['name'] not in seen:
            raise ReportError(f'{row["name"]} is in no stage layout')
        by_stage[groups[row['name']]][seen[row['name']]] += 1
    shown = ['clock tree buffers and inverters', *HOLD_GROUPS, 'repair buffers', 'scan and test cells', 'logic']
    rows = [[group] + [by_stage[group][stage] for stage, _ in stages] for group in shown]
    write_csv(out_dir, 'cells_by_stage.csv', ['group'] + [stage for stage, _ in stages], rows)
    csv_files.append('cells_by_stage.csv')
    text = heading('Cells by the stage that made them', '-')
    text += ('Each cell of the layout counts under the first stage layout that holds its name. '
             'Cells that a stage made and a later one removed do not show.\n\n')
    text += table(['group'] + [label for _, label in stages], rows)
    sections.append(text)

    # power
    layout_names = {row['name'] for row in cells if groups[row['name']] not in PHYSICAL_GROUPS}
    power = None
    if options.figures != 'none':
        power, power_stage = read_power(options.figures, layout_digest, layout_names)
        group_power = {run: collections.Counter() for run in POWER_RUNS}
        for run in POWER_RUNS:
            for name in layout_names:
                group_power[run][groups[name]] += power[run][name][3]
        rows = [[group, count[group]] + [milliwatts(group_power[run][group]) for run in POWER_RUNS]
                for group in STANDARD_GROUPS]
        totals = [milliwatts(sum(group_power[run][group] for group in STANDARD_GROUPS)) for run in POWER_RUNS]
        rows.append(['standard cells', standard] + totals)
        rows += [[group, count[group]] + [milliwatts(group_power[run][group]) for run in POWER_RUNS]
                 for group in ('SRAM macros', 'pad ring')]
        write_csv(out_dir, 'power_by_group.csv', ['group', 'cells'] + [f'{run}_mw' for run in POWER_RUNS], rows)
        csv_files.append('power_by_group.csv')
        text = heading('Power by group', '-')
        text += (f'Power at the typical corner from the instance reports of ``make own-power`` in {options.figures} '
                 f'(the sustained, virus and idle runs), made on {power_stage}, whose digest is the layout\'s.\n\n')
        text += table(['group (mW)', 'cells', *POWER_RUNS], rows)
        sections.append(text)

    def power_of(names):
        if power is None:
            return []
        return [milliwatts(sum(power[run][name][3] for name in names)) for run in POWER_RUNS]

    power_headers = [f'{run} (mW)' for run in POWER_RUNS] if power else []

    # clock tree by clock and level
    text = heading('Clock tree', '-')
    clocks = []
    for row in tree_rows:
        if row['clock'] not in clocks:
            clocks.append(row['clock'])
    pad_wire = {row['clock']: number(row['wire_um'], 'tree_cells.csv') for row in tree_rows if row['kind'] == 'pad'}
    estimated = sum(1 for row in tree_rows if row['wire_source'] != 'routed')
    summary_rows = []
    level_rows = []
    for clock in clocks:
        members = [row for row in tree.values() if row['clock'] == clock]
        repeaters = [row for row in members if row['kind'] in ('buffer', 'inverter')]
        clock_sinks = [row for row in sinks.values() if row['clock'] == clock]
        if not clock_sinks:
            raise ReportError(f'the clock from {clock} reaches no register')
        wire = pad_wire.get(clock, 0.0) + sum(number(row['wire_um'], row['name']) for row in members)
        depths = [row['level'] for row in clock_sinks]
        summary_rows.append([clock, len(repeaters), sum(1 for row in members if row['kind'] == 'gate'),
                             sum(1 for row in members if row['kind'] == 'mux'),
                             sum(1 for row in clock_sinks if row['kind'] == 'register'),
                             sum(1 for row in clock_sinks if row['kind'] == 'macro'),
                             f'{min(depths)} to {max(depths)}', f'{wire / 1000:.1f}'])
        for level in range(1, max(row['level'] for row in members) + 1):
            at_level = [row for row in members if row['level'] == level]
            kinds = collections.Counter(row['kind'] for row in at_level)
            level_repeaters = [row for row in at_level if row['kind'] in ('buffer', 'inverter')]
            fanout = (f'{sum(int(row["fanout"]) for row in level_repeaters) / len(level_repeaters):.2f}'
                      if level_repeaters else '-')
            single = sum(1 for row in level_repeaters if row['fanout'] == '1' and row['tree_fanout'] == '1')
            level_rows.append([clock, level, kinds['buffer'], kinds['inverter'], kinds['gate'], kinds['mux'],
                               f'{sum(number(row["wire_um"], row["name"]) for row in at_level) / 1000:.2f}',
                               fanout, single])
    write_csv(out_dir, 'tree_by_clock.csv', ['clock', 'buffers_and_inverters', 'gates', 'muxes', 'registers',
                                             'macro_pins', 'sink_levels', 'wire_mm'], summary_rows)
    write_csv(out_dir, 'tree_levels.csv', ['clock', 'level', 'buffers', 'inverters', 'gates', 'muxes', 'wire_mm',
                                           'mean_fanout', 'single_fanout'], level_rows)
    csv_files += ['tree_by_clock.csv', 'tree_levels.csv']
    total_repeaters = sum(1 for row in tree.values() if row['kind'] in ('buffer', 'inverter'))
    named = collections.Counter(name_prefix(row['name']) or row['name'] for row in tree.values()
                                if row['kind'] in ('buffer', 'inverter'))
    text += (f'The walk from each clock pad passes {total_repeaters} buffers and inverters '
             f'({", ".join(f"{value} named {prefix}*" for prefix, value in named.most_common())}). '
             'A cell below a clock mux, which both its link clock and core_clk reach, counts under the clock that '
             'reaches it in fewer stages. A level is the number of cells from the pad, gates and muxes included; '
             'the wire is that of the nets that the level\'s cells drive'
             + (f', {estimated} of them unrouted and taken as half the pin box' if estimated else ', as routed')
             + '. Sink levels are those of the register and macro clock pins.\n\n')
    text += table(['clock', 'buffers and inverters', 'gates', 'muxes', 'registers', 'macro pins', 'sink levels',
                   'wire (mm)'], summary_rows)
    text += '\n'
    text += table(['clock', 'level', 'buffers', 'inverters', 'gates', 'muxes', 'wire (mm)', 'mean fanout',
                   'single fanout'], level_rows)
    sections.append(text)

    # clock tree by gate group
    gate_rows = []
    for depth, label in ((0, 'no gate above'), (1, 'below one gate'), (2, 'below two gates'), (3, 'below three or more')):
        members = [row for row in tree.values() if row['kind'] in ('buffer', 'inverter')
                   and (int(row['gates_above']) == depth or (depth == 3 and int(row['gates_above']) > 3))]
        for origin in ('named in the RTL', 'inferred by synthesis', ''):
            if depth == 0 and origin:
                continue
            if depth > 0 and not origin:
                continue
            chosen = [row for row in members if depth == 0 or ('.' in row['nearest_gate']) == (origin == 'named in the RTL')]
            gates = [row for row in tree.values() if row['kind'] == 'gate' and int(row['gates_above']) == depth
                     and (depth == 0 or ('.' in row['nearest_gate']) == (origin == 'named in the RTL'))]
            single = sum(1 for row in chosen if row['fanout'] == '1' and row['tree_fanout'] == '1')
            wire = sum(number(row['wire_um'], row['name']) for row in chosen) / 1000
            gate_rows.append([label, origin or '-', len(chosen), single, f'{wire:.1f}']
                             + power_of([row['name'] for row in chosen]) + [len(gates)]
                             + power_of([row['name'] for row in gates]))
    write_csv(out_dir, 'tree_gate_groups.csv',
              ['gates_above', 'nearest_gate', 'tree_cells', 'single_fanout', 'wire_mm']
              + [f'{run}_mw' for run in POWER_RUNS if power] + ['gates_at_this_depth']
              + [f'gates_{run}_mw' for run in POWER_RUNS if power], gate_rows)
    csv_files.append('tree_gate_groups.csv')
    text = heading('Clock tree by gate group', '-')
    text += ('Tree buffers and inverters by the number of clock gates between them and the pad, and by whether the '
             'nearest gate above is one that the RTL names (unit, storage, entry, map and window gates) or one that '
             'synthesis inferred from register enables. The gates on each row are those with that many gates above '
             'them. ' + ('Power is from the instance reports above.' if power else
                         'Power was not read (no figures folder given).') + '\n\n')
    text += table(['gates above', 'nearest gate', 'tree cells', 'single fanout', 'wire (mm)', *power_headers,
                   'gates', *[f'gates {header}' for header in power_headers]], gate_rows)
    sections.append(text)

    # hold cells
    chains = read_csv(raw / 'hold_chains.csv', ['head', 'cells', 'masters', 'depth', 'source_kind', 'source', 'ends',
                                                'end_kinds', 'end_sample'])
    class_cells = collections.defaultdict(list)
    class_chains = collections.Counter()
    mixed = collections.Counter()
    for chain in chains:
        label = hold_class(chain, options)
        class_cells[label] += chain['cells'].split()
        class_chains[label] += 1
        if len(set(chain['end_kinds'].split())) > 1:
            mixed[label] += 1
    hold_total = sum(len(members) for members in class_cells.values())
    grouped = sum(count[group] for group in HOLD_GROUPS)
    if hold_total != grouped:
        raise ReportError(f'the hold chains hold {hold_total} cells, the groups {grouped}')
    cell_of = {row['name']: row['cell'] for row in cells}
    rows = []
    for label in HOLD_CLASSES:
        members = class_cells[label]
        delay = sum(1 for name in members if matches(cell_of[name], options.delay_cells))
        stage_counts = collections.Counter(seen[name] for name in members)
        rows.append([label, class_chains[label], mixed[label], len(members), len(members) - delay, delay]
                    + [stage_counts[stage] for stage, _ in stages] + power_of(members))
    unknown = set(class_cells) - set(HOLD_CLASSES)
    if unknown:
        raise ReportError(f'hold classes not reported: {unknown}')
    write_csv(out_dir, 'hold_by_class.csv', ['class', 'chains', 'chains_with_mixed_ends', 'cells', 'buffers',
                                             'delay_gates'] + [stage for stage, _ in stages]
              + [f'{run}_mw' for run in POWER_RUNS if power], rows)
    csv_files.append('hold_by_class.csv')
    text = heading('Hold cells', '-')
    text += (f'{hold_total} hold cells in {len(chains)} chains: {hold_named} carry the hold repair\'s name, '
             f'{count["delay gates under repair names"]} are delay gates that carry a repair buffer\'s name and '
             f'{count["scan enable delay chain"]} form the scan enable delay chain. A chain is a run of hold cells from one head; its '
             'source is found above any buffers, inverters and delay gates, and its ends below them. A chain counts '
             'under the first class that fits, in the order of the table: the scan enable delay chain by name, '
             'a scan_en source or a scan enable end, a rst_n source or a reset pin end, a pad source, a scan data end '
             '(shift hop), an SRAM functional pin, an SRAM BIST pin, and the rest. A chain with ends of more than one '
             'kind is counted in the mixed column as well. The stage columns count each cell under the first stage '
             'layout that holds it.\n\n')
    text += table(['class', 'chains', 'mixed', 'cells', 'buffers', 'delay gates']
                  + [label for _, label in stages] + power_headers, rows)
    sections.append(text)

    # repair buffers
    buffers = read_csv(raw / 'repair_buffers.csv', ['name', 'cell', 'root_net', 'origin_kind', 'origin', 'tree_sinks',
                                                    'tree_buffers', 'setup_slack_ns', 'hold_slack_ns', 'cause'])
    if len(buffers) != repair_named:
        raise ReportError(f'the repair table holds {len(buffers)} buffers, the layout {repair_named}')
    causes = collections.Counter(row['cause'] for row in buffers)

    def activity(name):
        if power is None:
            return 'not read'
        moving = any(power[run][name][0] + power[run][name][1] > 0.0 for run in POWER_RUNS)
        return 'switching' if moving else 'static'

    cause_rows = []
    for cause in sorted(causes):
        members = [row for row in buffers if row['cause'] == cause]
        activities = collections.Counter(activity(row['name']) for row in members)
        stage_counts = collections.Counter(seen[row['name']] for row in members)
        delay = sum(1 for row in members if matches(row['cell'], options.delay_cells))
        cause_rows.append([cause, len(members), activities['static'], activities['switching'], delay]
                          + [stage_counts[stage] for stage, _ in stages] + power_of([row['name'] for row in members]))
    by_prefix = collections.Counter((name_prefix(row['name']) or row['name'], row['cause']) for row in buffers)
    prefix_rows = [[prefix] + [by_prefix[(prefix, cause)] for cause in sorted(causes)]
                   for prefix in sorted({prefix for prefix, _ in by_prefix})]
    write_csv(out_dir, 'repair_by_name.csv', ['prefix'] + sorted(causes), prefix_rows)
    csv_files.append('repair_by_name.csv')
    write_csv(out_dir, 'repair_by_cause.csv', ['cause', 'buffers', 'static', 'switching', 'delay_gates']
              + [stage for stage, _ in stages] + [f'{run}_mw' for run in POWER_RUNS if power], cause_rows)
    csv_files.append('repair_by_cause.csv')

    trees = {}
    for row in buffers:
        entry = trees.setdefault(row['root_net'], {'origin': f'{row["origin_kind"]} {row["origin"]}'.strip(),
                                                   'sinks': int(row['tree_sinks']), 'names': [], 'cause': row['cause']})
        entry['names'].append(row['name'])
    tree_rows_out = []
    for root, entry in sorted(trees.items(), key=lambda item: -len(item[1]['names'])):
        activities = collections.Counter(activity(name) for name in entry['names'])
        tree_rows_out.append([root, entry['origin'], entry['sinks'], len(entry['names']), entry['cause'],
                              activities.most_common(1)[0][0] if len(activities) == 1 else 'mixed']
                             + power_of(entry['names']))
    write_csv(out_dir, 'repair_trees.csv', ['net', 'origin', 'sinks', 'buffers', 'cause', 'activity']
              + [f'{run}_mw' for run in POWER_RUNS if power], tree_rows_out)
    csv_files.append('repair_trees.csv')

    origin_rows = []
    origins = collections.Counter()
    for row in buffers:
        if row['cause'] != 'fanout':
            continue
        if row['origin_kind'] in ('pad', 'port') and row['origin'] in options.scan_enable_ports:
            origin = 'scan enable'
        elif (row['origin_kind'] in ('pad', 'port') and row['origin'] in options.reset_ports) \
                or matches(row['origin'], options.reset_names):
            origin = 'reset'
        else:
            origin = 'other nets'
        origins[(origin, activity(row['name']))] += 1
    for origin in ('scan enable', 'reset', 'other nets'):
        origin_rows.append([origin] + [origins[(origin, state)] for state in ('static', 'switching', 'not read')])
    write_csv(out_dir, 'repair_fanout_origins.csv', ['origin', 'static', 'switching', 'not_read'], origin_rows)
    csv_files.append('repair_fanout_origins.csv')

    timing = [row for row in buffers if row['cause'] == 'timing']
    if not timing:
        raise ReportError('the repair table gives no buffer the cause "timing"')
    bins = collections.Counter()
    unconstrained = 0
    for row in timing:
        if row['setup_slack_ns'] == '':
            unconstrained += 1
        else:
            bins[slack_bin(number(row['setup_slack_ns'], row['name']))] += 1
    slack_rows = [[label, bins[label]] for _, _, label in SLACK_BINS] + [['unconstrained', unconstrained]]
    write_csv(out_dir, 'timing_rebuffer_slack.csv', ['setup_slack_ns', 'buffers'], slack_rows)
    write_csv(out_dir, 'repair_buffers.csv', list(buffers[0].keys()) + ['activity', 'stage'],
              [list(row.values()) + [activity(row['name']), seen[row['name']]] for row in buffers])
    csv_files += ['timing_rebuffer_slack.csv', 'repair_buffers.csv']
    positive = sum(value for label, value in bins.items() if label != 'at most 0')
    worst = sorted((row for row in timing if row['setup_slack_ns'] != ''),
                   key=lambda row: number(row['setup_slack_ns'], row['name']))[:5]

    text = heading('Repair buffers', '-')
    text += (f'{len(buffers)} repair buffers on {len(trees)} nets, by name, of which '
             f'{count["delay gates under repair names"]} delay gates count with the hold cells in the groups above. The cause is an estimate from the layout: a buffer '
             f'whose net, counted above every repair buffer of its tree, has more than {options.fanout_limit} loads is '
             'taken as made for the fanout limit (fanout); otherwise the slew and capacitance repair\'s names mark '
             'it (slew_cap), and the rest are taken as timing rebuffers (timing). The name alone does not give the '
             'cause, because the placement\'s timing-driven repair and the fanout repair use the same names. '
             + ('A buffer is static when it draws no internal or switching power in any of the sustained, virus and '
                'idle runs, so its net is constant in the functional runs. ' if power else
                'Activity was not read (no figures folder given). ')
             + 'The stage columns count each buffer under the first stage layout that holds it.\n\n')
    text += table(['cause', 'buffers', 'static', 'switching', 'delay gates'] + [label for _, label in stages]
                  + power_headers, cause_rows)
    text += '\nThe same buffers by name and cause:\n\n'
    text += table(['name', *sorted(causes)], prefix_rows)
    text += ('\nThe fanout buffers by the origin of their net: scan_en, the reset (rst_n or a reset synchronizer '
             'or its bypass), and the other nets, enables among them.\n\n')
    text += table(['origin', 'static', 'switching', 'activity not read'], origin_rows)
    text += ('\nThe largest buffered nets, with the origin of their signal above any buffers, inverters and delay '
             'gates:\n\n')
    text += table(['net', 'origin', 'loads', 'buffers', 'cause', 'activity'] + power_headers, tree_rows_out[:12])
    text += (f'\nSetup slack through each timing rebuffer ({len(timing)} buffers), the worst slack of any path '
             f'through its output, {options.repair_timing}. {positive} have positive slack, '
             f'{bins["at most 0"]} none, and {unconstrained} lie on no constrained path in that mode.\n\n')
    text += table(['setup slack (ns)', 'buffers'], slack_rows)
    text += '\nThe five timing rebuffers with the least slack:\n\n'
    text += table(['buffer', 'setup slack (ns)', 'net', 'origin'],
                  [[row['name'], row['setup_slack_ns'], row['root_net'], f'{row["origin_kind"]} {row["origin"]}']
                   for row in worst])
    sections.append(text)

    # sign-off timing
    signoff_text = ''
    if options.signoff != 'none':
        summary, slack_table, paths = signoff_timing.read_timing(options.signoff)
        signed = [value for key, value in summary['inputs'].items() if key.endswith('6_final_signoff.odb')]
        if not signed:
            raise ReportError(f'{options.signoff} names no final layout among its inputs')
        if not options.signoff_layout or not Path(options.signoff_layout).is_file():
            raise ReportError('the layout that sign-off read is not given or missing, so its report cannot be tied to this one')
        if digest(options.signoff_layout) != signed[0]:
            raise ReportError(f'{options.signoff} was made on another layout than {options.signoff_layout}')
        rows = [[row['mode'], row['corner'], f'{row["setup_ns"]:.3f}', f'{row["hold_ns"]:.3f}'] for row in slack_table]
        write_csv(out_dir, 'timing_slack.csv', ['mode', 'corner', 'setup_slack_ns', 'hold_slack_ns'], rows)
        path_rows = [[path['mode'], path['check'], path['rank'], f'{path["slack_ns"]:.3f}', path['corner'], path['role'],
                      path['start'], path['end']] for path in paths]
        write_csv(out_dir, 'timing_paths.csv', ['mode', 'check', 'rank', 'slack_ns', 'corner', 'role', 'start', 'end'],
                  path_rows)
        csv_files += ['timing_slack.csv', 'timing_paths.csv']
        text = heading('Sign-off slack', '-')
        text += (f'From {options.signoff} (verdict {summary["verdict"]}, slack check {summary["slack_check"]}) and '
                 'the per-endpoint slacks of its timing folder, which agree with its figures. Sign-off read '
                 f'{options.signoff_layout}, whose digest its report gives.\n\n')
        text += table(['mode', 'corner', 'setup (ns)', 'hold (ns)'], rows)
        text += '\nThe worst three setup and hold paths of each mode over its corners, one for each start and end:\n\n'
        text += table(['mode', 'check', 'rank', 'slack (ns)', 'corner', 'check kind', 'start', 'end'], path_rows)
        signoff_text = text
        sections.append(text)

    # the run
    intro = heading('Layout report', '=')
    intro += f'Layout {options.layout_source}, sha256 {layout_digest}.\n\n'
    if options.commit:
        intro += f'Written by ``make layout-report`` at commit {options.commit}.\n\n'
    read = [f'the stage layouts {", ".join(f"{stage}.odb" for stage, _ in stages[:-1])} beside it']
    read.append(f'the power instance reports in {options.figures}' if power else 'no power reports (REPORT_FIGURES=none)')
    read.append(f'sign-off\'s report {options.signoff}' if signoff_text else 'no sign-off report (REPORT_SIGNOFF=none)')
    intro += 'Read: ' + ', '.join(read) + '.\n\n'

    out_dir.mkdir(parents=True, exist_ok=True)
    flush_csv()
    (out_dir / 'report.rst').write_text(intro + '\n'.join(sections))
    print(f'layout report: {out_dir / "report.rst"} and {len(csv_files)} tables, layout sha256 {layout_digest}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
