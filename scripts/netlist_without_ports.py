#!/usr/bin/env python3
"""Copy of a flat gate netlist without some output ports and without unconnected cells,
and with some instances renamed."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--remove-port", action="append", default=[], metavar="NAME")
    parser.add_argument("--renames", help="file of instance names, old and new on each line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(";") + 1
    header, body = text[:header_end], text[header_end:]

    # port list
    open_at = header.index("(")
    close_at = header.rindex(")")
    ports = [port.strip() for port in header[open_at + 1:close_at].split(",")]
    for name in args.remove_port:
        if name not in ports:
            sys.exit("netlist_without_ports: no port %s in %s" % (name, args.netlist))
    kept = [port for port in ports if port not in args.remove_port]
    header = header[:open_at + 1] + ",\n    ".join(kept) + header[close_at:]

    # The removed ports stay as wires, so their drivers still have a net.
    for name in args.remove_port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + name + ";", body, count=1)
        if not count:
            sys.exit("netlist_without_ports: %s is not declared as an output" % name)

    # Tap and fill cells have no pins, so nothing reads them.
    body, dropped = re.subn(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\n", "", body, flags=re.M)

    # A spare that a fix turned into a register takes that register's name, so that the
    # register can be paired by name.
    renamed = 0
    if args.renames:
        for line in open(args.renames):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            old, new = words
            pattern = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)" + re.escape(old) + r"(\s*\()", re.M)
            body, count = pattern.subn(lambda m: m.group(1) + "\\" + new + " " + m.group(2).lstrip(), body)
            if count != 1:
                sys.exit("netlist_without_ports: instance %s found %d times" % (old, count))
            renamed += 1

    with open(args.out, "w") as handle:
        handle.write(header + body)
    print("netlist_without_ports: %d ports removed, %d unconnected cells dropped, %d instances renamed"
          % (len(args.remove_port), dropped, renamed))


if __name__ == "__main__":
    main()
