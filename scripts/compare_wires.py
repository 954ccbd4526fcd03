#!/usr/bin/env python3
"""Compare wires net by net"""

import argparse
import hashlib
import sys

ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SHAPE_KEYS = {"SHAPE", "MASK", "STYLE"}


def statements(path, section):
    """Yield the token list of each statement in one section of a DEF"""
    with open(path) as handle:
        inside = False
        tokens = []
        for line in handle:
            words = line.split()
            if not inside:
                if words and words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                if tokens:
                    raise ValueError(f"{path}: {section} ends inside a statement")
                return
            for word in words:
                if word == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                else:
                    tokens.append(word)
        if not inside:
            raise ValueError(f"{path}: no {section} section")
        raise ValueError(f"{path}: {section} is not closed")


def route_elements(tokens):
    """Split a net's routing into its elements, each with absolute points"""
    elements = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ROUTE_KEYS:
            status = tokens[index + 1]
            index += 2
            element = [status]
            while index < len(tokens):
                word = tokens[index]
                if word == "+" and tokens[index + 1] not in SHAPE_KEYS:
                    break
                if word == "NEW":
                    elements.append(element)
                    element = [status]
                else:
                    element.append(word)
                index += 1
            elements.append(element)
        else:
            index += 1
    return [resolve_points(element) for element in elements]


def resolve_points(element):
    """Write each point's '*' as the coordinate of the point before it"""
    out = []
    last = [None, None]
    index = 0
    while index < len(element):
        word = element[index]
        if word == "(" and index + 3 < len(element) and element[index + 3] == ")":
            point = []
            for axis in range(2):
                value = element[index + 1 + axis]
                if value == "*":
                    if last[axis] is None:
                        raise ValueError(f"'*' with no point before it: {' '.join(element)}")
                    value = last[axis]
                point.append(value)
            last = point
            out.append(f"({point[0]},{point[1]})")
            index += 4
            if index < len(element) and element[index] == "RECT":
                out.append("RECT" + "".join(element[index + 1:index + 7]))
                index += 7
        else:
            out.append(word)
            index += 1
    return " ".join(out)


def net_digests(path, section):
    """Map each net of a section to a digest of its wiring and its element count"""
    digests = {}
    for tokens in statements(path, section):
        if tokens[0] != "-":
            raise ValueError(f"{path}: unparsed {section} statement starting '{' '.join(tokens[:4])}'")
        name = tokens[1]
        elements = sorted(route_elements(tokens))
        digest = hashlib.sha1("\n".join(elements).encode()).hexdigest()
        if name in digests:
            raise ValueError(f"{path}: net {name} is given twice in {section}")
        digests[name] = (digest, len(elements))
    return digests


def net_elements(path, section, names):
    """Wiring elements of the named nets"""
    found = {}
    for tokens in statements(path, section):
        if tokens[1] in names:
            found[tokens[1]] = route_elements(tokens)
    return found


def main():
    parser = argparse.ArgumentParser(description="List the nets whose wiring differs between two routed DEFs")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--expect", help="file of net names, one a line, that must be exactly the nets that differ")
    parser.add_argument("--list", help="file to write the names of the differing nets to")
    parser.add_argument("--show", type=int, default=3, help="print the element differences of this many nets")
    args = parser.parse_args()

    differing = {}
    for section in ("SPECIALNETS", "NETS"):
        print(f"compare_wires: reading {section}", flush=True)
        before = net_digests(args.before, section)
        after = net_digests(args.after, section)
        routed = sum(1 for digest, count in before.values() if count)
        print(f"compare_wires: {section}, {len(before)} nets before ({routed} with wires), {len(after)} after")
        names = sorted(set(before) | set(after))
        changed = [name for name in names if before.get(name) != after.get(name)]
        for name in changed:
            differing[name] = section
        print(f"compare_wires: {section}, {len(changed)} nets differ")

        shown = changed[:args.show]
        if shown:
            old = net_elements(args.before, section, set(shown))
            new = net_elements(args.after, section, set(shown))
            for name in shown:
                gone = sorted(set(old.get(name, [])) - set(new.get(name, [])))
                added = sorted(set(new.get(name, [])) - set(old.get(name, [])))
                print(f"compare_wires: {name}: {len(gone)} elements gone, {len(added)} new")
                for element in gone[:3]:
                    print(f"    - {element}")
                for element in added[:3]:
                    print(f"    + {element}")

    if args.list:
        with open(args.list, "w") as handle:
            for name in sorted(differing):
                handle.write(name + "\n")

    if not args.expect:
        print(f"compare_wires: {len(differing)} nets differ in all")
        return 0

    with open(args.expect) as handle:
        expected = {line.strip() for line in handle if line.strip()}
    unexpected = sorted(set(differing) - expected)
    unchanged = sorted(expected - set(differing))
    for name in unexpected:
        print(f"compare_wires: FAIL {differing[name]} {name} differs and is not in the expected set")
    for name in unchanged:
        print(f"compare_wires: FAIL {name} is expected to differ and has the same wiring")
    if unexpected or unchanged:
        print(f"compare_wires: FAIL, {len(differing)} nets differ against {len(expected)} expected: "
              f"{len(unexpected)} unexpected, {len(unchanged)} unchanged")
        return 1
    print(f"compare_wires: PASS, the {len(differing)} differing nets are exactly the expected ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
