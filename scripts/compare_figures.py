#!/usr/bin/env python3
"""Figures of two signoff reports side by side, as an RST table for a run record."""

import argparse
import json

FIGURES = [
    ('setup_slack_func_slow_1p08V_125C_ns', 'setup, func, slow (ns)'),
    ('setup_slack_func_typ_1p20V_25C_ns', 'setup, func, typ (ns)'),
    ('setup_slack_func_fast_1p32V_m40C_ns', 'setup, func, fast (ns)'),
    ('hold_slack_func_slow_1p08V_125C_ns', 'hold, func, slow (ns)'),
    ('hold_slack_func_typ_1p20V_25C_ns', 'hold, func, typ (ns)'),
    ('hold_slack_func_fast_1p32V_m40C_ns', 'hold, func, fast (ns)'),
    ('setup_slack_shift_slow_1p08V_125C_ns', 'setup, shift, slow (ns)'),
    ('hold_slack_shift_slow_1p08V_125C_ns', 'hold, shift, slow (ns)'),
    ('hold_slack_shift_fast_1p32V_m40C_ns', 'hold, shift, fast (ns)'),
    ('setup_slack_bist_slow_1p08V_125C_ns', 'setup, bist, slow (ns)'),
    ('hold_slack_bist_fast_1p32V_m40C_ns', 'hold, bist, fast (ns)'),
    ('utilisation_pct', 'utilisation (%)'),
    ('cell_area_um2', 'standard cell area (um2)'),
    ('placed_cells', 'placed cells'),
    ('registers', 'registers'),
    ('logic_cells', 'logic cells (synthesis)'),
    ('wire_length_um', 'wire length (um)'),
    ('vias', 'vias'),
    ('router_violations', 'router violations'),
    ('drc_violations', 'DRC markers'),
    ('power_mw', 'power, peak workload (mW)'),
    ('ir_drop_pct', 'IR drop, signoff (%)'),
    ('lines_percent', 'line coverage (%)'),
    ('branches_percent', 'branch coverage (%)'),
    ('mutants_percent', 'mutants caught (%)'),
    ('control_mutants_percent', 'control mutants caught (%)'),
    ('bench_strip_cycles', 'strip cycles (bench workload)'),
    ('cells_added', 'cells added'),
    ('cells_removed', 'cells removed'),
    ('cells_resized', 'cells resized'),
    ('cells_moved', 'cells moved'),
    ('nets_rerouted', 'nets rerouted'),
]


def value(figures, key):
    if key not in figures:
        return 'not given'
    number = figures[key]
    if isinstance(number, float) and not number.is_integer():
        return f'{number:.3f}'
    return f'{int(number):,}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--names', nargs=2, default=['before', 'after'])
    args = parser.parse_args()
    before = json.load(open(args.before))['figures']
    after = json.load(open(args.after))['figures']
    rows = [(label, value(before, key), value(after, key)) for key, label in FIGURES]
    widths = [max(len(row[column]) for row in rows + [('figure',) + tuple(args.names)]) for column in range(3)]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(text.ljust(width) for text, width in zip(('figure',) + tuple(args.names), widths)).rstrip())
    print(rule)
    for row in rows:
        print('  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == '__main__':
    main()
