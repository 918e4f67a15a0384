#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timer_table.py    Setup slack by wire model at the worst endpoints
# ----------------------------------------------------------------------------

"""Setup slack of the worst endpoints at each stage's wire estimate.

Usage: timer_table.py RESULTS_DIR WORK_HOME [COUNT]

RESULTS_DIR holds a run's 3_place.odb, 5_1_grt.odb and 6_final.odb.
The COUNT (default 20) worst setup endpoints of 6_final.odb at sign-off's
parasitics (func, slow corner) are timed again on the placement estimate
of 3_place.odb, on the global-route estimate of 5_1_grt.odb, and on both
estimates of 6_final.odb, each with the platform's wire values (stock)
and with the project's (fitted). Sessions run in WORK_HOME, two at a time
at 4 threads each. The tables are printed as reStructuredText.
"""

import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
THREADS = 4
JOBS = 2

# Tag, database, wires, clocks; the placed database has no clock tree yet
ESTIMATES = [
    ("place_stock", "3_place.odb", "placement", "stock", "ideal"),
    ("place_fitted", "3_place.odb", "placement", "project", "ideal"),
    ("grt_stock", "5_1_grt.odb", "global_routing", "stock", "propagated"),
    ("grt_fitted", "5_1_grt.odb", "global_routing", "project", "propagated"),
    ("final_place_stock", "6_final.odb", "placement", "stock", "propagated"),
    ("final_place_fitted", "6_final.odb", "placement", "project", "propagated"),
    ("final_grt_stock", "6_final.odb", "global_routing", "stock", "propagated"),
    ("final_grt_fitted", "6_final.odb", "global_routing", "project", "propagated"),
]

TABLES = [
    ("Stage databases", [("place_stock", "3_place, stock"), ("place_fitted", "3_place, fitted"),
                         ("grt_stock", "5_1_grt, stock"), ("grt_fitted", "5_1_grt, fitted")]),
    ("Routed database", [("final_place_stock", "placement, stock"), ("final_place_fitted", "placement, fitted"),
                         ("final_grt_stock", "global route, stock"),
                         ("final_grt_fitted", "global route, fitted")]),
]


def session(work, tag, settings):
    log = os.path.join(work, f"timer_{tag}.log")
    command = ["make", "-C", os.environ["FLOW_HOME"], "--no-print-directory",
               f"DESIGN_CONFIG={HERE}/config.mk", f"WORK_HOME={work}", f"FLOW_VARIANT=timer_{tag}",
               f"NUM_CORES={THREADS}", "CORNERS=slow", "run",
               f"RUN_SCRIPT={HERE}/timer_correlation.tcl", f"RUN_LOG_NAME_STEM=timer_{tag}"]
    environment = dict(os.environ, LORCA_TIMER_MODE="func", **settings)
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    if status != 0 or "[ERROR" in text:
        sys.exit(f"Session {tag} failed (status {status}), see {log}")
    return text


def slacks(text, message, tag):
    found = dict((name, float(value)) for name, value in
                 re.findall(rf"FLW-{message}\] \w+ (\S+) (-?[0-9.]+)", text))
    if not found:
        sys.exit(f"Session {tag} printed no FLW-{message} line")
    return found


def table(title, columns, endpoints, reference, results):
    headers = ["Endpoint", "Routed"] + [label for _, label in columns]
    rows = [[name, f"{reference[name]:+.3f}"] + [f"{results[tag][name]:+.3f}" for tag, _ in columns]
            for name in endpoints]
    errors = {tag: [results[tag][name] - reference[name] for name in endpoints] for tag, _ in columns}
    rows.append(["Mean error", ""] + [f"{sum(errors[tag]) / len(endpoints):+.3f}" for tag, _ in columns])
    rows.append(["Largest error", ""] + [f"{max(errors[tag], key=abs):+.3f}" for tag, _ in columns])
    widths = [max(len(row[index]) for row in rows + [headers]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[:-2]]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[-2:]]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    results_dir, work = (os.path.abspath(path) for path in sys.argv[1:3])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 20
    os.makedirs(work, exist_ok=True)

    # Reference: routed wires as sign-off extracts them
    text = session(work, "routed", {"LORCA_TIMER_ODB": f"{results_dir}/6_final.odb",
                                    "LORCA_TIMER_RC": "signoff", "LORCA_TIMER_WORST": str(count)})
    worst = re.findall(r"FLW-0903\] worst (\S+) (-?[0-9.]+)", text)
    if len(worst) != count:
        sys.exit(f"The routed session gave {len(worst)} endpoints, not {count}")
    endpoints = [name for name, _ in worst]
    reference = {name: float(value) for name, value in worst}
    endpoint_file = os.path.join(work, "timer_endpoints.txt")
    with open(endpoint_file, "w") as stream:
        stream.write("\n".join(endpoints) + "\n")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
        jobs = {tag: pool.submit(session, work, tag, {
            "LORCA_TIMER_ODB": f"{results_dir}/{database}", "LORCA_TIMER_RC": wires,
            "LORCA_TIMER_WIRES": values, "LORCA_TIMER_CLOCKS": clocks,
            "LORCA_TIMER_ENDPOINTS": endpoint_file}) for tag, database, wires, values, clocks in ESTIMATES}
        for tag, job in jobs.items():
            results[tag] = slacks(job.result(), "0904", tag)
            missing = [name for name in endpoints if name not in results[tag]]
            if missing:
                sys.exit(f"Session {tag} gave no slack for {missing[0]}")

    print(f"Setup slack (ns), func, slow corner, {count} worst endpoints of {results_dir}/6_final.odb\n")
    for title, columns in TABLES:
        print(table(title, columns, endpoints, reference, results))


if __name__ == "__main__":
    main()
