#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_broken_copy.py : link engine copies with one race left open
# ----------------------------------------------------------------------------

import argparse
import os
import sys

# Each case replaces exactly one text of the link engine.
#   single-offer  both append lanes reserve a single pool offer
#   result-stage  a walk may start while an append is in its result stage
#   pred-init     an append does not wait for its predecessor's init
CASES = {
    "single-offer": [
        ("assign node_valid[0] = !offer_none && !(offer_single && !single_to_first);",
         "assign node_valid[0] = !offer_none;"),
        ("assign node_valid[1] = !offer_none && !(offer_single && single_to_first);",
         "assign node_valid[1] = !offer_none;"),
    ],
    "result-stage": [
        ("if (lane_second_valid[l] && lane_outcome[l].ok && (lane_second[l].record.pred_id == check_id)) begin",
         "if (1'b0) begin"),
    ],
    "pred-init": [
        ("&& !init_pending(head.pred_id, init_count, init_head, init_entry_id)\n" + " " * 31, ""),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="rtl/tsu_link_engine.sv")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()

    for old, new in CASES[args.case]:
        found = text.count(old)
        if found != 1:
            print("make_broken_copy: FAIL expected one '%s' in %s, found %d"
                  % (old.strip(), args.source, found))
            sys.exit(1)
        text = text.replace(old, new)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    print("make_broken_copy: wrote %s (%s)" % (args.out, args.case))


if __name__ == "__main__":
    main()
