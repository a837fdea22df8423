#!/usr/bin/env python3
"""Merge a routed Haarlem-CE DEF twice into the flat column: u_lower at the origin and u_upper
one block height above it, both in orientation N."""

import argparse
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
INSTANCES = ('lower', 'upper')


def column_port(pin, instance):
    """Column port of an instance's pin: the block's prefix with the instance after it."""
    if pin in ('VDD', 'VSS'):
        return pin
    if pin.startswith('cbus_in_'):
        return pin if instance == 'lower' else None
    if pin.startswith('cbus_out_'):
        return pin if instance == 'upper' else None
    for prefix in ('est_', 'apb_', 'scan_'):
        if pin.startswith(prefix):
            return f'{prefix}{instance}_{pin[len(prefix):]}'
    base, bracket, bit = pin.partition('[')
    return f'{base}_{instance}{bracket}{bit}'


def link_net(pin):
    return 'cbus_link_' + pin[len('cbus_out_'):]


def shift_points(text, dy):
    """Move every absolute ( x y ) point of a line up by dy; RECT deltas have four numbers."""
    if dy == 0:
        return text

    def move(match):
        x, y, extension = match.group(1), match.group(2), match.group(3) or ''
        if y != '*':
            y = str(int(y) + dy)
        return f'( {x} {y}{extension} )'
    return POINT.sub(move, text)


def read_sections(path):
    """The DEF as its header lines and a list of (section name, header line, body lines)."""
    header, sections = [], []
    current = None
    with open(path) as file:
        for line in file:
            line = line.rstrip('\n')
            word = line.split(' ', 1)[0]
            if current is None:
                if word in ('VIAS', 'NONDEFAULTRULES', 'REGIONS', 'COMPONENTS', 'PINS', 'BLOCKAGES',
                            'SPECIALNETS', 'NETS', 'GROUPS', 'FILLS', 'PROPERTYDEFINITIONS'):
                    current = (word, line, [])
                elif word == 'END' and line.strip() == 'END DESIGN':
                    break
                else:
                    header.append(line)
            elif line.startswith(f'END {current[0]}'):
                sections.append(current)
                current = None
            else:
                current[2].append(line)
    if current is not None:
        sys.exit(f'{path}: section {current[0]} has no END')
    return header, dict((name, (line, body)) for name, line, body in sections)


def statements(body):
    """Split a section body into statements, each a list of lines starting with '- '."""
    statement = []
    for line in body:
        if line.lstrip().startswith('- ') and statement:
            yield statement
            statement = []
        statement.append(line)
    if statement:
        yield statement


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('block_def', help='routed DEF of one instance')
    parser.add_argument('--out', required=True, help='column DEF to write')
    args = parser.parse_args()

    header, sections = read_sections(args.block_def)
    units = die = None
    rows, tracks, other_header = [], [], []
    for line in header:
        if line.startswith('UNITS'):
            units = line
        elif line.startswith('DIEAREA'):
            die = [tuple(int(v) for v in point) for point in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)]
        elif line.startswith('ROW '):
            rows.append(line)
        elif line.startswith('TRACKS'):
            tracks.append(line)
        elif line.startswith(('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS')):
            other_header.append(line)
    if units is None or die is None:
        sys.exit(f'{args.block_def}: no UNITS or DIEAREA')
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    offsets = {'lower': 0, 'upper': height}

    # Outline: the union of both notched outlines, each notch at its instance's north-east corner
    notch = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(notch) != 1 or len(die) != 6:
        sys.exit(f'{args.block_def}: outline is not the notched rectangle: {die}')
    notch_x, notch_y = notch[0]
    outline = [(0, 0), (0, 2 * height), (notch_x, 2 * height), (notch_x, height + notch_y),
               (width, height + notch_y), (width, height), (notch_x, height), (notch_x, notch_y),
               (width, notch_y), (width, 0)]

    # Port nets of the block by pin, from its PINS
    pin_net = {}
    for statement in statements(sections['PINS'][1]):
        found = re.match(r'\s*- (\S+) \+ NET (\S+)', statement[0])
        if not found:
            sys.exit(f'unparsed pin: {statement[0]}')
        pin_net[found.group(1)] = found.group(2)
    net_pin = {net: pin for pin, net in pin_net.items()}
    bus_out = {net for pin, net in pin_net.items() if pin.startswith('cbus_out_')}
    bus_in = {net for pin, net in pin_net.items() if pin.startswith('cbus_in_')}
    pin_shapes = {}

    out = open(args.out, 'w')
    write = lambda line: out.write(line + '\n')  # noqa: E731
    for line in other_header:
        write(line)
    write('DESIGN haarlem_ce_column ;')
    write(units)
    write('DIEAREA ' + ' '.join(f'( {x} {y} )' for x, y in outline) + ' ;')

    # Rows and tracks of each instance; the block height is no multiple of every track pitch
    for instance in INSTANCES:
        dy = offsets[instance]
        for line in rows:
            fields = line.split()
            fields[1] = f'{instance}_{fields[1]}'
            fields[4] = str(int(fields[4]) + dy)
            write(' '.join(fields))
    # Empty rows across the seam margins, west of the lower notch. Without them the placement
    # checker takes the upper fence region one grid row off and reports its cells outside it.
    row_fields = [line.split() for line in rows]
    row_height = min(int(b[4]) - int(a[4]) for a, b in zip(row_fields, row_fields[1:]) if int(b[4]) > int(a[4]))
    site_width = int(row_fields[0][11])
    top_row = max(row_fields, key=lambda fields: int(fields[4]))
    bottom_row = min(row_fields, key=lambda fields: int(fields[4]))
    gap_bottom = int(top_row[4]) + row_height
    gap_top = height + int(bottom_row[4])
    west = int(bottom_row[3])
    sites = (notch_x - 2 * west) // site_width
    parity = 'N' if top_row[5] == 'FS' else 'FS'
    for index, y in enumerate(range(gap_bottom, gap_top, row_height)):
        orientation = parity if index % 2 == 0 else ('N' if parity == 'FS' else 'FS')
        write(f'ROW seam_{index} {bottom_row[2]} {west} {y} {orientation} DO {sites} BY 1 STEP {site_width} 0 ;')

    for instance in INSTANCES:
        dy = offsets[instance]
        for line in tracks:
            fields = line.split()
            if fields[1] == 'Y':
                fields[2] = str(int(fields[2]) + dy)
            write(' '.join(fields))

    # Via and rule definitions are the same in both halves
    for name in ('VIAS', 'NONDEFAULTRULES'):
        if name in sections:
            line, body = sections[name]
            write(line)
            for text in body:
                write(text)
            write(f'END {name}')

    if 'REGIONS' in sections:
        line, body = sections['REGIONS']
        regions = list(statements(body))
        write(f'REGIONS {2 * len(regions)} ;')
        for instance in INSTANCES:
            for statement in regions:
                for text in statement:
                    text = re.sub(r'- (\S+)', lambda m: f'- {instance}_{m.group(1)}', text, count=1)
                    write(shift_points(text, offsets[instance]))
        write('END REGIONS')

    # Cells under each instance's name
    line, body = sections['COMPONENTS']
    components = list(statements(body))
    write(f'COMPONENTS {2 * len(components)} ;')
    for instance in INSTANCES:
        for statement in components:
            for text in statement:
                text = re.sub(r'^(\s*)- (\S+)', lambda m: f'{m.group(1)}- u_{instance}/{m.group(2)}', text)
                write(shift_points(text, offsets[instance]))
    write('END COMPONENTS')

    # Column ports on the instances' pins, the supplies with a port of each instance
    line, body = sections['PINS']
    pins = list(statements(body))
    column_pins = []
    supply_ports = {'VDD': [], 'VSS': []}
    for instance in INSTANCES:
        dy = offsets[instance]
        for statement in pins:
            name = re.match(r'\s*- (\S+)', statement[0]).group(1)
            port = column_port(name, instance)
            if name in supply_ports:
                supply_ports[name].append((statement, dy))
                continue
            if port is None:
                # A bus pin at the seam: its shape becomes wiring of the link net
                shape = [text for text in statement if '+ LAYER' in text]
                place = [text for text in statement if '+ FIXED' in text or '+ PLACED' in text]
                if len(shape) != 1 or len(place) != 1:
                    sys.exit(f'bus pin {name}: expected one shape and one place')
                layer, x1, y1, x2, y2 = re.search(
                    r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', shape[0]).groups()
                x, y = re.search(r'\( (-?\d+) (-?\d+) \)', place[0]).groups()
                pin_shapes[(instance, name)] = (layer, int(x), int(y) + dy, int(x1), int(y1), int(x2), int(y2))
                continue
            text = '\n'.join(statement)
            text = text.replace(f'- {name} + NET {pin_net[name]}', f'- {port} + NET {port}', 1)
            column_pins.append('\n'.join(shift_points(part, dy) if ('+ FIXED' in part or '+ PLACED' in part)
                                         else part for part in text.split('\n')))
    for name, ports in supply_ports.items():
        lines = []
        for statement, dy in ports:
            for text in statement:
                if text.lstrip().startswith('- '):
                    if not lines:
                        lines.append(text)
                elif '+ FIXED' in text or '+ PLACED' in text:
                    lines.append(shift_points(text, dy).rstrip().rstrip(';').rstrip())
                else:
                    lines.append(text)
        column_pins.append('\n'.join(lines) + ' ;')
    write(f'PINS {len(column_pins)} ;')
    for text in column_pins:
        write(text)
    write('END PINS')

    if 'BLOCKAGES' in sections:
        line, body = sections['BLOCKAGES']
        blockages = list(statements(body))
        write(f'BLOCKAGES {2 * len(blockages)} ;')
        for instance in INSTANCES:
            for statement in blockages:
                for text in statement:
                    write(shift_points(text, offsets[instance]))
        write('END BLOCKAGES')

    # Supplies joined: both halves' wiring on the one VDD and VSS
    line, body = sections['SPECIALNETS']
    special = list(statements(body))
    write(f'SPECIALNETS {len(special)} ;')
    for statement in special:
        name = re.match(r'\s*- (\S+)', statement[0]).group(1)
        if name not in ('VDD', 'VSS'):
            sys.exit(f'special net {name} is not a supply')
        write(statement[0])
        for instance in INSTANCES:
            for index, text in enumerate(statement[1:]):
                text = shift_points(text, offsets[instance])
                if instance == 'upper' and index == 0:
                    text = text.replace('+ ROUTED ', 'NEW ', 1)
                write(text.rstrip(' ;') if text.rstrip().endswith(';') else text)
        write('      ;')
    write('END SPECIALNETS')

    # Signal nets under each instance's name; each bus pair at the seam becomes one link net
    line, body = sections['NETS']
    nets = list(statements(body))
    links = {}
    net_lines = []
    for instance in INSTANCES:
        dy = offsets[instance]
        prefix = f'u_{instance}/'
        for statement in nets:
            # Connections may continue over several lines before the first '+'
            split = next((index for index, text in enumerate(statement) if ' + ' in text or text.rstrip().endswith(';')), None)
            if split is None:
                sys.exit(f'unparsed net: {statement[0]}')
            first = ' '.join(text.strip() for text in statement[:split + 1])
            found = re.match(r'- (\S+) (.*)$', first)
            indent = '    '
            name, rest = found.groups()
            head, plus, tail = rest.partition(' + ')

            def rename(match):
                owner, pin = match.groups()
                if owner == 'PIN':
                    return match.group(0)
                return f'( {prefix}{owner} {pin} )'
            head = CONNECTION.sub(rename, head)
            seam = (instance == 'lower' and name in bus_out) or (instance == 'upper' and name in bus_in)
            statement = [first] + statement[split + 1:]
            routes = [shift_points(text, dy) for text in statement[1:]]
            if seam:
                head = CONNECTION.sub(lambda m: '' if m.group(1) == 'PIN' else m.group(0), head).strip()
                pin = net_pin[name]
                key = link_net(pin if instance == 'lower' else 'cbus_out_' + pin[len('cbus_in_'):])
                entry = links.setdefault(key, {'heads': [], 'routes': [], 'tail': plus + tail, 'pins': []})
                entry['heads'].append(head)
                entry['routes'].append(routes)
                entry['pins'].append((instance, pin))
                continue
            if name in net_pin:
                port = column_port(net_pin[name], instance)
                head = head.replace(f'( PIN {net_pin[name]} )', f'( PIN {port} )')
                new_name = port
            else:
                new_name = prefix + name
            net_lines.append([f'{indent}- {new_name} {head}{plus}{tail}'] + routes)

    for key, entry in sorted(links.items()):
        if len(entry['heads']) != 2:
            sys.exit(f'link net {key}: {len(entry["heads"])} halves')
        text = [f'    - {key} {" ".join(entry["heads"])} {entry["tail"]}'.replace(' ;', '')]
        wiring = []
        for routes in entry['routes']:
            for route in routes:
                route = route.rstrip()
                if route.endswith(';'):
                    route = route[:-1].rstrip()
                if route:
                    wiring.append(route.strip())
        for instance, pin in entry['pins']:
            layer, x, y, x1, y1, x2, y2 = pin_shapes[(instance, pin)]
            wiring.append(f'NEW {layer} ( {x} {y} ) RECT ( {x1} {y1} {x2} {y2} )')
        if not wiring[0].startswith('+ ROUTED'):
            sys.exit(f'link net {key}: lower half has no wiring')
        for index, route in enumerate(wiring):
            if index > 0 and route.startswith('+ ROUTED'):
                route = 'NEW' + route[len('+ ROUTED'):]
            text.append('      ' + route)
        text[-1] += ' ;'
        net_lines.append(text)

    write(f'NETS {len(net_lines)} ;')
    for statement in net_lines:
        for text in statement:
            write(text)
    write('END NETS')

    if 'GROUPS' in sections:
        line, body = sections['GROUPS']
        groups = [' '.join(text.strip() for text in statement).split() for statement in statements(body)]
        write(f'GROUPS {2 * len(groups)} ;')
        for instance in INSTANCES:
            for tokens in groups:
                members, _, region = ' '.join(tokens[2:]).partition('+ REGION')
                members = ' '.join(f'u_{instance}/{member}' for member in members.split())
                region = region.replace(';', '').strip()
                write(f'    - {instance}_{tokens[1]} {members} + REGION {instance}_{region} ;')
        write('END GROUPS')

    write('END DESIGN')
    out.close()
    print(f'column: {len(components)} cells and {len(nets)} nets per instance, {len(links)} link nets, '
          f'{len(column_pins)} ports, outline {width} x {2 * height}')


if __name__ == '__main__':
    main()
