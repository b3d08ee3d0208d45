#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""

import re
import sys


def main():
    source, target, top, port = sys.argv[1:5]
    text = open(source).read()

    # Find the top module's header
    header = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: {top} has no port {port}")

    # Drop the port from the header and declare it as a wire
    names.remove(port)
    body_start = header.end()
    body = text[body_start:]
    declaration = re.compile(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
    if not declaration.search(body):
        sys.exit(f"remove_port: no output declaration of {port}")
    body = declaration.sub(lambda match: "wire " + (match.group(1) or "") + port + ";", body, count=1)
    text = text[:header.start()] + f"module {top}(" + ", ".join(names) + ");" + body

    with open(target, "w") as out:
        out.write(text)
    print(f"remove_port: {port} of {top} is now an inner wire in {target}")


if __name__ == "__main__":
    main()
