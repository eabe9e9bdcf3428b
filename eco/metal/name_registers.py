#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# name_registers.py : RTL names for the spare flops of a metal change
# ----------------------------------------------------------------------------

import argparse
import re
import sys


class NameError_(Exception):
    pass


def read_registers(path):
    """New registers of the change and the spare flops that hold them."""
    registers = []
    with open(path) as table:
        for line in table:
            words = line.split("#", 1)[0].split()
            if words and words[0] == "register":
                if len(words) != 6:
                    raise NameError_("unreadable register line: %s" % line.strip())
                if words[1] == "new":
                    registers.append((words[2], words[3]))
    if not registers:
        raise NameError_("%s lists no new register" % path)
    return registers


def synth_names(path, names):
    """Each RTL register's instance name in the synthesized netlist."""
    found = {}
    pattern = re.compile(r"^\s*\S+\s+\\(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match:
                continue
            instance = match.group(1)
            base = instance.split("$", 1)[0]
            if base in names:
                if base in found:
                    raise NameError_("%s names two registers: %s, %s" % (base, found[base], instance))
                found[base] = instance
    missing = sorted(set(names) - set(found))
    if missing:
        raise NameError_("not in the synthesized netlist: %s" % ", ".join(missing))
    return found


# Renamed netlist
def rename(netlist, out, spare_to_name):
    done = set()
    pattern = re.compile(r"^(\s*\S+\s+)(\S+)(\s*\(.*)$", re.S)
    with open(netlist) as source, open(out, "w") as target:
        for line in source:
            match = pattern.match(line)
            if match and match.group(2) in spare_to_name:
                spare = match.group(2)
                line = "%s\\%s %s" % (match.group(1), spare_to_name[spare], match.group(3).lstrip())
                done.add(spare)
            target.write(line)
    missing = sorted(set(spare_to_name) - done)
    if missing:
        raise NameError_("spare flops not found in %s: %s" % (netlist, ", ".join(missing)))


# Crossing entries
def crossings(out, entries, registers):
    spare_of = dict(registers)
    with open(out, "w") as target:
        target.write("# Written by eco/metal/name_registers.py from the metal change's spare table\n")
        for entry in entries:
            name, scheme, reason = entry.split(":", 2)
            if name not in spare_of:
                raise NameError_("crossing register %s is not a new register of the change" % name)
            target.write('\n[[crossing]]\nscheme = "%s"\nfrom   = ["%s"]\nreason = "%s, held on the spare flop %s"\n'
                         % (scheme, spare_of[name], reason, spare_of[name]))


def main():
    parser = argparse.ArgumentParser(description="Give the spare flops of a metal change their RTL names.")
    parser.add_argument("--spares", required=True, help="spare table of the metal stage")
    parser.add_argument("--synth", help="synthesized changed RTL")
    parser.add_argument("--netlist", help="netlist of the metal database")
    parser.add_argument("--out", help="renamed copy of the netlist")
    parser.add_argument("--crossing", action="append", default=[],
                        help="NAME:SCHEME:REASON of a new register that crosses clocks")
    parser.add_argument("--toml", help="sign-off entries for the crossings")
    args = parser.parse_args()

    try:
        registers = read_registers(args.spares)
        if args.netlist:
            if not (args.synth and args.out):
                raise NameError_("--netlist needs --synth and --out")
            names = synth_names(args.synth, [name for name, spare in registers])
            rename(args.netlist, args.out, {spare: names[name] for name, spare in registers})
            for name, spare in registers:
                print("name_registers: %s holds %s" % (spare, names[name]))
        if args.toml:
            crossings(args.toml, args.crossing, registers)
    except (OSError, NameError_) as error:
        print("name_registers: FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
