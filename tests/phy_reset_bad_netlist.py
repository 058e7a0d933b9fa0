#!/usr/bin/env python3
"""Bad input for check_phy_reset.py."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the flop of one phy_* bit swapped to an sg13g2_dfrbp_1 on a reset net.")
    parser.add_argument("netlist", help="synthesized netlist (the flow's 1_2_yosys.v)")
    parser.add_argument("output", help="bad copy to write")
    parser.add_argument("--port", default="phy_cke", help="output bit whose flop is swapped")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # find the flop instance that drives the port bit
    instance = re.compile(r"(sg13g2_\w+)(\s+\S+\s*\(\s*)([^;]*?\.Q\(\s*" + re.escape(arguments.port) + r"\s*\)[^;]*?)\);")
    match = instance.search(text)
    if not match:
        print(f"phy_reset_bad_netlist: no flop drives {arguments.port}")
        sys.exit(1)
    print(f"phy_reset_bad_netlist: {arguments.port} is driven by {match.group(1)}{match.group(2).split('(')[0]}")

    # take the reset net that most flops share, leaving out tie cells
    ties = set(re.findall(r"\.L_(?:HI|LO)\(\s*(\S+?)\s*\)", text))
    resets = collections.Counter(net for net in re.findall(r"\.RESET_B\(\s*(\S+?)\s*\)", text) if net not in ties)
    if not resets:
        print("phy_reset_bad_netlist: no flop has a reset net")
        sys.exit(1)
    reset_net = resets.most_common(1)[0][0]
    print(f"phy_reset_bad_netlist: RESET_B goes to {reset_net}, shared by {resets[reset_net]} flops")

    # swap the cell and move its reset pin
    pins = re.sub(r"\.RESET_B\(\s*\S+?\s*\)", f".RESET_B({reset_net})", match.group(3))
    if ".RESET_B(" not in pins:
        pins = pins.rstrip() + f",\n    .RESET_B({reset_net})\n  "
    swapped = "sg13g2_dfrbp_1" + match.group(2) + pins + ");"
    text = text[:match.start()] + swapped + text[match.end():]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"phy_reset_bad_netlist: wrote {arguments.output}")


if __name__ == "__main__":
    main()
