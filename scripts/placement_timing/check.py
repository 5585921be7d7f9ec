#!/usr/bin/env python3
"""Placed setup slack of each mode and corner against 5% of the core period."""
import re
import sys

CORE_PERIOD_NS = 11.574
BOUND_NS = -0.05 * CORE_PERIOD_NS


def main(logs):
    if not logs:
        print("placement_timing: no report logs given")
        return 1
    failed = 0
    for log in logs:
        try:
            text = open(log).read()
        except OSError as error:
            print(f"placement_timing {log}: {error.strerror} FAIL")
            failed += 1
            continue
        match = re.search(r"^worst slack max (\S+)$", text, re.M)
        if not match:
            print(f"placement_timing {log}: no 'worst slack max' line FAIL")
            failed += 1
            continue
        try:
            slack = float(match.group(1))
        except ValueError:
            print(f"placement_timing {log}: unreadable slack {match.group(1)} FAIL")
            failed += 1
            continue
        verdict = "pass" if slack >= BOUND_NS else "FAIL"
        failed += verdict == "FAIL"
        print(f"placement_setup_wns_ns {slack:+.3f} (at least {BOUND_NS:.3f}) {log} {verdict}")
    print(f"placement_timing: {len(logs) - failed} of {len(logs)} within the bound")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
