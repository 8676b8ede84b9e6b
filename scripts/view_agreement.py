#!/usr/bin/env python3
"""Compare the Liberty views' slacks with flat timing, from the sessions of scripts/view_agreement.tcl."""

import argparse
import sys
from pathlib import Path


def read_session(base, kind, run):
    """Rows of one session, or a reason why it gave none."""
    status_file = base.with_name(f"{base.name}.{kind}.status")
    table = base.with_name(f"{base.name}.{kind}.tsv")
    if not status_file.exists():
        return None, f"{kind} session did not run"
    status = status_file.read_text().split()
    if not status or status[0] != "0":
        code = status[0] if status else "none"
        detail = ", timed out" if code == "124" else ""
        return None, f"{kind} session exit status {code}{detail} (log {base.name}.{kind}.log)"
    if not table.exists():
        return None, f"{kind} session wrote no {table.name}"
    lines = table.read_text().splitlines()
    header = ["session", kind, *run]
    if not lines or lines[0].split("\t") != header or lines[-1] != "end":
        return None, f"{table.name} is incomplete or of another run"
    return [line.split("\t") for line in lines[1:-1]], None


def slack(text):
    return None if text == "-" else float(text)


def signed(value):
    return f"{value:+.1f}"


def compare(pairs):
    """Largest difference by size over pairs of (key, view slack, flat slack), and the one-sided keys."""
    largest = None
    one_sided = []
    for key, view, flat in pairs:
        if view is None and flat is None:
            continue
        if view is None or flat is None:
            one_sided.append((key, view, flat))
            continue
        difference = view - flat
        if largest is None or abs(difference) > abs(largest[1]):
            largest = (key, difference, view, flat)
    return largest, one_sided


def describe_one_sided(one_sided, view_name):
    names = ", ".join(" ".join(key) for key, view, flat in one_sided[:4])
    more = "" if len(one_sided) <= 4 else f" and {len(one_sided) - 4} more"
    return f"{len(one_sided)} timed in one session only ({names}{more}; {view_name} or flat without a path)"


def references(rows):
    return {row[1]: (float(row[3]), float(row[4])) for row in rows if row[0] == "reference"}


def moved_slack(row, check, top_references, flat_references):
    """The top session's slack of a path at a top port, once its budget counts from flat timing's reference."""
    value = slack(row[3])
    if value is None:
        return None
    side = 1 if check == "setup" else 0
    for clock, sign in ((row[6], -1), (row[7], 1)):
        if clock == "-":
            continue
        shift = flat_references.get(clock, (0.0, 0.0))[side] - top_references.get(clock, (0.0, 0.0))[side]
        value += sign * shift if check == "setup" else -sign * shift
    return value


def tile_view(run, flat_rows, top_rows, details):
    mode, check, corner = run
    flat = {(row[1], row[2]): row for row in flat_rows if row[0] == "tile"}
    top = {(row[1], row[2]): row for row in top_rows if row[0] == "tile"}
    if set(flat) != set(top):
        return f"FAIL view tif_tile {mode} {check} {corner}: the sessions list other tile pins"
    top_references = references(top_rows)
    flat_references = references(flat_rows)

    # Paths at a top port count from the budgets' reference, which lies at the mean arrival over
    # the top's own registers in the sign-off and over every register in flat timing. Those are
    # compared once the sign-off's budget is moved to flat timing's reference.
    at_ports = {key for key in flat if flat[key][6:8] != ["-", "-"] or top[key][6:8] != ["-", "-"]}
    between = [(key, slack(top[key][3]), slack(flat[key][3])) for key in flat if key not in at_ports]
    moved = [(key, moved_slack(top[key], check, top_references, flat_references), slack(flat[key][3]))
             for key in flat if key in at_ports]
    largest, one_sided = compare(between)
    largest_moved, one_sided_moved = compare(moved)
    one_sided += one_sided_moved
    if largest is None and largest_moved is None:
        return f"FAIL view tif_tile {mode} {check} {corner}: no tile pin group timed in both sessions"

    details.append(f"tile view, {mode} {check} {corner}: slack in ps through each tile's pins, sign-off view and flat")
    details.append(f"{'group':<10} {'largest':>9} {'tile':<9} {'view':>9} {'moved':>9} {'flat':>9}  flat path")
    groups = list(dict.fromkeys(key[1] for key in flat))
    for group in groups:
        group_largest, _ = compare([pair for pair in between + moved if pair[0][1] == group])
        if group_largest is None:
            details.append(f"{group:<10} {'-':>9}")
            continue
        (tile, _), difference, view, flat_slack = group_largest
        key = (tile, group)
        shown = f"{view:>9.1f}" if key in at_ports else f"{'':>9}"
        details.append(f"{group:<10} {signed(difference):>9} {tile:<9} {float(top[key][3]):>9.1f} {shown}"
                       f" {flat_slack:>9.1f}  {flat[key][4]} -> {flat[key][5]}")
    for key, view, flat_slack in one_sided:
        details.append(f"one session only: {' '.join(key)} view {view} flat {flat_slack}")
    tiles = list(dict.fromkeys(key[0] for key in flat))
    differences = {key: view - flat_slack for key, view, flat_slack in between + moved
                   if view is not None and flat_slack is not None}
    details.append(f"difference in ps by tile, view less flat ({'moved' if moved else 'as read'} at top ports)")
    details.append(f"{'group':<10} " + " ".join(f"{tile:>9}" for tile in tiles))
    for group in groups:
        cells = [f"{signed(differences[(tile, group)]):>9}" if (tile, group) in differences else f"{'-':>9}"
                 for tile in tiles]
        details.append(f"{group:<10} " + " ".join(cells))
    for name, table in (("sign-off", top_references), ("flat", flat_references)):
        for clock, (early, late) in table.items():
            details.append(f"{name} reference {clock}: early {early:.2f} ps, late {late:.2f} ps from the clock edge")
    details.append("moved: the sign-off's slack of a path at a top port with its budget counted from flat timing's"
                   " reference; a clock without a reference in the sign-off counts from its edge")
    details.append("")

    pairs = [(key, slack(top[key][3]), slack(flat[key][3])) for key in flat]
    worst_view = min(value for _, value, _ in pairs if value is not None)
    worst_flat = min(value for _, _, value in pairs if value is not None)
    if largest is None:
        line = f"view tif_tile {mode} {check} {corner}: no group timed between registers in both sessions"
    else:
        (tile, group), difference, view, flat_slack = largest
        line = (f"view tif_tile {mode} {check} {corner}: largest difference {signed(difference)} ps ({tile} {group}),"
                f" sign-off view {signed(view)} ps, flat {signed(flat_slack)} ps worst")
    line += f"; worst over all tile pins view {signed(worst_view)} ps, flat {signed(worst_flat)} ps"
    if largest_moved is not None:
        (tile, group), difference, view, flat_slack = largest_moved
        raw = float(top[(tile, group)][3]) - flat_slack
        line += (f"; at top ports {signed(difference)} ps ({tile} {group}) with the sign-off's budgets moved to"
                 f" flat timing's reference, {signed(raw)} ps as read")
    if one_sided:
        line += "; " + describe_one_sided(one_sided, "view")
    return line


def top_view(run, flat_rows, wrapper_rows, details):
    mode, check, corner = run
    flat = {row[1]: row for row in flat_rows if row[0] == "port"}
    wrapper = {row[1]: row for row in wrapper_rows if row[0] == "port"}
    if set(flat) != set(wrapper):
        return f"FAIL view tif_top {mode} {check} {corner}: the sessions list other port groups"
    pairs = [((group,), slack(wrapper[group][2]), slack(flat[group][2])) for group in flat]
    largest, one_sided = compare(pairs)
    if largest is None:
        return f"FAIL view tif_top {mode} {check} {corner}: no port group timed in both sessions"

    details.append(f"top view, {mode} {check} {corner}: worst slack in ps at each port group, wrapper and flat")
    details.append(f"{'group':<11} {'wrapper':>9} {'flat':>9} {'diff':>9}  wrapper port, flat path")
    for (group,), view, flat_slack in pairs:
        if view is None or flat_slack is None:
            details.append(f"{group:<11} {str(view):>9} {str(flat_slack):>9}")
            continue
        details.append(f"{group:<11} {view:>9.1f} {flat_slack:>9.1f} {signed(view - flat_slack):>9}"
                       f"  {wrapper[group][3]}, {flat[group][4]} -> {flat[group][5]}")
    references = [row for row in flat_rows if row[0] == "reference"]
    for row in references:
        details.append(f"reference {row[1]}: {row[2]}, early {row[3]} ps, late {row[4]} ps from the clock edge")
    details.append("")

    (group,), difference, view, flat_slack = largest
    line = (f"view tif_top {mode} {check} {corner}: largest difference {signed(difference)} ps ({group}),"
            f" wrapper {signed(view)} ps, flat {signed(flat_slack)} ps worst")
    if one_sided:
        line += "; " + describe_one_sided(one_sided, "wrapper")
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the sessions' files")
    parser.add_argument("--run", action="append", required=True, help="MODE_CHECK_CORNER, e.g. func_setup_SS")
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--details", required=True, type=Path)
    arguments = parser.parse_args()

    lines = []
    details = [f"generated by scripts/view_agreement.py from the sessions in {arguments.dir}", ""]
    for name in arguments.run:
        run = name.split("_")
        base = arguments.dir / name
        flat, flat_problem = read_session(base, "flat", run)
        top, top_problem = read_session(base, "top", run)
        wrapper, wrapper_problem = read_session(base, "wrapper", run)
        mode, check, corner = run
        times = []
        for kind in ("flat", "top", "wrapper"):
            status_file = base.with_name(f"{base.name}.{kind}.status")
            status = status_file.read_text().split() if status_file.exists() else []
            times.append(f"{kind} {status[1]} s" if len(status) > 1 else f"{kind} not run")
        details.append(f"sessions {mode} {check} {corner}: {', '.join(times)}")
        problems = [problem for problem in (flat_problem, top_problem) if problem]
        if problems:
            lines.append(f"FAIL view tif_tile {mode} {check} {corner}: {'; '.join(problems)}")
        else:
            lines.append(tile_view(run, flat, top, details))
        problems = [problem for problem in (flat_problem, wrapper_problem) if problem]
        if problems:
            lines.append(f"FAIL view tif_top {mode} {check} {corner}: {'; '.join(problems)}")
        else:
            lines.append(top_view(run, flat, wrapper, details))

    arguments.summary.write_text("\n".join(lines) + "\n")
    arguments.details.write_text("\n".join(details) + "\n")
    print("\n".join(lines))
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
