import argparse
import os
import sys

import hoopoe_cm as cm
from stimulus import ETA, PHI, Run
from timeline import FLAG_WORKLOAD, ScenarioError


def overlap_zones(eta_low, eta_high, phi_low, phi_high):
    return eta_low | eta_high << 8 | phi_low << 16 | phi_high << 24


def workload():
    run = Run("workload", seed=11, cmd_offset_ns=2.0)
    run.figures |= FLAG_WORKLOAD
    palettes = ([3, 8, 20, 24, 41, 46, 63, 86, 104, 123], [0, 14, 30, 35, 52, 77, 90, 95, 112, 126])
    run.start(palettes, [(cm.ADDRESS_DECLUSTER, 5), (cm.ADDRESS_OVERLAP, overlap_zones(10, 110, 20, 100))])
    run.settle(run.traffic)
    first = run.next_ident
    for _ in range(400):
        run.crossing(run.traffic(busy=0.8))
    run.window = (first, run.next_ident - 1)
    run.fill(len(run.clk) + 40)
    return run


RUNS = [workload]


def main():
    parser = argparse.ArgumentParser(description="write the bench's stimulus and expectations")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--slots", type=int, default=4)
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for build in RUNS:
        if arguments.runs and build.__name__ not in arguments.runs:
            continue
        run = build()
        try:
            run.finalize()
        except ScenarioError as error:
            sys.exit(f"error: {error}")
        run.write(arguments.out)
        print(f"{run.name}: {len(run.clk)} cycles, {len(run.cmd)} command cycles, {len(run.lines)} expectations, "
              f"{run.events} uncertain commands")


if __name__ == "__main__":
    main()
