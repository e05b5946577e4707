#!/usr/bin/env python3
# Choice of the clock mux path's cells and pin orders that balance mode A's rise and fall at SS, TT and FF

import argparse
import concurrent.futures
import itertools
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typical", "fast")
THREADS = 2
SESSION_TIMEOUT = 3600

BUFFERS = [f"BUF{size}_ASAP7_75t_{vt}" for size in ("x2", "x3", "x4", "x4f", "x5", "x6f", "x8", "x10", "x12", "x12f")
           for vt in ("L", "R", "SL")]
GATES = [f"ICG{size}_ASAP7_75t_{vt}" for size in ("x1", "x2", "x3") for vt in ("L", "R", "SL")]
NORS = [f"NOR2{size}_ASAP7_75t_{vt}" for size in ("x1", "x1p5", "x2") for vt in ("L", "R", "SL")]
OAIS = [f"OAI22{size}_ASAP7_75t_{vt}" for size in ("x1", "xp5") for vt in ("L", "R", "SL")]
BASELINE = ("BUFx4_ASAP7_75t_SL", "ICGx1_ASAP7_75t_SL", "NOR2x2_ASAP7_75t_SL", "OAI22x1_ASAP7_75t_SL")

# Pin renames in the SPEF for each order, from the released one (gated_a on
# the NOR's A, the source on the OAI22's A1).
NOR_RENAMES = {"A": {}, "B": {"A": "B", "B": "A"}}
OAI_RENAMES = {
    "A1": {},
    "A2": {"A1": "A2", "A2": "A1"},
    "B1": {"A1": "B1", "A2": "B2", "B1": "A1", "B2": "A2"},
    "B2": {"A1": "B2", "A2": "B1", "B1": "A1", "B2": "A2"},
}


def fail(text):
    print(f"BALANCE FAIL: {text}")
    sys.exit(1)


def spef_variant(source, target, nor_order, oai_order):
    text = source.read_text()
    ids = {}
    for name in ("u_clock_mux/u_join", "u_clock_mux/u_scan_mux_core"):
        found = re.search(rf"^\*(\d+) {re.escape(name)}$", text, re.M)
        if not found:
            fail(f"{source} has no name for {name}")
        ids[name] = found.group(1)
    for name, renames in (("u_clock_mux/u_join", NOR_RENAMES[nor_order]),
                          ("u_clock_mux/u_scan_mux_core", OAI_RENAMES[oai_order])):
        if renames:
            pattern = re.compile(rf"\*{ids[name]}:({'|'.join(renames)})\b")
            text = pattern.sub(lambda m: f"*{ids[name]}:{renames[m.group(1)]}", text)
    target.write_text(text)


def session(job):
    corner, nor_order, oai_order, spef, choices, log = job
    environment = dict(os.environ, CORNER=corner, NOR_ORDER=nor_order, OAI_ORDER=oai_order, SPEF=str(spef),
                       CHOICES=str(choices), INPUT=str(ARGS.db),
                       DATABASE_OAI_ORDER=ARGS.order[1] if ARGS.order else "A1")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
               str(ROOT / "eco" / "balance.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        return job, None
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return job, None
    offsets = {}
    for line in result.stdout.splitlines():
        found = re.match(r"balance: \S+ \S+ \S+ (\S+) (\S+) (\S+) (\S+) ([-+]\d+\.\d+)$", line)
        if found:
            offsets[found.groups()[:4]] = float(found.group(5))
    return job, offsets


def run_sessions(jobs):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=ARGS.sessions) as pool:
        for job, offsets in pool.map(session, jobs):
            if offsets is None:
                fail(f"the session of {job[0]} {job[1]} {job[2]} failed, see {job[5]}")
            results[job[:3]] = offsets
    return results


def main():
    global ARGS
    parser = argparse.ArgumentParser(description="Balance of the clock mux path's rise and fall in mode A")
    parser.add_argument("--db", type=Path, default=ROOT / "build/flow/6_final.odb")
    parser.add_argument("--spef", type=Path, default=ROOT / "build/flow/6_final.spef")
    parser.add_argument("--out", type=Path, default=ROOT / "build/balance")
    parser.add_argument("--sessions", type=int, default=6, help="openroad sessions side by side")
    parser.add_argument("--keep", type=int, default=30, help="combinations of each order timed in full")
    parser.add_argument("--cells", nargs=4, metavar=("BUFFER", "GATE", "NOR", "OAI22"),
                        help="the database's cells, whose threshold flavours alone are tried")
    parser.add_argument("--order", nargs=2, metavar=("NOR_PIN", "OAI22_PIN"),
                        help="the database's own pin order, if not A A1: only that order is timed, on the "
                             "database's parasitics")
    ARGS = parser.parse_args()
    global BUFFERS, GATES, NORS, OAIS, BASELINE
    if ARGS.cells:
        BASELINE = tuple(ARGS.cells)
        BUFFERS, GATES, NORS, OAIS = ([re.sub(r"_(L|R|SL)$", f"_{vt}", cell) for vt in ("L", "R", "SL")]
                                      for cell in ARGS.cells)
    for path in (ARGS.db, ARGS.spef):
        if not path.exists():
            fail(f"{path} is missing")
    ARGS.out.mkdir(parents=True, exist_ok=True)

    # The renames take the parasitics from a database in the order A A1 to
    # another order, so a database in another order is timed in its own.
    spefs = {}
    if ARGS.order:
        orders = [tuple(ARGS.order)]
        spefs[orders[0]] = ARGS.spef
    else:
        orders = list(itertools.product(NOR_RENAMES, OAI_RENAMES))
    for nor_order, oai_order in orders:
        if (nor_order, oai_order) in spefs:
            continue
        spefs[nor_order, oai_order] = ARGS.out / f"nor_{nor_order}_oai_{oai_order}.spef"
        if not spefs[nor_order, oai_order].exists():
            spef_variant(ARGS.spef, spefs[nor_order, oai_order], nor_order, oai_order)

    # one stage at a time
    single = [BASELINE]
    for stage, masters in enumerate((BUFFERS, GATES, NORS, OAIS)):
        for master in masters:
            choice = list(BASELINE)
            choice[stage] = master
            if tuple(choice) not in single:
                single.append(tuple(choice))
    choices = ARGS.out / "single.txt"
    choices.write_text("".join(" ".join(c) + "\n" for c in single))
    jobs = [(corner, nor_order, oai_order, spefs[nor_order, oai_order], choices,
             ARGS.out / f"single_{corner}_{nor_order}_{oai_order}.log")
            for corner in CORNERS for nor_order, oai_order in orders]
    first = run_sessions(jobs)

    # Stage effects add up to a first estimate, and the best combinations of
    # each order are then timed together.
    estimates = []
    for nor_order, oai_order in orders:
        for combination in itertools.product(BUFFERS, GATES, NORS, OAIS):
            offsets = []
            for corner in CORNERS:
                offsets_here = first[corner, nor_order, oai_order]
                base = offsets_here[BASELINE]
                offset = base
                for stage, master in enumerate(combination):
                    choice = list(BASELINE)
                    choice[stage] = master
                    offset += offsets_here[tuple(choice)] - base
                offsets.append(offset)
            estimates.append((max(abs(offsets[0]), abs(offsets[2])), abs(offsets[1]), nor_order, oai_order,
                              combination))
    estimates.sort()
    chosen = {}
    for _, _, nor_order, oai_order, combination in estimates:
        kept = chosen.setdefault((nor_order, oai_order), [])
        if len(kept) < ARGS.keep:
            kept.append(combination)
    jobs = []
    for (nor_order, oai_order), combinations in chosen.items():
        choices = ARGS.out / f"combined_{nor_order}_{oai_order}.txt"
        choices.write_text("".join(" ".join(c) + "\n" for c in combinations))
        for corner in CORNERS:
            jobs.append((corner, nor_order, oai_order, spefs[nor_order, oai_order], choices,
                         ARGS.out / f"combined_{corner}_{nor_order}_{oai_order}.log"))
    second = run_sessions(jobs)

    rows = []
    for (nor_order, oai_order), combinations in chosen.items():
        for combination in combinations:
            offsets = [second[corner, nor_order, oai_order][combination] for corner in CORNERS]
            rows.append((max(abs(offsets[0]), abs(offsets[2])), abs(offsets[1]), nor_order, oai_order, combination,
                         offsets))
    rows.sort()
    with open(ARGS.out / "balance.txt", "w") as table:
        line = f"{'NOR pin':<7} {'OAI22 pin':<9} {'port buffer':<20} {'clock gate':<20} {'NOR':<22} {'OAI22':<22} " \
               f"{'SS ps':>7} {'TT ps':>7} {'FF ps':>7}"
        print(line)
        table.write(line + "\n")
        for number, (_, _, nor_order, oai_order, combination, offsets) in enumerate(rows):
            line = f"{nor_order:<7} {oai_order:<9} " + " ".join(f"{m:<20}" if i < 2 else f"{m:<22}"
                                                                 for i, m in enumerate(combination)) + \
                   " " + " ".join(f"{o:+7.3f}" for o in offsets)
            table.write(line + "\n")
            if number < 25:
                print(line)
    base = [first[(corner,) + orders[0]][BASELINE] for corner in CORNERS]
    print("database: " + " ".join(f"{corner} {offset:+.3f} ps" for corner, offset in zip(CORNERS, base)))


if __name__ == "__main__":
    main()
