#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import Failure, fail, heading, read_liberties, table

TOTALS = re.compile(r"^power probe: (\S+) cycles (\d+) crossings (\d+) busy (\d+) writes (\d+)$")
THRESHOLD = re.compile(r"^power probe: (\S+) threshold ([0-2]) reads (\d+) empty (\d+) no_fire (\d+)$")
CHANGED = re.compile(r"^power probe: (\S+) window_changed (\d+)$")


def read_log(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    slots = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("power probe:"):
                continue
            match = TOTALS.match(line)
            if match:
                slots[match.group(1)].update(zip(("cycles", "crossings", "busy", "writes"),
                                                 map(int, match.groups()[1:])))
                continue
            match = THRESHOLD.match(line)
            if match:
                threshold = int(match.group(2))
                for key, value in zip(("reads", "empty", "no_fire"), map(int, match.groups()[2:])):
                    slots[match.group(1)][f"{key}{threshold}"] = value
                continue
            match = CHANGED.match(line)
            if match:
                slots[match.group(1)]["changed"] = int(match.group(2))
                continue
            fail(f"{path}:{number}: unparsed line: {line}")
    if not slots:
        fail(f"{path}: the probe printed nothing")
    for slot, counts in slots.items():
        missing = {"cycles", "crossings", "busy", "writes", "changed"} | {
            f"{key}{threshold}" for key in ("reads", "empty", "no_fire") for threshold in range(3)}
        missing -= set(counts)
        if missing:
            fail(f"{path}: {slot} lacks {', '.join(sorted(missing))}")
        if counts["changed"]:
            fail(f"{slot}: the window changed between the reads of thresholds 1 and 2 {counts['changed']} times")
    if sum(counts["crossings"] for counts in slots.values()) == 0:
        fail(f"{path}: the probe counted no crossing")
    if sum(counts[f"reads{threshold}"] for counts in slots.values() for threshold in range(3)) == 0:
        fail(f"{path}: the probe counted no SRAM read")
    return slots


def main():
    parser = argparse.ArgumentParser(description="Tabulate the SRAM reads that the power probe counted.")
    parser.add_argument("log", help="log of the bench run with the probe bound in")
    parser.add_argument("--liberty", required=True, help="Liberty of the SRAM, for the energy of a read")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--core", default="", help="instance of hoopoe_cm in a top that wraps it, such as u_core")
    arguments = parser.parse_args()
    core = re.escape(f"{arguments.core}.") if arguments.core else ""

    slots = read_log(arguments.log)
    cells, _ = read_liberties([arguments.liberty])
    energies = [cell.read_energy_pj for cell in cells.values() if cell.read_energy_pj]
    if len(energies) != 1:
        fail(f"{arguments.liberty}: no single read energy at the clock pin")
    energy = energies[0] * 1e-12
    frequency = 1e9 / arguments.period_ns

    rows = []
    saving_rows = []
    totals = defaultdict(int)
    total_now = total_skipped = signoff_now = signoff_skipped = 0.0
    for slot in sorted(slots):
        counts = slots[slot]
        for key, value in counts.items():
            totals[key] += value
        label = re.sub(r"^.*\.dut\." + core + r"|\.u_power_probe$", "", slot)
        reads = sum(counts[f"reads{threshold}"] for threshold in range(3))
        late = counts["reads1"] + counts["reads2"]
        skipped = counts["empty1"] + counts["empty2"]
        rows.append([f"``{label}``", counts["crossings"], counts["busy"], counts["reads0"], counts["reads1"],
                     counts["reads2"], f"{reads / counts['crossings']:.3f}", counts["empty1"], counts["empty2"],
                     f"{100 * skipped / late:.1f}" if late else "0",
                     f"{100 * (counts['no_fire1'] + counts['no_fire2']) / late:.1f}" if late else "0"])

        # reads per cycle, as the Liberty counts them and as independent pin probabilities do
        cycles = counts["cycles"]
        read_share = reads / cycles
        enable_share = (reads + counts["writes"]) / cycles
        write_share = counts["writes"] / cycles
        skip_share = skipped / cycles
        now = read_share * energy * frequency
        after = (read_share - skip_share) * energy * frequency
        modelled = enable_share * read_share * (1 - write_share) * energy * frequency
        modelled_after = (enable_share - skip_share) * (read_share - skip_share) * (1 - write_share) * energy * frequency
        total_now += now
        total_skipped += now - after
        signoff_now += modelled
        signoff_skipped += modelled - modelled_after
        saving_rows.append([f"``{label}``", f"{read_share:.4f}", f"{skip_share:.4f}", f"{now * 1e3:.3f}",
                            f"{(now - after) * 1e3:.3f}", f"{modelled * 1e3:.3f}",
                            f"{(modelled - modelled_after) * 1e3:.3f}"])

    late = totals["reads1"] + totals["reads2"]
    skipped = totals["empty1"] + totals["empty2"]
    reads = late + totals["reads0"]
    crossings = max(counts["crossings"] for counts in slots.values())
    rows.append(["all slots", crossings, totals["busy"], totals["reads0"], totals["reads1"],
                 totals["reads2"], f"{reads / crossings:.3f}", totals["empty1"], totals["empty2"],
                 f"{100 * skipped / late:.1f}", f"{100 * (totals['no_fire1'] + totals['no_fire2']) / late:.1f}"])
    saving_rows.append(["all slots", "", "", f"{total_now * 1e3:.3f}", f"{total_skipped * 1e3:.3f}",
                        f"{signoff_now * 1e3:.3f}", f"{signoff_skipped * 1e3:.3f}"])

    cycles = max(counts["cycles"] for counts in slots.values())
    lines = [heading("SRAM reads of the workload", "="),
             f"Counted by the power probe in every slot pipeline over {cycles} ``clk`` cycles of "
             f"``{os.path.basename(arguments.log)}``. A read is an edge with the macro's enable and read "
             "inputs high, and the all slots line gives the reads of all SRAMs per crossing. The window of a crossing is the crossbar's registered window, which the slot takes "
             "into ``window_q`` at the read of threshold 1. It is empty when all 64 bits are zero. The last "
             "column counts the reads of thresholds 1 and 2 that no mask word could fire, because the window "
             "and the pivot bits leave fewer than three layers.\n",
             table(["slot", "crossings", "busy", "reads 0", "reads 1", "reads 2", "per crossing", "empty 1",
                    "empty 2", "empty %", "no fire %"], rows),
             f"The Liberty gives {energy * 1e12:.4f} pJ per read. Skipping the empty reads of thresholds 1 and 2 "
             "saves that energy for each of them. The sign-off charges a read at the product of the enable, "
             "read and write probabilities, as if they were independent, so its figure falls by the "
             "difference of two such products.\n",
             table(["slot", "reads per cycle", "skipped per cycle", "reads mW", "saving mW", "sign-off model mW",
                    "sign-off saving mW"], saving_rows)]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"power probe: {len(slots)} slots, {crossings} crossings, {reads} reads, "
          f"{skipped} of {late} reads of thresholds 1 and 2 with an empty window "
          f"({100 * skipped / late:.1f}%), saving {total_skipped * 1e3:.3f} mW by the Liberty and "
          f"{signoff_skipped * 1e3:.3f} mW in the sign-off's model, table in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"POWER PROBE FAIL: {error}", file=sys.stderr)
        sys.exit(1)
