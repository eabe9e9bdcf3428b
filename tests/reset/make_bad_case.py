#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_case.py : walker copy with a counter left out of reset
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# The completion queue count loses its reset. cmpl_ready is computed from it,
# so the port must go unknown once initialization ends.
RESET_LINE = re.compile(r"^\s*cmpl_count\s*<=\s*'0;\s*\n", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="rtl/tsu_walker.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()

    found = RESET_LINE.findall(text)
    if len(found) != 1:
        print("make_bad_case: FAIL expected one reset of cmpl_count in %s, found %d"
              % (args.source, len(found)))
        sys.exit(1)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(RESET_LINE.sub("", text))
    print("make_bad_case: wrote %s" % args.out)


if __name__ == "__main__":
    main()
