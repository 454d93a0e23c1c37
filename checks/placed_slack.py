"""Fails when the placed design has negative setup or hold slack that
signoff/pending does not list under its own key."""

import re
import sys

KEYS = {"max": "placed_setup_slack", "min": "placed_hold_slack"}


def read_slack(path):
    slack = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^(?:wns max|worst slack min)\s+(-?\d+(?:\.\d+)?)\s*$", line)
            if match:
                kind = "max" if line.startswith("wns") else "min"
                slack[kind] = float(match.group(1))
    missing = [kind for kind in KEYS if kind not in slack]
    if missing:
        sys.exit(f"FAIL: {path} has no {' or '.join(missing)} slack line")
    return slack


def read_pending(path):
    rows = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and not words[0].startswith("#"):
                rows.add(words[0])
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placed_slack.py TIMING_REPORT PENDING")
    slack = read_slack(sys.argv[1])
    pending = read_pending(sys.argv[2])
    failed = 0
    for kind, key in KEYS.items():
        value = slack[kind]
        if value >= 0:
            print(f"pass: {key} {value:.1f} ps")
        elif key in pending:
            print(f"listed: {key} {value:.1f} ps is in the pending list")
        else:
            print(f"fail: {key} {value:.1f} ps is negative and not in the pending list")
            failed += 1
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
