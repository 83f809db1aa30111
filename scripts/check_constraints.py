#!/usr/bin/env python3
"""Hold the hand-off constraints to the project's own: the same slacks at every port and crossing."""

import argparse
import sys


def read_slacks(path):
    """Slacks by (corner, quantity, name), and the constraints that the table names."""
    slacks = {}
    constraints = path
    for number, line in enumerate(open(path), 1):
        if line.startswith("# constraints "):
            constraints = line.split(None, 2)[2].strip()
        if line.startswith("#") or line.startswith("corner\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            corner, quantity, name, value = fields
            slacks[(corner, quantity, name)] = float(value)
        except ValueError:
            raise SystemExit(f"FAIL {path}, line {number}: not a slack row: {line.rstrip()}")
    if not slacks:
        raise SystemExit(f"FAIL {path} holds no slack")
    return slacks, constraints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--project", required=True, help="slacks with the project's SDC")
    parser.add_argument("--handoff", required=True, help="slacks with the hand-off SDC")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report")
    args = parser.parse_args()

    project, project_sdc = read_slacks(args.project)
    handoff, handoff_sdc = read_slacks(args.handoff)
    failures = []
    report = ["corner\tquantity\tname\tproject_ps\thandoff_ps\tdifference_ps"]
    for key in sorted(set(project) | set(handoff)):
        corner, quantity, name = key
        if key not in handoff:
            failures.append(f"{corner}: {quantity} of {name} is timed with the project's SDC only")
            continue
        if key not in project:
            failures.append(f"{corner}: {quantity} of {name} is timed with the hand-off SDC only")
            continue
        difference = handoff[key] - project[key]
        report.append(f"{corner}\t{quantity}\t{name}\t{project[key]:.2f}\t{handoff[key]:.2f}\t{difference:+.2f}")
        if abs(difference) > args.tolerance:
            failures.append(f"{corner}: {quantity} slack of {name} is {handoff[key]:.2f} ps with the hand-off SDC "
                            f"and {project[key]:.2f} ps with the project's, more than {args.tolerance} ps apart")

    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(report) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    worst = max(abs(float(line.split("\t")[5])) for line in report[1:])
    corners = sorted({key[0] for key in project})
    print(f"constraints pass: {handoff_sdc} gives {len(report) - 1} slacks at {', '.join(corners)} within "
          f"{args.tolerance} ps of {project_sdc} (largest difference {worst:.2f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
