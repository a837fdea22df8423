#!/usr/bin/env python3
"""Puts the changed nets of a routed scratch DEF into the released DEF.

Every line of the released DEF outside the changed nets' entries is kept as it is. A new
net goes where its name sorts, as the writer orders nets by name, and the count on the NETS
line follows.
"""

import argparse
import bisect
import sys


def net_entries(lines, start, end):
    """Entries of the NETS section between two line indices: name, first and last line."""
    found = []
    index = start
    while index < end:
        stripped = lines[index].strip()
        if stripped.startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            found.append((stripped.split()[1], first, index))
        index += 1
    return found


def nets_section(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = lines.index("END NETS", start)
    return start, end


def vias_section(lines):
    if not any(line.startswith("VIAS ") for line in lines):
        return []
    start = next(index for index, line in enumerate(lines) if line.startswith("VIAS "))
    return lines[start:lines.index("END VIAS", start) + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("released", help="DEF of the released block")
    parser.add_argument("routed", help="DEF of the scratch route")
    parser.add_argument("--changed", required=True, help="file with the changed nets, one a line")
    parser.add_argument("--out", required=True, help="patched DEF")
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    with open(args.released) as stream:
        released = stream.read().split("\n")
    with open(args.routed) as stream:
        routed = stream.read().split("\n")

    # The scratch route may only use vias that the released DEF or the LEF defines
    if vias_section(routed) != vias_section(released):
        sys.exit("def splice: the routed DEF defines other vias than the released one")

    start, end = nets_section(released)
    entries = net_entries(released, start + 1, end)
    routed_start, routed_end = nets_section(routed)
    routed_entries = {name: (first, last) for name, first, last in net_entries(routed, routed_start + 1, routed_end)}
    missing = [name for name in changed if name not in routed_entries]
    if missing:
        sys.exit("def splice: changed nets missing from the routed DEF: %s" % " ".join(missing))

    if [name for name, _, _ in entries] != sorted(name for name, _, _ in entries):
        sys.exit("def splice: the released nets are not in name order, so new nets have no place")

    # Replace in place
    text = {name: released[first:last + 1] for name, first, last in entries}
    order = [name for name, _, _ in entries]
    for name in changed:
        first, last = routed_entries[name]
        if name not in text:
            bisect.insort(order, name)
        text[name] = routed[first:last + 1]

    count = released[start].split()
    count[1] = str(len(order))
    body = [" ".join(count)]
    for name in order:
        body.extend(text[name])
    patched = released[:start] + body + released[end:]
    with open(args.out, "w") as stream:
        stream.write("\n".join(patched))
    print("def splice: %d nets from %s, %d of them new; %d nets in all" % (
        len(changed), args.routed, len(set(changed) - {name for name, _, _ in entries}), len(order)))

    # The router's session built every held wire again, so its own DEF, and the database
    # written with it, must hold the same layout line for line
    body = [line for line in patched if not line.startswith("#")]
    routed_body = [line for line in routed if not line.startswith("#")]
    if body != routed_body:
        line = next((index for index, pair in enumerate(zip(body, routed_body)) if pair[0] != pair[1]),
                    min(len(body), len(routed_body)))
        print("def splice: the routed DEF differs from the patched one at line %d of its body:" % (line + 1))
        print("  patched: %s" % (body[line] if line < len(body) else "<end>"))
        print("  routed:  %s" % (routed_body[line] if line < len(routed_body) else "<end>"))
        return 1
    print("def splice: the routed DEF holds the same layout, so its database does too")
    return 0


if __name__ == "__main__":
    sys.exit(main())
