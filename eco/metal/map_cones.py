#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# map_cones.py : changed registers' cones mapped onto spare kinds
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl


# Area mapping with a don't-care resynthesis between two rounds. Every
# spare taken is a gate to route, and the change's paths had hundreds of
# picoseconds to spare, so count matters more than depth: ABC's delay
# mapping took 45 gates for the credit excess change and this takes 41.
MAPPING = "strash;dc2;dch,-f;map,-a;mfs;strash;dch,-f;map,-a;topo"


def read_changes(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                kind, old_name, new_name, clock = line.split()
                rows.append((kind, old_name, new_name, clock))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--database", required=True, help="netlist of the routed database")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--changes", required=True, help="register list of find_change.py")
    parser.add_argument("--spares", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cells = nl.read_liberty(args.libs)
    database = nl.Netlist(args.database, cells)
    changed = nl.Netlist(args.changed, cells)
    changes = read_changes(args.changes)
    old_registers = {nl.register_key(name): name for name in database.registers()
                     if not nl.matches(name, args.spares)}
    new_registers = {nl.register_key(name) for kind, _, name, _ in changes if kind == "new"}

    # ------------------------------------------------------------------------
    # Spare kinds of the database
    # ------------------------------------------------------------------------

    spares = collections.Counter()
    for name, (master, _) in database.instances.items():
        if nl.matches(name, args.spares):
            spares[master] += 1
    gate_kinds = sorted(master for master in spares if cells[master].kind == "logic"
                        and len(cells[master].outputs) == 1)
    flop_kinds = sorted(master for master in spares if cells[master].kind == "flop")
    if not gate_kinds:
        raise SystemExit("FAIL the database holds no spare gates")
    for master in sorted(spares):
        print(f"map_cones: spare kind {master:<28} {spares[master]:5d}")

    # Spare gates as a gate library of their own, with the kit's areas
    with open(os.path.join(args.work, "spares.genlib"), "w") as handle:
        for master in gate_kinds:
            cell = cells[master]
            output = cell.outputs[0]
            function = cell.functions[output].strip()
            handle.write(f"GATE {master} {cell.area:.5f} {output}={function};\n")
            handle.write("PIN * UNKNOWN 1 999 1 0 1 0\n")
        handle.write("GATE metal_zero 0 Y=CONST0;\nGATE metal_one 0 Y=CONST1;\n")

    # ------------------------------------------------------------------------
    # Database nets that the cones can reuse
    # ------------------------------------------------------------------------

    # The cones' own nets are matched with the database's logic nets on the
    # same cut points, by random simulation, plain or inverted. A net that
    # simulation leaves constant, such as a wide AND, is matched with every
    # net on the same cut points. Each match must be proven before a cone
    # stops there.
    roots = []
    for kind, old_name, new_name, clock in changes:
        roots.append(changed.pin_net(new_name, "D"))
        if clock.startswith("gate:"):
            roots.append(changed.pin_net(clock.split(":", 1)[1], "ENA"))
    cone_cells, cone_cuts = nl.cone(changed, roots)
    cone_nets = sorted({changed.pin_net(name, pin) for name in cone_cells
                        for pin in cells[changed.instances[name][0]].outputs
                        if changed.pin_net(name, pin)})
    allowed = set(cone_cuts.values())

    logic_nets = sorted(net for net, (what, name, _) in database.drivers.items()
                        if what == "instance" and database.kind(name) == "logic"
                        and not nl.matches(name, args.spares))
    old_supports = nl.supports(database, logic_nets, allowed)
    new_supports = nl.supports(changed, cone_nets, allowed)
    by_support = {}
    for net in logic_nets:
        if old_supports[net]:
            by_support.setdefault(old_supports[net], []).append(net)

    patterns = 256
    mask = (1 << patterns) - 1
    old_values = nl.simulate(database, [net for nets in by_support.values() for net in nets], patterns, seed=7)
    new_values = nl.simulate(changed, cone_nets, patterns, seed=7)

    candidates = []
    for net in cone_nets:
        value = new_values[net]
        for old_net in by_support.get(new_supports[net], [])[:200]:
            old_value = old_values[old_net]
            if old_value == value:
                candidates.append((net, old_net, False))
            elif old_value == value ^ mask:
                candidates.append((net, old_net, True))

    port_names = {}
    reuse_old = nl.CutModule(database, "old", port_names)
    reuse_new = nl.CutModule(changed, "new", port_names)
    inverted = set()
    pairs = {}
    for index, (net, old_net, invert) in enumerate(candidates):
        port = reuse_old.port(f"candidate:{index}", "output")
        reuse_old.add_output(f"candidate:{index}", old_net)
        reuse_new.add_output(f"candidate:{index}", net)
        pairs[port] = (net, old_net, invert)
        if invert:
            inverted.add(port)
    stops = {}
    if candidates:
        inputs = sorted(set(reuse_old.inputs) | set(reuse_new.inputs))
        outputs = sorted(pairs, key=lambda port: int(port.split("_")[1]))
        equal, _, _ = nl.compare(args.work, reuse_old, reuse_new, inputs, outputs, inverted, name="reuse")
        for port in sorted(equal, key=lambda port: int(port.split("_")[1])):
            net, old_net, invert = pairs[port]
            if net not in stops or (stops[net].startswith("~") and not invert):
                stops[net] = ("~" if invert else "") + "net:" + old_net
    with open(os.path.join(args.work, "reuse.txt"), "w") as handle:
        for net, source in sorted(stops.items()):
            handle.write(f"{net} {source}\n")
    print(f"map_cones: {len(cone_cells)} cells in the cones, {len(candidates)} database nets "
          f"matched with their {len(cone_nets)} nets, {len(stops)} of these proven equal")

    # ------------------------------------------------------------------------
    # Cones of the changed RTL, cut at registers, gates, macros, ports and
    # the reused nets
    # ------------------------------------------------------------------------

    port_names = {}
    cones = nl.CutModule(changed, "cone", port_names, stops)
    wrapper = []
    registers = []
    for kind, old_name, new_name, clock in changes:
        key = nl.register_key(new_name)
        data = changed.pin_net(new_name, "D")
        if kind == "changed":
            if old_name not in database.instances:
                raise SystemExit(f"FAIL {old_name} is not in the database")
            output = cones.port(f"register:{key}:D", "output")
            cones.add_output(f"register:{key}:D", data)
            registers.append(("changed", old_name, "-", output))
            continue

        # A new register goes on a spare flop of its domain's free clock, so
        # its clock gate's enable becomes a hold mux on D. The flop holds the
        # complement of D at QN, so holding takes D from the inverted QN.
        master = changed.instances[new_name][0]
        if not master.startswith(("DFFH", "SDFH")):
            raise SystemExit(f"FAIL {new_name} ({master}) is not a rising-edge flop like the spares")
        if clock.startswith("gate:"):
            gate_name = clock.split(":", 1)[1]
            if changed.clock_source(gate_name) not in ("core_clk", "apb_pclk"):
                raise SystemExit(f"FAIL {new_name}: clock gate {gate_name} is not on a free clock")
            domain = changed.clock_source(gate_name)
            enable = cones.add_output(f"enable:{key}", changed.pin_net(gate_name, "ENA"))
            cones.add_output(f"data:{key}", data)
            state = cones.port(f"register:{key}:QN", "input")
            output = cones.port(f"register:{key}:D", "output")
            wrapper.append((output, cones.port(f"enable:{key}", "output"),
                            cones.port(f"data:{key}", "output"), state))
        elif clock in ("core_clk", "apb_pclk"):
            domain = clock
            output = cones.port(f"register:{key}:D", "output")
            cones.add_output(f"register:{key}:D", data)
        else:
            raise SystemExit(f"FAIL {new_name}: clock {clock} has no spare flops")
        registers.append(("new", key, domain, output))

    inputs = sorted(cones.inputs)
    for output, _, _, state in wrapper:
        if state not in inputs:
            inputs.append(state)
    raw_outputs = sorted(cones.outputs)
    outputs = [row[3] for row in registers]
    with open(os.path.join(args.work, "cells.v"), "w") as handle:
        for master in sorted(cones.masters()):
            handle.write(cells[master].verilog() + "\n\n")
    with open(os.path.join(args.work, "cone.v"), "w") as handle:
        handle.write(cones.verilog("cone_logic", [port for port in inputs if port in cones.inputs],
                                   raw_outputs) + "\n\n")
        handle.write(f"module cone ({', '.join(inputs + outputs)});\n")
        handle.write("".join(f"  input {port};\n" for port in inputs))
        handle.write("".join(f"  output {port};\n" for port in outputs))
        handle.write("".join(f"  wire {port};\n" for port in raw_outputs if port not in outputs))
        connections = [f".{port}({port})" for port in inputs if port in cones.inputs]
        connections += [f".{port}({port})" for port in raw_outputs]
        handle.write(f"  cone_logic cells ({', '.join(connections)});\n")
        for output, enable, data, state in wrapper:
            handle.write(f"  assign {output} = {enable} ? {data} : ~{state};\n")
        handle.write("endmodule\n")
    print(f"map_cones: {len(cones.instances)} cells of the changed netlist left in the cones, "
          f"{len(inputs)} cut points")

    # ------------------------------------------------------------------------
    # Mapping onto the spare kinds
    # ------------------------------------------------------------------------

    script = os.path.join(args.work, "map.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog cells.v cone.v\nhierarchy -top cone\nflatten\ntechmap\nopt -full\nopt_clean -purge\n")
        handle.write(f"abc -genlib spares.genlib -script +{MAPPING}\nopt_clean -purge\nstat\n")
        handle.write("write_verilog -noattr mapped.v\n")
    with open(os.path.join(args.work, "map.log"), "w") as log:
        status = subprocess.run([args.yosys, "-q", "-l", "map_full.log", "map.ys"], cwd=args.work,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"FAIL mapping: exit {status}, see {args.work}/map_full.log")

    mapped_cells = dict(cells)
    mapped_cells["metal_zero"] = nl.Cell("metal_zero", "tie")
    mapped_cells["metal_zero"].outputs = ["Y"]
    mapped_cells["metal_one"] = nl.Cell("metal_one", "tie")
    mapped_cells["metal_one"].outputs = ["Y"]
    mapped = nl.Netlist(os.path.join(args.work, "mapped.v"), mapped_cells)

    # ------------------------------------------------------------------------
    # Plan: sources, spare cells and registers, by net
    # ------------------------------------------------------------------------

    names = {value: key for key, value in port_names.items()}
    net_ids = {}
    lines = []

    def net_id(net):
        net = mapped.net(net)
        if net in net_ids:
            return net_ids[net]
        ident = f"n{len(net_ids)}"
        net_ids[net] = ident
        if net in ("1'b0", "1'b1"):
            lines.append(f"source {ident} constant {net[-1]}")
            return ident
        driver = mapped.drivers.get(net)
        if driver is None:
            raise SystemExit(f"FAIL mapped net {net} has no driver")
        what, name, pin = driver
        if what == "port":
            source = names[name]
            kind, rest = source.split(":", 1)
            if kind == "port":
                lines.append(f"source {ident} port {rest}")
            elif kind == "register":
                key = rest.rsplit(":", 1)[0]
                if key in new_registers:
                    lines.append(f"source {ident} new {key}")
                elif key in old_registers:
                    lines.append(f"source {ident} pin {old_registers[key]} QN")
                else:
                    raise SystemExit(f"FAIL cut point {source} names no register of the database")
            elif kind == "net":
                lines.append(f"source {ident} net {rest}")
            elif kind in ("gate", "macro"):
                instance, instance_pin = rest.rsplit(":", 1)
                if instance not in database.instances:
                    raise SystemExit(f"FAIL cut point {source} names no instance of the database")
                lines.append(f"source {ident} pin {instance} {instance_pin}")
            else:
                raise SystemExit(f"FAIL cut point {source} cannot be reached in the database")
        elif mapped.instances[name][0] in ("metal_zero", "metal_one"):
            lines.append(f"source {ident} constant {1 if mapped.instances[name][0] == 'metal_one' else 0}")
        return ident

    used = collections.Counter()
    cell_lines = []
    for name, (master, pins) in sorted(mapped.instances.items()):
        if master in ("metal_zero", "metal_one"):
            continue
        cell = cells[master]
        fields = [f"cell c{len(cell_lines)} {master}"]
        for pin in cell.outputs + cell.inputs:
            fields.append(f"{pin} {net_id(pins[pin])}")
        cell_lines.append(" ".join(fields))
        used[master] += 1
    register_lines = []
    for kind, name, domain, output in registers:
        register_lines.append(f"register {kind} {name} {domain} {net_id(output)}")

    failures = []
    for master, count in sorted(used.items()):
        print(f"map_cones: {master:<28} {count:3d} of {spares[master]} spares")
        if count > spares[master]:
            failures.append(f"{count} {master} needed, {spares[master]} spares")
    domains = collections.Counter(domain for kind, _, domain, _ in registers if kind == "new")
    for domain, count in sorted(domains.items()):
        print(f"map_cones: {count} new registers on {domain}")
    if not flop_kinds and domains:
        failures.append("the database holds no spare flops")

    with open(args.plan, "w") as handle:
        handle.write("# metal change plan: sources, spare cells and registers by net\n")
        handle.write("\n".join(sorted(set(lines), key=lambda line: int(line.split()[1][1:]))) + "\n")
        handle.write("\n".join(cell_lines) + "\n")
        handle.write("\n".join(register_lines) + "\n")
    print(f"map_cones: {len(cell_lines)} spare gates, {len(register_lines)} registers, "
          f"{len(lines)} sources in {args.plan}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
