#!/usr/bin/env python3
"""Scan output removal from a netlist copy"""

import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"remove_ports: {top} lacks some of {' '.join(ports)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py INPUT OUTPUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(remove_ports(text, top, ports))
    print(f"remove_ports: {' '.join(ports)} taken off {top} in {target}")


if __name__ == "__main__":
    main()
