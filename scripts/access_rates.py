"""Access rate of every SRAM port in every run of the design's bench, counted on the RTL by
the probes of tests/power/access_count.sv, beside the port's enable duty in a sign-off
activity file."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_inputs  # noqa: E402

ACCESS = re.compile(r"^ACCESS wateree_tb\.dut\.(\S+)\.u_(ce|ren|wen)_count port (ce|ren|wen) "
                    r"cycles (\d+) reads (\d+) writes (\d+)$")
FORWARDED = re.compile(r"^FORWARDED wateree_tb\.dut\.(\S+)\.u_forwarded_count file ([01]) reads (\d+)$")
ENABLE_PIN = {"ce": "ce_in", "ren": "ren_in", "wen": "wen_in"}

# The 27 macros: each lane engine's four context banks and two pointer files, the arbiter's
# descriptor FIFO and the top's two attribute SRAMs
PORTS = []
for engine in range(4):
    PORTS += [(f"u_le{engine}", f"u_ctx_store.g_bank[{bank}].u_sram.u_ram", "ce") for bank in range(4)]
    PORTS += [(f"u_le{engine}", f"u_ptr_store.g_file[{file}].u_file.u_ram", port)
              for file in range(2) for port in ("ren", "wen")]
PORTS += [("u_va", "u_fifo.u_store.u_ram", port) for port in ("ren", "wen")]
PORTS += [("", f"u_attr_store.u_sram{index}.u_ram", "ce") for index in range(2)]


def fail(message):
    print(f"FAIL access rates: {message}")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def split_path(path):
    """Partition instance and macro name inside it, as in that level's netlist."""
    wrapper = path
    first, _, rest = wrapper.partition(".")
    if re.fullmatch(r"u_le[0-3]|u_va", first):
        return first, rest + ".u_ram"
    return "", wrapper + ".u_ram"


def read_log(path):
    """Counts by port, forwarded pointer reads and the bench verdict of one run."""
    counts = {}
    forwarded = {}
    verdict = None
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("BENCH "):
            verdict = line.split()[1]
        if line.startswith("ACCESS"):
            match = ACCESS.match(line)
            if not match or match.group(2) != match.group(3):
                fail(f"{path}: unparsed line '{line}'")
            level, macro = split_path(match.group(1))
            key = (level, macro, match.group(3))
            if key in counts:
                fail(f"{path}: port {key} counted twice")
            counts[key] = tuple(int(value) for value in match.group(4, 5, 6))
        elif line.startswith("FORWARDED"):
            match = FORWARDED.match(line)
            if not match:
                fail(f"{path}: unparsed line '{line}'")
            engine = match.group(1).split(".")[0]
            forwarded[(engine, int(match.group(2)))] = int(match.group(3))
    return counts, forwarded, verdict


def table(rows, columns):
    widths = [max([len(heading)] + [len(row[i]) for row in rows]) for i, heading in enumerate(columns)]
    lines = ["  ".join(heading.ljust(width) for heading, width in zip(columns, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", default="tools/probesim.sh")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--probe", default="tests/power/access_count.sv")
    parser.add_argument("--activity", action="append", default=[],
                        help="LEVEL=FILE: a sign-off activity file of that level's instance (u_le0, u_va or top)")
    parser.add_argument("--runs", nargs="*", help="only the runs of these tests")
    parser.add_argument("--output", help="the tables again, into this file")
    parser.add_argument("--source", default="the RTL", help="what was simulated, for the output's first line")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sources = [str(Path(args.rtl) / Path(name).relative_to("rtl")) for name in design["files"]]
    for path in sources + args.macros + bench["files"] + [args.probe]:
        if not Path(path).is_file():
            fail(f"{path} missing")
    (work / "files.f").write_text("\n".join(sources + args.macros + bench["files"] + [args.probe]) + "\n")

    # 1.2 ACTIVITY
    duties = {}
    for entry in args.activity:
        level, _, path = entry.partition("=")
        if not Path(path).is_file():
            fail(f"activity file {path} missing")
        try:
            found = power_inputs.read_activity(path)
        except power_inputs.InputError as error:
            fail(str(error))
        for instance, macro, port in PORTS:
            if instance == ("" if level == "top" else level):
                pin = f"{macro}.{ENABLE_PIN[port]}"
                if pin not in found:
                    fail(f"{path}: no activity of {pin}")
                duties[(instance, macro, port)] = found[pin][1]

    # RUNS
    results = []
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        test = name.split(",")[0].removeprefix("test=")
        if args.runs and test not in args.runs:
            continue
        log = work / f"{name}.log"
        if log.exists():
            log.unlink()
        status = subprocess.run(["sh", args.sim, str(work), name, str(work / "files.f")] + plusargs.split() +
                                [f"+period_ns={period}"]).returncode
        if status == 124:
            fail(f"{name}: stopped at the time limit")
        if not log.exists():
            fail(f"{name}: no log")
        counts, forwarded, verdict = read_log(log)
        if status != 0 or verdict != "PASS":
            fail(f"{name}: simulator exit {status}, bench {verdict}, see {log}")
        missing = [key for key in PORTS if key not in counts]
        extra = [key for key in counts if key not in PORTS]
        if missing or extra:
            fail(f"{name}: ports missing {missing[:3]} or unknown {extra[:3]}")
        if len({cycles for cycles, _, _ in counts.values()}) != 1:
            fail(f"{name}: ports counted different cycles")
        if len(forwarded) != 8:
            fail(f"{name}: forwarded reads of {len(forwarded)} pointer files, 8 expected")
        results.append((test, counts, forwarded))
        print(f"note: {name} read, {next(iter(counts.values()))[0]} cycles")
    if not results:
        fail("no run selected")

    # TABLES
    lines = ["access rate: cycles with an access on the port over all clk cycles of the run, in percent",
             "1.2 duty: the enable pin's duty in the release 1.2 sign-off activity of the workload (gate level)", ""]
    columns = ["level", "macro", "port"] + (["1.2 duty"] if duties else []) + [test for test, _, _ in results]
    rows = []
    for key in PORTS:
        instance, macro, port = key
        row = [instance or "top", macro, port]
        if duties:
            row.append(f"{100 * duties[key]:.2f}" if key in duties else "-")
        for _, counts, _ in results:
            cycles, reads, writes = counts[key]
            row.append(f"{100 * (reads + writes) / cycles:.2f}")
        rows.append(row)
    rows.append(["", "cycles", ""] + ([""] if duties else []) +
                [str(next(iter(counts.values()))[0]) for _, counts, _ in results])
    lines += table(rows, columns)

    lines += ["", "single-port reads and writes, cycles"]
    rows = []
    for key in PORTS:
        if key[2] != "ce":
            continue
        rows.append([key[0] or "top", key[1]] + [f"{counts[key][1]}/{counts[key][2]}" for _, counts, _ in results])
    lines += table(rows, ["level", "macro"] + [test for test, _, _ in results])

    lines += ["", "pointer reads whose word is replaced by the write-back buffer's forwarded pointer, of all reads"]
    rows = []
    for engine in range(4):
        for file in range(2):
            key = (f"u_le{engine}", f"u_ptr_store.g_file[{file}].u_file.u_ram", "ren")
            rows.append([f"u_le{engine}", key[1]] + [f"{forwarded[(key[0], file)]}/{counts[key][1]}"
                                                     for _, counts, forwarded in results])
    lines += table(rows, ["level", "macro"] + [test for test, _, _ in results])

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        Path(args.output).write_text(f"Generated by scripts/access_rates.py on {args.source}, {len(results)} runs of the bench.\n\n"
                                     + text)
    print(f"PASS access rates: {len(results)} runs, {len(PORTS)} ports each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
