#!/usr/bin/env python3
# Whole-block targets that the sign-off command does not measure

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PARTITIONS = ["u_counter0", "u_counter1", "u_counter2", "u_counter3", "u_rank"]
BENCH_TESTS = ["workload", "worst_case"]


class Missing(Exception):
    pass


def read_limits(path):
    limits = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        name, least, most = line
        limits[name] = (None if least == "-" else float(least), None if most == "-" else float(most))
    return limits


def measure(database):
    if not Path(database).is_file():
        raise Missing(f"missing file {database}")
    result = subprocess.run(
        ["openroad", "-no_splash", "-threads", "1", "-exit", str(HERE / "measure_db.tcl")],
        env=dict(os.environ, FLAT_DB=str(database)), capture_output=True, text=True)
    if result.returncode != 0:
        raise Missing(f"openroad could not measure {database}: {result.stderr.strip()[-300:]}")
    figures = {"count": {}, "area": {}, "instances": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("count", "area") and len(words) == 3:
            figures[words[0]][words[1]] = float(words[2])
        elif words[0] == "instance":
            figures["instances"][words[1]] = [float(value) for value in words[3:7]]
        elif words[0] == "die":
            figures["die"] = [float(value) for value in words[1:5]]
    if "core" not in figures["area"] or "die" not in figures:
        raise Missing(f"no figures from {database}")
    return figures


def standard_utilization(figures):
    free = figures["area"]["core"] - figures["area"]["macros"]
    return 100.0 * figures["area"]["cells"] / free


# As report_design_area gives it: every instance, taps and macros included
def flow_utilization(figures):
    used = figures["area"]["cells"] + figures["area"]["taps"] + figures["area"]["macros"]
    return 100.0 * used / figures["area"]["core"]


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-6


# Free width beside each side of each partition: ("channel", pair), ("spine",
# pair), ("edge", name side) or ("east region", name side), with its width
def gaps(instances, die):
    found = []
    missing = [name for name in PARTITIONS if name not in instances]
    if missing:
        raise Missing(f"partition instances {' '.join(missing)} not in the top database")
    rank = instances["u_rank"]
    east_region = (rank[0], die[1], die[2], rank[1])
    for name in PARTITIONS:
        x0, y0, x1, y1 = instances[name]
        sides = {
            "west": (x0 - die[0], (die[0], y0, x0, y1)),
            "east": (die[2] - x1, (x1, y0, die[2], y1)),
            "south": (y0 - die[1], (x0, die[1], x1, y0)),
            "north": (die[3] - y1, (x0, y1, x1, die[3])),
        }
        for other in PARTITIONS:
            if other == name:
                continue
            ox0, oy0, ox1, oy1 = instances[other]
            if overlap(y0, y1, oy0, oy1) and ox0 >= x1 and ox0 - x1 < sides["east"][0]:
                sides["east"] = (ox0 - x1, other)
            if overlap(x0, x1, ox0, ox1) and oy0 >= y1 and oy0 - y1 < sides["north"][0]:
                sides["north"] = (oy0 - y1, other)
            if overlap(y0, y1, oy0, oy1) and x0 >= ox1 and x0 - ox1 < sides["west"][0]:
                sides["west"] = (x0 - ox1, other)
            if overlap(x0, x1, ox0, ox1) and y0 >= oy1 and y0 - oy1 < sides["south"][0]:
                sides["south"] = (y0 - oy1, other)
        for side, (width, beyond) in sides.items():
            if isinstance(beyond, str):
                # Each pair is seen from both sides, so it is kept once.
                if side in ("east", "north"):
                    kind = "channel" if side == "east" else "spine"
                    found.append((kind, f"{name}-{beyond}", width))
            else:
                sx0, sy0, sx1, sy1 = beyond
                in_east = overlap(sx0, sx1, east_region[0], east_region[2]) and \
                    overlap(sy0, sy1, east_region[1], east_region[3])
                found.append(("east region" if in_east else "edge", f"{name} {side}", width))
    return found


def list_depth():
    text = (ROOT / "rtl" / "cbd_defines.vh").read_text()
    match = re.search(r"`define\s+CBD_LIST_DEPTH\s+(\d+)", text)
    if not match:
        raise Missing("CBD_LIST_DEPTH not found in the RTL defines")
    return int(match.group(1))


# Build the bench as the design description lists it, and run the tests that
# print the figures
def run_bench(work):
    design = json.loads((ROOT / "designs" / "cbd_top.json").read_text())
    bench = design["bench"]
    sources = [ROOT / name for name in design["files"] + bench["files"]]
    includes = [ROOT / name for name in bench["inc"]]
    work = Path(work)
    binary = work / "obj" / bench["top"]
    headers = [path for folder in includes for path in folder.glob("*.vh*")] + \
        [path for folder in includes for path in folder.glob("*.svh")]
    newest = max(path.stat().st_mtime for path in sources + headers)
    if not binary.is_file() or binary.stat().st_mtime < newest:
        work.mkdir(parents=True, exist_ok=True)
        command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "--top-module", bench["top"],
                   "-Mdir", str(work / "obj"), "-o", bench["top"]]
        command += [f"-I{folder}" for folder in includes] + [str(path) for path in sources]
        with open(work / "build.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode != 0:
                raise Missing(f"the bench does not build, see {work / 'build.log'}")
    logs = []
    for test in BENCH_TESTS:
        log = work / f"{test}.log"
        with open(log, "w") as out:
            subprocess.run([str(binary), f"+test={test}"], stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                           timeout=600)
        logs.append(log)
    return logs


def bench_figures(logs):
    figures = {}
    failures = 0
    for log in logs:
        if not Path(log).is_file():
            raise Missing(f"missing file {log}")
        text = Path(log).read_text()
        if not re.search(r"^BENCH PASS", text, re.M):
            failures += 1
        for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M):
            figures.setdefault(name, []).append(float(value))
    figures["bench_failures"] = [failures]
    for name in ("desc_per_cycle", "desc_latency_cycles", "window_close_cycles"):
        if name not in figures:
            raise Missing(f"no {name} figure in {' '.join(map(str, logs))}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counter", default="build/cbd_counter/final.odb")
    parser.add_argument("--rank", default="build/cbd_rank/final.odb")
    parser.add_argument("--top", default="build/cbd_top/final.odb")
    parser.add_argument("--counter-start", default="build/cbd_counter/results/2_floorplan.odb")
    parser.add_argument("--rank-start", default="build/cbd_rank/results/2_floorplan.odb")
    parser.add_argument("--table", default=str(HERE / "targets.tsv"))
    parser.add_argument("--logs", nargs="+", help="testbench logs to read instead of running the bench")
    parser.add_argument("--work", default="build/flat/tb")
    parser.add_argument("--bench-only", action="store_true", help="run the bench and stop")
    options = parser.parse_args()
    os.chdir(ROOT)

    if options.bench_only:
        logs = run_bench(options.work)
        print(" ".join(str(log) for log in logs))
        return 0

    limits = read_limits(options.table)
    rows = []
    errors = []

    def row(figure, label, value, unit=""):
        least, most = limits.get(figure, (None, None))
        if figure not in limits:
            result = "info"
        elif (least is not None and value < least - 1e-9) or (most is not None and value > most + 1e-9):
            result = "FAIL"
        else:
            result = "PASS"
        rows.append((label, value, least, most, unit, result))

    def attempt(what, action):
        try:
            action()
        except (Missing, OSError, subprocess.SubprocessError) as error:
            errors.append(f"{what}: {error}")

    levels = {}

    def read_levels():
        levels["cbd_counter"] = measure(options.counter)
        levels["cbd_rank"] = measure(options.rank)
        levels["cbd_top"] = measure(options.top)

    attempt("databases", read_levels)

    # Whole block
    if len(levels) == 3:
        counter, rank, top = levels["cbd_counter"], levels["cbd_rank"], levels["cbd_top"]
        cells = top["count"]["cells"] + 4 * counter["count"]["cells"] + rank["count"]["cells"]
        taps = top["count"]["taps"] + 4 * counter["count"]["taps"] + rank["count"]["taps"]
        macros = 4 * counter["count"]["macros"] + rank["count"]["macros"]
        row("block_cells", "block_cells", cells)
        row("block_taps", "block_taps", taps)
        row("block_macros", "block_macros", macros)

        # Utilization of the database given, both ways
        for level in ("cbd_counter", "cbd_rank"):
            row(None, f"{level} utilization_pct (cells over core less macros)",
                standard_utilization(levels[level]), "%")
            row(None, f"{level} utilization_pct (as the flow reports it)", flow_utilization(levels[level]), "%")

    # Starting utilization, which is what the target names
    def starting():
        row("counter_start_utilization_pct", "counter_start_utilization_pct",
            standard_utilization(measure(options.counter_start)), "%")
        row("rank_start_utilization_pct", "rank_start_utilization_pct",
            standard_utilization(measure(options.rank_start)), "%")

    attempt("floorplan databases", starting)

    # Channels and edges of the top
    def channels():
        top = levels["cbd_top"]
        for kind, where, width in gaps(top["instances"], top["die"]):
            # A gap from a partition to one in the other row, across the
            # spine, is a channel between partitions like any other.
            figure = {"channel": "channel_um", "spine": "channel_um", "edge": "edge_um"}.get(kind)
            row(figure, f"{kind.replace(' ', '_')} {where}", width, "um")

    if "cbd_top" in levels:
        attempt("channels", channels)

    # SLVT share of each level's own cells
    for level, figures in levels.items():
        cells = max(figures["count"]["cells"], 1)
        area = max(figures["area"]["cells"], 1e-9)
        row("slvt_cells_pct", f"slvt_cells_pct {level}", 100.0 * figures["count"]["slvt"] / cells, "%")
        row("slvt_area_pct", f"slvt_area_pct {level}", 100.0 * figures["area"]["slvt"] / area, "%")

    # Testbench figures
    def bench():
        logs = options.logs or run_bench(options.work)
        figures = bench_figures(logs)
        row("desc_per_cycle", "desc_per_cycle", min(figures["desc_per_cycle"]))
        row("desc_latency_cycles", "desc_latency_cycles", max(figures["desc_latency_cycles"]), "cy")
        close = max(figures["window_close_cycles"])
        depth = list_depth()
        row(None, "window_close_cycles", close, "cy")
        row(None, "list_depth (CBD_LIST_DEPTH)", depth)
        row("window_close_over_list_cycles", "window_close_over_list_cycles", close - depth, "cy")
        row("bench_failures", "bench_failures", figures["bench_failures"][0])

    attempt("testbench", bench)

    # Table
    print(f"{'figure':<62} {'measured':>10} {'unit':<4} {'least':>8} {'most':>8}  result")
    for label, value, least, most, unit, result in rows:
        text = f"{value:.0f}" if float(value).is_integer() else f"{value:.2f}"
        bounds = ["-" if bound is None else f"{bound:g}" for bound in (least, most)]
        print(f"{label:<62} {text:>10} {unit:<4} {bounds[0]:>8} {bounds[1]:>8}  {result}")
    for error in errors:
        print(f"ERROR {error}")
    misses = [row_[0] for row_ in rows if row_[5] == "FAIL"]
    if misses or errors:
        print(f"targets: FAIL, {len(misses)} missed, {len(errors)} not measured")
        return 1
    print("targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
