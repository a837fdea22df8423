#!/usr/bin/env python3
"""List the DRC windows that sign-off runs checked on the column, the windows on the seam row
among them, and the unjudged markers near the seam, from the runs' drc folders."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW = 10.0
VIA_LAYERS = (21, 25, 35, 45, 55, 65)


def window_extent(path):
    """Extent of the via layers V1 to V6 of a window's layout. Cells that touch the window come in
    whole and some metal layers are not clipped, but vias are, with a small halo."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    extent = None
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in VIA_LAYERS:
            continue
        box = top.dbbox_per_layer(layer)
        if box.empty():
            continue
        extent = box if extent is None else extent + box
    if extent is None:
        # No via at all (a window in a notch or over a macro): whatever shapes it has
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if not box.empty() and box.width() < 2 * WINDOW and box.height() < 2 * WINDOW:
                extent = box if extent is None else extent + box
    if extent is None:
        raise ValueError(f'{path}: no shape of window size')
    return extent


def grid_window(extent, step_x, step_y, halo=1.0):
    """The window of the grid that holds the extent's centre, if its halo holds the extent."""
    column = int(extent.center().x // step_x)
    row = int(extent.center().y // step_y)
    x0, y0 = column * step_x, row * step_y
    if extent.left >= x0 - halo and extent.right <= x0 + step_x + halo and \
            extent.bottom >= y0 - halo and extent.top <= y0 + step_y + halo:
        return column, row
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('runs', nargs='+', help='LABEL=DRC_FOLDER of each run')
    parser.add_argument('--width', type=float, required=True, help='die width in um')
    parser.add_argument('--height', type=float, required=True, help='die height in um')
    parser.add_argument('--seam', type=float, required=True, help='y of the seam in um')
    parser.add_argument('--out', required=True, help='TSV of the windows each run checked')
    args = parser.parse_args()

    # The deck's grid: the die cut into equal windows of at most 10 um
    columns = math.ceil(args.width / WINDOW)
    rows = math.ceil(args.height / WINDOW)
    step_x = args.width / columns
    step_y = args.height / rows
    seam_row = int(args.seam // step_y)
    seam_windows = {(column, seam_row) for column in range(columns)}
    if abs(args.seam - seam_row * step_y) < 1.0 or abs(args.seam - (seam_row + 1) * step_y) < 1.0:
        # A seam on a row edge lies in both rows' halos
        seam_windows |= {(column, seam_row - 1 if abs(args.seam - seam_row * step_y) < 1.0 else seam_row + 1)
                         for column in range(columns)}

    checked = {}
    lines = ['run\tcolumn\trow\tx0_um\ty0_um\tx1_um\ty1_um\ton_seam']
    for run in args.runs:
        label, _, folder = run.partition('=')
        files = sorted(Path(folder).glob('window*.gds'), key=lambda p: int(re.sub(r'\D', '', p.stem)))
        if not files:
            sys.exit(f'{folder}: no window layouts')
        for path in files:
            extent = window_extent(path)
            found = grid_window(extent, step_x, step_y)
            if found is None:
                sys.exit(f'{path}: shapes over {extent} fit no window of the grid')
            column, row = found
            x0, y0 = column * step_x, row * step_y
            on_seam = (column, row) in seam_windows
            checked.setdefault((column, row), []).append(label)
            lines.append(f'{label}\t{column}\t{row}\t{x0:.3f}\t{y0:.3f}\t{x0 + step_x:.3f}\t{y0 + step_y:.3f}\t'
                         f'{"yes" if on_seam else "no"}')
        print(f'{label}: {len(files)} windows, {sum(1 for f in lines[1:] if f.startswith(label + chr(9)) and f.endswith("yes"))} '
              f'on the seam row')
    Path(args.out).write_text('\n'.join(lines) + '\n')

    # Seam windows by run
    print(f'grid: {columns} x {rows} windows of {step_x:.3f} x {step_y:.3f} um; the seam at y = {args.seam} um '
          f'crosses {len(seam_windows)} of them')
    missing = []
    for window in sorted(seam_windows):
        runs = checked.get(window, [])
        x0 = window[0] * step_x
        print(f'seam window x {x0:7.3f} to {x0 + step_x:7.3f} um: {", ".join(runs) if runs else "not checked"}')
        if not runs:
            missing.append(window)

    # Unjudged markers within 1 um of the seam, and any that span it
    for run in args.runs:
        label, _, folder = run.partition('=')
        violations = Path(folder) / 'violations.txt'
        if not violations.exists():
            sys.exit(f'{violations}: missing')
        near = {}
        spanning = 0
        total = 0
        for line in violations.read_text().splitlines():
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f'{violations}: unparsed line {line}')
            rule = fields[0]
            y0, y1 = float(fields[2]), float(fields[4])
            total += 1
            if min(y0, y1) <= args.seam + 1.0 and max(y0, y1) >= args.seam - 1.0:
                near[rule] = near.get(rule, 0) + 1
                if min(y0, y1) < args.seam < max(y0, y1):
                    spanning += 1
        summary = ', '.join(f'{rule} {count}' for rule, count in sorted(near.items())) or 'none'
        print(f'{label}: {total} unjudged markers, {sum(near.values())} within 1 um of the seam ({summary}), '
              f'{spanning} spanning it')

    print(f'seam windows checked: {len(seam_windows) - len(missing)} of {len(seam_windows)}')


if __name__ == '__main__':
    main()
