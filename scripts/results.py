#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# results.py    Results section of the datasheet from a run
# ----------------------------------------------------------------------------

"""Write doc/results.rst from one run's reports.

Usage: results.py RUN COMMIT SIGNOFF_DIR CHECKS_DIR RESULTS_DIR OUT

RUN and COMMIT name the run in the text. SIGNOFF_DIR holds report.json of
the whole sign-off run, CHECKS_DIR the logs of `make checks`, RESULTS_DIR
those of `make timing-summary chain-crossings`. A missing report or an
unparsed line stops the script with an error, so that no figure is left
out silently.
"""

import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typ", "fast")
CORNER_NAMES = {"slow": "Slow", "typ": "Typical", "fast": "Fast"}


def fail(message):
    sys.exit(f"results.py: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def search(pattern, text, source):
    found = re.search(pattern, text, re.M)
    if not found:
        fail(f"no line matching '{pattern}' in {source}")
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ns(value):
    return f"{float(value):+.3f}"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def timing(results):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            source = Path(results) / "timing" / f"{mode}_{corner}.tsv"
            for line in read(source).splitlines():
                fields = line.split("\t")
                if len(fields) != 11:
                    fail(f"unparsed line in {source}: {line}")
                figures[(fields[0], fields[1], fields[2])] = fields[3:]
            for kind in ("setup", "hold"):
                if (mode, corner, kind) not in figures:
                    fail(f"no {kind} line in {source}")
    return figures


def chains(results):
    crossings = {}
    for corner in CORNERS:
        source = Path(results) / "chains" / f"{corner}.tsv"
        rows = [line.split("\t") for line in read(source).splitlines()]
        for row in rows:
            if len(row) != 10:
                fail(f"unparsed line in {source}: {row}")
        crossings[corner] = rows
        log = read(Path(results) / "chains" / f"{corner}.log")
        found = search(r"^(\d+) crossings, (\d+) lockup latches", log, f"chains/{corner}.log")
        crossings[f"{corner}_lockups"] = int(found.group(2))
    return crossings


def check_log(checks, folder, corner):
    matches = sorted((Path(checks) / folder).glob(f"*_{corner}.log"))
    matches = [path for path in matches if "_shift" not in path.name]
    if len(matches) != 1:
        fail(f"expected one log for {corner} in {checks}/{folder}, found {len(matches)}")
    return matches[0].read_text(), str(matches[0])


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def signoff_slack(report, kind, mode, corner):
    """Sign-off's worst slack of one check, mode and corner from report.json."""
    names = [name for name in report["figures"]
             if re.fullmatch(rf"{kind}_slack_{mode}_{corner}_.+_ns", name)]
    if len(names) != 1:
        fail(f"expected one {kind} slack of {mode} {corner} in report.json, found {len(names)}")
    return report["figures"][names[0]]


def timing_section(figures, report):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = figures[(mode, corner, "setup")]
            hold = figures[(mode, corner, "hold")]
            rows.append([mode, CORNER_NAMES[corner], ns(setup[0]), f"{float(setup[1]):.3f}", setup[2],
                         ns(hold[0]), f"{float(hold[1]):.3f}", hold[2],
                         ns(signoff_slack(report, "setup", mode, corner)),
                         ns(signoff_slack(report, "hold", mode, corner))])
    text = ["The worst slack (WNS), the total negative slack (TNS) and the number of failing",
            "endpoints of each mode and corner are given below, in ns. They are read with the",
            "cell libraries that the flow reads (the kit's, revision 0.1.4). Sign-off reads the",
            "flow platform's older copy (0.1.3), and its worst setup and hold slack are in the",
            "last two columns.", "",
            table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Failing", "Hold WNS", "Hold TNS", "Failing",
                   "Sign-off setup", "Sign-off hold"],
                  rows), ""]
    worst_rows = []
    for mode in MODES:
        corner = min(CORNERS, key=lambda name: float(figures[(mode, name, "hold")][0]))
        hold = figures[(mode, corner, "hold")]
        worst_rows.append([mode, CORNER_NAMES[corner], ns(hold[0]), hold[4], hold[5],
                           f"{hold[6]} to {hold[7]}"])
    text += ["The worst hold path of each mode is given below.", "",
             table(["Mode", "Corner", "Slack", "Start", "End", "Clocks"], worst_rows), ""]
    return "\n".join(text)


def link_section(figures, report):
    rows = []
    for corner in CORNERS:
        setup = figures.get(("func", corner, "link_setup"))
        hold = figures.get(("func", corner, "link_hold"))
        if setup is None or hold is None:
            fail(f"no link window lines for {corner}")
        rows.append([CORNER_NAMES[corner], ns(setup[0]), setup[5], ns(hold[0]), hold[5]])
    return "\n".join([
        "link_data and link_frame are timed against the forwarded clock at the",
        "link_clk pin (6.4 ns setup and 1 ns hold before and after its rising edge).",
        "The worst slack of the 17 outputs is given below.", "",
        table(["Corner", "Setup slack", "Worst output", "Hold slack", "Worst output"], rows), ""])


def insertion_section(checks):
    rows = []
    for corner in CORNERS:
        log, source = check_log(checks, "fe_insertion", corner)
        every = search(r"^clk_fe insertion, every flop\s+pass ([\d.]+) ns", log, source)
        xoff = search(r"^clk_fe insertion, XOFF flops\s+pass ([\d.]+) ns at (\S+)", log, source)
        rows.append([CORNER_NAMES[corner], every.group(1), xoff.group(1), xoff.group(2).split("/")[0]])
    return "\n".join([
        "The clk_fe insertion from the clk_fe pad to the flop clock pins is given below, in ns.",
        "The limits are 3.5 ns at every flop and 2.4 ns at the XOFF flops.", "",
        table(["Corner", "Every flop", "XOFF flops", "Latest XOFF flop"], rows), ""])


def shift_section(checks, crossings):
    log, source = check_log(checks, "shift_groups", "slow")
    sizes = re.findall(r"^Group (\d) size\s+pass\s+(\d+) flops, ([\d.]+)% of (\d+)", log, re.M)
    if len(sizes) != 4:
        fail(f"group sizes not found in {source}")
    size_rows = [[group, flops, f"{share}%"] for group, flops, share, _ in sizes]
    separation_rows = []
    for corner in CORNERS:
        log, source = check_log(checks, "shift_groups", corner)
        found = re.findall(r"^Separation, group (\d) to (\d)\s+pass ([\d.]+) ns", log, re.M)
        if len(found) != 4:
            fail(f"separations not found in {source}")
        separation_rows.append([CORNER_NAMES[corner]] + [value for _, _, value in found])
    crossing_rows = []
    for index, row in enumerate(crossings["slow"]):
        holds = [f"{float(crossings[corner][index][9]):.3f}" for corner in CORNERS]
        crossing_rows.append([row[0], row[1], f"{row[4]} to {row[5]}", row[7]] + holds)
    lockups = crossings["slow_lockups"]
    return "\n".join([
        "The scan flops fall into four shift groups, given below at every corner.", "",
        table(["Group", "Flops", "Share"], size_rows), "",
        "The separation between adjacent group edges at the flops is given below, in ns",
        "(limit 15 ns).", "",
        table(["Corner", "0 to 1", "1 to 2", "2 to 3", "3 to 0"], separation_rows), "",
        f"The chains hold {lockups} lockup latches. Every chain step between clock trees or",
        "shift groups is listed below with its hold slack in shift at each corner, in ns.", "",
        table(["Chain", "Position", "Trees", "Receiving pin", "Slow", "Typical", "Fast"], crossing_rows), ""])


def ir_section(checks, report):
    items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    power = report["checks"]["power"]["figures"]
    total = power["power_mw"]["value"]
    pads = power["pad_power_mw"]["value"]
    core = total - pads
    rows = []
    for rail in ("VDD", "VSS"):
        if f"drop/{rail}" not in items:
            fail(f"no drop/{rail} item in the sign-off ir check")
        found = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                         items[f"drop/{rail}"])
        if not found:
            fail(f"unparsed ir item: {items[f'drop/{rail}']}")
        drop = float(found.group(2))
        rows.append([rail, "Functional", f"{core:.1f}", f"{drop:.2f}", f"{drop * 1.25:.2f}",
                     f"{found.group(3)} ({found.group(4)}, {found.group(5)})"])
    shift_power = None
    for rail in ("VDD", "VSS"):
        log, source = check_log(checks, "shift_ir", "typ")
        shift_power = float(search(r"^Core power read\s+pass ([\d.]+) mW", log, source).group(1))
        found = search(rf"^{rail} drop at 1.25 x load\s+pass ([\d.]+) mV \(([\d.]+) mV simulated\).*worst at (\S+) at \(([\d.]+), ([\d.]+)\)",
                       log, source)
        rows.append([rail, "Shift, random data", f"{shift_power:.1f}", found.group(2), found.group(1),
                     f"{found.group(3)} ({found.group(4)}, {found.group(5)})"])
    heavier = "functional" if core >= shift_power else "shift"
    return "\n".join([
        "Static IR drop is given below for each rail at the typical corner, for the",
        "functional workload (sign-off's power and IR checks) and for random-data shift",
        "(the project's shift IR check), at the load and at 1.25 times the load. The pads'",
        "own current is left out of both. The limit is 24 mV at 1.25 times the heavier load.", "",
        table(["Rail", "Load", "Core power (mW)", "Drop (mV)", "At 1.25 x (mV)", "Worst at (um)"], rows), "",
        f"The {heavier} load is the heavier one. The functional power of {total:.1f} mW includes",
        f"{pads:.1f} mW in the pads.", ""])


# ----------------------------------------------------------------------------
# Page
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 7:
        fail(__doc__)
    run, commit, signoff, checks, results, out = sys.argv[1:]
    report = json.loads(read(Path(signoff) / "report.json"))
    figures = timing(results)
    crossings = chains(results)
    page = [
        "..",
        "   " + "-" * 76,
        "   results.rst    Timing, shift, IR and clock results of a run",
        "   " + "-" * 76,
        f"   Generated by scripts/results.py from run {run}; do not edit.",
        "",
        "==========================",
        "Lorca-LLR results",
        "==========================",
        "",
        f"These are the results of run {run} on the chip's final database (commit {commit}).",
        "Timing is read at sign-off's parasitics, one mode and corner a session, and every",
        f"figure comes from that run's reports. The sign-off verdict of the run is SIGNOFF {report['verdict']}.",
        "",
        "1. Setup and hold",
        "=================",
        "",
        timing_section(figures, report),
        "2. Link data window",
        "===================",
        "",
        link_section(figures, report),
        "3. Shift",
        "========",
        "",
        shift_section(checks, crossings),
        "4. Static IR drop",
        "=================",
        "",
        ir_section(checks, report),
        "5. clk_fe insertion",
        "===================",
        "",
        insertion_section(checks),
    ]
    Path(out).write_text("\n".join(page).rstrip() + "\n")
    print(f"results.py: {out} written from run {run}")


if __name__ == "__main__":
    main()
