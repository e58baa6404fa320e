#!/usr/bin/env python3
"""The BIST result's crossing against the bench that checks its order.

make bist-result holds the done or the fail level back by one core cycle
(CORE_PERIOD_NS of tb/bist_result_tb.sv) on its way to the register port,
as far as the crossing's maximum delay lets one level trail the other.
This check fails unless every cluster SDC bounds the clk_core to clk_reg
crossing by exactly one set_max_delay of at most that lag, and the bench's
core period is the functional SDC's clk_core period.

usage: bist_crossing_check.py BENCH FUNC_SDC [OTHER_SDC ...]
"""
import re
import sys

MAX_DELAY = re.compile(
    r"^\s*set_max_delay\s+(?P<value>[0-9.]+)\s+(?:-ignore_clock_latency\s+)?"
    r"-from\s+\[get_clocks\s+\{?clk_core\}?\]\s+-to\s+\[get_clocks\s+\{?clk_reg\}?\]\s*$")
FROM_CORE = re.compile(r"-from\s+\[get_clocks\s+\{?clk_core\}?\]")
CLOCK = re.compile(r"^\s*create_clock\s+-name\s+clk_core\s+-period\s+(?P<value>[0-9.]+)\s")
BENCH_PERIOD = re.compile(r"localparam\s+real\s+CORE_PERIOD_NS\s*=\s*(?P<value>[0-9.]+)\s*;")


def lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def main(argv):
    if len(argv) < 3:
        print("bist-crossing: usage: bist_crossing_check.py BENCH FUNC_SDC [OTHER_SDC ...]")
        return 2
    bench, func_sdc, sdcs = argv[1], argv[2], argv[2:]
    errors = []
    periods = [float(m.group("value")) for m in map(BENCH_PERIOD.search, lines(bench)) if m]
    if len(periods) != 1:
        print(f"bist-crossing: {bench} gives CORE_PERIOD_NS {len(periods)} times, not once")
        return 1
    lag_ps = periods[0] * 1000.0
    clocks = [float(m.group("value")) for m in map(CLOCK.match, lines(func_sdc)) if m]
    if len(clocks) != 1:
        errors.append(f"{func_sdc} creates clk_core {len(clocks)} times, not once")
    elif abs(clocks[0] - lag_ps) > 0.5:
        errors.append(f"{func_sdc}: clk_core period {clocks[0]:g} ps, the bench's core period {lag_ps:g} ps")
    for sdc in sdcs:
        text = lines(sdc)
        bounds = [float(m.group("value")) for m in map(MAX_DELAY.match, text) if m]
        # any other line that constrains the same crossing is not understood
        others = [line for line in text
                  if FROM_CORE.search(line) and "clk_reg" in line and "set_max_delay" in line
                  and not MAX_DELAY.match(line)]
        for line in others:
            errors.append(f"{sdc}: unparsed bound of the crossing: {line.strip()}")
        if len(bounds) != 1:
            errors.append(f"{sdc} bounds clk_core to clk_reg {len(bounds)} times, not once")
            continue
        verdict = "within" if bounds[0] <= lag_ps + 0.5 else "beyond"
        print(f"bist-crossing: {sdc}: clk_core to clk_reg at most {bounds[0]:g} ps, "
              f"{verdict} the bench's lag of {lag_ps:g} ps")
        if verdict == "beyond":
            errors.append(f"{sdc}: the crossing's bound {bounds[0]:g} ps exceeds the bench's lag {lag_ps:g} ps")
    for error in errors:
        print(f"bist-crossing: {error}")
    print("bist-crossing: FAIL" if errors else "bist-crossing: PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
