#!/usr/bin/env python3
import argparse
import bisect
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--from-ns", type=float, default=7.5)
parser.add_argument("--to-ns", type=float, default=8.51)
parser.add_argument("--limit", type=int, default=40, help="edges that the bench waits before it fails")
parser.add_argument("--fixed", action="store_true", help="clk_reg at 20.0 ns whatever the pixel period")
args = parser.parse_args()

WINDOW = (2000, 5000)
REG_PERIOD = 20000
DETUNE = 150
STEP_MIN = 300


# The bench's rule, in picoseconds.
def reg_period(pix_period):
    step = 2 * REG_PERIOD - 5 * pix_period
    if -STEP_MIN < step < STEP_MIN and not args.fixed:
        return REG_PERIOD + (DETUNE if step >= 0 else -DETUNE)
    return REG_PERIOD


# Delays are whole picoseconds, so every phase of a falling clk_reg edge after the last rising clk_pix edge
# is one too, and edge k after the start has the phase start + k * period (mod pix_period). The wait ends
# within K + 1 edges from every start once the window, shifted back by 0 to K clk_reg periods, covers every
# phase.
def edges_needed(pix_period, period):
    width = WINDOW[1] - WINDOW[0]
    starts = []
    for k in range(10 * pix_period):
        bisect.insort(starts, (WINDOW[0] - k * period) % pix_period)
        gaps = [b - a for a, b in zip(starts, starts[1:])] + [starts[0] + pix_period - starts[-1]]
        if max(gaps) <= width:
            return k + 1
    return None


worst = (0, None)
failures = 0
half_from = round(args.from_ns * 500)
half_to = round(args.to_ns * 500)
for half in range(half_from, half_to + 1):
    pix_period = 2 * half
    period = reg_period(pix_period)
    edges = edges_needed(pix_period, period)
    if edges is None or edges > args.limit:
        failures += 1
        print(f"FAIL clk_pix {pix_period / 1000:.3f} ns, clk_reg {period / 1000:.3f} ns: {edges} edges")
    elif edges > worst[0]:
        worst = (edges, pix_period, period)
    if abs(period - REG_PERIOD) * 100 >= REG_PERIOD:
        failures += 1
        print(f"FAIL clk_reg {period / 1000:.3f} ns is 1% or more off {REG_PERIOD / 1000:.1f} ns")

count = half_to - half_from + 1
if failures:
    print(f"PHASE BOUND FAIL {failures} of {count} pixel periods")
    sys.exit(1)
print(f"PHASE BOUND PASS {count} pixel periods from {args.from_ns} to {args.to_ns} ns: at most {worst[0]} falling "
      f"clk_reg edges (clk_pix {worst[1] / 1000:.3f} ns, clk_reg {worst[2] / 1000:.3f} ns), limit {args.limit}")
