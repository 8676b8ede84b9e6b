#!/usr/bin/env python3
"""Copy a hand-off SDC with more setup input delay on one port."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--add", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # write_sdc gives each port and check a line of its own
    pattern = re.compile(r"^set_input_delay (\S+) (.* -max .*\[get_ports \{" + re.escape(args.port) + r"\}\])$")
    moved = 0
    lines = []
    for line in Path(args.sdc).read_text().splitlines():
        match = pattern.match(line)
        if match:
            line = f"set_input_delay {float(match.group(1)) + args.add:.6f} {match.group(2)}"
            moved += 1
        lines.append(line)
    if moved == 0:
        sys.exit(f"no setup input delay on {args.port} in {args.sdc}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {moved} setup input delay of {args.port} moved by {args.add:g} ps")


if __name__ == "__main__":
    main()
