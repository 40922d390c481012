#!/usr/bin/env python3
# Peak-load power split and IR drop at 1.25 times peak
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# The specification's IR limit: 3% per rail at 1.25 times peak-load power
POWER_SCALE = 1.25
LIMIT_PCT = 3.0

# Sign-off's total must equal the instances' sum plus the added macro load
TOLERANCE_MW = 0.01

# Enable pins of each macro, for its access rate in the peak window
MACRO_PORTS = {
    "fakeram_256x128": {"access": "ce_in", "write": "we_in"},
    "fakeregfile_128x64": {"read": "ren_in", "write": "wen_in"},
}


def fail(message):
    print(f"power_ir: {message}")
    print("POWER IR FAIL")
    sys.exit(1)


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"{what} is not a number: {value!r}")
    return float(value)


# Name the instances of the passing bus (its ranks, and the buffers and
# inverters that carry it from pass_in, between the ranks and to pass_out)
# and the macro instances by cell
def read_netlist(netlist_path, prefix, macro_cells):
    try:
        text = Path(netlist_path).read_text()
    except OSError as error:
        fail(f"cannot read {netlist_path}: {error}")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\((\\\S+\s|[^(){}]*?)\)")
    loads = {}
    outputs = {}
    members = set()
    macros = {}
    for match in instance.finditer(text):
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        if cell in macro_cells:
            macros[name] = cell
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
    return members, macros


# Read the added macro power from the limits
def macro_load(limits_path):
    try:
        with open(limits_path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {limits_path}: {error}")
    added = limits.get("power", {}).get("macro_mw", {})
    if not added:
        fail(f"{limits_path} has no [power] macro_mw entry")
    return {cell: number(value, f"macro_mw.{cell}") for cell, value in added.items()}


# Read the duty of each macro enable pin from the run's activity
def enable_duty(activity_path, macros):
    try:
        text = Path(activity_path).read_text()
    except OSError as error:
        fail(f"cannot read {activity_path}: {error}")
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', re.M)
    duty = {}
    for match in entry.finditer(text):
        duty[match.group(1).replace("\\", "")] = float(match.group(3))
    rates = {}
    for name, cell in macros.items():
        rates[name] = {}
        for use, pin in MACRO_PORTS.get(cell, {}).items():
            key = f"{name}.{pin}"
            if key not in duty:
                fail(f"{activity_path} has no activity for {key}")
            rates[name][use] = duty[key]
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/hendaye_tcd", help="the sign-off run's output folder")
    parser.add_argument("--netlist", required=True, help="the netlist of the signed-off layout")
    parser.add_argument("--pass-prefix", default="u_pass_pipe.", help="instance names of the passing bus's ranks")
    parser.add_argument("--limits", default="signoff/hendaye_tcd.limits.toml", help="the limits with [power] macro_mw")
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

    # Read the run's totals, the instances and the netlist
    total_mw = number(figures.get("power_mw"), "power_mw")
    macro_mw = number(figures.get("macro_power_mw"), "macro_power_mw")
    added = macro_load(arguments.limits)
    table = folder / "power" / "instances.tsv"
    try:
        with open(table) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    if not rows or "instance" not in rows[0] or "cell" not in rows[0] or "total_w" not in rows[0]:
        fail(f"{table} has no instance, cell and total_w columns")
    bus, macros = read_netlist(arguments.netlist, arguments.pass_prefix, added)
    if not macros:
        fail(f"no macro instance in {arguments.netlist}")

    # Sum the passing bus, the macro views and every instance
    instance_mw = 0.0
    pass_mw = 0.0
    pass_count = 0
    view_mw = {}
    for line, row in enumerate(rows, 2):
        try:
            watts = float(row["total_w"])
        except (TypeError, ValueError):
            fail(f"{table} line {line}: cannot read '{row.get('total_w')}'")
        instance_mw += 1e3 * watts
        if row["instance"] in bus:
            pass_mw += 1e3 * watts
            pass_count += 1
        if row["cell"] in added:
            if row["instance"] not in macros:
                fail(f"{table} line {line}: macro {row['instance']} is not in the netlist")
            view_mw[row["instance"]] = 1e3 * watts
    if pass_count != len(bus):
        fail(f"{table} has {pass_count} of the {len(bus)} instances of the passing bus")
    missing = sorted(set(macros) - set(view_mw))
    if missing:
        fail(f"{table} has no row for macro {', '.join(missing)}")

    # Check that the parts add up to the run's totals
    added_mw = sum(added[cell] for cell in macros.values())
    views_mw = sum(view_mw.values())
    if abs(views_mw + added_mw - macro_mw) > TOLERANCE_MW:
        fail(f"the macros' views ({views_mw:.3f} mW) and added load ({added_mw:.3f} mW) do not add up"
             f" to macro_power_mw {macro_mw:.3f} mW")
    if abs(instance_mw + added_mw - total_mw) > TOLERANCE_MW:
        fail(f"the instances ({instance_mw:.3f} mW) and the added macro load ({added_mw:.3f} mW) do not add up"
             f" to power_mw {total_mw:.3f} mW")
    cells_mw = total_mw - macro_mw - pass_mw
    if cells_mw <= 0:
        fail(f"the cells come to {cells_mw:.3f} mW: the figures do not add up")

    # Print each macro: its view, the added load and its access rate
    rates = enable_duty(folder / "activity" / "activity.tcl", macros)
    print(f"power_ir: macros at peak load, {len(macros)} instances")
    print(f"power_ir:   {'instance':58s} {'cell':20s} {'view mW':>8s} {'added mW':>8s} {'total mW':>8s}  access in the peak window")
    for name in sorted(macros):
        cell = macros[name]
        access = ", ".join(f"{use} {100 * rate:.1f}%" for use, rate in rates[name].items())
        print(f"power_ir:   {name:58s} {cell:20s} {view_mw[name]:8.2f} {added[cell]:8.2f}"
              f" {view_mw[name] + added[cell]:8.2f}  {access}")
    print(f"power_ir:   {'all macros':58s} {'':20s} {views_mw:8.2f} {added_mw:8.2f} {views_mw + added_mw:8.2f}")

    # Print the split as sign-off counts it, and with the SRAMs at the specification's load
    def split(title, sram_mw):
        whole = cells_mw + sram_mw + pass_mw
        print(f"power_ir: {title}: {whole:.2f} mW")
        for part, value in (("cells", cells_mw), ("SRAMs", sram_mw), (f"passing bus ({pass_count} instances)", pass_mw)):
            print(f"power_ir:   {part:32s} {value:8.2f} mW  {100 * value / whole:5.1f}%")

    split("peak-load power as signed off (macro views plus the added load)", macro_mw)
    split("peak-load power with the SRAMs at the specification's figure", added_mw)
    print(f"power_ir: the grid was signed at {total_mw:.2f} mW, {macro_mw - added_mw:.2f} mW above the"
          f" specification's count, all of it at the macros")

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
