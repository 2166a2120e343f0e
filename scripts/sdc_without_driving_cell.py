#!/usr/bin/env python3
"""Copy of an SDC file without its set_driving_cell commands, for writing timing models."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a Tcl variable set ahead of the copy, such as a speed grade's clk_period")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.sdc).read().splitlines(keepends=True)
    except OSError as error:
        sys.exit(f"sdc_without_driving_cell: {error}")

    # whole commands, continuation lines included
    commands = []
    for line in lines:
        if commands and commands[-1][-1].rstrip("\r\n").endswith("\\"):
            commands[-1].append(line)
        else:
            commands.append([line])

    kept = []
    removed = 0
    for command in commands:
        words = command[0].split()
        if words and words[0] == "set_driving_cell":
            removed += 1
        else:
            kept += command
    if not removed:
        sys.exit(f"sdc_without_driving_cell: no set_driving_cell in {args.sdc}")

    settings = []
    for setting in args.set:
        name, equals, value = setting.partition("=")
        if not equals or not name.isidentifier() or not value:
            sys.exit(f"sdc_without_driving_cell: --set {setting!r} is not NAME=VALUE")
        settings.append(f"set {name} {value}\n")

    with open(args.out, "w") as out:
        out.writelines(settings + kept)
    print(f"{args.out}: {removed} set_driving_cell commands left out of {args.sdc}")


if __name__ == "__main__":
    main()
