"""ECO 1 targets: pad current split, current ratios, IR drop and rerouted nets"""

import json
import os
import re
import sys

SHARE_MIN_PCT = 12.5
SHARE_MAX_PCT = 37.5
NETS = ("VDD", "VSS")
misses = []


def fail(message):
    print(f"ECO 1 targets: FAIL {message}", flush=True)
    sys.exit(1)


def miss(message):
    print(f"ECO 1 targets: MISS {message}", flush=True)
    misses.append(message)


def environment(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


def read_currents(log_path):
    """Pad currents and worst ratios from an own-currents log."""
    if not os.access(log_path, os.R_OK):
        fail(f"no currents log {log_path}")
    pads = {}
    figures = {}
    passed = False
    with open(log_path) as stream:
        for line in stream:
            found = re.match(r"^Currents: (\S+) \((VDD|VSS), (\w+) edge\): ([0-9.]+) mA", line)
            if found:
                pads[found.group(1)] = {"net": found.group(2), "edge": found.group(3), "ma": float(found.group(4))}
            found = re.match(r"^FIGURE (\S+) ([0-9.eE+-]+)\s*$", line)
            if found:
                figures[found.group(1)] = float(found.group(2))
            if line.startswith("Currents: PASS"):
                passed = True
    if not passed:
        fail(f"{log_path} does not end in a passing currents check")
    for name in ("grid_current_pct", "pad_current_pct"):
        if name not in figures:
            fail(f"{log_path} has no FIGURE {name}")
    for net in NETS:
        net_pads = [pad for pad in pads.values() if pad["net"] == net]
        if len(net_pads) != 4:
            fail(f"{log_path} gives {len(net_pads)} {net} pads, four expected")
        total = sum(pad["ma"] for pad in net_pads)
        for pad in net_pads:
            pad["share"] = 100.0 * pad["ma"] / total
    return pads, figures


def read_drops(report_path):
    """Static drop of each core net from a sign-off report."""
    if not os.access(report_path, os.R_OK):
        fail(f"no sign-off report {report_path}")
    with open(report_path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        fail(f"{report_path} has no passing ir check")
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    for net in NETS:
        if net not in drops:
            fail(f"{report_path} gives no drop for {net}")
    return drops, report


def def_nets(def_path):
    """Text of every net and special net of a DEF."""
    if not os.access(def_path, os.R_OK):
        fail(f"no DEF {def_path}")
    sections = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    name = None
    lines = []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if section is None:
                if len(words) >= 2 and words[0] in sections and words[-1] == ";":
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if words[:1] == ["-"]:
                name = words[1]
                lines = []
            lines.append(line.strip())
            if words[-1:] == [";"] and name is not None:
                sections[section][name] = " ".join(lines)
                name = None
    if not sections["NETS"] or not sections["SPECIALNETS"]:
        fail(f"{def_path} has no NETS or SPECIALNETS section")
    return sections


before_pads, before_figures = read_currents(environment("ECO_BEFORE_CURRENTS"))
after_pads, after_figures = read_currents(environment("ECO_AFTER_CURRENTS"))
before_drops, _ = read_drops(environment("ECO_BEFORE_REPORT"))
after_drops, after_report = read_drops(environment("ECO_AFTER_REPORT"))
out_folder = environment("ECO_OUT")
os.makedirs(out_folder, exist_ok=True)
if set(before_pads) != set(after_pads):
    fail("the two currents logs name different pads")

# Judge the pad current split
rows = []
for name in sorted(after_pads, key=lambda pad: (after_pads[pad]["net"], after_pads[pad]["edge"])):
    before = before_pads[name]
    after = after_pads[name]
    rows.append((name, after["net"], after["edge"], before["ma"], before["share"], after["ma"], after["share"]))
    print(f"ECO 1 targets: {name} ({after['net']}, {after['edge']} edge): {before['ma']:.2f} mA ({before['share']:.1f}%) "
          f"before, {after['ma']:.2f} mA ({after['share']:.1f}%) after", flush=True)
    if not SHARE_MIN_PCT <= after["share"] <= SHARE_MAX_PCT:
        miss(f"{name} carries {after['share']:.1f}% of {after['net']}, outside {SHARE_MIN_PCT}% to {SHARE_MAX_PCT}%")

# Judge the worst ratios against the release
for figure in ("pad_current_pct", "grid_current_pct"):
    print(f"ECO 1 targets: {figure} {before_figures[figure]:.1f} before, {after_figures[figure]:.1f} after", flush=True)
    if after_figures[figure] > before_figures[figure]:
        miss(f"{figure} rose from {before_figures[figure]:.1f} to {after_figures[figure]:.1f}")
for net in NETS:
    print(f"ECO 1 targets: static drop {net} {before_drops[net]:.3f}% before, {after_drops[net]:.3f}% after", flush=True)

# Compare the routing of every net
print("ECO 1 targets: reading the DEFs", flush=True)
before_def = def_nets(environment("ECO_BEFORE_DEF"))
after_def = def_nets(environment("ECO_AFTER_DEF"))
changed = {}
for section in ("NETS", "SPECIALNETS"):
    names = set(before_def[section]) | set(after_def[section])
    changed[section] = sorted(name for name in names if before_def[section].get(name) != after_def[section].get(name))
    print(f"ECO 1 targets: {section}: {len(names)} nets, {len(changed[section])} changed: "
          f"{', '.join(changed[section]) or 'none'}", flush=True)
if changed["NETS"]:
    miss(f"{len(changed['NETS'])} signal nets changed their routing")
if changed["SPECIALNETS"] != sorted(NETS):
    miss(f"the changed supply nets are {changed['SPECIALNETS']}, {list(NETS)} expected")
frozen = after_report.get("checks", {}).get("frozen", {}).get("figures", {})
frozen_values = {name: frozen[name]["value"] for name in frozen if isinstance(frozen[name], dict)}
if not frozen_values:
    fail("the ECO's sign-off report has no frozen figures")
print("ECO 1 targets: frozen figures " + ", ".join(f"{name} {value}" for name, value in frozen_values.items()))
for name in ("cells_added", "cells_removed", "cells_moved"):
    if frozen_values.get(name) != 0:
        miss(f"{name} is {frozen_values.get(name)}, 0 expected")

# Write the before-and-after table
table = os.path.join(out_folder, "targets.rst")
with open(table, "w") as stream:
    stream.write(".. Generated by eco/eco1_targets.py (make eco1-targets); do not edit.\n\n")
    stream.write(".. list-table::\n   :header-rows: 1\n\n")
    stream.write("   * - pad\n     - net\n     - edge\n     - release 1.0, mA\n     - share\n     - ECO 1, mA\n     - share\n")
    for name, net, edge, before_ma, before_share, after_ma, after_share in rows:
        stream.write(f"   * - ``{name}``\n     - {net}\n     - {edge}\n     - {before_ma:.2f}\n     - {before_share:.1f}%\n"
                     f"     - {after_ma:.2f}\n     - {after_share:.1f}%\n")
    stream.write("\n.. list-table::\n   :header-rows: 1\n\n")
    stream.write("   * - figure\n     - release 1.0\n     - ECO 1\n")
    for figure, label in (("pad_current_pct", "worst supply pad junction, % of its DC limit"),
                          ("grid_current_pct", "worst grid segment, % of its DC limit")):
        stream.write(f"   * - {label}\n     - {before_figures[figure]:.1f}\n     - {after_figures[figure]:.1f}\n")
    for net in NETS:
        stream.write(f"   * - static drop, {net}\n     - {before_drops[net]:.3f}%\n     - {after_drops[net]:.3f}%\n")
    for name, value in frozen_values.items():
        stream.write(f"   * - frozen check, {name.replace('_', ' ')}\n     - \n     - {value}\n")
    stream.write(f"   * - signal nets with changed routing\n     - \n     - {len(changed['NETS'])}\n")
    stream.write(f"   * - supply nets with changed routing\n     - \n     - {', '.join(changed['SPECIALNETS']) or 'none'}\n")
print(f"ECO 1 targets: wrote {table}")

if misses:
    fail(f"{len(misses)} misses: " + "; ".join(misses))
print("ECO 1 targets: PASS, every supply pad carries 12.5% to 37.5% of its net, no current ratio rose, "
      "and only VDD and VSS changed")
