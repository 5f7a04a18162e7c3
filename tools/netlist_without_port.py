#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an internal wire."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: netlist_without_port.py MODULE PORT IN.v OUT.v")
    module, port, source, target = sys.argv[1:]
    text = open(source).read()

    # port list of the module
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(module), text, re.M | re.S)
    if header is None:
        sys.exit("no module %s in %s" % (module, source))
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit("module %s has no port %s" % (module, port))
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # its declaration becomes a wire
    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda found: "%swire%s %s;" % (found.group(1), found.group(2) or "", port), text, count=1)
    if count != 1:
        sys.exit("no output declaration of %s" % port)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
