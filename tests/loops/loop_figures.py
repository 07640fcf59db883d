"""Loop figures of the lane engine under one-bank traffic, from runs of its loop traffic bench."""
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KINDS = ("grant", "return")

# A loop at the pins runs from the cycle of the outcome on grant_valid or ret_valid to the first cycle of the
# lane's next offer on cand_data. The loop table counts one cycle more before it, from the arbiter's grant
# register, and two after it, for the arbiter's input register and first stage.
ARBITER = 3

TRAFFIC = re.compile(r"^LOOPS traffic depth (\d+) seed (\d+) cycles (\d+) bank (\d) grants (\d+) returns (\d+) both (\d+) "
                     r"enqueues (\d+) new (\d+) added (\d+) enq_valid (\d+) skipped (\d+) empty_slots (\d+)$")
CLOSED = re.compile(r"^LOOPS (grant|return) closed (\d+) max (?:none|(\d+) lane (\d) qp (\d+) from (\d+) to (\d+)) "
                    r"unmeasured (\d+)$")
OPEN = re.compile(r"^LOOPS (grant|return) open (\d+) longest (\d+)$")
LANES = re.compile(r"^LOOPS (grant|return) lanes((?: \d:\d+/\d+){8})$")
HISTOGRAM = re.compile(r"^LOOPS (grant|return) histogram((?: \d+:\d+)*) (\d+)\+:(\d+)$")
CHECKPOINT = re.compile(r"^LOOPS at (\d+) grant max (\d+) return max (\d+)$")
END = "LOOPS end"
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")

PHRASE = "worst seen in bank traffic"
FIGURES = re.compile(r"worst seen in bank traffic: (\d+) after a grant, (\d+) after a return")


def read_log(path, cycles):
    """Figures of one run, and the reasons it can't be used."""
    problems = []
    if not path.exists():
        return None, ["no log"]
    run = {"traffic": None, "closed": {}, "open": {}, "lanes": {}, "histogram": {}, "checkpoints": [], "end": False,
           "verdict": None}
    errors = []
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith(("ERROR", "FAIL")) or "error:" in line:
            errors.append(line)
            continue
        match = VERDICT.match(line)
        if match:
            run["verdict"] = match.group(1)
            continue
        if not line.startswith("LOOPS"):
            continue
        if line == END:
            run["end"] = True
            continue
        match = TRAFFIC.match(line)
        if match:
            keys = ("depth", "seed", "cycles", "bank", "grants", "returns", "both", "enqueues", "new", "added",
                    "enq_valid", "skipped", "empty_slots")
            run["traffic"] = dict(zip(keys, (int(value) for value in match.groups())))
            continue
        match = CLOSED.match(line)
        if match:
            kind, count, most = match.group(1), int(match.group(2)), match.group(3)
            run["closed"][kind] = {"count": count, "unmeasured": int(match.group(8)),
                                   "max": None if most is None else int(most),
                                   "lane": None if most is None else int(match.group(4)),
                                   "qp": None if most is None else int(match.group(5)),
                                   "from": None if most is None else int(match.group(6)),
                                   "to": None if most is None else int(match.group(7))}
            continue
        match = OPEN.match(line)
        if match:
            run["open"][match.group(1)] = {"count": int(match.group(2)), "longest": int(match.group(3))}
            continue
        match = LANES.match(line)
        if match:
            lanes = {}
            for item in match.group(2).split():
                lane, rest = item.split(":")
                most, count = rest.split("/")
                lanes[int(lane)] = (int(most), int(count))
            run["lanes"][match.group(1)] = lanes
            continue
        match = HISTOGRAM.match(line)
        if match:
            buckets = {int(pair.split(":")[0]): int(pair.split(":")[1]) for pair in match.group(2).split()}
            buckets[int(match.group(3))] = buckets.get(int(match.group(3)), 0) + int(match.group(4))
            run["histogram"][match.group(1)] = {"buckets": buckets, "top": int(match.group(3))}
            continue
        match = CHECKPOINT.match(line)
        if match:
            run["checkpoints"].append(tuple(int(value) for value in match.groups()))
            continue
        problems.append(f"unparsed line: {line}")

    # Completeness
    if errors:
        problems.append(f"{len(errors)} error lines, first: {errors[0]}")
    if not run["end"]:
        problems.append("the run did not reach its end")
    if run["verdict"] != "PASS":
        problems.append("no BENCH PASS line")
    if run["traffic"] is None:
        problems.append("no traffic line")
    elif run["traffic"]["cycles"] != cycles:
        problems.append(f"{run['traffic']['cycles']} cycles run, not {cycles}")
    for kind in KINDS:
        for part in ("closed", "open", "lanes", "histogram"):
            if kind not in run[part]:
                problems.append(f"no {kind} {part} line")
    if problems:
        return None, problems

    # Agreement between the lines of each kind
    for kind in KINDS:
        closed = run["closed"][kind]
        histogram = run["histogram"][kind]
        lanes = run["lanes"][kind]
        if closed["count"] == 0 or closed["max"] is None:
            problems.append(f"no {kind} loop measured")
            continue
        if sum(histogram["buckets"].values()) != closed["count"]:
            problems.append(f"{kind} histogram holds {sum(histogram['buckets'].values())} loops, not {closed['count']}")
        top = max(cycles for cycles, count in histogram["buckets"].items() if count)
        if top != min(closed["max"], histogram["top"]):
            problems.append(f"{kind} maximum {closed['max']} against the histogram's {top}")
        if closed["to"] - closed["from"] != closed["max"]:
            problems.append(f"{kind} maximum {closed['max']} against its cycles {closed['from']} to {closed['to']}")
        if sum(count for _, count in lanes.values()) != closed["count"]:
            problems.append(f"{kind} loops by lane do not add up to {closed['count']}")
        if max(most for most, _ in lanes.values()) != closed["max"]:
            problems.append(f"{kind} maximum {closed['max']} against the lanes' {max(m for m, _ in lanes.values())}")
    if problems:
        return None, problems
    return run, []


def worst(run, kind):
    """Most cycles of a loop at the pins, closed or still open at the end, as (cycles, closed)."""
    closed = run["closed"][kind]["max"]
    still_open = run["open"][kind]["longest"] if run["open"][kind]["count"] else 0
    return (closed, True) if closed >= still_open else (still_open, False)


def settled(run, kind):
    """First checkpoint at which the run's maximum of a kind had its final value."""
    index = 1 if kind == "grant" else 2
    final = run["closed"][kind]["max"]
    for point in run["checkpoints"]:
        if point[index] == final:
            return point[0]
    return None


def stated_figures(path):
    """The pair of loop figures in the pending row loops, or the reason it can't be read."""
    if not path.exists():
        return None, f"{path} missing"
    rows = [line for line in path.read_text().splitlines() if line.split(maxsplit=1)[:1] == ["loops"]]
    if len(rows) != 1:
        return None, f"{len(rows)} rows keyed loops in {path}, not 1"
    row = rows[0]
    count = row.count(PHRASE)
    if count != 1:
        return None, f"the row loops of {path} holds '{PHRASE}' {count} times, not once"
    match = FIGURES.search(row)
    if match is None:
        start = row.index(PHRASE)
        return None, f"unparsed figures in the row loops of {path}: '{row[start:start + 80]}'"
    return {"grant": int(match.group(1)), "return": int(match.group(2))}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", default="tools/looptraffic.sh")
    parser.add_argument("--rtl", default="rtl", help="the folder of the lane engine's RTL")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=1, help="runs side by side, one simulator thread each")
    parser.add_argument("--pending", help="check the maxima against the figures of this file's row loops")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Stated figures first, so that a row that can't be read fails before the runs
    stated = None
    if args.pending:
        stated, problem = stated_figures(Path(args.pending))
        if problem:
            print(f"FAIL loop figures: {problem}")
            return 1

    # RUNS
    names = {seed: f"depth{args.depth}_seed{seed}" for seed in args.seeds}
    status = {}
    seconds = {}
    waiting = list(args.seeds)
    running = {}
    started = time.time()
    while waiting or running:
        while waiting and len(running) < max(1, args.jobs):
            seed = waiting.pop(0)
            log = work / f"{names[seed]}.log"
            if log.exists():
                log.unlink()
            environment = dict(os.environ, SEED=str(seed), THREADS="1")
            command = ["sh", args.sim, str(work), names[seed], str(args.depth), args.rtl, f"+seed={seed}",
                       f"+cycles={args.cycles}"]
            running[seed] = (subprocess.Popen(command, env=environment), time.time())
        for seed, (process, start) in list(running.items()):
            if process.poll() is not None:
                status[seed] = process.returncode
                seconds[seed] = time.time() - start
                del running[seed]
        time.sleep(0.2)
    total = time.time() - started

    # TABLE
    rows = []
    runs = {}
    failed = []
    measured = {kind: None for kind in KINDS}
    for seed in args.seeds:
        run, problems = read_log(work / f"{names[seed]}.log", args.cycles)
        if status[seed] == 124:
            problems = ["stopped at the time limit"] + problems
        elif status[seed] != 0:
            problems = [f"simulator exit {status[seed]}"] + problems
        if problems:
            failed.append(f"seed {seed}: {'; '.join(problems[:3])}")
            rows.append([str(seed), f"{seconds[seed]:.0f}"] + ["-"] * 9 + ["unread"])
            continue
        runs[seed] = run
        traffic = run["traffic"]
        cells = [str(seed), f"{seconds[seed]:.0f}", str(traffic["grants"]), str(traffic["returns"]),
                 str(traffic["enqueues"])]
        for kind in KINDS:
            cycles, closed = worst(run, kind)
            where = run["closed"][kind]
            place = f"lane {where['lane']} at {where['from']}" if closed else "open at the end"
            cells += [f"{cycles} / {cycles + ARBITER}", place, str(settled(run, kind))]
            if measured[kind] is None or cycles > measured[kind][0]:
                measured[kind] = (cycles, seed, place)
        cells.append("read")
        rows.append(cells)

    headings = ["seed", "seconds", "grants", "returns", "enqueues", "after grant (pins / loop)", "where",
                "reached by", "after return (pins / loop)", "where", "reached by", "log"]
    widths = [max(len(heading), *(len(row[i]) for row in rows)) for i, heading in enumerate(headings)]
    lines = [f"lane engine at PREFETCH_DEPTH {args.depth} on {args.rtl}, {args.cycles} cycles a seed, "
             f"{total:.0f} s in all with {args.jobs} side by side",
             "pins: cycles from the outcome on the pins to the lane's next offer on cand_data; "
             f"loop: the same counted as in the loop table, {ARBITER} more",
             "reached by: the first checkpoint (every tenth of the run) that shows the run's maximum", ""]
    lines.append("  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += ["", "most cycles at the pins by lane, and the loops measured on it"]
    for seed in args.seeds:
        if seed in runs:
            for kind in KINDS:
                lanes = runs[seed]["lanes"][kind]
                lines.append(f"seed {seed} after a {kind}: " +
                             " ".join(f"{lane}:{most}/{count}" for lane, (most, count) in sorted(lanes.items())))
    lines.append("")
    for kind in KINDS:
        if measured[kind] is not None:
            cycles, seed, place = measured[kind]
            lines.append(f"most after a {kind}: {cycles + ARBITER} cycles counted as in the loop table ({cycles} at the "
                         f"pins), seed {seed}, {place}")
    (work / f"summary_depth{args.depth}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # VERDICT
    for reason in failed:
        print(f"FAIL loop figures: {reason}")
    if failed:
        return 1
    if stated is None:
        print(f"PASS loop figures: {len(args.seeds)} runs read, no figures to check against")
        return 0
    over = []
    for kind in KINDS:
        cycles, seed, place = measured[kind]
        if cycles + ARBITER > stated[kind]:
            over.append(f"after a {kind} {cycles + ARBITER} cycles on seed {seed} ({place}), over the stated "
                        f"{stated[kind]}")
    for reason in over:
        print(f"FAIL loop figures: {reason}")
    if over:
        return 1
    print(f"PASS loop figures: at most {measured['grant'][0] + ARBITER} after a grant and "
          f"{measured['return'][0] + ARBITER} after a return in {len(args.seeds)} runs, within the stated "
          f"{stated['grant']} and {stated['return']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
