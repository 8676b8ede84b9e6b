#!/usr/bin/env python3
"""Judge the Liberty views' slacks against flat timing, from the sessions of scripts/view_agreement.tcl."""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

LEVELS = ("tif_tile", "tif_top")

# groups on clk, judged for pessimism in the functional mode
# clk is held at 0 in shift mode, so no group is judged there. The ring groups are on ring_clk,
# and the top's reset group holds rst_n and ring_rst_n, which set_max_delay bounds.
CLK_GROUPS = {
    "tif_tile": ("req", "fill", "hit_cores", "ready", "rst", "scan_in", "scan_out"),
    "tif_top": ("inv", "inv_ready", "fill", "fill_ready", "target", "scan_in", "scan_out"),
}
CLK_MODES = ("func",)


@dataclass
class Row:
    name: str
    group: str
    view: float
    flat: float
    path: str

    @property
    def difference(self):
        # judged as shown, to 0.1 ps
        return round(self.view - self.flat, 1)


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


def listing(names):
    shown = ", ".join(names[:4])
    return shown + ("" if len(names) <= 4 else f" and {len(names) - 4} more")


def verdict(level, run, rows, uncompared, noun, limit, pessimism):
    """One verdict line over the compared rows, with the names of the rows that could not be compared."""
    mode, check, corner = run
    title = f"view {level} {mode} {check} {corner}"
    if not rows:
        return f"FAIL {title}: no {noun} timed in both sessions"
    failed = bool(uncompared)

    worst = max(rows, key=lambda row: row.difference)
    over = [row for row in rows if row.difference > limit]
    failed |= bool(over)
    parts = [f"largest difference {signed(worst.difference)} ps ({worst.name}, {worst.path}),"
             f" {len(over)} of {len(rows)} {noun} over {signed(limit)} ps"]

    if mode in CLK_MODES:
        clk_rows = [row for row in rows if row.group in CLK_GROUPS[level]]
        if clk_rows:
            least = min(clk_rows, key=lambda row: row.difference)
            under = [row for row in clk_rows if row.difference < -pessimism]
            failed |= bool(under)
            parts.append(f"smallest on clk paths {signed(least.difference)} ps ({least.name}, {least.path}),"
                         f" {len(under)} of {len(clk_rows)} under {signed(-pessimism)} ps")
        else:
            failed = True
            parts.append("no clk path group timed in both sessions")
    else:
        least = min(rows, key=lambda row: row.difference)
        parts.append(f"smallest {signed(least.difference)} ps ({least.name}), not judged, clk being stopped"
                     f" in {mode} mode")

    if uncompared:
        parts.append(f"{len(uncompared)} {noun} not compared ({listing(uncompared)})")
    return f"{'FAIL' if failed else 'PASS'} {title}: " + "; ".join(parts)


def tile_view(run, flat_rows, top_rows, details, limit, pessimism):
    mode, check, corner = run
    flat = {(row[1], row[2]): row for row in flat_rows if row[0] == "tile"}
    top = {(row[1], row[2]): row for row in top_rows if row[0] == "tile"}
    if set(flat) != set(top):
        return f"FAIL view tif_tile {mode} {check} {corner}: the sessions list other tile pins"
    top_references = references(top_rows)
    flat_references = references(flat_rows)

    # Paths between registers compare as read. A path at a top port has its budget counted from
    # the mean clock arrival over the top's own registers in the sign-off, and over every register
    # in flat timing, so the sign-off's budget is first moved to flat timing's reference. That is
    # like for like only where both sessions' paths meet a port at the same end with the same
    # budget clock. Any other pair, or a group timed in one session only, is not compared and fails.
    rows = []
    uncompared = []
    moved = {}
    for key, flat_row in flat.items():
        top_row = top[key]
        view, flat_slack = slack(top_row[3]), slack(flat_row[3])
        if view is None and flat_slack is None:
            continue
        name = " ".join(key)
        if view is None or flat_slack is None:
            uncompared.append(f"{name} timed in the {'flat' if view is None else 'view'} session only")
            continue
        ports = flat_row[6:8]
        if ports != ["-", "-"] or top_row[6:8] != ["-", "-"]:
            if top_row[6:8] != ports:
                uncompared.append(f"{name} at ports {'/'.join(top_row[6:8])} in the view,"
                                  f" {'/'.join(ports)} in flat timing")
                continue
            view = moved_slack(top_row, check, top_references, flat_references)
            moved[key] = view
        rows.append(Row(name, key[1], view, flat_slack, f"{flat_row[4]} -> {flat_row[5]}"))

    line = verdict("tif_tile", run, rows, uncompared, "tile pin groups", limit, pessimism)

    details.append(f"tile view, {mode} {check} {corner}: slack in ps through each tile's pins, sign-off view and flat")
    details.append(f"{'group':<10} {'most':>9} {'tile':<9} {'view':>9} {'moved':>9} {'flat':>9}  flat path")
    groups = list(dict.fromkeys(key[1] for key in flat))
    for group in groups:
        members = [row for row in rows if row.group == group]
        if not members:
            details.append(f"{group:<10} {'-':>9}")
            continue
        row = max(members, key=lambda member: member.difference)
        key = tuple(row.name.split())
        shown = f"{moved[key]:>9.1f}" if key in moved else f"{'':>9}"
        details.append(f"{group:<10} {signed(row.difference):>9} {key[0]:<9} {float(top[key][3]):>9.1f} {shown}"
                       f" {row.flat:>9.1f}  {row.path}")
    for text in uncompared:
        details.append(f"not compared: {text}")
    tiles = list(dict.fromkeys(key[0] for key in flat))
    differences = {tuple(row.name.split()): row.difference for row in rows}
    details.append("difference in ps by tile, view less flat (moved at top ports)")
    details.append(f"{'group':<10} " + " ".join(f"{tile:>9}" for tile in tiles))
    for group in groups:
        cells = [f"{signed(differences[(tile, group)]):>9}" if (tile, group) in differences else f"{'-':>9}"
                 for tile in tiles]
        details.append(f"{group:<10} " + " ".join(cells))
    for name, table in (("sign-off", top_references), ("flat", flat_references)):
        for clock, (early, late) in table.items():
            details.append(f"{name} reference {clock}: early {early:.2f} ps, late {late:.2f} ps from the clock edge")
    details.append("most: the most optimistic tile of the group; moved: the sign-off's slack of a path at a top port"
                   " with its budget counted from flat timing's reference, a clock without a reference in the"
                   " sign-off counting from its edge")
    if mode in CLK_MODES:
        details.append(f"clk paths, judged for pessimism: {', '.join(CLK_GROUPS['tif_tile'])}")
    views = [slack(row[3]) for row in top.values() if slack(row[3]) is not None]
    flats = [slack(row[3]) for row in flat.values() if slack(row[3]) is not None]
    if views and flats:
        details.append(f"worst over all tile pins: view {signed(min(views))} ps, flat {signed(min(flats))} ps")
    if moved:
        key = max(moved, key=lambda key: float(top[key][3]) - float(flat[key][3]))
        details.append(f"at top ports as read, not judged: up to {signed(float(top[key][3]) - float(flat[key][3]))} ps"
                       f" ({' '.join(key)}), the references being apart")
    details.append(line)
    details.append("")
    return line


def top_view(run, flat_rows, wrapper_rows, details, limit, pessimism):
    mode, check, corner = run
    flat = {row[1]: row for row in flat_rows if row[0] == "port"}
    wrapper = {row[1]: row for row in wrapper_rows if row[0] == "port"}
    if set(flat) != set(wrapper):
        return f"FAIL view tif_top {mode} {check} {corner}: the sessions list other port groups"

    # The wrapper takes flat timing's budgets moved to the clock's edge at its ports, so every
    # port group compares as read.
    rows = []
    uncompared = []
    for group, flat_row in flat.items():
        view, flat_slack = slack(wrapper[group][2]), slack(flat_row[2])
        if view is None and flat_slack is None:
            continue
        if view is None or flat_slack is None:
            uncompared.append(f"{group} timed in the {'flat' if view is None else 'wrapper'} session only")
            continue
        rows.append(Row(group, group, view, flat_slack, f"{flat_row[4]} -> {flat_row[5]}"))

    line = verdict("tif_top", run, rows, uncompared, "port groups", limit, pessimism)

    details.append(f"top view, {mode} {check} {corner}: worst slack in ps at each port group, wrapper and flat")
    details.append(f"{'group':<11} {'wrapper':>9} {'flat':>9} {'diff':>9}  wrapper port, flat path")
    for group, flat_row in flat.items():
        view, flat_slack = slack(wrapper[group][2]), slack(flat_row[2])
        if view is None or flat_slack is None:
            details.append(f"{group:<11} {'-' if view is None else f'{view:.1f}':>9}"
                           f" {'-' if flat_slack is None else f'{flat_slack:.1f}':>9}")
            continue
        details.append(f"{group:<11} {view:>9.1f} {flat_slack:>9.1f} {signed(round(view - flat_slack, 1)):>9}"
                       f"  {wrapper[group][3]}, {flat_row[4]} -> {flat_row[5]}")
    for text in uncompared:
        details.append(f"not compared: {text}")
    for row in flat_rows:
        if row[0] == "reference":
            details.append(f"reference {row[1]}: {row[2]}, early {row[3]} ps, late {row[4]} ps from the clock edge")
    if mode in CLK_MODES:
        details.append(f"clk paths, judged for pessimism: {', '.join(CLK_GROUPS['tif_top'])}")
    details.append(line)
    details.append("")
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the sessions' files")
    parser.add_argument("--run", action="append", required=True, help="MODE_CHECK_CORNER, e.g. func_setup_SS")
    parser.add_argument("--level", action="append", choices=LEVELS, help="view to judge, both by default")
    parser.add_argument("--limit", type=float, required=True, help="ps the view may read above flat timing")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="ps the view may read below flat timing on clk paths")
    parser.add_argument("--inputs-changed", action="store_true", help="the sessions' inputs changed during the run")
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--details", required=True, type=Path)
    arguments = parser.parse_args()
    levels = arguments.level or LEVELS
    limits = (arguments.limit, arguments.pessimism)

    lines = []
    details = [f"generated by scripts/view_agreement.py from the sessions in {arguments.dir}", ""]
    for name in arguments.run:
        run = name.split("_")
        if len(run) != 3:
            parser.error(f"run {name} is not MODE_CHECK_CORNER")
        base = arguments.dir / name
        mode, check, corner = run
        flat, flat_problem = read_session(base, "flat", run)
        times = []
        for kind in ("flat", "top", "wrapper"):
            status_file = base.with_name(f"{base.name}.{kind}.status")
            status = status_file.read_text().split() if status_file.exists() else []
            times.append(f"{kind} {status[1]} s" if len(status) > 1 else f"{kind} not run")
        details.append(f"sessions {mode} {check} {corner}: {', '.join(times)}")
        for level, kind, judge in (("tif_tile", "top", tile_view), ("tif_top", "wrapper", top_view)):
            if level not in levels:
                continue
            rows, problem = read_session(base, kind, run)
            problems = [text for text in (flat_problem, problem) if text]
            if problems:
                lines.append(f"FAIL view {level} {mode} {check} {corner}: {'; '.join(problems)}")
            else:
                lines.append(judge(run, flat, rows, details, *limits))

    if arguments.inputs_changed:
        lines.append("FAIL inputs: a netlist, SPEF, database or view changed during the run")
    failures = sum(line.startswith("FAIL") for line in lines)
    lines.append(f"{'FAIL' if failures else 'PASS'} view agreement: {failures} of {len(lines)} verdicts fail,"
                 f" limits {signed(arguments.limit)} ps and {signed(-arguments.pessimism)} ps on clk paths")

    arguments.summary.write_text("\n".join(lines) + "\n")
    arguments.details.write_text("\n".join(details) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
