#!/usr/bin/env python3
# ============================================================================
# ir_total.py : static IR drop of both levels added per rail
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import sys

LIMIT_PCT = 3.0
INSTANCE = "u_training"

DROP = re.compile(r"^([-\d.eE+]+) % \(at most [\d.eE+]+\), ([-\d.eE+]+) mV at ")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Returns {rail: (drop in %, drop in mV)} of one level. A report whose layout
# differs from the one in the build folder is refused, because its figures
# describe another layout.
def read_level(folder, level):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError("no sign-off report of %s yet (%s); run make signoff first" % (level, path))
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise InputError("cannot read %s: %s" % (path, error))

    for name, digest in report.get("inputs", {}).items():
        if name.endswith(".def") and os.path.isfile(name) and file_hash(name) != digest:
            raise InputError("the sign-off report of %s was made on another %s" % (level, name))

    check = report.get("checks", {}).get("ir")
    if not check:
        raise InputError("the sign-off report of %s holds no IR check" % level)
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise InputError("the IR drop of %s on %s was not measured: %s" % (level, rail, item.get("text", "")))
        rails[rail] = (float(match.group(1)), float(match.group(2)))
    if not rails:
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise InputError("the sign-off report of %s has no IR figures (%s)" % (level, reasons or check.get("status")))
    return rails


# The top's drop at the partition is read where the solver gives it for the
# partition's instance, and otherwise the top's worst drop stands in for it.
def drop_at_instance(folder, rail, worst):
    path = os.path.join(folder, "ir", "%s.voltage.csv" % re.sub(r"[^\w.!-]", "_", rail))
    percent, millivolts = worst
    supply_volts = millivolts / percent / 10.0 if percent > 0 else None
    if not os.path.isfile(path) or not supply_volts:
        return None
    with open(path) as stream:
        rows = [row for row in csv.DictReader(stream) if row.get("Instance", "").replace("\\", "") == INSTANCE]
    if not rows:
        return None
    try:
        volts = [float(row["Voltage"]) for row in rows]
    except (KeyError, ValueError):
        raise InputError("cannot read the voltage of %s in %s" % (INSTANCE, path))
    # A power rail sags below its supply and a ground rail rises above 0.
    drops = [min(abs(supply_volts - value), abs(value)) for value in volts]
    return 100.0 * max(drops) / supply_volts


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/iloilo", help="sign-off output folder of iloilo")
    parser.add_argument("--partition", default="build/signoff/training", help="sign-off output folder of training")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    try:
        top = read_level(arguments.top, "iloilo")
        partition = read_level(arguments.partition, "training")
    except InputError as error:
        print("FAIL ir_total: %s" % error)
        return 1

    failed = 0
    for rail in sorted(set(top) | set(partition)):
        if rail not in top or rail not in partition:
            print("FAIL %-4s no drop figure of %s" % (rail, "iloilo" if rail not in top else "training"))
            failed += 1
            continue
        top_worst = top[rail][0]
        at_pins = drop_at_instance(arguments.top, rail, top[rail])
        where = "at %s" % INSTANCE
        if at_pins is None:
            at_pins = top_worst
            where = "worst, none given at %s" % INSTANCE
        total = max(top_worst, at_pins + partition[rail][0])
        passed = total <= arguments.limit
        failed += not passed
        print("%s %-4s %.3f %% of %.1f %%  (iloilo %.3f %% %s + training %.3f %%, iloilo worst %.3f %%)" % (
            "PASS" if passed else "FAIL", rail, total, arguments.limit, at_pins, where, partition[rail][0], top_worst))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
