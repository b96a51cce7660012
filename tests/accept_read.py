#!/usr/bin/env python3
"""The accept interval when a HIST_DATA read meets a backlog (Interfaces and registers, Cycle
figures, accept_interval_cycles).

All eight lanes carry a width-1 pulse every 40 cycles with BIN_SHIFT 3, so every event's D
intervals fall in bins 5k, spread evenly over the four banks, each in a word of its own. Each
round clears PERF_ACCEPT, writes MANUAL with bit 8 so that the readout holds binning while events
queue, sends one HIST_DATA read of one slice at a swept offset from that write, and reads
PERF_ACCEPT of every slice once the trains end. Rounds without a read stand beside them.

The sweep passes when, at every depth built:
- every slice reads exactly D/2 in the rounds without a read, and the slices not read in the
  others;
- the read slice reads D/2 to D/2 + LIMIT, and D/2 + LIMIT in at least one round, so LIMIT is the
  largest lengthening that the sweep finds;
- every bench run ends in BENCH PASS and gives one PERF_ACCEPT value per slice and round.

The bench is a build of tb/dfs_top_tb.sv at the depth, run with +show_reads; tests/bench.mk's
bench-accept-read target builds it.
"""
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as g  # noqa: E402

PERIOD = 40
PULSES = 36
# the MANUAL write follows pulse 28, once the look-back history is full at depth 24
MANUAL_PULSE = 28
# a run holds at most 15 segments
ROUNDS_PER_RUN = 14
PERIOD_NS = 0.941
PERF_ACCEPT_ADDRESSES = {g.slice_addr(index, g.SLICE_REGS["PERF_ACCEPT"]) for index in range(4)}


def case_factory(rounds):
    def case(sc):
        sc.margin = 600
        g.standard_setup(sc, bin_shift=3)
        sc.start()
        first = sc.manual_retune(40, 0)
        sc.align(first)
        previous = 0
        for number, (index, bin_index, offset, clear, phase) in enumerate(rounds):
            if number:
                # far enough apart that no interval reaches back into the round before
                sc.sync(previous, 3000)
            sc.cls_write(g.CLS_CTRL, 2 if clear else 0, rel=20)
            sc.write(g.slice_addr(index, g.SLICE_REGS["HIST_ADDR"]), 1 << 8 | bin_index, rel=30)
            for other in range(4):
                sc.write(g.slice_addr(other, g.SLICE_REGS["PERF_ACCEPT"]), 0, rel=40)
            start = 200
            end = start + PULSES * PERIOD
            for lane in range(8):
                custom = []
                for first_cycle in range(start, end, PERIOD):
                    custom += [(first_cycle, -1200 - 40 * lane, 0), (first_cycle + 4, 3, 0)]
                sc.lane(lane, 0, end + 5, [], noise=-3, custom=custom)
            manual = start + MANUAL_PULSE * PERIOD + phase
            sc.write(g.cls_addr(g.MANUAL), 1 << 8, rel=manual)
            sc.at(sc.absolute(manual) + sc.latency, 4, sc._finish_dwell)
            if offset is None:
                sc.poll(g.cls_addr(g.CLS_STATUS), 0, 2, rel=manual + 5)
            else:
                sc.read(g.slice_addr(index, g.SLICE_REGS["HIST_DATA"]), 0, 0, rel=manual + offset)
                sc.poll(g.cls_addr(g.CLS_STATUS), 0, 2, rel=manual + offset + 5)
            for other in range(4):
                sc.read(g.slice_addr(other, g.SLICE_REGS["PERF_ACCEPT"]), 0, 0, rel=end + 150)
            previous = end + 200
    return case


def build(name, depth, rounds, folder):
    sc = g.Scenario(name, depth)
    case_factory(rounds)(sc)
    sc.build()
    cases = folder / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    g.write_hex(cases / f"{name}.stim.hex", sc.stim_records(), 16)
    g.write_hex(cases / f"{name}.d{depth}.script.hex", sc.script_records(), 32)
    g.write_hex(cases / f"{name}.d{depth}.expect.hex", sc.expected_records(), 32)


def rounds_of(offsets, phases):
    rounds = []
    for phase in phases:
        for clear in (0, 1):
            rounds.append((0, 20, None, clear, phase))
            for offset in offsets:
                # the read slice and the read bank turn with the offset
                rounds.append((offset % 4, 20 + (offset // 4) % 4, offset, clear, phase))
    return rounds


def run(bench, depth, folder, name, rounds):
    """PERF_ACCEPT of the four slices in each round, or a reason why the run can't be judged."""
    build(name, depth, rounds, folder)
    result = subprocess.run([str(bench), f"+test={name}", "+show_reads", f"+period_ns={PERIOD_NS}"],
                            cwd=folder, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (folder / f"{name}.log").write_text(log)
    lines = [line for line in log.splitlines() if line and not line.startswith("- ") and
             not line.startswith("FIGURE ")]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in log or "%Error" in log:
        return None, f"{name}: the bench did not end in BENCH PASS (exit {result.returncode})"
    values = []
    for address, value, error in re.findall(r"^READ ([0-9a-f]{3}) ([0-9a-f]{8}) error (\d)$", log, re.M):
        if int(address, 16) in PERF_ACCEPT_ADDRESSES:
            if error != "0":
                return None, f"{name}: a PERF_ACCEPT read answered with an error"
            values.append(int(value, 16) & 0xFFFF)
    if len(values) != 4 * len(rounds):
        return None, f"{name}: {len(values)} PERF_ACCEPT values for {len(rounds)} rounds"
    return [values[4 * n:4 * n + 4] for n in range(len(rounds))], None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", action="append", required=True, metavar="DEPTH=BINARY",
                        help="a bench built at a depth, as 8=path")
    parser.add_argument("--out", required=True, help="folder for the cases and logs")
    parser.add_argument("--limit", type=int, default=4, help="the stated largest lengthening")
    parser.add_argument("--offsets", default="140:400", help="first:end of the read's offsets")
    parser.add_argument("--phases", default="0,13,29", help="phases of the MANUAL write against the pulses")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    first, end = (int(part) for part in args.offsets.split(":"))
    phases = [int(part) for part in args.phases.split(",")]
    rounds = rounds_of(range(first, end), phases)
    out = Path(args.out)
    failures = []
    for item in args.bench:
        depth_text, binary = item.split("=", 1)
        depth = int(depth_text)
        bench = Path(binary).resolve()
        if not bench.is_file():
            failures.append(f"depth {depth}: no bench at {bench}")
            continue
        chunks = [rounds[n:n + ROUNDS_PER_RUN] for n in range(0, len(rounds), ROUNDS_PER_RUN)]
        with ThreadPoolExecutor(args.jobs) as pool:
            futures = [pool.submit(run, bench, depth, out / f"d{depth}" / f"run{n}", f"accept_read{n}", chunk)
                       for n, chunk in enumerate(chunks)]
            results = [future.result() for future in futures]
        half = depth // 2
        seen = {}
        bad = []
        for chunk, (values, problem) in zip(chunks, results):
            if problem:
                bad.append(problem)
                continue
            for (index, _, offset, clear, phase), group in zip(chunk, values):
                where = f"offset {offset}, clear {clear}, phase {phase}"
                others = group if offset is None else [v for n, v in enumerate(group) if n != index]
                if any(value != half for value in others):
                    bad.append(f"{where}: slices read {group}, expected {half} where no read was sent")
                if offset is not None:
                    value = group[index]
                    seen[value] = seen.get(value, 0) + 1
                    if not half <= value <= half + args.limit:
                        bad.append(f"{where}: slice {index} read {value}, outside {half} to {half + args.limit}")
        largest = max(seen, default=half) - half
        reads = sum(seen.values())
        print(f"depth {depth}: {reads} rounds with a read, {len(rounds) - reads} without; PERF_ACCEPT of the "
              f"read slice {dict(sorted(seen.items()))}; largest lengthening {largest}")
        if not bad and largest != args.limit:
            bad.append(f"the largest lengthening found is {largest}, not the stated {args.limit}")
        for problem in bad[:10]:
            print(f"FAIL depth {depth}: {problem}")
        if len(bad) > 10:
            print(f"FAIL depth {depth}: {len(bad) - 10} more")
        failures += bad
    print("accept_read: passed" if not failures else f"accept_read: {len(failures)} failed")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
