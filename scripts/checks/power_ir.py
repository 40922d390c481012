#!/usr/bin/env python3
# Peak-load power split and IR drop at 1.25 times peak
import argparse
import csv
import json
import re
import sys
from pathlib import Path

# The specification's IR limit: 3% per rail at 1.25 times peak-load power
POWER_SCALE = 1.25
LIMIT_PCT = 3.0


def fail(message):
    print(f"power_ir: {message}")
    print("POWER IR FAIL")
    sys.exit(1)


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"{what} is not a number: {value!r}")
    return float(value)


# Name the instances of the passing bus: its ranks, and the buffers and
# inverters that carry it from pass_in, between the ranks and to pass_out
def passing_bus(netlist_path, prefix):
    try:
        text = Path(netlist_path).read_text()
    except OSError as error:
        fail(f"cannot read {netlist_path}: {error}")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\((\\\S+\s|[^(){}]*?)\)")
    loads = {}
    outputs = {}
    members = set()
    for match in instance.finditer(text):
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        pins = {pin_name: net.strip() for pin_name, net in pin.findall(match.group(3))}
        if name.startswith(prefix):
            members.add(name)
            for output in ("Q", "QN"):
                if output in pins:
                    outputs[name] = pins[output]
        if re.match(r"(BUF|INV|HB)", cell) and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"], []).append((name, pins["Y"]))
    if not members:
        fail(f"no instance named {prefix}* in {netlist_path}")
    queue = [f"pass_in[{bit}]" for bit in range(576)] + list(outputs.values())
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, output in loads.get(net, []):
            # A rank flop can end a scan chain, whose output buffer is not the bus's
            if output.startswith("scan_out["):
                continue
            members.add(name)
            queue.append(output)
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/hendaye_tcd", help="the sign-off run's output folder")
    parser.add_argument("--netlist", required=True, help="the netlist of the signed-off layout")
    parser.add_argument("--pass-prefix", default="u_pass_pipe.", help="instance names of the passing bus's ranks")
    arguments = parser.parse_args()
    folder = Path(arguments.signoff)

    # Read the run's report
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    print(f"power_ir: {report_path}, verdict {report.get('verdict')}")
    checks = report.get("checks", {})
    figures = report.get("figures", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"the run has no {name} check")
        if checks[name].get("status") not in ("pass", "fail"):
            fail(f"the {name} check did not run: {checks[name].get('status')}")

    # Split the power: SRAMs, the passing bus's instances, and the other cells
    total_mw = number(figures.get("power_mw"), "power_mw")
    macro_mw = number(figures.get("macro_power_mw"), "macro_power_mw")
    table = folder / "power" / "instances.tsv"
    try:
        with open(table) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    if not rows or "instance" not in rows[0] or "total_w" not in rows[0]:
        fail(f"{table} has no instance and total_w columns")
    bus = passing_bus(arguments.netlist, arguments.pass_prefix)
    pass_mw = 0.0
    pass_count = 0
    for line, row in enumerate(rows, 2):
        try:
            watts = float(row["total_w"])
        except (TypeError, ValueError):
            fail(f"{table} line {line}: cannot read '{row.get('total_w')}'")
        if row["instance"] in bus:
            pass_mw += 1e3 * watts
            pass_count += 1
    if pass_count != len(bus):
        fail(f"{table} has {pass_count} of the {len(bus)} instances of the passing bus")
    cells_mw = total_mw - macro_mw - pass_mw
    if cells_mw <= 0:
        fail(f"the cells come to {cells_mw:.3f} mW: the figures do not add up")
    print(f"power_ir: peak-load power {total_mw:.2f} mW")
    for part, value in (("cells", cells_mw), ("SRAMs", macro_mw), (f"passing bus ({pass_count} instances)", pass_mw)):
        print(f"power_ir:   {part:32s} {value:8.2f} mW  {100 * value / total_mw:5.1f}%")

    # Scale each rail's static drop, which is linear in current
    rails = [item for item in checks["ir"].get("items", []) if item.get("name", "").startswith("drop/")]
    if not rails:
        fail("the ir check has no drop/NET item")
    failures = 0
    for item in rails:
        net = item["name"].split("/", 1)[1]
        match = re.match(r"([-\d.eE+]+) % \(at most [\d.eE+-]+\), ([-\d.eE+]+) mV at ", item.get("text", ""))
        if item.get("status") == "error" or not match:
            fail(f"cannot read the drop on {net}: '{item.get('text')}'")
        share = POWER_SCALE * float(match.group(1))
        millivolts = POWER_SCALE * float(match.group(2))
        within = share <= LIMIT_PCT
        failures += not within
        print(f"power_ir: {net}: {float(match.group(1)):.3f}% at peak, {share:.3f}% ({millivolts:.2f} mV) at"
              f" {POWER_SCALE} times peak, limit {LIMIT_PCT}%  {'PASS' if within else 'FAIL'}")
    if failures:
        fail(f"{failures} rails over {LIMIT_PCT}% at {POWER_SCALE} times peak-load power")
    print("POWER IR PASS")


if __name__ == "__main__":
    main()
