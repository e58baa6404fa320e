#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

LOADS = ("workload", "half_load", "idle_after")
LOAD_NAMES = {"workload": "full", "half_load": "half", "idle_after": "idle"}
COMPONENTS = ("internal", "switching", "leakage", "total")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

SLICES = 8
SRAMS = 48
SRAM_ACTIVE_MW = 3.0
SRAM_DISABLED_MW = 0.2
PERIOD_PS = 1111
SLICE_UNDER_TEST = 3

# unannotated pins allowed, as a share of all pins the report counts
ANNOTATION_GAP = 0.01

# spread of the slices' sram accesses in a window that still lets slice 3
# stand for all eight
SYMMETRY_TOLERANCE = 0.01


class PowerError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    return path.read_text()


def parse_window(path):
    text = read_text(path)
    if "BENCH FAIL" in text:
        raise PowerError(f"{path}: the bench failed inside the run")
    opened = re.search(r"^POWER window open at case cycle (\d+), ([\d.]+) ns$", text, re.M)
    closed = re.search(r"^POWER window closed at case cycle (\d+), ([\d.]+) ns, (\d+) cycles$", text, re.M)
    if not opened or not closed:
        raise PowerError(f"{path}: no complete window")
    start = int(opened.group(1))
    cycles = int(closed.group(3))
    if int(closed.group(1)) != start + cycles or cycles % 128 != 0:
        raise PowerError(f"{path}: window of {cycles} cycles from {start} is not whole 128-cycle periods")
    srams = {}
    for line in text.splitlines():
        if not line.startswith("POWER sram"):
            continue
        match = re.fullmatch(r"POWER sram (\S+) reads (\d+) writes (\d+) active (\d+)", line)
        if not match:
            raise PowerError(f"{path}: unparsed line: {line}")
        slice_match = re.search(r"\.u_slice(\d)\.", match.group(1))
        if not slice_match:
            raise PowerError(f"{path}: sram outside a slice: {match.group(1)}")
        active = int(match.group(4))
        if active > cycles:
            raise PowerError(f"{path}: {match.group(1)} active in {active} of {cycles} cycles")
        srams[match.group(1)] = (int(slice_match.group(1)), active)
    if len(srams) != SRAMS:
        raise PowerError(f"{path}: {len(srams)} srams counted, expected {SRAMS}")
    return {
        "start": start,
        "cycles": cycles,
        "open_ps": round(float(opened.group(2)) * 1000),
        "close_ps": round(float(closed.group(2)) * 1000),
        "srams": srams,
    }


def check_dump(path, window):
    # the dump must span exactly the window, so a cut or stale file fails
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    first = None
    with path.open("rb") as handle:
        for line in handle:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        size = handle.seek(0, 2)
        stamps = []
        chunk = 1 << 16
        while not stamps and chunk < 2 * size:
            handle.seek(max(0, size - chunk))
            stamps = [int(line[1:]) for line in handle.read().splitlines() if re.fullmatch(rb"#\d+", line)]
            chunk *= 4
    if first is None or not stamps:
        raise PowerError(f"{path}: no time stamps")
    if first != window["open_ps"] or stamps[-1] != window["close_ps"]:
        raise PowerError(f"{path}: spans {first} to {stamps[-1]} ps, the window {window['open_ps']} "
                         f"to {window['close_ps']} ps")
    if stamps[-1] - first != window["cycles"] * PERIOD_PS:
        raise PowerError(f"{path}: {stamps[-1] - first} ps is not {window['cycles']} cycles")


def parse_report(base):
    log = read_text(base.with_suffix(".power.log"))
    if "Annotated" not in log:
        raise PowerError(f"{base}.power.log: no activity was read")
    for warning in re.findall(r"^\[(?:WARNING|ERROR) STA-(?:1450|1451|1452)\].*$", log, re.M):
        raise PowerError(f"{base}.power.log: {warning}")

    annotation = read_text(base.with_suffix(".annotation"))
    counts = dict(re.findall(r"^(vcd|unannotated)\s+(\d+)$", annotation, re.M))
    if set(counts) != {"vcd", "unannotated"}:
        raise PowerError(f"{base}.annotation: unparsed")
    annotated = int(counts["vcd"])
    unannotated = int(counts["unannotated"])
    if annotated == 0 or unannotated > ANNOTATION_GAP * (annotated + unannotated):
        raise PowerError(f"{base}.annotation: {unannotated} pins unannotated against {annotated} from the dump")

    try:
        groups = json.loads(read_text(base.with_suffix(".json")))
    except json.JSONDecodeError as error:
        raise PowerError(f"{base}.json: {error}") from None
    power = {}
    for group in GROUPS:
        if group not in groups or any(not isinstance(groups[group].get(key), (int, float)) for key in COMPONENTS):
            raise PowerError(f"{base}.json: group {group} missing or incomplete")
        power[group] = {key: groups[group][key] * 1e3 for key in COMPONENTS}

    # the srams are taken at their own rate, and a slice's timing view holds
    # no power, so the standard cells are the total less macros and pads
    cells = {key: power["Total"][key] - power["Macro"][key] - power["Pad"][key] for key in COMPONENTS}
    return {"cells": cells, "annotated": annotated, "unannotated": unannotated}


def sram_mw(window, slices):
    cycles = window["cycles"]
    total = 0.0
    for slice_index, active in window["srams"].values():
        if slice_index in slices:
            share = active / cycles
            total += share * SRAM_ACTIVE_MW + (1.0 - share) * SRAM_DISABLED_MW
    return total


def check_symmetry(window, path):
    per_slice = [0] * SLICES
    for slice_index, active in window["srams"].values():
        per_slice[slice_index] += active
    reference = per_slice[SLICE_UNDER_TEST]
    spread = max(abs(count - reference) for count in per_slice)
    if spread > SYMMETRY_TOLERANCE * max(reference, 1):
        raise PowerError(f"{path}: sram accesses per slice {per_slice} differ from slice "
                         f"{SLICE_UNDER_TEST}, so it cannot stand for all eight")
    return per_slice


def collect(root, level):
    results = {}
    for load in LOADS:
        base = root / level / load
        window = parse_window(base.with_suffix(".log"))
        check_dump(base.with_suffix(".vcd"), window)
        results[load] = {"window": window, **parse_report(base)}
    return results


def row(name, load, cells, sram, full_cells):
    ratio = 100.0 * cells["total"] / full_cells if full_cells > 0 else float("nan")
    return (f"{name:<26} {LOAD_NAMES[load]:<5} {cells['internal']:9.2f} {cells['switching']:9.2f} "
            f"{cells['leakage']:8.3f} {cells['total']:9.2f} {sram:8.2f} {cells['total'] + sram:9.2f} {ratio:7.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", type=pathlib.Path)
    parser.add_argument("--levels", nargs="+", choices=("mlse_slice", "mlse_cluster"), required=True)
    parser.add_argument("--idle-limit", type=float)
    parser.add_argument("--half-limit", type=float)
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--setup", default="")
    args = parser.parse_args()
    both = set(args.levels) == {"mlse_slice", "mlse_cluster"}
    if not both and (args.idle_limit is not None or args.half_limit is not None):
        parser.error("the limits apply to the cluster, which needs both levels")

    lines = []
    failures = []
    try:
        results = {level: collect(args.root, level) for level in args.levels}
    except PowerError as error:
        print(f"power: FAIL: {error}")
        return 1

    if args.setup:
        lines.append(args.setup)
    lines.append(f"{'level':<26} {'load':<5} {'internal':>9} {'switching':>9} {'leakage':>8} {'cells':>9} "
                 f"{'sram':>8} {'total':>9} {'% full':>7}")
    lines.append("(mW; % full is of the same row's standard-cell power at full load)")
    for level, loads in results.items():
        full = loads["workload"]["cells"]["total"]
        for load, result in loads.items():
            if level == "mlse_slice":
                name = f"mlse_slice (u_slice{SLICE_UNDER_TEST})"
                sram = sram_mw(result["window"], {SLICE_UNDER_TEST})
            else:
                name = "mlse_cluster (top)"
                sram = 0.0
            lines.append(row(name, load, result["cells"], sram, full))

    if both:
        # every slice does the same work in each window, which the sram
        # counts of the slice run show, so slice 3 is scaled by eight
        cluster = {}
        for load in LOADS:
            slice_run = results["mlse_slice"][load]
            top_run = results["mlse_cluster"][load]
            path = args.root / "mlse_slice" / f"{load}.log"
            try:
                check_symmetry(slice_run["window"], path)
            except PowerError as error:
                failures.append(str(error))
            if load == "idle_after" and any(active for _, active in slice_run["window"]["srams"].values()):
                failures.append("an sram is enabled in the idle window")
            if slice_run["window"]["srams"] != top_run["window"]["srams"] or \
                    slice_run["window"]["start"] != top_run["window"]["start"]:
                failures.append(f"{load}: the slice and top runs disagree on the window or the sram accesses")
            cells = {key: top_run["cells"][key] + SLICES * slice_run["cells"][key] for key in COMPONENTS}
            cluster[load] = (cells, sram_mw(slice_run["window"], set(range(SLICES))))
        full = cluster["workload"][0]["total"]
        for load in LOADS:
            lines.append(row("cluster (top + 8 slices)", load, cluster[load][0], cluster[load][1], full))

        lines.append("")
        for load in LOADS:
            window = results["mlse_slice"][load]["window"]
            lines.append(f"{LOAD_NAMES[load]} window: case cycles {window['start']} to "
                         f"{window['start'] + window['cycles']} ({window['cycles'] // 128} periods)")
        for load, limit in (("idle_after", args.idle_limit), ("half_load", args.half_limit)):
            if limit is None:
                continue
            ratio = 100.0 * cluster[load][0]["total"] / full
            verdict = "pass" if ratio <= limit else "FAIL"
            lines.append(f"{LOAD_NAMES[load]} load: {ratio:.1f} % of full-load standard-cell power, "
                         f"limit {limit:g} %: {verdict}")
            if ratio > limit:
                failures.append(f"{LOAD_NAMES[load]} load at {ratio:.1f} % is above {limit:g} %")

    for failure in failures:
        lines.append(f"power: FAIL: {failure}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        args.report.write_text(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
