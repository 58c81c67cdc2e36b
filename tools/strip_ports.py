#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# strip_ports.py  Netlist copy without the named output ports
# ---------------------------------------------------------------------------
"""Turns output ports of the top into inner wires, for an equivalence job
whose reference lacks them: strip_ports.py PORT.. < NETLIST > COPY."""

import re
import sys


def strip(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    opening = header.index("(")
    names = [name.strip() for name in header[opening + 1:].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("strip_ports: no port " + " ".join(missing))
    kept = [name for name in names if name not in ports]
    header = header[:opening + 1] + ",\n    ".join(kept)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            sys.exit("strip_ports: no output declaration of " + port)
    return header + body


if __name__ == "__main__":
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1:]))
