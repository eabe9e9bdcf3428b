#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py : scan chain check of a stitched layout
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys

sys.setrecursionlimit(100000)

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^(DLL|DHL)x")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"pins": {}, "block": False}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is master:
                        master = None
    return masters


def def_section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError("the DEF has no %s section" % name)
    statements = []
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            statements.append(words[1:])
    return statements


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as def_file:
        text = "".join(line for line in def_file if not line.lstrip().startswith("#"))

    instances = {}
    for words in def_section(text, "COMPONENTS"):
        instances[unescape(words[0])] = words[1]

    ports = {}
    for words in def_section(text, "PINS"):
        name = unescape(words[0])
        direction = "INPUT"
        if "DIRECTION" in words:
            direction = words[words.index("DIRECTION") + 1]
        ports[name] = direction

    nets = {}
    for words in def_section(text, "NETS"):
        name = unescape(words[0])
        pins = []
        index = 1
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            else:
                index += 1
        nets[name] = pins
    return instances, ports, nets


# ============================================================================
# Connectivity
# ============================================================================

class Netlist:
    def __init__(self, instances, ports, nets, masters):
        self.instances = instances
        self.ports = ports
        self.masters = masters
        self.nets = nets
        self.pin_net = {}
        self.port_net = {}
        for net, pins in nets.items():
            for owner, pin in pins:
                if owner == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(owner, pin)] = net
        missing = sorted({m for m in instances.values() if m not in masters})
        if missing:
            raise CheckError("no LEF gives the masters %s" % ", ".join(missing[:5]))
        self.root_cache = {}
        self.source_cache = {}

    def master(self, instance):
        return self.instances[instance]

    def direction(self, instance, pin):
        pins = self.masters[self.master(instance)]["pins"]
        if pin not in pins:
            raise CheckError("%s (%s) has no pin %s" % (instance, self.master(instance), pin))
        return pins[pin]["direction"]

    def is_supply(self, instance, pin):
        return self.masters[self.master(instance)]["pins"].get(pin, {}).get("use") in ("POWER", "GROUND")

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def inputs(self, instance):
        found = []
        for pin, info in self.masters[self.master(instance)]["pins"].items():
            if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND"):
                net = self.net_of(instance, pin)
                if net is not None:
                    found.append((pin, net))
        return found

    def output_net(self, instance):
        for pin, info in self.masters[self.master(instance)]["pins"].items():
            if info["direction"] == "OUTPUT" and info["use"] not in ("POWER", "GROUND"):
                return self.net_of(instance, pin)
        return None

    def driver(self, net):
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN":
                if self.ports.get(pin) == "INPUT":
                    return ("port", pin)
            elif not self.is_supply(owner, pin) and self.direction(owner, pin) == "OUTPUT":
                return ("cell", owner)
        return ("none", None)

    def clock_root(self, net):
        """Clock port behind a clock net, through buffers, inverters and gates."""
        start = net
        if start in self.root_cache:
            return self.root_cache[start]
        inverted = False
        for _ in range(128):
            kind, driver = self.driver(net)
            if kind == "port":
                root = (driver, inverted)
                self.root_cache[start] = root
                return root
            if kind == "none":
                raise CheckError("clock net %s has no driver" % net)
            master = self.master(driver)
            if CLOCK_GATE.match(master):
                net = self.net_of(driver, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.inputs(driver)[0][1]
            else:
                raise CheckError("the clock on net %s passes through %s (%s)" % (start, driver, master))
        raise CheckError("clock net %s is deeper than 128 cells" % start)

    def sources(self, net, async_ports):
        """Clock domains and asynchronous ports that reach a net."""
        if net in self.source_cache:
            return self.source_cache[net]
        self.source_cache[net] = set()
        kind, driver = self.driver(net)
        found = set()
        if kind == "port":
            if driver in async_ports:
                found.add(("async", driver))
        elif kind == "cell":
            master = self.master(driver)
            if self.masters[master]["block"]:
                pass
            elif SCAN_FLOP.match(master) or PLAIN_FLOP.match(master) or LATCH.match(master):
                found.add(("clock", self.clock_root(self.net_of(driver, "CLK"))))
            else:
                for _, input_net in self.inputs(driver):
                    found |= self.sources(input_net, async_ports)
        self.source_cache[net] = found
        return found

    def feeds_register(self, instance):
        """Whether a register's output reaches another register's data
        input through buffers and inverters only."""
        stack = [self.output_net(instance)]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in self.nets.get(current, []):
                if owner == "PIN" or self.is_supply(owner, pin) or self.direction(owner, pin) != "INPUT":
                    continue
                master = self.master(owner)
                if (SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)) and pin == "D":
                    return True
                if BUFFER.match(master) or INVERTER.match(master):
                    stack.append(self.output_net(owner))
        return False

    def scan_loads(self, net):
        """Scan inputs, lockup latches and output ports fed by a net through
        buffers and inverters, each with the inversions on its way."""
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.nets.get(current, []):
                if owner == "PIN":
                    if self.ports.get(pin) == "OUTPUT":
                        found.append(("port", pin, parity))
                    continue
                if self.is_supply(owner, pin) or self.direction(owner, pin) != "INPUT":
                    continue
                master = self.master(owner)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", owner, parity))
                elif LATCH.match(master) and pin == "D":
                    found.append(("lockup", owner, parity))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = self.output_net(owner)
                    if output is not None:
                        stack.append((output, parity ^ bool(INVERTER.match(master))))
        return found


# ============================================================================
# Chains
# ============================================================================

def port_index(name, stem):
    match = re.match(r"^%s\[(\d+)\]$" % stem, name)
    return int(match.group(1)) if match else None


def trace_chain(netlist, chain):
    net = netlist.port_net.get("scan_in[%d]" % chain)
    if net is None:
        raise CheckError("scan_in[%d] drives no net" % chain)
    elements = []
    parity = 0
    visited = set()
    while True:
        loads = netlist.scan_loads(net)
        steps = [load for load in loads if load[0] in ("flop", "lockup")]
        outs = [load for load in loads if load[0] == "port" and port_index(load[1], "scan_out") is not None]
        if len(steps) > 1:
            raise CheckError("chain %d branches at net %s into %s" % (
                chain, net, ", ".join(step[1] for step in steps)))
        if not steps:
            ends = [load for load in outs if load[1] == "scan_out[%d]" % chain]
            if not ends:
                raise CheckError("chain %d stops at net %s, which reaches no scan_out[%d]" % (chain, net, chain))
            parity ^= ends[0][2]
            return elements, parity
        if outs:
            raise CheckError("chain %d passes %s on its way, at net %s" % (chain, outs[0][1], net))
        kind, instance, step_parity = steps[0]
        if instance in visited:
            raise CheckError("chain %d closes a loop at %s" % (chain, instance))
        visited.add(instance)
        parity ^= step_parity
        if kind == "flop":
            parity ^= 1
            net = netlist.net_of(instance, "QN")
        else:
            net = netlist.net_of(instance, "Q")
        if net is None:
            raise CheckError("chain %d ends at %s, whose output drives no net" % (chain, instance))
        elements.append((kind, instance))


def check(netlist, chains_wanted, balance, async_ports):
    failures = []
    report = {"chains": []}

    # ports
    chain_ports = sorted(i for i in (port_index(p, "scan_in") for p in netlist.ports) if i is not None)
    out_ports = sorted(i for i in (port_index(p, "scan_out") for p in netlist.ports) if i is not None)
    if chain_ports != list(range(chains_wanted)) or out_ports != list(range(chains_wanted)):
        failures.append("the design has scan_in %s and scan_out %s, not %d chains" % (
            chain_ports, out_ports, chains_wanted))

    # registers
    scan_flops = sorted(i for i, m in netlist.instances.items() if SCAN_FLOP.match(m))
    plain = sorted(i for i, m in netlist.instances.items() if PLAIN_FLOP.match(m))
    if plain:
        failures.append("%d flip-flops are no scan flops: %s" % (len(plain), ", ".join(plain[:5])))
    if not scan_flops:
        failures.append("the design has no scan flops")

    # scan enable
    enable_net = netlist.port_net.get("scan_en")
    for flop in scan_flops:
        net = netlist.net_of(flop, "SE")
        try:
            root = netlist.clock_root(net) if net else None
        except CheckError:
            root = None
        if root != ("scan_en", False):
            failures.append("%s takes SE from %s, not from scan_en" % (flop, net))
            break
    if enable_net is None:
        failures.append("scan_en drives no net")

    # chains
    owner = {}
    lengths = []
    for chain in range(chains_wanted):
        try:
            elements, parity = trace_chain(netlist, chain)
        except CheckError as error:
            failures.append(str(error))
            lengths.append(0)
            continue
        flops = [name for kind, name in elements if kind == "flop"]
        for flop in flops:
            if flop in owner:
                failures.append("%s is in chains %d and %d" % (flop, owner[flop], chain))
            owner[flop] = chain
        lengths.append(len(flops))

        # clock domains and edges along the chain
        described = []
        previous = None
        lockup = None
        changes = 0
        for kind, name in elements:
            root = netlist.clock_root(netlist.net_of(name, "CLK"))
            if kind == "lockup":
                lockup = (name, root)
                described.append({"name": name, "kind": kind, "clock": root[0]})
                # the latch would sample a synchronizer's first stage beside
                # its second stage
                if previous is not None and netlist.feeds_register(previous[0]):
                    for source, source_name in netlist.sources(netlist.net_of(previous[0], "D"), async_ports):
                        if source == "async" or source_name != previous[1]:
                            failures.append("%s in chain %d feeds lockup latch %s and samples %s %s: "
                                            "a synchronizer's first stage" % (
                                                previous[0], chain, name,
                                                "port" if source == "async" else "clock",
                                                source_name if source == "async" else source_name[0]))
                            break
                continue
            if root[1]:
                failures.append("%s in chain %d is clocked by an inverted %s" % (name, chain, root[0]))
            edge = "fall" if netlist.master(name).startswith("SDFL") else "rise"
            if previous is not None:
                if previous[2] == "rise" and edge == "fall":
                    failures.append("chain %d passes from rising-edge %s to falling-edge %s, "
                                    "which takes the same bit in the same cycle" % (chain, previous[0], name))
                wanted = "DHL" if edge == "fall" else "DLL"
                if root != previous[1]:
                    changes += 1
                    if lockup is None:
                        failures.append("chain %d passes from %s (%s) to %s (%s) with no lockup latch" % (
                            chain, previous[0], previous[1][0], name, root[0]))
                if lockup is not None and (lockup[1] != previous[1] or
                                           not netlist.master(lockup[0]).startswith(wanted)):
                    failures.append("lockup %s in chain %d is not a %s latch on %s" % (
                        lockup[0], chain, wanted, previous[1][0]))
            previous = (name, root, edge)
            lockup = None
            described.append({"name": name, "kind": kind, "clock": root[0], "edge": edge})
        if lockup is not None:
            failures.append("chain %d ends on lockup latch %s" % (chain, lockup[0]))

        # last register
        if flops:
            last = flops[-1]
            domain = netlist.clock_root(netlist.net_of(last, "CLK"))
            for kind, name in netlist.sources(netlist.net_of(last, "D"), async_ports):
                if kind == "async" or name != domain:
                    failures.append("chain %d ends on %s, which samples %s %s: a synchronizer's first stage" % (
                        chain, last, "port" if kind == "async" else "clock", name if kind == "async" else name[0]))
                    break

        report["chains"].append({"chain": chain, "length": len(flops), "parity": parity,
                                 "clock_changes": changes, "elements": described})

    orphans = [flop for flop in scan_flops if flop not in owner]
    if orphans:
        failures.append("%d scan flops are in no chain: %s" % (len(orphans), ", ".join(orphans[:5])))

    if lengths and min(lengths) > 0:
        if max(lengths) > min(lengths) * (1.0 + balance):
            failures.append("chain lengths %d to %d differ by more than %g%%" % (
                min(lengths), max(lengths), balance * 100))
    report["lengths"] = lengths
    report["flops"] = len(scan_flops)
    return failures, report


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of a stitched DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=None,
                        help="LEF files; default: every LEF of the ASAP7 platform")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--async-ports", default="core_rst_n,apb_presetn")
    parser.add_argument("--json", help="chain report for the shift simulation")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))

    try:
        for path in [args.def_file] + lefs:
            if not os.path.isfile(path):
                raise CheckError("missing input %s" % path)
        masters = read_lef(lefs)
        netlist = Netlist(*read_def(args.def_file), masters)
        failures, report = check(netlist, args.chains, args.balance,
                                 set(filter(None, args.async_ports.split(","))))
    except CheckError as error:
        print("check_scan: FAIL %s" % error)
        return 1

    for entry in report["chains"]:
        print("check_scan: chain %d  %5d flops  %d clock changes  %s at scan_out" % (
            entry["chain"], entry["length"], entry["clock_changes"],
            "inverted" if entry["parity"] else "upright"))
    if args.json:
        with open(args.json, "w") as out:
            json.dump(report, out, indent=1)
    for failure in failures:
        print("check_scan: FAIL %s" % failure)
    if failures:
        return 1
    print("check_scan: PASS %d scan flops in %d chains of %d to %d" % (
        report["flops"], args.chains, min(report["lengths"]), max(report["lengths"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
