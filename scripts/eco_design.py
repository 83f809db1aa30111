#!/usr/bin/env python3
"""Design files of a patched copy of the RTL, model and cases (a functional ECO)."""

import argparse
import filecmp
import json
import os
import sys
import tempfile


def case_files(folder):
    return sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)))


# The locked bench prints the throughput and latency figures only for the run named exactly
# "workload", which reads tests/cases/workload under the project's root. That run therefore
# keeps the root's case, and the copy's model must give exactly the same case.
def same_case(root_case, copy_case, fault):
    if not os.path.isdir(root_case) or not os.path.isdir(copy_case):
        return [f"{root_case} or {copy_case} is missing"]
    faults = []
    names = case_files(root_case)
    if names != case_files(copy_case):
        faults.append(f"{copy_case} holds {case_files(copy_case)}, {root_case} holds {names}")
    for name in names:
        left = os.path.join(root_case, name)
        right = os.path.join(copy_case, name)
        if fault == "workload" and name == "expected.hex":
            with open(right) as text:
                lines = text.read().splitlines()
            lines[len(lines) // 2] = lines[len(lines) // 2][::-1]
            handle, right = tempfile.mkstemp(suffix=".hex")
            with os.fdopen(handle, "w") as text:
                text.write("\n".join(lines) + "\n")
        if os.path.exists(right) and not filecmp.cmp(left, right, shallow=False):
            faults.append(f"{right} differs from {left}")
    return faults


def rewrite(design, copy, cases_root):
    copied = dict(design)
    copied["files"] = [os.path.join(copy, path) if path.startswith("rtl/") else path for path in design["files"]]
    if design.get("model"):
        copied["model"] = os.path.join(copy, design["model"])
    bench = dict(design["bench"])
    runs = []
    for entry in bench["plusargs"]:
        words = []
        for word in entry.split():
            if word.startswith("+test=") and word != "+test=workload":
                name = word[len("+test="):]
                word = "+test=" + os.path.relpath(os.path.join(copy, "tests", "cases", name), cases_root)
            words.append(word)
        runs.append(" ".join(words))
    bench["plusargs"] = runs
    bench["data"] = [os.path.join(copy, "tests", "cases"), os.path.join("tests", "cases", "workload")]
    copied["bench"] = bench
    return copied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="the patched copy, as a path from the project's root")
    parser.add_argument("--design", action="append", required=True, help="the project's design file, repeatable")
    parser.add_argument("--fault", choices=["workload"], help="changes the copy's workload case, to see the check fail")
    args = parser.parse_args()

    if os.path.isabs(args.copy) or args.copy.startswith(".."):
        sys.exit(f"FAIL eco design: {args.copy} must be a path inside the project")
    cases_root = os.path.join("tests", "cases")
    faults = []
    for path in args.design:
        with open(path) as text:
            design = json.load(text)
        copied = rewrite(design, args.copy, cases_root)
        for entry in copied["bench"]["plusargs"]:
            for word in entry.split():
                if word.startswith("+test="):
                    folder = os.path.join(cases_root, word[len("+test="):])
                    if not os.path.isdir(folder):
                        faults.append(f"{path}: the run {word} has no case folder {os.path.normpath(folder)}")
        for source in copied["files"]:
            if not os.path.isfile(source):
                faults.append(f"{path}: no source {source}")
        out = os.path.join(args.copy, os.path.basename(path))
        with open(out, "w") as text:
            json.dump(copied, text, indent=2)
            text.write("\n")
        print(f"eco design: {out} names the RTL and cases of {args.copy}")

    for folder in ("workload", os.path.join("dms_1200", "workload")):
        root_case = os.path.join(cases_root, folder)
        if os.path.isdir(root_case) or folder == "workload":
            faults += same_case(root_case, os.path.join(args.copy, cases_root, folder), args.fault)
    if faults:
        for fault in faults:
            print(f"FAIL eco design: {fault}")
        sys.exit(1)
    print("eco design: the copy's workload cases equal the released ones")


if __name__ == "__main__":
    main()
