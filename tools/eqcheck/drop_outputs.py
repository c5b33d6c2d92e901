#!/usr/bin/env python3
"""Placed netlist without some output ports."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()

    # Take each port out of the module header and turn its declaration into a wire
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"drop_outputs: {port} is not a port of {source}")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"\boutput(\s+\[[^]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text)
        if count != 1:
            sys.exit(f"drop_outputs: no single output declaration of {port} in {source}")
        print(f"drop_outputs: {port} is now a wire")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
