"""Loop monitors over every run of the design's bench, with a table of each run's maxima."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

LOOP_LINES = {
    "dequeue": re.compile(r"^FIGURE loop_dequeue_max_cycles (\d+)$"),
    "grant": re.compile(r"^FIGURE loop_grant_max_cycles (\d+)$"),
    "measured": re.compile(r"^NOTE cycle \d+ \[\w+\] loops measured: (\d+) dequeues, (\d+) grants and (\d+) returns$"),
    "after_return": re.compile(r"^NOTE cycle \d+ \[\w+\] grant loops after returns: at most (\d+) cycles$"),
}
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(?: (\d+) errors)?")
LOOP_ERROR = re.compile(r"^ERROR .* (dequeue|grant) loop of engine \d lane \d: ")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_log(path, bounds):
    """Maxima, counts and verdict of one run, or the reason it can't be judged."""
    found = {}
    bench = None
    errors = 0
    loop_errors = 0
    other_errors = []
    for line in path.read_text(errors="replace").splitlines():
        for key, pattern in LOOP_LINES.items():
            match = pattern.match(line)
            if match:
                found[key] = [int(group) for group in match.groups()]
        match = VERDICT.match(line)
        if match:
            bench = match.group(1)
            errors = int(match.group(2) or 0)
        if line.startswith("ERROR"):
            if LOOP_ERROR.match(line):
                loop_errors += 1
            elif line != "ERROR further errors not printed":
                other_errors.append(line)
    row = {"dequeue": found.get("dequeue", [None])[0], "grant": found.get("grant", [None])[0],
           "after_return": found.get("after_return", [None])[0],
           "measured": found.get("measured"), "bench": bench, "errors": errors, "loop_errors": loop_errors,
           "other_errors": len(other_errors)}
    missing = [key for key in LOOP_LINES if key not in found]
    if missing:
        row["verdict"] = "unread"
        row["reason"] = "no loop lines (" + ", ".join(missing) + ")"
    elif bench is None:
        row["verdict"] = "unread"
        row["reason"] = "no BENCH line"
    elif row["dequeue"] > bounds["dequeue"] or row["grant"] > bounds["grant"]:
        row["verdict"] = "miss"
        row["reason"] = "loop over its bound"
    elif other_errors or bench != "PASS":
        row["verdict"] = "fail"
        row["reason"] = other_errors[0] if other_errors else "BENCH FAIL without an error line"
    else:
        row["verdict"] = "pass"
        row["reason"] = ""
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", default="tools/loopsim.sh")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--dequeue-bound", type=int, required=True)
    parser.add_argument("--grant-bound", type=int, required=True)
    parser.add_argument("--runs", nargs="*", help="only the runs of these tests")
    args = parser.parse_args()
    bounds = {"dequeue": args.dequeue_bound, "grant": args.grant_bound}

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    files.write_text("\n".join(design["files"] + args.macros + bench["files"]) + "\n")

    # RUNS
    rows = []
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        test = name.split(",")[0].removeprefix("test=")
        if args.runs and test not in args.runs:
            continue
        log = work / f"{name}.log"
        if log.exists():
            log.unlink()
        status = subprocess.run(["sh", args.sim, str(work), name, str(files)] + plusargs.split() +
                                [f"+period_ns={period}"]).returncode
        if log.exists():
            row = read_log(log, bounds)
        else:
            row = {"dequeue": None, "grant": None, "measured": None, "bench": None, "errors": 0, "loop_errors": 0,
                   "other_errors": 0, "verdict": "unread", "reason": "no log"}
        if status == 124:
            row["verdict"] = "unread"
            row["reason"] = "stopped at the time limit; " + row["reason"]
        elif status not in (0, 1):
            row["verdict"] = "unread"
            row["reason"] = f"simulator exit {status}; " + row["reason"]
        row["name"] = name
        row["test"] = test
        rows.append(row)
    if not rows:
        print("FAIL loops: no run selected")
        return 1

    # TABLE
    def cell(value):
        return "-" if value is None else str(value)

    width = max(len(row["name"]) for row in rows)
    lines = [f"bounds: dequeue loop {bounds['dequeue']} cycles, grant loop {bounds['grant']} cycles",
             "errors: the run's own count; loop and other lines: its printed ERROR lines (at most 40)",
             f"{'run':<{width}} {'dequeue max':>11} {'grant max':>9} {'after returns':>13} {'dequeues':>9} {'grants':>9} {'returns':>8} "
             f"{'errors':>6} {'loop lines':>10} {'other lines':>11}  verdict"]
    for row in rows:
        measured = row["measured"] or [None, None, None]
        lines.append(f"{row['name']:<{width}} {cell(row['dequeue']):>11} {cell(row['grant']):>9} "
                     f"{cell(row['after_return']):>13} {cell(measured[0]):>9} "
                     f"{cell(measured[1]):>9} {cell(measured[2]):>8} {row['errors']:>6} {row['loop_errors']:>10} "
                     f"{row['other_errors']:>11}  {row['verdict']}" + (f" ({row['reason']})" if row["reason"] else ""))
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # VERDICT
    workload = next((row for row in rows if row["test"] == "workload"), None)
    if workload is not None and workload["dequeue"] is not None and workload["grant"] is not None:
        print(f"FIGURE loop_dequeue_max_cycles {workload['dequeue']}")
        print(f"FIGURE loop_grant_max_cycles {workload['grant']}")
    failed = [row for row in rows if row["verdict"] != "pass"]
    for row in failed:
        print(f"FAIL loops {row['name']}: {row['verdict']}, {row['reason']}")
    if failed:
        return 1
    print(f"PASS loops: {len(rows)} runs within both bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
