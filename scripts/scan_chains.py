#!/usr/bin/env python3
"""Check the stitched scan chains against the netlist and write the chain lengths for the shift test."""

import argparse
import re
import sys

CHAINS = 16
RING_CHAIN = 15
HEADER = ["chain", "position", "instance", "clock"]
SCAN_FLOP = re.compile(r"^SDFH")
SPARE_PREFIX = "spare_"
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SYNC_FIRST_STAGE = re.compile(r"_sync\.first_stage")

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule", re.S)
MODEL_OUTPUT = re.compile(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


class CheckError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_models(paths):
    outputs = {}
    for path in paths:
        with open(path) as file:
            for match in MODULE.finditer(file.read()):
                outputs[match.group(1)] = set(MODEL_OUTPUT.findall(match.group(2)))
    if not outputs:
        raise CheckError("no cell models read")
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as file:
            self.text = file.read()
        self.instances = {}
        self.spans = {}
        self.drivers = {}
        self.inputs = set()
        for kind, high, low, name in PORT.findall(self.text):
            bits = [name] if not high else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            if kind == "input":
                self.inputs.update(bits)
        for master, name, body in INSTANCE.findall(self.text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in outputs:
                raise CheckError(f"no model for {master} ({plain(name)})")
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            name = plain(name)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master] and net:
                    self.drivers[net] = (name, pin)
        for target, source in ASSIGN.findall(self.text):
            self.drivers[plain(target)] = ("assign", plain(source))
        for match in INSTANCE.finditer(self.text):
            self.spans[plain(match.group(2))] = match.span()
        if not self.instances:
            raise CheckError(f"{path}: no instances")

    # follow a net back through buffers, inverters and, for clocks, clock gates
    def source(self, net, through_gates=False):
        inversions = 0
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None:
                return ("port", net, inversions) if net in self.inputs else ("open", net, inversions)
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            master, pins = self.instances[name]
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = pins.get("A", "")
            elif through_gates and CLOCK_GATE.match(master):
                net = pins.get("CLK", "")
            else:
                return (name, pin, inversions)
        raise CheckError(f"loop behind net {net}")

    def cut(self, instance):
        start, end = self.spans[instance]
        block = self.text[start:end]
        cut_block, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", block)
        if count != 1:
            raise CheckError(f"cannot cut the scan input of {instance}")
        return self.text[:start] + cut_block + self.text[end:]


def read_chains(path):
    chains = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2]), fields[3]))
    return chains


def check(chains, netlist):
    errors = []
    if sorted(chains) != list(range(CHAINS)):
        errors.append(f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
        return errors, {}

    listed = {}
    for chain, rows in chains.items():
        if [row[0] for row in rows] != list(range(len(rows))):
            errors.append(f"chain {chain}: positions are not 0 to {len(rows) - 1} in order")
        expected_clock = "ring_clk" if chain == RING_CHAIN else "clk"
        for _, instance, clock in rows:
            if clock != expected_clock:
                errors.append(f"chain {chain}: {instance} listed on {clock}")
            if instance in listed:
                errors.append(f"{instance} is in chain {listed[instance]} and chain {chain}")
            listed[instance] = chain
        if SYNC_FIRST_STAGE.search(rows[-1][1]):
            errors.append(f"chain {chain} ends on the synchronizer stage {rows[-1][1]}")

    # the stitching balances the base's flops; spare flops that an ECO adds ride on one chain
    core_lengths = [
        sum(1 for row in chains[chain] if not row[1].startswith(SPARE_PREFIX))
        for chain in range(CHAINS)
        if chain != RING_CHAIN
    ]
    if max(core_lengths) - min(core_lengths) > 1:
        errors.append(f"clk chains range from {min(core_lengths)} to {max(core_lengths)} flops")

    # a spare flop counts only once an ECO has stitched it in
    scan_flops = {
        name
        for name, (master, _) in netlist.instances.items()
        if SCAN_FLOP.match(master) and (not name.startswith(SPARE_PREFIX) or name in listed)
    }
    for name in sorted(scan_flops - listed.keys()):
        errors.append(f"scan flop {name} is in no chain")
    for name in sorted(listed.keys() - scan_flops):
        errors.append(f"{name} in chain {listed[name]} is not a scan flop of the netlist")
    if errors:
        return errors, {}

    # trace every link, the clock and the enable of each flop in the netlist
    inversion = {}
    for chain, rows in chains.items():
        expected_clock = "ring_clk" if chain == RING_CHAIN else "clk"
        previous = ("port", f"scan_in[{chain}]")
        inverters = 0
        for position, instance, _ in rows:
            _, pins = netlist.instances[instance]
            kind, name, count = netlist.source(pins.get("SI", ""))
            if (kind, name) != previous:
                errors.append(f"chain {chain} position {position}: SI of {instance} comes from {kind} {name}")
            inverters += count
            previous = (instance, "QN")
            clock = netlist.source(pins.get("CLK", ""), through_gates=True)
            if clock[:2] != ("port", expected_clock):
                errors.append(f"chain {chain}: {instance} is clocked from {clock[0]} {clock[1]}")
            enable = netlist.source(pins.get("SE", ""))
            if enable[:2] != ("port", "scan_en"):
                errors.append(f"chain {chain}: SE of {instance} comes from {enable[0]} {enable[1]}")
        kind, name, count = netlist.source(f"scan_out[{chain}]")
        if (kind, name) != previous:
            errors.append(f"chain {chain}: scan_out comes from {kind} {name}, not {previous[0]}")
        inversion[chain] = (len(rows) + inverters + count) % 2
    return errors, inversion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list of the stitching stage")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell")
    parser.add_argument("--plusargs", required=True, help="chain lengths for the testbench")
    parser.add_argument("--cut-netlist", help="copy of the netlist with one scan input tied low")
    parser.add_argument("--cut-chain", type=int, default=7)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        netlist = Netlist(args.netlist, read_models(args.models))
        errors, inversion = check(chains, netlist)
    except (OSError, CheckError) as error:
        print(f"FAIL scan chains: {error}")
        return 1
    for error in errors[:20]:
        print(f"FAIL scan chains: {error}")
    if errors:
        print(f"FAIL scan chains: {len(errors)} errors")
        return 1

    print(f"{'chain':>5s} {'clock':9s} {'flops':>5s} {'inverting':>9s}  last flop")
    for chain in range(CHAINS):
        rows = chains[chain]
        print(f"{chain:5d} {rows[0][2]:9s} {len(rows):5d} {inversion[chain]:9d}  {rows[-1][1]}")
    # the stitching balances the base's flops; spare flops that an ECO adds ride on one chain
    core_lengths = [
        sum(1 for row in chains[chain] if not row[1].startswith(SPARE_PREFIX))
        for chain in range(CHAINS)
        if chain != RING_CHAIN
    ]
    print(f"scan chains: {sum(len(rows) for rows in chains.values())} flops in {CHAINS} chains, "
          f"clk chains {min(core_lengths)} to {max(core_lengths)}, ring_clk chain {len(chains[RING_CHAIN])}")

    with open(args.plusargs, "w") as file:
        for chain in range(CHAINS):
            file.write(f"+chain{chain}={len(chains[chain])} +invert{chain}={inversion[chain]}\n")

    if args.cut_netlist:
        rows = chains.get(args.cut_chain)
        if not rows:
            print(f"FAIL scan chains: no chain {args.cut_chain} to cut")
            return 1
        _, instance, _ = rows[len(rows) // 2]
        try:
            text = netlist.cut(instance)
        except CheckError as error:
            print(f"FAIL scan chains: {error}")
            return 1
        with open(args.cut_netlist, "w") as file:
            file.write(text)
        print(f"cut copy: SI of chain {args.cut_chain} position {len(rows) // 2} ({instance}) tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
