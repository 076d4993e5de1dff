#!/usr/bin/env python3
import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        lines = [line.strip() for line in body.splitlines() if line.strip()]
        geometry = [line for line in lines if not line.startswith("ANTENNA")]
        antenna = [line for line in lines if line.startswith("ANTENNA")]
        pins[match.group(1)] = (geometry, antenna)
    if not pins:
        sys.exit(f"{path}: no PIN")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    return size.groups(), pins, obstruction.group(1).split() if obstruction else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    size_before, pins_before, obs_before = read_abstract(args.before)
    size_after, pins_after, obs_after = read_abstract(args.after)
    print(f"outline: {'equal' if size_before == size_after else f'{size_before} and {size_after}'}")
    missing = sorted(set(pins_before) ^ set(pins_after))
    common = sorted(set(pins_before) & set(pins_after))
    moved = [name for name in common if pins_before[name][0] != pins_after[name][0]]
    antenna = [name for name in common if pins_before[name][1] != pins_after[name][1]]
    print(f"pins: {len(common)} in both, {len(missing)} in one only{': ' + ' '.join(missing[:5]) if missing else ''}")
    print(f"pin geometry, direction and use: {len(moved)} differ{': ' + ' '.join(moved[:5]) if moved else ''}")
    print(f"antenna figures of the pins: {len(antenna)} differ")
    print(f"obstructions: {'equal' if obs_before == obs_after else 'differ'}")
    sys.exit(1 if missing or moved or size_before != size_after else 0)


if __name__ == "__main__":
    main()
