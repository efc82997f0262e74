#!/usr/bin/env python3
"""Write a copy of the message port that sets reserved bit 120 of the correlation data beat.

Fault case for make check-bench-reserved: the top bench's run test=readout must fail it, since the
specification sends every reserved bit of an output beat as 0.
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: msg_port_corr_reserved.py MSG_PORT_SV OUTPUT_SV")
    source = open(sys.argv[1]).read()

    old = "next_beat = {TYPE_CORR_DATA, read_peer, 1'b0, read_address, 48'd0, read_word[63:0]};"
    new = "next_beat = {TYPE_CORR_DATA, read_peer, 1'b1, read_address, 48'd0, read_word[63:0]};"
    if source.count(old) != 1:
        sys.exit(f"msg_port_corr_reserved: expected one '{old}' in {sys.argv[1]}, found {source.count(old)}")

    open(sys.argv[2], "w").write(source.replace(old, new))
    print(f"msg_port_corr_reserved: wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
