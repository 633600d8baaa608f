#!/usr/bin/env python3
# Output ports off a netlist copy

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    # take the ports out of the first module's header
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # keep the nets that drove them as plain wires
    for port in sorted(ports):
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s+)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"{source}: {port} is not declared as an output")

    open(target, "w").write(text)
    print(f"drop_ports: {target} written without {' '.join(sorted(ports))}")


if __name__ == "__main__":
    main()
