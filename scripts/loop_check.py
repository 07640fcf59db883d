"""Loop monitors over every run of the design's bench, with a table of each run's loops."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

KINDS = ("dequeue", "grant", "return")
CUTS = ("reset", "error", "end", "restart")
FIGURE = re.compile(r"^FIGURE loop_(dequeue|grant|return)_max_cycles (\d+|none)$")
CLOSED = re.compile(r"^LOOP (dequeue|grant|return) started (\d+) closed (\d+) "
                    r"max (?:none|(\d+) engine (\d) lane (\d) from (\d+) to (\d+)) over (\d+)$")
CUT = re.compile(r"^LOOP (dequeue|grant|return) cut (reset|error|end|restart) (\d+) longest (none|\d+) over (\d+)$")
HISTOGRAM = re.compile(r"^LOOP (dequeue|grant|return) histogram((?: \d+:\d+)+) (\d+)\+:(\d+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(?: (\d+) errors)?")
LOOP_ERROR = re.compile(r"^ERROR .* (dequeue|grant|return) loop of engine \d lane \d: ")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def parse_loops(lines):
    """Loop lines of one log by kind, and the reasons they can't be used."""
    loops = {kind: {"figure": None, "closed": None, "cut": {}, "histogram": None} for kind in KINDS}
    problems = []

    def put(kind, key, value, line):
        if loops[kind][key] is not None:
            problems.append(f"line twice: {line}")
        loops[kind][key] = value

    for line in lines:
        match = FIGURE.match(line)
        if match:
            put(match.group(1), "figure", None if match.group(2) == "none" else int(match.group(2)), line)
            continue
        if not line.startswith("LOOP "):
            continue
        match = CLOSED.match(line)
        if match:
            groups = match.groups()
            most = None if groups[3] is None else {"cycles": int(groups[3]), "engine": int(groups[4]),
                                                   "lane": int(groups[5]), "from": int(groups[6]),
                                                   "to": int(groups[7])}
            put(groups[0], "closed", {"started": int(groups[1]), "closed": int(groups[2]), "max": most,
                                      "over": int(groups[8])}, line)
            continue
        match = CUT.match(line)
        if match:
            kind, cause = match.group(1), match.group(2)
            if cause in loops[kind]["cut"]:
                problems.append(f"line twice: {line}")
            loops[kind]["cut"][cause] = {"count": int(match.group(3)),
                                         "longest": None if match.group(4) == "none" else int(match.group(4)),
                                         "over": int(match.group(5))}
            continue
        match = HISTOGRAM.match(line)
        if match:
            buckets = {}
            for pair in match.group(2).split():
                cycles, count = pair.split(":")
                buckets[int(cycles)] = int(count)
            put(match.group(1), "histogram", {"buckets": buckets, "top": int(match.group(3)),
                                              "top_count": int(match.group(4))}, line)
            continue
        problems.append(f"unparsed line: {line}")

    for kind in KINDS:
        entry = loops[kind]
        if entry["closed"] is None or entry["histogram"] is None:
            problems.append(f"no {kind} loop lines")
            continue
        missing = [cause for cause in CUTS if cause not in entry["cut"]]
        if missing:
            problems.append(f"no {kind} cut lines ({', '.join(missing)})")
    return loops, problems


def check_loops(loops, bounds):
    """Reasons that the loop lines of one log disagree with each other."""
    problems = []
    for kind in KINDS:
        entry = loops[kind]
        closed = entry["closed"]
        histogram = entry["histogram"]
        bound = bounds[kind]
        counts = dict(histogram["buckets"])
        counts[histogram["top"]] = histogram["top_count"]
        cut_count = sum(cut["count"] for cut in entry["cut"].values())
        if sum(counts.values()) != closed["closed"]:
            problems.append(f"{kind} histogram holds {sum(counts.values())} loops, not {closed['closed']}")
        if closed["started"] != closed["closed"] + cut_count:
            problems.append(f"{kind} loops started {closed['started']}, closed and cut {closed['closed'] + cut_count}")
        over = sum(count for cycles, count in counts.items() if cycles > bound)
        if over != closed["over"]:
            problems.append(f"{kind} loops over {bound} are {over} in the histogram, {closed['over']} in the count")
        most = closed["max"]
        figure = entry["figure"]
        if most is None:
            if closed["closed"] != 0:
                problems.append(f"{kind} maximum missing for {closed['closed']} loops")
        else:
            top = max(cycles for cycles, count in counts.items() if count) if closed["closed"] else None
            expected = most["cycles"] if most["cycles"] < histogram["top"] else histogram["top"]
            if top != expected:
                problems.append(f"{kind} maximum {most['cycles']} against the histogram's {top}")
            if most["to"] - most["from"] + bounds["arbiter"] != most["cycles"]:
                problems.append(f"{kind} maximum {most['cycles']} against its cycles {most['from']} to {most['to']}")
        if figure != (None if most is None else most["cycles"]):
            problems.append(f"{kind} figure {figure} against the maximum {None if most is None else most['cycles']}")
        for cause, cut in entry["cut"].items():
            if (cut["count"] == 0) != (cut["longest"] is None) or cut["over"] > cut["count"] or \
                    (cut["over"] > 0 and cut["longest"] <= bound) or \
                    (cut["longest"] is not None and cut["longest"] > bound and cut["over"] == 0):
                problems.append(f"{kind} loops cut by {cause}: {cut['count']}, longest {cut['longest']}, "
                                f"over {cut['over']}")
    return problems


def read_log(path, bounds):
    """Loops and verdict of one run, or the reason it can't be judged."""
    lines = path.read_text(errors="replace").splitlines()
    bench = None
    errors = 0
    loop_errors = 0
    other_errors = []
    for line in lines:
        match = VERDICT.match(line)
        if match:
            bench = match.group(1)
            errors = int(match.group(2) or 0)
        if line.startswith("ERROR"):
            if LOOP_ERROR.match(line):
                loop_errors += 1
            elif line != "ERROR further errors not printed":
                other_errors.append(line)
    loops, problems = parse_loops(lines)
    if not problems:
        problems = check_loops(loops, bounds)
    row = {"loops": loops, "bench": bench, "errors": errors, "loop_errors": loop_errors,
           "other_errors": len(other_errors)}
    if problems:
        row["loops"] = None
        row["verdict"] = "unread"
        row["reason"] = "; ".join(problems[:3])
        return row
    over = sum(loops[kind]["closed"]["over"] + sum(cut["over"] for cut in loops[kind]["cut"].values())
               for kind in KINDS)
    row["over"] = over
    if bench is None:
        row["verdict"] = "unread"
        row["reason"] = "no BENCH line"
    elif over > errors:
        row["verdict"] = "unread"
        row["reason"] = f"{over} loops over their bound but {errors} errors in the BENCH line"
    elif over:
        row["verdict"] = "miss"
        row["reason"] = f"loops over their bound: {over}"
    elif other_errors or bench != "PASS":
        row["verdict"] = "fail"
        row["reason"] = other_errors[0] if other_errors else "BENCH FAIL without an error line"
    else:
        row["verdict"] = "pass"
        row["reason"] = ""
    return row


def where(most):
    return f"e{most['engine']}.l{most['lane']} {most['from']}-{most['to']}"


def table(rows, columns):
    """Rows of cells under their headings, each column as wide as its widest cell."""
    widths = [max([len(heading)] + [len(row[i]) for row in rows]) for i, heading in enumerate(columns)]
    lines = ["  ".join(heading.ljust(width) for heading, width in zip(columns, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def report(rows, bounds):
    lines = [f"bounds: dequeue loop {bounds['dequeue']} cycles, grant loop {bounds['grant']} cycles from a grant "
             f"and from a return",
             "max: longest loop closed by its next offer, at engine.lane, from the cycle of the outcome that started "
             "it to the cycle its next offer was seen",
             "over: closed and cut loops over the bound; cut: loops that lost their next offer to a reset, an engine "
             "error, the end of the run or a new outcome; longest cut: the most cycles a cut loop is known to take",
             "errors: the run's own count; loop and other lines: its printed ERROR lines (at most 40)", ""]
    main = []
    histograms = []
    cuts = []
    for row in rows:
        loops = row["loops"]
        if loops is None:
            main.append([row["name"]] + ["-"] * 9 + [str(row["errors"]), str(row["loop_errors"]),
                         str(row["other_errors"]), f"{row['verdict']} ({row['reason']})"])
            histograms.append([row["name"], "-"])
            continue
        cells = [row["name"]]
        for kind in KINDS:
            most = loops[kind]["closed"]["max"]
            cells += ["none", ""] if most is None else [str(most["cycles"]), where(most)]
        cells.append("/".join(str(loops[kind]["closed"]["over"] + sum(cut["over"] for cut in loops[kind]["cut"].values()))
                              for kind in KINDS))
        cut_counts = [sum(cut["count"] for cut in loops[kind]["cut"].values()) for kind in KINDS]
        longest = [cut["longest"] for kind in KINDS for cut in loops[kind]["cut"].values() if cut["longest"] is not None]
        cells.append("/".join(str(count) for count in cut_counts))
        cells.append(str(max(longest)) if longest else "-")
        cells += [str(row["errors"]), str(row["loop_errors"]), str(row["other_errors"]),
                  row["verdict"] + (f" ({row['reason']})" if row["reason"] else "")]
        main.append(cells)

        spread = []
        for kind in KINDS:
            histogram = loops[kind]["histogram"]
            buckets = [f"{cycles}:{count}" for cycles, count in sorted(histogram["buckets"].items()) if count]
            if histogram["top_count"]:
                buckets.append(f"{histogram['top']}+:{histogram['top_count']}")
            spread.append(f"{kind} " + (" ".join(buckets) if buckets else "none"))
        histograms.append([row["name"], " | ".join(spread)])

        for kind in KINDS:
            for cause in CUTS:
                cut = loops[kind]["cut"][cause]
                if cut["count"]:
                    cuts.append([row["name"], kind, cause, str(cut["count"]), str(cut["longest"]), str(cut["over"])])

    lines += table(main, ["run", "dequeue max", "where", "grant max", "where", "return max", "where",
                          "over d/g/r", "cut d/g/r", "longest cut", "errors", "loop lines", "other lines",
                          "verdict"])
    lines += ["", "closed loops by cycles, empty buckets left out"]
    lines += table(histograms, ["run", "histogram"])
    lines += ["", "cut loops"]
    lines += table(cuts, ["run", "kind", "cut by", "loops", "longest", "over"]) if cuts else ["none"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", default="tools/loopsim.sh")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--rtl", default="rtl", help="another copy of the RTL folder")
    parser.add_argument("--dequeue-bound", type=int, required=True)
    parser.add_argument("--grant-bound", type=int, required=True)
    parser.add_argument("--runs", nargs="*", help="only the runs of these tests")
    args = parser.parse_args()

    # The grant loop from a return has the grant loop's bound. Loops count 3 arbiter cycles past the next offer.
    bounds = {"dequeue": args.dequeue_bound, "grant": args.grant_bound, "return": args.grant_bound, "arbiter": 3}

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    sources = [str(Path(args.rtl) / Path(name).relative_to("rtl")) for name in design["files"]]
    files.write_text("\n".join(sources + args.macros + bench["files"]) + "\n")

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
            row = {"loops": None, "bench": None, "errors": 0, "loop_errors": 0, "other_errors": 0,
                   "verdict": "unread", "reason": "no log"}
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
    lines = report(rows, bounds)
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # VERDICT
    workload = next((row for row in rows if row["test"] == "workload"), None)
    if workload is not None and workload["loops"] is not None:
        for kind in KINDS:
            figure = workload["loops"][kind]["figure"]
            print(f"FIGURE loop_{kind}_max_cycles {'none' if figure is None else figure}")
    failed = [row for row in rows if row["verdict"] != "pass"]
    for row in failed:
        print(f"FAIL loops {row['name']}: {row['verdict']}, {row['reason']}")
    if failed:
        return 1
    print(f"PASS loops: {len(rows)} runs within their bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
