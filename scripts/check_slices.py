#!/usr/bin/env python3
"""Slice site check: every bit-slice register must sit where the slice script put it."""

import re
import sys

ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S",
          "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


def read_table(path):
    print(f"check_slices: reading site table {path}")
    units = None
    sites = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                found = re.search(r"\((\d+) per um\)", line)
                if found:
                    units = int(found.group(1))
                continue
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[3] not in ORIENT:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
            name, x, y, orient = fields
            sites[name] = (int(x), int(y), ORIENT[orient])
    if units is None:
        raise ValueError(f"{path}: no units in the header")
    if not sites:
        raise ValueError(f"{path}: no sites")
    return units, sites


def read_def(path):
    print(f"check_slices: reading DEF {path}")
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    places = {}
    for statement in section.group(2).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\S+", statement)
        if not head:
            continue
        spot = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        places[head.group(1)] = (int(spot.group(2)), int(spot.group(3)), spot.group(4), spot.group(1)) if spot else None
    if len(places) != int(section.group(1)):
        raise ValueError(f"{path}: {len(places)} components read, {section.group(1)} declared")
    return int(units.group(1)), places


def main():
    if len(sys.argv) != 3:
        print("usage: check_slices.py SITE_TABLE ROUTED_DEF")
        return 2
    try:
        table_units, sites = read_table(sys.argv[1])
        def_units, places = read_def(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"check_slices: FAIL: {error}")
        return 1

    moved = []
    loose = 0
    scale = def_units / table_units
    for name, (x, y, orient) in sites.items():
        place = places.get(name)
        want = (round(x * scale), round(y * scale), orient)
        if place is None or place[:3] != want:
            moved.append((name, want, place))
        elif place[3] != "FIXED":
            loose += 1
    for name, want, place in moved[:20]:
        where = "missing" if place is None else f"at {place[0]} {place[1]} {place[2]}"
        print(f"check_slices: moved {name}: {where}, table {want[0]} {want[1]} {want[2]}")
    print(f"check_slices: {len(sites)} registers checked, {loose} no longer fixed")
    print(f"check_slices: moved registers: {len(moved)}")
    if moved:
        print("check_slices: FAIL")
        return 1
    print("check_slices: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
