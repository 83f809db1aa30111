#!/usr/bin/env python3
"""Activity of the block's nets and pins, in toggles per second and duty, for the power run."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_split import SplitError, read_activity  # noqa: E402

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
COUNTS = ("T0", "T1", "TZ", "TX", "TB", "TC", "IG")
PICOSECONDS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
CLOCK_PORT = "clk"
# the harness opens the activity at the falling edge that begins the window and the run ends on
# another, so the clock may lose or gain the toggle at either end
CLOCK_TOGGLE_SLACK = 2
DUTY_SLACK = 1.001


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def tokens(path):
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("//"):
                continue
            for token in TOKEN.findall(line):
                yield number, token


class Saif:
    """Header, and the nets of one scope and of its child instances."""

    def __init__(self, path, scope):
        self.path = path
        self.scope = scope.split("/")
        self.duration = None
        self.timescale = None
        self.nets = {}
        self.found = False
        self._read()

    def _read(self):
        stream = tokens(self.path)
        number, token = next(stream, (0, None))
        if token != "(":
            raise SaifError(f"{self.path}: not a SAIF file")
        number, token = next(stream, (0, None))
        if token != "SAIFILE":
            raise SaifError(f"{self.path}:{number}: expected SAIFILE, found {token}")
        self._group(stream, [])

    def _group(self, stream, path):
        """Reads the groups inside the open one until its closing parenthesis."""
        for number, token in stream:
            if token == ")":
                return
            if token != "(":
                raise SaifError(f"{self.path}:{number}: cannot read '{token}'")
            number, keyword = next(stream, (number, None))
            if keyword == "INSTANCE":
                number, name = next(stream, (number, None))
                self._group(stream, path + [unescape(name)])
            elif keyword == "NET":
                self._nets(stream, path)
            elif keyword in ("DURATION", "TIMESCALE"):
                values = self._values(stream)
                if keyword == "DURATION":
                    self.duration = float(values[0])
                else:
                    self.timescale = "".join(values)
            elif keyword in ("SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION",
                             "DIVIDER"):
                self._values(stream)
            else:
                raise SaifError(f"{self.path}:{number}: cannot read the group {keyword}")
        raise SaifError(f"{self.path}: the file ends inside a group")

    def _values(self, stream):
        values = []
        for number, token in stream:
            if token == ")":
                return values
            if token == "(":
                raise SaifError(f"{self.path}:{number}: a group inside a header entry")
            values.append(token)
        raise SaifError(f"{self.path}: the file ends inside a header entry")

    def _nets(self, stream, path):
        inside = path[:len(self.scope)] == self.scope
        depth = len(path) - len(self.scope)
        if path == self.scope:
            self.found = True
        for number, token in stream:
            if token == ")":
                return
            if token != "(":
                raise SaifError(f"{self.path}:{number}: cannot read '{token}' in a net list")
            number, name = next(stream, (number, None))
            counts = {}
            for number, token in stream:
                if token == ")":
                    break
                if token != "(":
                    raise SaifError(f"{self.path}:{number}: cannot read '{token}' in net {name}")
                items = self._values(stream)
                if len(items) != 2 or items[0] not in COUNTS:
                    raise SaifError(f"{self.path}:{number}: cannot read the count {items} of net {name}")
                try:
                    counts[items[0]] = int(items[1])
                except ValueError:
                    raise SaifError(f"{self.path}:{number}: cannot read the count {items} of net {name}")
            if not inside or depth > 1:
                continue
            if "T1" not in counts or "TC" not in counts:
                raise SaifError(f"{self.path}:{number}: net {name} has no T1 or TC")
            key = unescape(name) if depth == 0 else f"{path[-1]}/{unescape(name)}"
            self.nets[key] = counts
        raise SaifError(f"{self.path}: the file ends inside a net list")


def from_saif(args):
    cycles = args.last - args.first + 1
    if cycles <= 0:
        raise SaifError(f"the window from cycle {args.first} to {args.last} is empty")
    saif = Saif(args.saif, args.scope)
    if not saif.found or not saif.nets:
        raise SaifError(f"{args.saif} has no nets under {args.scope}")
    match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", saif.timescale or "")
    if not match:
        raise SaifError(f"{args.saif}: cannot read the time scale '{saif.timescale}'")
    tick_ps = int(match.group(1)) * PICOSECONDS[match.group(2)]
    window_ps = cycles * args.period_ns * 1e3

    # The simulator counts toggles and high time from the dump's start, but gives the duration
    # and the low time from time zero, so the window's length comes from the window itself.
    clock = saif.nets.get(CLOCK_PORT)
    if clock is None:
        raise SaifError(f"{args.saif} has no net {CLOCK_PORT} under {args.scope}")
    if abs(clock["TC"] - 2 * cycles) > CLOCK_TOGGLE_SLACK:
        raise SaifError(f"{CLOCK_PORT} toggles {clock['TC']} times, {2 * cycles} in the {cycles} cycles "
                        "of the window")
    unknown = sorted(name for name, counts in saif.nets.items() if counts.get("TX", 0) or counts.get("TZ", 0))
    if unknown:
        raise SaifError(f"{len(unknown)} nets are unknown or floating within the window, such as {unknown[0]}")

    # The simulator also counts a net that is high when the dump opens as one toggle. That toggle
    # is taken back where the net stays high, and is at most one toggle a window elsewhere.
    rows = {}
    held = 0
    for name, counts in saif.nets.items():
        high_ps = counts["T1"] * tick_ps
        if high_ps > window_ps * DUTY_SLACK:
            raise SaifError(f"net {name} is high for {high_ps:.0f} ps in a window of {window_ps:.0f} ps")
        toggles = counts["TC"]
        if toggles == 1 and high_ps >= window_ps - tick_ps:
            toggles = 0
            held += 1
        rows[name] = (toggles / (window_ps * 1e-12), min(high_ps / window_ps, 1.0))
    summary = (f"activity of {len(rows)} nets and pins over cycles {args.first} to {args.last} ({cycles} cycles, "
               f"{window_ps / 1e3:.1f} ns), {CLOCK_PORT} toggles {clock['TC']} times, {held} held high throughout")
    return rows, summary


def from_signoff(args):
    """The sign-off's activity, whose pins are written instance.pin."""
    rows = {}
    for name, values in read_activity(args.signoff_activity).items():
        instance, dot, pin = name.rpartition(".")
        rows[f"{instance}/{pin}" if dot else name] = values
    return rows, f"activity of {len(rows)} pins and ports from {args.signoff_activity}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", help="SAIF file of the power harness")
    parser.add_argument("--scope", help="instance path of the block in the SAIF file")
    parser.add_argument("--first", type=int, help="first cycle of the window")
    parser.add_argument("--last", type=int, help="last cycle of the window")
    parser.add_argument("--period-ns", type=float, help="core clock period of the run")
    parser.add_argument("--signoff-activity", help="activity.tcl of a sign-off power run, in place of a SAIF file")
    parser.add_argument("--out", required=True, help="activity table: net, pin or port, toggles per second, duty")
    args = parser.parse_args()
    if bool(args.saif) == bool(args.signoff_activity):
        parser.error("give either --saif or --signoff-activity")
    if args.saif and None in (args.scope, args.first, args.last, args.period_ns):
        parser.error("--saif needs --scope, --first, --last and --period-ns")

    try:
        rows, summary = from_saif(args) if args.saif else from_signoff(args)
    except (OSError, SaifError, SplitError) as error:
        print(f"FAIL activity: {error}")
        return 1
    with open(args.out, "w") as table:
        for name, (density, duty) in sorted(rows.items()):
            table.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
