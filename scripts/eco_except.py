#!/usr/bin/env python3
"""Write or check the [frozen] except list of the ECO's sign-off configuration.

The list names the start cells that the ECO removes, which the ECO's first stage writes to
eco_removed_cells.txt (one cell and its master a line). With --check the configuration must
already hold exactly that list.
"""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# Old cone cells that the ECO removes, written by scripts/eco_except.py from the ECO's run"
PATTERN = re.compile(r"^except = \[\]\n|^except = \[\n.*?^\]\n", re.M | re.S)


def render(names):
    lines = [BEGIN, "except = ["]
    for start in range(0, len(names), 6):
        lines.append("    " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("removed", type=Path, help="eco_removed_cells.txt of the ECO's run")
    parser.add_argument("config", type=Path, help="the ECO's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="fail unless the configuration holds the list")
    options = parser.parse_args()

    names = []
    for number, line in enumerate(options.removed.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"eco_except: {options.removed}:{number}: line not understood")
        names.append(words[0].replace("\\", ""))
    names.sort()
    text = options.config.read_text()
    if BEGIN in text:
        text = text.replace(BEGIN + "\n", "")
    matches = PATTERN.findall(text)
    if len(matches) != 1:
        sys.exit(f"eco_except: {options.config} has {len(matches)} except lists, not one")
    wanted = render(names)
    if options.check:
        held = re.findall(r'"([^"]+)"', matches[0])
        if sorted(held) != names:
            missing = sorted(set(names) - set(held))
            extra = sorted(set(held) - set(names))
            print(f"eco_except: the configuration lists {len(held)} cells, the run removed {len(names)}; "
                  f"{len(missing)} missing (e.g. {missing[:3]}), {len(extra)} not removed (e.g. {extra[:3]})")
            sys.exit(1)
        print(f"eco_except: the configuration lists the {len(names)} cells that the run removed")
        return
    options.config.write_text(PATTERN.sub(lambda match: wanted, text, count=1))
    print(f"eco_except: {len(names)} removed cells written to {options.config}")


if __name__ == "__main__":
    main()
