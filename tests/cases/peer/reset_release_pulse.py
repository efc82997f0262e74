#!/usr/bin/env python3
"""Write a copy of the partition's top module whose rpt_valid pulses in the first cycle after core_rst_n rises.

The top leaves the raw core reset through the partition's report and busy gating untimed, on the
ground that no edge follows the reset's release. The partition bench checks that, and this fault
must make it fail.

Usage: reset_release_pulse.py RTL OUT
"""

import sys

GATING = "  assign rpt_valid = report_valid & core_rst_n;\n"
FAULT = """  logic fault_rst_seen;
  always_ff @(posedge clk_core) fault_rst_seen <= core_rst_n;
  assign rpt_valid = (report_valid | ~fault_rst_seen) & core_rst_n;
"""


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    if text.count(GATING) != 1:
        sys.exit(f"reset_release_pulse: {source} has no single rpt_valid gating line to change")
    open(target, "w").write(text.replace(GATING, FAULT))


if __name__ == "__main__":
    main()
