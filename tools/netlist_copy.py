#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import re
import sys


def without_port(text, port):
    """Turn an output port of the top into a plain wire."""
    head = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not head or not re.search(rf"(?<![\w\\]){re.escape(port)}(?![\w\[])", head[1]):
        sys.exit(f"netlist_copy: no port {port} in the module header")
    ports = [name for name in (part.strip() for part in head[1].split(",")) if name != port]
    text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"netlist_copy: no output declaration of {port}")
    return declaration.sub(rf"\1wire\2{port};", text, count=1)


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text = without_port(text, port)
        print(f"netlist_copy: {port} removed")
    open(target, "w").write(text)
    print(f"netlist_copy: {target} written")


if __name__ == "__main__":
    main()
