#!/usr/bin/env python3
"""Copy a SPEF file without the D_NET sections of the nets listed in a file."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    plain = {name.replace("\\", ""): name for name in wanted}

    # Drop each listed net's section, found through the name map
    dropped = set()
    indices = set()
    skipping = False
    with open(args.spef) as source, open(args.output, "w") as target:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name = fields[1].replace("\\", "")
                    if name in plain:
                        indices.add(fields[0])
                        dropped.add(plain[name])
            if line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                skipping = key in indices or key.replace("\\", "") in plain
                if skipping and key in plain:
                    dropped.add(plain[key])
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    # New nets of the edit have no section; the others must all be found
    missing = sorted(wanted - dropped)
    print(f"spef_without_nets: {len(dropped)} of {len(wanted)} nets dropped, "
          f"{len(missing)} not in {args.spef}: {' '.join(missing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
