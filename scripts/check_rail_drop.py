#!/usr/bin/env python3
"""Rail drop: hold the static drop of each supply rail, as a sign-off run reported it, to a limit."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the sign-off run's output folder")
    parser.add_argument("--limit", action="append", required=True, metavar="NET=PCT",
                        help="largest drop of a rail in percent of the supply, for example VDD=1.59")
    parser.add_argument("--listed-miss", action="append", default=[], metavar="NET",
                        help="a rail known to miss its limit: reported, not counted, and counted if it passes")
    args = parser.parse_args()

    failed = False
    listed = 0
    for item in args.limit:
        net, _, value = item.partition("=")
        try:
            limit = float(value)
        except ValueError:
            print(f"check_rail_drop: FAIL: limit {item} is not NET=PCT")
            return 1
        log = args.run / "ir" / f"{net}.log"
        print(f"check_rail_drop: reading {log}")
        try:
            match = re.search(r"^Percentage drop\s*:\s*([0-9.]+)\s*%", log.read_text(), re.M)
        except OSError as error:
            print(f"check_rail_drop: FAIL: {error}")
            failed = True
            continue
        if not match:
            print(f"check_rail_drop: FAIL: {log} gives no percentage drop")
            failed = True
            continue
        drop = float(match.group(1))
        if net in args.listed_miss:
            # A listed miss must still miss, so that it leaves the list once it is mended
            if drop <= limit:
                print(f"check_rail_drop: FAIL {net} drops {drop:.2f} %, limit {limit:.2f} %; it is listed as a miss "
                      f"but passes")
                failed = True
            else:
                print(f"check_rail_drop: MISS (listed) {net} drops {drop:.2f} %, limit {limit:.2f} %")
                listed += 1
        else:
            verdict = "pass" if drop <= limit else "FAIL"
            failed |= drop > limit
            print(f"check_rail_drop: {verdict} {net} drops {drop:.2f} %, limit {limit:.2f} %")
        print(f"check_rail_drop: FIGURE ir_drop_{net}_pct {drop:.2f}")
    suffix = f" with {listed} listed miss{'es' if listed != 1 else ''}" if args.listed_miss else ""
    print(("check_rail_drop: FAIL" if failed else "check_rail_drop: PASS") + suffix)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
