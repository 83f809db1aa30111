#!/usr/bin/env python3
"""Short excerpt of a whole sign-off for runs/: every verdict line and the items of a few checks."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the command's printed output")
    parser.add_argument("--report", required=True, help="its report.json")
    parser.add_argument("--title", required=True, help="first line, naming the run and commit")
    parser.add_argument("--checks", default="slack ir drc clocks")
    args = parser.parse_args()

    with open(args.log) as text:
        verdicts = [line.rstrip() for line in text if line[:1].isalpha() and not line.startswith("signoff ")]
    if not verdicts or not verdicts[-1].startswith("SIGNOFF "):
        sys.exit(f"{args.log}: no verdict line at the end")
    with open(args.report) as text:
        checks = json.load(text)["checks"]

    lines = [args.title] + verdicts
    for name in args.checks.split():
        if name not in checks:
            sys.exit(f"{args.report}: no check {name}")
        for item in checks[name]["items"]:
            lines.append(f"{name:6s} {item['name']:24s} {item['text']}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
