"""Fails when a stage's report shows negative setup or hold slack, or the
router's check shows violations, that signoff/pending does not list under
the stage's own keys (STAGE_setup_slack, STAGE_hold_slack,
STAGE_router_violations)."""

import re
import sys

PATTERNS = {
    "setup_slack": r"^(?:wns max|worst slack max)\s+(-?\d+(?:\.\d+)?)\s*$",
    "hold_slack": r"^worst slack min\s+(-?\d+(?:\.\d+)?)\s*$",
}


def read_slack(path):
    slack = {}
    with open(path) as stream:
        for line in stream:
            for kind, pattern in PATTERNS.items():
                match = re.match(pattern, line)
                if match:
                    slack[kind] = float(match.group(1))
    missing = [kind for kind in PATTERNS if kind not in slack]
    if missing:
        sys.exit(f"FAIL: {path} has no {' or '.join(missing)} line")
    return slack


def count_violations(path):
    with open(path) as stream:
        text = stream.read()
    count = len(re.findall(r"^\s*violation type:", text, re.MULTILINE | re.IGNORECASE))
    if text.strip() and count == 0:
        sys.exit(f"FAIL: {path} holds text but no violation this check can read")
    return count


def read_pending(path):
    rows = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and not words[0].startswith("#"):
                rows.add(words[0])
    return rows


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: slack_check.py STAGE TIMING_REPORT PENDING [ROUTER_DRC_REPORT]")
    stage, report, pending_path = sys.argv[1:4]
    figures = {f"{stage}_{kind}": value for kind, value in read_slack(report).items()}
    if len(sys.argv) == 5:
        figures[f"{stage}_router_violations"] = -count_violations(sys.argv[4])
    pending = read_pending(pending_path)
    failed = 0
    for key, value in figures.items():
        shown = f"{-value:.0f}" if key.endswith("violations") else f"{value:.1f} ps"
        if value >= 0:
            print(f"pass: {key} {shown}")
        elif key in pending:
            print(f"listed: {key} {shown} is in the pending list")
        else:
            print(f"fail: {key} {shown} is not in the pending list")
            failed += 1
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
