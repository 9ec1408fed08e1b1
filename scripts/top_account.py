#!/usr/bin/env python3
"""The top's cell, hold-buffer and power account, from the facts that
scripts/top_account.tcl writes.

usage: top_account.py PLACED FINAL OUT [POWER]

PLACED and FINAL are fact folders (cells.tsv) of the placed and the routed
top; FINAL also holds hold_buffers.tsv, hold_loads.tsv and clock_pins.tsv.
POWER is sign-off's per-instance power table of the routed top (its power
check's instances.tsv), optional. OUT is written as reStructuredText tables
and a tab-separated summary (OUT.tsv).

A file that is missing, a row that does not parse, or a hold buffer that no
group takes stops the script with an error.
"""
import csv
import re
import sys
from collections import Counter, defaultdict

HOLD = re.compile(r"^hold[0-9]+$")
csv.field_size_limit(sys.maxsize)


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows:
        sys.exit(f"top_account: {path} has no rows")
    return rows


def plain(name):
    return name.replace("\\", "")


def added_class(row):
    name, master = row["instance"], row["master"]
    if HOLD.match(name):
        return "hold buffers"
    if row["clock_net"] == "1" or master.startswith("ICG") or re.match(r"^clkload[0-9]+$", name):
        return "clock tree buffers and gates"
    if re.match(r"^wire[0-9]+$", name):
        return "long-wire repeaters"
    if re.match(r"^(rebuffer|split|clone)[0-9]+$", name):
        return "setup repair"
    if re.match(r"^load_slew[0-9]+$", name):
        return "slew repair"
    return "the rest"


LANE_PORT = re.compile(r"^ing[0-9]+_(valid|desc)")
TELEMETRY = re.compile(r"^(u_fifo|u_merge|tlm_|u_host_window|u_time|u_core_reset|u_host_reset|record_ready|reply_ready)")

GROUPS = [
    "lane input ports",
    "scan chains (shift paths into SI)",
    "shard inputs",
    "shard outputs into top logic",
    "lane queue entries and lane registers",
    "telemetry and crossings",
    "output ports",
    "the rest",
]


def hold_group(row):
    """The group of a hold buffer, from its source and the loads behind it."""
    loads = [item.split(":", 1) for item in row["loads"].split(" ") if item]
    if not loads:
        sys.exit(f"top_account: hold buffer {row['buffer']} has no loads")
    names = [plain(name) for _, name in loads]
    kinds = {kind for kind, _ in loads}
    source = plain(row["source"])
    if row["source_kind"] == "port" and LANE_PORT.match(source):
        return "lane input ports"
    if any(name.endswith("/SI") for name in names) or source.startswith("scan_in"):
        return "scan chains (shift paths into SI)"
    if "shard" in kinds:
        return "shard inputs"
    if row["source_kind"] == "shard":
        return "shard outputs into top logic"
    if all(name.startswith("g_lane[") for name in names):
        return "lane queue entries and lane registers"
    if all(TELEMETRY.match(name) for name in names) or TELEMETRY.match(source):
        return "telemetry and crossings"
    if kinds == {"port"}:
        return "output ports"
    return "the rest"


def number(text):
    return None if text in ("-", "") else float(text)


def mean(values):
    values = [value for value in values if value is not None]
    return sum(values) / len(values) if values else None


def fmt(value, digits=1):
    return "-" if value is None else f"{value:,.{digits}f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    placed_dir, final_dir, out = sys.argv[1:4]
    power_path = sys.argv[4] if len(sys.argv) == 5 else None
    placed = {row["instance"]: row for row in read(f"{placed_dir}/cells.tsv")}
    final = {row["instance"]: row for row in read(f"{final_dir}/cells.tsv")}
    summary = []
    text = []

    # cells, placement against final
    def totals(cells):
        return len(cells), sum(float(row["area_um2"]) for row in cells.values())

    placed_count, placed_area = totals(placed)
    final_count, final_area = totals(final)
    added = {name: row for name, row in final.items() if name not in placed}
    removed = [name for name in placed if name not in final]
    resized = [name for name, row in final.items() if name in placed and placed[name]["master"] != row["master"]]
    summary += [("cells_placed", placed_count), ("area_placed_um2", f"{placed_area:.1f}"),
                ("cells_final", final_count), ("area_final_um2", f"{final_area:.1f}"),
                ("cells_added", len(added)), ("cells_removed", len(removed)), ("cells_resized", len(resized))]
    by_class = defaultdict(lambda: [0, 0.0])
    for row in added.values():
        entry = by_class[added_class(row)]
        entry[0] += 1
        entry[1] += float(row["area_um2"])
    order = ["clock tree buffers and gates", "hold buffers", "long-wire repeaters", "setup repair", "slew repair", "the rest"]
    rows = [[name, f"{by_class[name][0]:,}", fmt(by_class[name][1])] for name in order]
    rows.append(["all added", f"{len(added):,}", fmt(sum(entry[1] for entry in by_class.values()))])
    for name in order:
        key = re.sub(r"[^a-z]+", "_", name).strip("_")
        summary += [(f"added_{key}", by_class[name][0]), (f"added_{key}_um2", f"{by_class[name][1]:.1f}")]
    text.append(f"Standard cells (ties included; taps, fill and shards left out): {placed_count:,} "
                f"({placed_area:,.1f} um2) placed, {final_count:,} ({final_area:,.1f} um2) final; "
                f"{len(removed):,} placed cells removed and {len(resized):,} resized since placement.\n")
    text.append(table("Cells added after placement, by class", ["class", "cells", "area (um2)"], rows))

    # hold buffers by group
    buffers = read(f"{final_dir}/hold_buffers.tsv")
    loads = read(f"{final_dir}/hold_loads.tsv")
    hold_names = {name for name in final if HOLD.match(name)}
    listed = {row["buffer"] for row in buffers}
    if hold_names != listed:
        sys.exit(f"top_account: {len(hold_names ^ listed)} hold buffers differ between cells.tsv and hold_buffers.tsv")
    group_of = {}
    for row in buffers:
        group_of[row["buffer"]] = hold_group(row)
    # the loads behind each group's buffers, with their facts from the
    # buffers' source
    facts = {(row["source"], row["load"]): row for row in loads}
    group_ends = defaultdict(set)
    for row in buffers:
        for item in row["loads"].split(" "):
            if item:
                group_ends[group_of[row["buffer"]]].add((row["source"], item.split(":", 1)[1]))
    missing = [pair for ends in group_ends.values() for pair in ends if pair not in facts]
    if missing:
        sys.exit(f"top_account: {len(missing)} loads of hold buffers have no row in hold_loads.tsv, such as {missing[0]}")
    pins = {row["pin"]: number(row["arrival_ps"]) for row in read(f"{final_dir}/clock_pins.tsv")}
    rows = []
    for group in GROUPS:
        members = [name for name, value in group_of.items() if value == group]
        area = sum(float(final[name]["area_um2"]) for name in members)
        ends = [facts[pair] for pair in sorted(group_ends[group])]
        summary += [(f"hold_{re.sub(r'[^a-z]+', '_', group).strip('_')}", len(members))]
        rows.append([group, f"{len(members):,}", fmt(area), f"{len(ends):,}",
                     fmt(mean([number(row["hold_buffers"]) for row in ends])),
                     str(max([int(row["hold_buffers"]) for row in ends], default=0)),
                     fmt(mean([number(row["source_clock_ps"]) for row in ends])),
                     fmt(mean([number(row["load_clock_ps"]) for row in ends])),
                     fmt(mean([number(row["slack_ps"]) for row in ends])),
                     fmt(min([number(row["slack_ps"]) for row in ends if number(row["slack_ps"]) is not None], default=None))])
    rows.append(["all", f"{len(group_of):,}", fmt(sum(float(final[name]["area_um2"]) for name in group_of)),
                 f"{len(set().union(*group_ends.values())):,}", "", "", "", "", "", ""])
    summary += [("hold_buffers", len(group_of))]
    text.append(table("Hold buffers by endpoint group (clock arrivals and hold slack at FF, extracted wires)",
                      ["group", "buffers", "area (um2)", "loads behind them", "buffers a load (mean)", "most",
                       "launch clock (mean, ps)", "capture clock (mean, ps)", "hold slack now (mean, ps)",
                       "hold slack now (least, ps)"], rows))
    reference = [f"{plain(name)} {fmt(value)} ps" for name, value in pins.items()]
    text.append("A port's input delay counts from the register nearest the mean arrival, so a lane input's "
                "launch is that mean. Clock arrivals at FF (early, rising): " + "; ".join(reference) + ".\n")

    # power of the top's own cells
    if power_path:
        power = read(power_path)
        dynamic = defaultdict(float)
        leakage = defaultdict(float)
        counted = 0
        by_plain = {plain(name): row for name, row in final.items()}
        for row in power:
            if row["cell"] == "fpe_shard":
                continue
            cell = by_plain.get(plain(row["instance"]))
            master = row["cell"]
            if cell is None:
                kind = "taps and fill"
            elif HOLD.match(cell["instance"]):
                kind = "hold buffers"
            elif added_class(cell) == "clock tree buffers and gates" or cell["clock_net"] == "1":
                kind = "clock network"
            elif master.startswith(("SDF", "DFF", "DHL", "DLL")):
                kind = "registers"
            else:
                kind = "combinational logic"
            counted += 1
            dynamic[kind] += float(row["internal_w"]) + float(row["switching_w"])
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            leakage[match.group(1) if match else "other"] += float(row["leakage_w"])
        names = ["clock network", "registers", "combinational logic", "hold buffers", "taps and fill"]
        rows = [[name, fmt(dynamic[name] * 1e3, 3)] for name in names]
        for vt, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("other", "other")):
            rows.append([f"leakage, {label}", fmt(leakage[vt] * 1e3, 4)])
        total = (sum(dynamic.values()) + sum(leakage.values())) * 1e3
        rows.append(["the top's own cells", fmt(total, 3)])
        summary += [("power_top_own_mw", f"{total:.3f}")] + \
            [(f"power_{re.sub(r'[^a-z]+', '_', name).strip('_')}_mw", f"{dynamic[name] * 1e3:.3f}") for name in names] + \
            [(f"leakage_{vt}_mw", f"{leakage[vt] * 1e3:.4f}") for vt in ("L", "R", "SL")]
        text.append(f"Power of the top's own {counted:,} instances, from sign-off's per-instance table:\n")
        text.append(table("The top's own power by class (mW; dynamic is internal and switching)",
                          ["class", "mW"], rows))

    with open(out, "w") as handle:
        handle.write("\n".join(text))
    with open(out + ".tsv", "w") as handle:
        for key, value in summary:
            handle.write(f"{key}\t{value}\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
