#!/usr/bin/env python3
"""Hold each half of the column DEF to the block DEF it was merged from, shifted: cells, places,
ports, blockages, wires, vias and patches of every net, and the supply wiring."""

import argparse
import re
import sys
from collections import Counter

NUMBER = r'-?\d+'
POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)')


def sections(path):
    """Header lines and the body of every section of a DEF."""
    header, found, current = [], {}, None
    with open(path) as file:
        for line in file:
            line = line.rstrip('\n')
            word = line.split(' ', 1)[0]
            if current is None:
                if word in ('VIAS', 'NONDEFAULTRULES', 'REGIONS', 'COMPONENTS', 'PINS', 'BLOCKAGES',
                            'SPECIALNETS', 'NETS', 'GROUPS', 'FILLS'):
                    current = word
                    found[word] = []
                elif line.strip() != 'END DESIGN':
                    header.append(line)
            elif line.startswith(f'END {current}'):
                current = None
            else:
                found[current].append(line)
    return header, found


def statements(body):
    statement = []
    for line in body:
        if line.lstrip().startswith('- ') and statement:
            yield ' '.join(statement)
            statement = []
        statement.append(line.strip())
    if statement:
        yield ' '.join(statement)


def route_shapes(text, dy):
    """Absolute shapes of a routing statement, moved down by dy: segments, vias and patches."""
    shapes = []
    for part in re.split(r'\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ', text)[1:]:
        tokens = part.replace(';', ' ').split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = ' '.join(tokens[1:])
        rest = re.split(r' \+ (?!SHAPE|MASK)', ' ' + rest)[0]
        width = ''
        found = re.match(r'\s*(\d+)\s', rest + ' ')
        if found and not rest.lstrip().startswith('('):
            width = found.group(1)
            rest = rest[found.end():]
        shape = ''
        found = re.search(r'\+ SHAPE (\S+)', rest)
        if found:
            shape = found.group(1)
            rest = rest.replace(found.group(0), '')
        x = y = None
        points = []
        own = []
        items = re.findall(r'\(\s*[^()]*\)|RECT\s*\([^()]*\)|[A-Za-z_][\w\[\]]*', rest)
        index = 0
        while index < len(items):
            item = items[index]
            if item.startswith('RECT'):
                x1, y1, x2, y2 = (int(v) for v in re.findall(NUMBER, item))
                own.append(('rect', layer, x + x1, y + y1 - dy, x + x2, y + y2 - dy))
            elif item.startswith('('):
                found = POINT.match(item)
                if not found:
                    raise ValueError(f'unparsed point {item} in {text[:80]}')
                x = x if found.group(1) == '*' else int(found.group(1))
                y = y if found.group(2) == '*' else int(found.group(2))
                points.append((x, y - dy, found.group(3) or ''))
            elif item in ('MASK', 'STYLE'):
                pass
            elif item == 'TAPER':
                width += 'TAPER'
            elif item == 'TAPERRULE':
                width += 'TAPER ' + items[index + 1]
                index += 1
            else:
                own.append(('via', layer, item, x, y - dy))
            index += 1
        for start, end in zip(points, points[1:]):
            own.append(('wire', layer, width, shape, start, end))
        if len(points) == 1 and not own:
            own.append(('point', layer, width, shape, points[0]))
        shapes.extend(own)
    return shapes


def shape_ys(shape):
    if shape[0] == 'rect':
        return [shape[3], shape[5]]
    if shape[0] == 'via':
        return [shape[4]]
    if shape[0] == 'wire':
        return [shape[4][1], shape[5][1]]
    return [shape[4][1]]


def block_view(path):
    """The block DEF as comparable tables."""
    header, found = sections(path)
    view = {'cells': {}, 'pins': {}, 'nets': {}, 'supplies': {}, 'blockages': Counter(), 'vias': None}
    for text in statements(found['COMPONENTS']):
        name, master = text.split()[1:3]
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', text)
        view['cells'][name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    for text in statements(found['PINS']):
        name = text.split()[1]
        view['pins'][name] = text
    for text in statements(found['NETS']):
        name = text.split()[1]
        head = text.split(' + ', 1)[0]
        connections = sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))
        attributes = sorted(re.findall(r'\+ (USE \S+|NONDEFAULTRULE \S+)', text))
        view['nets'][name] = (connections, attributes, Counter(route_shapes(text, 0)))
    for text in statements(found['SPECIALNETS']):
        name = text.split()[1]
        view['supplies'][name] = Counter(route_shapes(text, 0))
    for text in statements(found.get('BLOCKAGES', [])):
        view['blockages'][text] += 1
    view['vias'] = found.get('VIAS')
    return header, view


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('block_def')
    parser.add_argument('column_def')
    args = parser.parse_args()

    block_header, block = block_view(args.block_def)
    die = [int(v) for v in re.findall(NUMBER, next(line for line in block_header if line.startswith('DIEAREA')))]
    height = max(die[1::2])
    offsets = {'u_lower/': 0, 'u_upper/': height}
    column_header, found = sections(args.column_def)
    differences = []

    def differ(message):
        differences.append(message)
        if len(differences) <= 20:
            print('differs:', message)

    if found.get('VIAS') != block['vias']:
        differ('via definitions')

    # Cells
    cells = {prefix: {} for prefix in offsets}
    for text in statements(found['COMPONENTS']):
        name, master = text.split()[1:3]
        prefix = next((p for p in offsets if name.startswith(p)), None)
        if prefix is None:
            differ(f'cell {name} belongs to neither instance')
            continue
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', text)
        cells[prefix][name[len(prefix):]] = (master, place.group(1), int(place.group(2)),
                                             int(place.group(3)) - offsets[prefix], place.group(4))
    for prefix in offsets:
        if cells[prefix] != block['cells']:
            missing = set(block['cells']) ^ set(cells[prefix])
            changed = [n for n in block['cells'] if n in cells[prefix] and cells[prefix][n] != block['cells'][n]]
            differ(f'{prefix} cells: {len(missing)} missing or extra, {len(changed)} changed '
                   f'({sorted(missing)[:2] + changed[:2]})')

    # Ports: each instance's pins, those at the seam turned into link wiring
    column_pins = {text.split()[1]: text for text in statements(found['PINS'])}
    pin_map = {}
    for prefix in offsets:
        instance = prefix[2:-1]
        for pin in block['pins']:
            if pin in ('VDD', 'VSS'):
                continue
            if pin.startswith('cbus_out_') and instance == 'lower' or pin.startswith('cbus_in_') and instance == 'upper':
                continue
            for start in ('est_', 'apb_', 'scan_'):
                if pin.startswith(start):
                    port = f'{start}{instance}_{pin[len(start):]}'
                    break
            else:
                base, bracket, bit = pin.partition('[')
                port = pin if pin.startswith('cbus_') else f'{base}_{instance}{bracket}{bit}'
            pin_map[(prefix, port)] = pin
            if port not in column_pins:
                differ(f'port {port} missing')
                continue
            expected = block['pins'][pin].replace(f'- {pin} + NET {pin}', f'- {port} + NET {port}', 1)
            moved = re.sub(r'(\+ (?:FIXED|PLACED) )\( (-?\d+) (-?\d+) \)',
                           lambda m: f'{m.group(1)}( {m.group(2)} {int(m.group(3)) + offsets[prefix]} )', expected)
            if column_pins[port] != moved:
                differ(f'port {port}: {column_pins[port][:100]} against {moved[:100]}')
    extra = set(column_pins) - {port for _, port in pin_map} - {'VDD', 'VSS'}
    if extra:
        differ(f'ports with no block pin: {sorted(extra)[:4]}')

    # Nets by half
    nets = {prefix: {} for prefix in offsets}
    for text in statements(found['NETS']):
        name = text.split()[1]
        head = text.split(' + ', 1)[0]
        connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        attributes = sorted(re.findall(r'\+ (USE \S+|NONDEFAULTRULE \S+)', text))
        halves = {prefix: [] for prefix in offsets}
        for owner, pin in connections:
            if owner == 'PIN':
                prefix = next((p for p in offsets if (p, pin) in pin_map), None)
                if prefix is None:
                    differ(f'net {name}: pin {pin} unknown')
                    continue
                halves[prefix].append(('PIN', pin_map[(prefix, pin)]))
            else:
                prefix = next((p for p in offsets if owner.startswith(p)), None)
                if prefix is None:
                    differ(f'net {name}: {owner} belongs to neither instance')
                    continue
                halves[prefix].append((owner[len(prefix):], pin))
        shapes = route_shapes(text, 0)
        used = [p for p in offsets if halves[p]]
        # A net that an ECO left with no pin belongs to the half that its name gives
        if not used:
            used = [p for p in offsets if name.startswith(p)]
        if len(used) == 1:
            prefix = used[0]
            block_name = name[len(prefix):] if name.startswith(prefix) else next(
                (pin for owner, pin in halves[prefix] if owner == 'PIN'), name)
            nets[prefix][block_name] = (sorted(halves[prefix]), attributes,
                                        Counter(route_shapes(text, offsets[prefix])))
            continue
        if not name.startswith('cbus_link_') or len(used) != 2:
            differ(f'net {name} joins both instances')
            continue
        # A link net: lower's cbus_out and upper's cbus_in, split at the seam
        field = name[len('cbus_link_'):]
        for prefix, pin in (('u_lower/', 'cbus_out_' + field), ('u_upper/', 'cbus_in_' + field)):
            own = []
            for shape in shapes:
                ys = shape_ys(shape)
                if prefix == 'u_lower/' and max(ys) <= height and min(ys) < height or \
                        prefix == 'u_upper/' and min(ys) >= height and max(ys) > height:
                    own.append(shape)
                elif min(ys) == max(ys) == height:
                    differ(f'net {name}: shape on the seam line {shape}')
            moved = Counter(route_shapes_shift(own, offsets[prefix]))
            pin_text = block['pins'].get(pin, '')
            box = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', pin_text)
            place = re.search(r'\( (-?\d+) (-?\d+) \) N', pin_text)
            if not box or not place:
                differ(f'pin {pin} has no shape')
                continue
            px, py = int(place.group(1)), int(place.group(2))
            pin_shape = ('rect', box.group(1), px + int(box.group(2)), py + int(box.group(3)),
                         px + int(box.group(4)), py + int(box.group(5)))
            if moved[pin_shape] < 1:
                differ(f'net {name}: the shape of {prefix}{pin} is not in its wiring')
            else:
                moved[pin_shape] -= 1
                moved += Counter()
            nets[prefix][pin] = (sorted(halves[prefix] + [('PIN', pin)]), attributes, moved)

    for prefix in offsets:
        expected = block['nets']
        got = nets[prefix]
        if set(expected) != set(got):
            differ(f'{prefix} nets: {sorted(set(expected) ^ set(got))[:4]} missing or extra')
        changed = [name for name in expected if name in got and got[name] != expected[name]]
        for name in changed[:5]:
            e, g = expected[name], got[name]
            what = 'connections' if e[0] != g[0] else 'attributes' if e[1] != g[1] else \
                f'wiring {sorted((e[2] - g[2]).elements())[:1]} against {sorted((g[2] - e[2]).elements())[:1]}'
            differ(f'{prefix} net {name}: {what}')
        if len(changed) > 5:
            differ(f'{prefix}: {len(changed)} nets differ')

    # Supplies: every shape below the seam is the lower's, every one above the upper's
    for text in statements(found['SPECIALNETS']):
        name = text.split()[1]
        shapes = route_shapes(text, 0)
        for prefix in offsets:
            own = [s for s in shapes if (max(shape_ys(s)) <= height if prefix == 'u_lower/' else min(shape_ys(s)) >= height)]
            if Counter(route_shapes_shift(own, offsets[prefix])) != block['supplies'].get(name):
                differ(f'{prefix} supply {name} wiring')
        seam = [s for s in shapes if min(shape_ys(s)) < height < max(shape_ys(s))]
        if seam:
            differ(f'supply {name}: {len(seam)} shapes cross the seam')

    # Blockages
    blockages = Counter()
    for text in statements(found.get('BLOCKAGES', [])):
        blockages[text] += 1
    for prefix in offsets:
        moved = Counter()
        for text, count in block['blockages'].items():
            moved[re.sub(r'\( (-?\d+) (-?\d+) \)', lambda m: f'( {m.group(1)} {int(m.group(2)) + offsets[prefix]} )', text)] += count
        if any(blockages[text] < count for text, count in moved.items()):
            differ(f'{prefix} blockages')

    halves = sum(len(nets[p]) for p in offsets)
    if differences:
        print(f'column compare: FAIL, {len(differences)} differences')
        sys.exit(1)
    print(f'column compare: pass, each half equals the block shifted by 0 and {height} '
          f'({len(block["cells"])} cells, {len(block["nets"])} nets and {len(block["supplies"])} supplies each, '
          f'{halves} net halves)')


def route_shapes_shift(shapes, dy):
    moved = []
    for shape in shapes:
        if shape[0] == 'rect':
            moved.append(shape[:3] + (shape[3] - dy,) + shape[4:5] + (shape[5] - dy,))
        elif shape[0] == 'via':
            moved.append(shape[:4] + (shape[4] - dy,))
        elif shape[0] == 'wire':
            moved.append(shape[:4] + ((shape[4][0], shape[4][1] - dy, shape[4][2]),
                                      (shape[5][0], shape[5][1] - dy, shape[5][2])))
        else:
            moved.append(shape[:4] + ((shape[4][0], shape[4][1] - dy, shape[4][2]),))
    return moved


if __name__ == '__main__':
    main()
