#!/usr/bin/env python3
# ============================================================================
# liberty_compare.py : model port slack against flat timing
# ============================================================================

import argparse
import math
import sys

# Bounds on model minus flat slack, in ps. A model may read a port at most
# 5 ps better than flat timing, which is what the tables' interpolation can
# give, and at most 30 ps worse.
TOLERANCE_PS = {"setup": (-30.0, 5.0), "hold": (-30.0, 5.0)}

parser = argparse.ArgumentParser()
parser.add_argument("flat")
parser.add_argument("model")
parser.add_argument("--name", required=True)
parser.add_argument("--largest", type=int, default=8)
args = parser.parse_args()


def slack(text, where):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        sys.exit(f"{where}: slack '{text}'")


def read(path, kinds):
    ports = {}
    header = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != ["port", "direction", "kind", "setup", "hold"]:
                    sys.exit(f"{path}:{number}: unexpected header")
                continue
            if len(fields) != 5 or fields[2] not in kinds:
                sys.exit(f"{path}:{number}: unparsed line")
            port, direction, kind, setup, hold = fields
            ports[port] = (direction, kind, slack(setup, f"{path}:{number}"), slack(hold, f"{path}:{number}"))
    if not ports:
        sys.exit(f"{path}: no ports")
    return ports


flat = read(args.flat, ("data", "clock", "constant", "unconnected"))
model = read(args.model, ("data", "clock", "constant"))
failures = []
rows = []
for port in sorted(set(flat) | set(model)):
    if port not in model:
        failures.append(f"{port}: missing in the model")
        continue
    if port not in flat:
        failures.append(f"{port}: missing in the flat netlist")
        continue
    flat_direction, flat_kind, *flat_slack = flat[port]
    model_direction, model_kind, *model_slack = model[port]
    if flat_direction != model_direction:
        failures.append(f"{port}: {flat_direction} flat, {model_direction} in the model")
        continue

    # Constants do not pass through a model, so a port that case analysis
    # holds in the block only needs to have no arc.
    untimed = all(math.isinf(value) for value in model_slack)
    if flat_kind in ("constant", "unconnected"):
        if model_kind != "constant" and not untimed:
            failures.append(f"{port}: {flat_kind} flat, timed in the model")
        continue
    if flat_kind != model_kind:
        failures.append(f"{port}: {flat_kind} flat, {model_kind} in the model")
        continue
    if flat_kind == "clock":
        continue

    for check, flat_value, model_value in zip(("setup", "hold"), flat_slack, model_slack):
        if math.isinf(flat_value) or math.isinf(model_value):
            if flat_value != model_value:
                failures.append(f"{port}: {check} timed on one side only ({flat_value} flat, {model_value} model)")
            continue
        rows.append((model_value - flat_value, port, check, flat_value, model_value))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print(f"{args.name}: {len(rows)} port checks compared, model minus flat allowed from "
      + ", ".join(f"{low:g} to {high:g} ps ({check})" for check, (low, high) in TOLERANCE_PS.items()))
for check in ("setup", "hold"):
    values = [row[0] for row in rows if row[2] == check]
    if values:
        print(f"{check}: model minus flat from {min(values):.1f} to {max(values):.1f} ps over {len(values)} ports")
print(f"{'port':28} {'check':6} {'flat':>9} {'model':>9} {'diff':>7}")
for difference, port, check, flat_value, model_value in sorted(rows, key=lambda row: -abs(row[0]))[:args.largest]:
    print(f"{port:28} {check:6} {flat_value:9.1f} {model_value:9.1f} {difference:7.1f}")

passed = 0
for difference, port, check, flat_value, model_value in rows:
    low, high = TOLERANCE_PS[check]
    if not low <= difference <= high:
        failures.append(f"{port}: {check} {model_value:.1f} ps in the model, {flat_value:.1f} ps flat")
    else:
        passed += 1
for failure in failures:
    print(f"FAIL {args.name} {failure}")
print(f"{args.name}: {passed} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
