#!/usr/bin/env python3
"""Excerpt of a sign-off run for the run records: one line per check group and its notes.

  python3 scripts/signoff_excerpt.py build/signoff/stencil_array_r12/report.json

Reads the report.json that a sign-off run writes into its output folder and prints its verdict,
each group's status with the count of items passed and the seconds it took, the text of every
item that did not pass, and the group's notes, in the order of the report. Runs side by side in
one make interleave their console lines; the report keeps each run's own. It fails on a file
that is not such a report.
"""
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[0] + "\nusage: signoff_excerpt.py REPORT.json")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"signoff_excerpt: {sys.argv[1]} is not a sign-off report: {error}")
    print(f"signoff {report.get('version', '?')}: {report.get('name', '?')}, verdict {verdict}, "
          f"release bars {'on' if report.get('release') else 'off'}")
    for name, check in checks.items():
        status = check.get("status", "?")
        items = check.get("items", [])
        if items:
            passed = sum(item.get("status") == "pass" for item in items)
            seconds = check.get("seconds")
            timing = f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
            print(f"{status.upper():5} {name:12} {passed} of {len(items)} items passed{timing}")
        else:
            print(f"{status.upper():5} {name:12} {check.get('reason', '')}".rstrip())
        for item in items:
            if item.get("status") != "pass":
                print(f"        {item.get('status', '?')} {item.get('name', '?')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            print(f"        note: {note}")
    if report.get("not_run"):
        print("not run: " + ", ".join(report["not_run"]))


if __name__ == "__main__":
    main()
