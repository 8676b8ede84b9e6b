#!/usr/bin/env python3
"""Compare the port-path slacks of a hand-off SDC with those of the original constraints."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_session(path, role, level, mode, corner):
    """Ports ({name: (setup, hold)}) and endpoints ({(side, pin): (slack, start)}) of a session dump."""
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    ports = {}
    endpoints = {}
    ended = False
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["session", role, level, mode, corner]:
        raise Unreadable(f"{path} is not the {role} session of {level} {mode} {corner}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if ended:
                raise ValueError("text after the end")
            if fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = tuple(None if value == "-" else float(value) for value in fields[3:5])
            elif fields[0] == "endpoint" and len(fields) == 5 and fields[1] in ("max", "min"):
                key = (fields[1], fields[2])
                slack = float(fields[3])
                if key not in endpoints or slack < endpoints[key][0]:
                    endpoints[key] = (slack, fields[4])
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise Unreadable(f"{path} line {number} unparsed ({error}): {line[:120]}")
    if not ended:
        raise Unreadable(f"{path} ends early, without its end line")
    return ports, endpoints


def read_signoff(path):
    """Worst slack and start of every endpoint in the sign-off's own timing facts, in ps."""
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    endpoints = {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Unreadable(f"{path} line {number} unparsed: {line[:120]}")
        try:
            slack = float(fields[4]) * 1000
        except ValueError:
            raise Unreadable(f"{path} line {number} unparsed: {line[:120]}")
        key = (fields[1], fields[5])
        if key not in endpoints or slack < endpoints[key][0]:
            endpoints[key] = (slack, fields[6], fields[3] == "1")
    if not ended:
        raise Unreadable(f"{path} ends early, without its end line")
    return endpoints


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stale_inputs(report, pairs):
    """The files that the sign-off run read in another version than the hand-off's."""
    if not Path(report).is_file():
        raise Unreadable(f"no file {report}")
    inputs = json.loads(Path(report).read_text()).get("inputs", {})
    stale = []
    for pair in pairs:
        key, _, path = pair.partition("=")
        if key not in inputs:
            raise Unreadable(f"{report} lists no input {key}")
        if not Path(path).is_file():
            raise Unreadable(f"no file {path}")
        if sha256(path) != inputs[key]:
            stale.append(key)
    return stale


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def ps(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", help="the sign-off's sta.tsv of this mode and corner")
    parser.add_argument("--signoff-report", help="the sign-off run's report.json")
    parser.add_argument("--same", action="append", default=[],
                        help="KEY=PATH: an input of the sign-off run that must match PATH")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--row", help="file to which the summary row is written")
    parser.add_argument("--details", help="file to which every difference is written")
    args = parser.parse_args()
    label = f"handoff_sdc {args.level} {args.mode} {args.corner}"
    failures = []

    try:
        reference_ports, _ = read_session(args.reference, "reference", args.level, args.mode, args.corner)
        handoff_ports, handoff_endpoints = read_session(args.handoff, "handoff", args.level, args.mode,
                                                        args.corner)
    except Unreadable as error:
        print(f"FAIL {label}: {error}")
        return 1

    # every port, both checks, against the original constraints in the same timing run
    largest = (0.0, "")
    compared = 0
    for name in sorted(set(reference_ports) | set(handoff_ports)):
        if name not in reference_ports or name not in handoff_ports:
            failures.append(f"port {name} is in one session only")
            continue
        for index, check in enumerate(("setup", "hold")):
            reference = reference_ports[name][index]
            handoff = handoff_ports[name][index]
            if (reference is None) != (handoff is None):
                failures.append(f"{name} {check}: constrained in one session only "
                                f"(reference {ps(reference)}, hand-off {ps(handoff)})")
                continue
            if reference is None:
                continue
            compared += 1
            difference = abs(handoff - reference)
            if difference > largest[0]:
                largest = (difference, f"{name} {check}")
            if difference > args.tolerance:
                failures.append(f"{name} {check}: hand-off {ps(handoff)} ps, reference {ps(reference)} ps")
    summary = [f"{compared} port slacks, largest difference {largest[0]:.3f} ps"
               + (f" ({largest[1]})" if largest[1] else "")]

    # the sign-off's own figures, for endpoints whose worst path starts or ends at a port
    signoff_setup = signoff_hold = None
    signoff_largest = None
    if args.signoff:
        try:
            stale = stale_inputs(args.signoff_report, args.same) if args.signoff_report else []
            signoff = read_signoff(args.signoff)
        except Unreadable as error:
            failures.append(str(error))
            signoff = None
            stale = []
        if stale:
            failures.append(f"the sign-off run read another {', '.join(stale)}")
            signoff = None
        if signoff is None:
            summary.append("sign-off facts not compared")
        else:
            signoff_largest = (0.0, "")
            at_ports = 0
            for (side, pin), (slack, start, is_port) in sorted(signoff.items()):
                if not (is_port or start in reference_ports):
                    continue
                at_ports += 1
                if (side, pin) not in handoff_endpoints:
                    failures.append(f"{pin} {side}: in the sign-off only ({ps(slack)} ps from {start})")
                    continue
                difference = abs(handoff_endpoints[(side, pin)][0] - slack)
                if difference > signoff_largest[0]:
                    signoff_largest = (difference, f"{pin} {side}")
                if difference > args.tolerance:
                    failures.append(f"{pin} {side}: hand-off {ps(handoff_endpoints[(side, pin)][0])} ps, "
                                    f"sign-off {ps(slack)} ps from {start}")
            signoff_setup = worst(slack for (side, _), (slack, start, is_port) in signoff.items()
                                  if side == "max" and (is_port or start in reference_ports))
            signoff_hold = worst(slack for (side, _), (slack, start, is_port) in signoff.items()
                                 if side == "min" and (is_port or start in reference_ports))
            summary.append(f"{at_ports} sign-off port endpoints, largest difference "
                           f"{signoff_largest[0]:.3f} ps ({signoff_largest[1]})")
    else:
        summary.append("no sign-off facts given")

    row = [args.level, args.mode, args.corner,
           ps(signoff_setup), ps(worst(port[0] for port in reference_ports.values())),
           ps(worst(port[0] for port in handoff_ports.values())),
           ps(signoff_hold), ps(worst(port[1] for port in reference_ports.values())),
           ps(worst(port[1] for port in handoff_ports.values())),
           f"{largest[0]:.3f}", "-" if signoff_largest is None else f"{signoff_largest[0]:.3f}",
           "FAIL" if failures else "PASS"]
    if args.row:
        Path(args.row).write_text("\t".join(row) + "\n")

    if args.details:
        Path(args.details).write_text("".join(failure + "\n" for failure in failures))
    for failure in failures[:8]:
        print(f"  {failure}")
    if len(failures) > 8:
        print(f"  and {len(failures) - 8} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {label}: {', '.join(summary)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
