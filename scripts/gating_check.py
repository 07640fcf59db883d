import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

COUNTS = re.compile(r"^GATING (\S+) accesses (\d+) gated_edges (\d+) cycles (\d+) errors (\d+)$")
CHECK_ERROR = re.compile(r"^ERROR: .*GATING (\S+) cycle (\d+): (.+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")
WARNING = re.compile(r"^\S+: warning: ")
PRINTED_ERRORS = 5


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def expected_pins(top):
    """Every SRAM clock pin of the design, 36 in all."""
    pins = [f"{top}.u_attr_store.u_sram{index}.u_ram.clk" for index in range(2)]
    for engine in range(4):
        level = f"{top}.u_le{engine}"
        pins += [f"{level}.u_ctx_store.g_bank[{bank}].u_sram.u_ram.clk" for bank in range(4)]
        pins += [f"{level}.u_ptr_store.g_file[{file}].u_file.u_ram.{port}"
                 for file in range(2) for port in ("rclk", "wclk")]
    pins += [f"{top}.u_va.u_fifo.u_store.u_ram.{port}" for port in ("rclk", "wclk")]
    return pins


def read_log(path, pins, scan=False):
    """Counts per pin, the checker's error lines and the reasons that the run fails. With scan_en
    at 1 every judged cycle must have its gated edge, else each access cycle."""
    lines = path.read_text(errors="replace").splitlines()
    counts = {}
    check_errors = []
    problems = []
    verdicts = [index for index, line in enumerate(lines) if VERDICT.match(line)]
    other_errors = 0

    for index, line in enumerate(lines):
        if line.startswith("GATING "):
            match = COUNTS.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            pin = match.group(1)
            if pin in counts:
                problems.append(f"pin reported twice: {pin}")
            counts[pin] = {"accesses": int(match.group(2)), "edges": int(match.group(3)),
                           "cycles": int(match.group(4)), "errors": int(match.group(5))}
            continue
        if CHECK_ERROR.match(line):
            check_errors.append(line)
            continue
        if line.startswith("ERROR") or "error:" in line:
            other_errors += 1
            if other_errors <= PRINTED_ERRORS:
                problems.append(f"error line: {line}")
            continue
        # Only the checks' counts and the simulator's closing warnings may follow the verdict
        if verdicts and index > verdicts[-1] and not WARNING.match(line) and line.strip():
            problems.append(f"unparsed line after the verdict: {line}")

    if not verdicts:
        problems.append("no BENCH line")
    elif len(verdicts) > 1:
        problems.append(f"{len(verdicts)} BENCH lines")
    elif not lines[verdicts[0]].startswith("BENCH PASS"):
        problems.append(lines[verdicts[0]])
    if other_errors > PRINTED_ERRORS:
        problems.append(f"{other_errors} error lines in all")
    if check_errors:
        problems.append(f"{len(check_errors)} clock gate error lines")

    missing = [pin for pin in pins if pin not in counts]
    unknown = [pin for pin in counts if pin not in pins]
    if missing:
        problems.append(f"{len(missing)} pins not reported, first {missing[0]}")
    if unknown:
        problems.append(f"{len(unknown)} unknown pins, first {unknown[0]}")
    for pin in pins:
        count = counts.get(pin)
        if count is None:
            continue
        if count["errors"]:
            problems.append(f"{pin}: {count['errors']} errors")
        if scan and count["edges"] != count["cycles"]:
            problems.append(f"{pin}: {count['edges']} gated edges in {count['cycles']} cycles with scan_en at 1")
        elif not scan and count["edges"] != count["accesses"]:
            problems.append(f"{pin}: {count['edges']} gated edges against {count['accesses']} access cycles")
        if count["cycles"] == 0:
            problems.append(f"{pin}: no cycle judged")
    return counts, check_errors, problems


def table(rows, columns):
    widths = [max([len(heading)] + [len(row[i]) for row in rows]) for i, heading in enumerate(columns)]
    lines = ["  ".join(heading.ljust(width) for heading, width in zip(columns, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(cell.rjust(width) if i else cell.ljust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", default="tools/gatingsim.sh")
    parser.add_argument("--rtl", default="rtl", help="another copy of the RTL folder")
    parser.add_argument("--runs", nargs="*", help="only the runs of these tests")
    parser.add_argument("--scan-runs", nargs="*", default=["workload"],
                        help="tests run once more with scan_en held at 1, where every clock edge must pass")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    pins = expected_pins(f"{bench['top']}.dut")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # RUNS
    # Each run takes the sign-off command's plusargs, with the first clock's period last as it adds it.
    # The scan runs repeat a test with scan_en held at 1, as in shift, where every gate must pass every edge.
    selected = []
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        test = name.split(",")[0].removeprefix("test=")
        if not args.runs or test in args.runs:
            selected.append((name, test, plusargs.split(), False))
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        test = name.split(",")[0].removeprefix("test=")
        if test in args.scan_runs:
            selected.append((f"scan_en=1,{name}", test, plusargs.split() + ["+gating_scan_en"], True))
    unknown = sorted(set(args.scan_runs) - {test for _, test, _, scan in selected if scan})
    if unknown:
        print(f"FAIL gating: no bench run of test {', '.join(unknown)} to repeat with scan_en at 1")
        return 1

    runs = []
    for name, test, plusargs, scan in selected:
        log = work / f"{name}.log"
        if log.exists():
            log.unlink()
        status = subprocess.run(["sh", args.sim, str(work), name, args.rtl] + plusargs +
                                [f"+period_ns={period}"]).returncode
        if log.exists():
            counts, check_errors, problems = read_log(log, pins, scan)
        else:
            counts, check_errors, problems = {}, [], ["no log"]
        if status == 124:
            problems.insert(0, "stopped at the time limit")
        elif status != 0:
            problems.insert(0, f"simulator exit {status}")
        runs.append({"name": name, "test": test, "scan": scan, "counts": counts, "problems": problems})

        for line in check_errors[:PRINTED_ERRORS]:
            print(line)
        if problems:
            print(f"FAIL gating {name}: " + "; ".join(problems[:4]))
        elif scan:
            cycles = min(count["cycles"] for count in counts.values())
            print(f"PASS gating {name}: {len(counts)} pins, each with a gated edge in all of its {cycles} cycles judged "
                  f"with scan_en at 1")
        else:
            accesses = sum(count["accesses"] for count in counts.values())
            print(f"PASS gating {name}: {len(counts)} pins, {accesses} access cycles, each with exactly one gated edge")
    if not runs:
        print("FAIL gating: no run selected")
        return 1

    # TABLE
    functional = [run for run in runs if not run["scan"]]
    scan_runs = [run for run in runs if run["scan"]]
    total = {pin: sum(run["counts"].get(pin, {}).get("accesses", 0) for run in functional) for pin in pins}
    workload = next((run for run in functional if run["test"] == "workload"), None)
    lines = []
    if workload is not None and workload["counts"]:
        rows = []
        for pin in pins:
            count = workload["counts"].get(pin)
            cells = ["-", "-", "-"] if count is None else \
                [str(count["accesses"]), str(count["edges"]), str(count["cycles"])]
            rows.append([pin.removeprefix(f"{bench['top']}.dut."), *cells, str(total[pin])])
        found = list(workload["counts"].values())
        rows.append(["total", str(sum(count["accesses"] for count in found)),
                     str(sum(count["edges"] for count in found)), "-",
                     str(sum(total.values()))])
        lines += [f"clock pins in {workload['name']} (cycles judged), and accesses over the {len(functional)} runs"]
        lines += table(rows, ["pin", "accesses", "gated edges", "cycles", "all runs"])
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # VERDICT
    # A pin that no functional run accesses fails, since its gate was never seen to open on its enable
    failed = [run for run in runs if run["problems"]]
    idle = [pin for pin in pins if total[pin] == 0] if functional else []
    for pin in idle[:PRINTED_ERRORS]:
        print(f"FAIL gating {pin}: never accessed ({len(functional)} runs)")
    if failed or idle:
        print(f"FAIL gating: {len(failed)} of {len(runs)} runs failed, {len(idle)} pins never accessed")
        return 1
    print(f"PASS gating: {len(functional)} runs with every gated edge in an access cycle and every access cycle with "
          f"one, {len(scan_runs)} with scan_en at 1 and a gated edge in every cycle, {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
