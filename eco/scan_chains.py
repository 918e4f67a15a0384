#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py    Release 1.1 chain order from release 1.0's
# ----------------------------------------------------------------------------

"""Usage: scan_chains.py RELEASE_1_0_CHAINS RELEASE_1_1_CHAINS

flow/release_1_1.tcl puts the ack receiver's aligned flag into the chain
just ahead of frame_capture, in the same shift group and on the same clock
tree. Every later element of that chain moves one place on.
"""

import re
import sys

AHEAD_OF = "u_core.u_ack_rx.frame_capture$_DFF_PN0_"
NEW_FLOP = "u_core.u_ack_rx.aligned$_DFFE_PN0N_"

ROW = re.compile(r"^(\d+)(\s+)(\d+)(\s+)(\d+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\d+)$")


def main():
    source, target = sys.argv[1:3]
    rows = open(source).read().splitlines()
    anchor = [index for index, line in enumerate(rows)
              if ROW.match(line) and ROW.match(line).group(9) == AHEAD_OF]
    if len(anchor) != 1:
        sys.exit("scan_chains.py: %d rows for %s, where one was expected" % (len(anchor), AHEAD_OF))
    if any(NEW_FLOP in line for line in rows):
        sys.exit("scan_chains.py: %s is already in the chains" % NEW_FLOP)
    fields = list(ROW.match(rows[anchor[0]]).groups())
    chain = fields[0]
    output = []
    for index, line in enumerate(rows):
        match = ROW.match(line)
        if index == anchor[0]:
            inserted = list(fields)
            inserted[8] = NEW_FLOP
            output.append("".join(inserted))
        if match and match.group(1) == chain and int(match.group(3)) >= int(fields[2]):
            moved = list(match.groups())
            moved[2] = str(int(moved[2]) + 1).rjust(len(moved[2]))
            line = "".join(moved)
        output.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
