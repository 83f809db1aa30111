#!/usr/bin/env python3
"""Hold slack at FF that the block keeps for the chip, read from a sign-off report."""

import argparse
import json
import sys

MODES = ("func", "shift")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--margin-ps", type=float, required=True)
    parser.add_argument("--fault", choices=["thin_hold"], help="takes 5 ps off the func hold, to see the check fail")
    args = parser.parse_args()

    try:
        with open(args.report) as text:
            figures = json.load(text)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL hold margin: cannot read the figures of {args.report}: {error}")

    failed = False
    for mode in MODES:
        key = f"hold_slack_{mode}_FF_ns"
        if not isinstance(figures.get(key), (int, float)):
            print(f"FAIL hold margin: {args.report} has no figure {key}")
            failed = True
            continue
        slack = figures[key] * 1000.0
        if args.fault == "thin_hold" and mode == "func":
            slack = args.margin_ps - 5.0
        verdict = "FAIL" if slack < args.margin_ps else "pass"
        failed |= slack < args.margin_ps
        print(f"{verdict} hold margin: {mode} at FF {slack:+.1f} ps, at least {args.margin_ps:.1f} ps kept for the chip")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
