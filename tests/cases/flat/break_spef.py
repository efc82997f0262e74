#!/usr/bin/env python3
# Partition SPEF with a broken bus net

import re
import sys

FAULTS = ("drop", "node")
NET = "rpt_data[63]"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: break_spef.py {'|'.join(FAULTS)} SPEF OUTPUT")
    fault, source, output = sys.argv[1:]

    # Find the net's name in the map
    net_id = None
    with open(source) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[1] == NET:
                net_id = fields[0]
    if net_id is None:
        sys.exit(f"break_spef: {NET} is not in the name map of {source}")

    # Copy the file, breaking the net
    # drop leaves the net without parasitics. node names one of its wire nodes after a pin that the
    # driver does not have, as OpenSTA reads a node whose net shares its name with an instance
    # (warning 1652), so part of the net loses its wires.
    inside = False
    changed = 0
    driver = None
    with open(source) as spef, open(output, "w") as out:
        for line in spef:
            if line.startswith(f"*D_NET {net_id} "):
                inside = True
            if inside:
                if line.startswith("*I ") and driver is None:
                    driver = line.split()[1].split(":")[0]
                if fault == "node" and driver and re.match(rf"^\d+ {re.escape(net_id)}:\d+ ", line):
                    line = line.replace(f"{net_id}:", f"{driver}:", 1)
                    changed += 1
                if line.startswith("*END"):
                    inside = False
                    if fault == "drop":
                        changed += 1
                        continue
                if fault == "drop":
                    continue
            out.write(line)
    if not changed:
        sys.exit(f"break_spef: nothing changed in {NET}")
    what = "removed the net" if fault == "drop" else f"renamed {changed} wire nodes"
    print(f"break_spef: {fault} fault on {NET} ({net_id}), {what}, wrote {output}")


if __name__ == "__main__":
    main()
