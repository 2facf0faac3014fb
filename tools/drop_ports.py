#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires, for an equivalence check without them."""
import re
import sys


def drop(text, names):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header")
    kept = [port for port in re.split(r"\s*,\s*", header.group(1).strip()) if port not in names]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"\boutput\b(\s*(?:\[[^\]]*\])?\s*){re.escape(name)}\s*;", rf"wire\g<1>{name};", text)
        if count != 1:
            sys.exit(f"output {name} not declared once")
    return text


if __name__ == "__main__":
    source, target, *ports = sys.argv[1:]
    with open(source) as given:
        text = drop(given.read(), ports)
    with open(target, "w") as written:
        written.write(text)
