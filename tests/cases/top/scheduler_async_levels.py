#!/usr/bin/env python3
"""Write a copy of the scheduler that takes the ring and rx reset levels as data without synchronizing them.

Fault case for make check-bench-probes: run test=gating must fail it under the metastability model.
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scheduler_async_levels.py SCHEDULER_SV OUTPUT_SV")
    source = open(sys.argv[1]).read()

    # Use the raw levels wherever the synchronized ones are read
    changed = source
    for old, new in (("& rx_level[peer] &", "& rx_rst_n[peer] &"),
                     ("if (!ring_level) begin", "if (!ring_rst_n) begin"),
                     ("if (!rx_level[peer]) begin", "if (!rx_rst_n[peer]) begin"),
                     ("~ring_level |", "~ring_rst_n |"),
                     ("~rx_level[peer] |", "~rx_rst_n[peer] |")):
        if changed.count(old) != 1:
            sys.exit(f"scheduler_async_levels: expected one '{old}' in {sys.argv[1]}, found {changed.count(old)}")
        changed = changed.replace(old, new)

    open(sys.argv[2], "w").write(changed)
    print(f"scheduler_async_levels: wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
