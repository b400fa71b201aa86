# =============================================================================
# check_eco.py  Macro placement and banned cells after the ECO
# =============================================================================
# Run as: openroad -python -exit check_eco.py --start FROZEN --eco ECO --banned LIST

import argparse
import fnmatch
import os
import sys

import odb


def read_block(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_eco: {path} does not exist")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        raise SystemExit(f"check_eco: cannot read {path}")
    return database.getChip().getBlock()


def macro_places(block):
    return {
        inst.getName(): (
            inst.getMaster().getName(),
            tuple(inst.getLocation()),
            inst.getOrient(),
        )
        for inst in block.getInsts()
        if inst.getMaster().isBlock()
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--banned", required=True)
    args = parser.parse_args()

    with open(args.banned) as handle:
        banned = [line.strip() for line in handle if line.strip()]
    if not banned:
        raise SystemExit(f"check_eco: {args.banned} names no cell")

    start = macro_places(read_block(args.start))
    eco_block = read_block(args.eco)
    now = macro_places(eco_block)
    if not start:
        raise SystemExit(f"check_eco: {args.start} holds no macro")
    failures = 0

    # Macro placement
    for name in sorted(start.keys() | now.keys()):
        if start.get(name) != now.get(name):
            print(f"macro  FAIL {name}: was {start.get(name)}, is {now.get(name)}")
            failures += 1
    print(f"macros {len(start)} compared")

    # Banned cells
    used = {}
    for inst in eco_block.getInsts():
        master = inst.getMaster().getName()
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in banned):
            used.setdefault(master, []).append(inst.getName())
    for master, names in sorted(used.items()):
        print(f"banned FAIL {master}: {len(names)} instances, first {names[0]}")
        failures += 1
    print(f"banned {len(banned)} cells searched")

    print("check_eco: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
