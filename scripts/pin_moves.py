"""Pin moves between two releases' pin-order views, as a reStructuredText table by port group."""
import argparse
import csv
import re
import sys

GROUPS = [
    ('``fab1_*``', lambda pin: pin.startswith('fab1_')),
    ('``fab0_*``', lambda pin: pin.startswith('fab0_')),
    ('``map_*``', lambda pin: pin.startswith('map_')),
    ('APB', lambda pin: re.match(r'(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)\b', pin)),
    ('clocks', lambda pin: pin in ('clk_shift', 'clk_core', 'clk_ts', 'pclk')),
    ('resets, ``ts_sync``', lambda pin: pin in ('core_rst_n', 'ts_rst_n', 'presetn', 'ts_sync')),
    ('test', lambda pin: re.match(r'(test_mode|scan_en|scan_in|scan_out)\b', pin)),
]


def read_pins(path):
    with open(path, newline='') as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f'{path}: no pins')
    return {row['pin']: row for row in rows}


def read_size(path):
    with open(path) as handle:
        match = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', handle.read(), re.M)
    if not match:
        sys.exit(f'{path}: no SIZE statement')
    return float(match.group(1)), float(match.group(2))


def reference_offset(row, size):
    """Position along the edge from the rule's reference: mid-height on the west and east edges, the middle of the
    south edge."""
    width, height = size
    if row['edge'] in ('west', 'east'):
        return float(row['y_um']) - height / 2
    return float(row['x_um']) - width / 2


def span(values):
    low, high = min(values), max(values)
    return f'{low:+.3f}' if abs(high - low) < 0.0005 else f'{low:+.3f} to {high:+.3f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before_csv')
    parser.add_argument('before_lef')
    parser.add_argument('after_csv')
    parser.add_argument('after_lef')
    args = parser.parse_args()
    before, after = read_pins(args.before_csv), read_pins(args.after_csv)
    before_size, after_size = read_size(args.before_lef), read_size(args.after_lef)

    if set(before) != set(after):
        sys.exit(f'pins differ: {sorted(set(before) ^ set(after))}')
    grouped = {name: [pin for pin in before if test(pin)] for name, test in GROUPS}
    placed = [pin for pins in grouped.values() for pin in pins]
    if len(placed) != len(set(placed)) or set(placed) != set(before):
        sys.exit(f'pins in no group or in two: {sorted(set(before) ^ set(placed))}')

    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    for heading in ('ports', 'pins', 'edge, layer', 'moved', 'x move (um)', 'y move (um)',
                    'from the reference, before (um)', 'from the reference, after (um)'):
        print(f'   * - {heading}' if heading == 'ports' else f'     - {heading}')
    for name, pins in grouped.items():
        edges = sorted({f"{before[pin]['edge']} {before[pin]['layer']}" for pin in pins})
        changed = sorted({pin for pin in pins
                          if (before[pin]['edge'], before[pin]['layer']) != (after[pin]['edge'], after[pin]['layer'])})
        if changed:
            sys.exit(f'edge or layer changed: {changed}')
        moved = sum((before[pin]['x_um'], before[pin]['y_um']) != (after[pin]['x_um'], after[pin]['y_um'])
                    for pin in pins)
        cells = [name, str(len(pins)), ', '.join(edges), str(moved),
                 span([float(after[pin]['x_um']) - float(before[pin]['x_um']) for pin in pins]),
                 span([float(after[pin]['y_um']) - float(before[pin]['y_um']) for pin in pins]),
                 span([reference_offset(before[pin], before_size) for pin in pins]),
                 span([reference_offset(after[pin], after_size) for pin in pins])]
        print(f'   * - {cells[0]}')
        for cell in cells[1:]:
            print(f'     - {cell}')


main()
