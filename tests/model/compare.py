#!/usr/bin/env python3
"""Run the harness and the cycle model on the same stimulus, cycle by cycle."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import mecc_model as mm  # noqa: E402

GROUPS = [mm.INPUT_PORTS, mm.OUTPUT_PORTS, mm.CONFIG_INPUTS, mm.PROBES, mm.INTERNALS]


def trace_positions(path):
    with open(path) as handle:
        fields = handle.readline().split()
    if fields[:1] != ["#"] or "positions" not in fields:
        raise ValueError(f"{path}: no positions in the header line")
    return int(fields[fields.index("positions") + 1])


def read_trace(path):
    with open(path) as handle:
        for number, text in enumerate(handle):
            if text.startswith("#"):
                continue
            parts = text.split("|")
            if len(parts) != len(GROUPS):
                raise ValueError(f"{path}:{number + 1}: expected {len(GROUPS)} groups")
            fields = parts[0].split()
            cycle = int(fields[0])
            groups = [fields[1:]] + [part.split() for part in parts[1:]]
            record = {}
            for names, values in zip(GROUPS, groups):
                if len(names) != len(values):
                    raise ValueError(f"{path}:{number + 1}: expected {len(names)} fields")
                for (name, _), value in zip(names, values):
                    record[name] = int(value, 16)
            yield cycle, record


def show(value, width):
    digits = (width + 3) // 4
    text = f"{value:0{digits}x}"
    return text if digits <= 16 else text[:8] + "..." + text[-8:]


def compare(path, report_limit):
    model = mm.Model(trace_positions(path))
    widths = dict(mm.OUTPUT_PORTS + mm.PROBES)
    counts = {name: 0 for name in widths}
    reported = 0
    first = None
    cycles = 0
    activity = {
        "commands": 0, "partial writes": 0, "full writes": 0, "reads": 0,
        "responses 00": 0, "responses 01": 0, "responses 10": 0,
        "media reads": 0, "media writes": 0, "read beats": 0,
        "fullest tracker": 0, "die-fail changes": 0, "table accesses": 0,
    }
    last_die_fail = 0
    last_table_req = 0
    internal_first = {}

    for cycle, record in read_trace(path):
        cycles += 1
        outputs = model.step(record)
        expected = dict(outputs)
        expected.update(model.probes)
        for name in widths:
            if expected[name] != record[name]:
                counts[name] += 1
                if first is None:
                    first = cycle
                if reported < report_limit:
                    reported += 1
                    print(f"  cycle {cycle}: {name} rtl {show(record[name], widths[name])}"
                          f" model {show(expected[name], widths[name])}")

        # Nets between units, for diagnosis only
        for name, width in mm.INTERNALS:
            if model.internals[name] != record[name] and name not in internal_first:
                internal_first[name] = (cycle, record[name], model.internals[name])

        # What the run exercised
        if record["host_cmd_valid"] and record["host_cmd_ready"]:
            activity["commands"] += 1
            if not record["host_cmd_write"]:
                activity["reads"] += 1
            elif record["host_cmd_wmask"] == mm.ALL_BYTES:
                activity["full writes"] += 1
            else:
                activity["partial writes"] += 1
        if record["host_rsp_valid"] and record["host_rsp_ready"]:
            key = f"responses {record['host_rsp_status']:02b}"
            activity[key] = activity.get(key, 0) + 1
        if record["media_cmd_valid"] and record["media_cmd_ready"]:
            activity["media writes" if record["media_cmd_write"] else "media reads"] += 1
        activity["read beats"] += record["media_rd_valid"]
        activity["fullest tracker"] = max(activity["fullest tracker"], 64 - record["free_count"])
        if record["die_fail_mask"] != last_die_fail:
            activity["die-fail changes"] += 1
            last_die_fail = record["die_fail_mask"]
        if record["table_req"] and not last_table_req:
            activity["table accesses"] += 1
        last_table_req = record["table_req"]
    activity.update(model.stats)
    return cycles, counts, first, activity, internal_first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--harness", help="Verilator binary of tests/model/harness.sv")
    parser.add_argument("--trace", help="compare an existing trace instead of running")
    parser.add_argument("--workdir", default=".")
    parser.add_argument("--seeds", default="1", help="comma-separated seeds")
    parser.add_argument("--cycles", type=int, default=4000, help="traffic cycles per seed")
    parser.add_argument("--positions", type=int, default=5,
                        help="only names the trace files, the model takes P from the trace")
    parser.add_argument("--report", type=int, default=12, help="mismatches printed per seed")
    parser.add_argument("--plusargs", default="", help="more harness plusargs, space-separated")
    args = parser.parse_args()

    runs = []
    if args.trace:
        runs.append(("trace", args.trace))
    else:
        if not args.harness:
            parser.error("--harness or --trace is needed")
        os.makedirs(args.workdir, exist_ok=True)
        for seed in args.seeds.split(","):
            tag = "_reset" if "core_reset" in args.plusargs else ""
            path = os.path.join(args.workdir, f"trace_p{args.positions}_s{seed}{tag}.txt")
            result = subprocess.run(
                [args.harness, f"+seed={seed}", f"+cycles={args.cycles}", f"+trace={path}"]
                + args.plusargs.split(),
                capture_output=True, text=True)
            summary = [line for line in result.stdout.splitlines()
                       if line.startswith(("harness:", "HARNESS", "MEDIA"))]
            print("\n".join(summary))
            if result.returncode != 0 or not summary or not summary[-1].startswith("harness:") \
                    or not summary[-1].endswith(" 0 media errors"):
                print(f"seed {seed}: harness run failed")
                print(result.stdout[-2000:], result.stderr[-2000:])
                return 1
            runs.append((f"seed {seed}", path))

    failed = False
    for label, path in runs:
        print(f"{label}: comparing {path}")
        cycles, counts, first, activity, internal_first = compare(path, args.report)
        ports = [name for name, _ in mm.OUTPUT_PORTS]
        probes = [name for name, _ in mm.PROBES]
        print(f"  {cycles} cycles, {len(ports)} output ports and {len(probes)} core-to-register probes"
              f" compared in every cycle")
        print("  " + ", ".join(f"{key} {value}" for key, value in activity.items()))
        bad = {name: count for name, count in counts.items() if count}
        if cycles == 0:
            failed = True
            print("  MISMATCH: the trace holds no cycles")
        elif bad:
            failed = True
            print(f"  MISMATCH from cycle {first}: "
                  + ", ".join(f"{name} in {count} cycles" for name, count in bad.items()))
        else:
            print("  every port and probe agrees in every cycle")
        if internal_first:
            print("  first differences on nets between units (not checked):")
            for name, (cycle, rtl, model) in sorted(internal_first.items(), key=lambda item: item[1][0])[:8]:
                print(f"    cycle {cycle}: {name} rtl {rtl:x} model {model:x}")
    print("model compare: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
