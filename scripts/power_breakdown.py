#!/usr/bin/env python3
"""Workload power of a sign-off run by unit and by kind.

usage: power_breakdown.py RUN [--activity] > table.rst

RUN is a sign-off output folder: its power/instances.tsv (power of each instance) and layout/final.v (the
netlist of the final database) are read. Kinds: macros, clock tree (tree buffers and inverters, clock
gates), registers, logic (every other cell) and, across them, leakage. Units: a register, macro or clock
gate belongs to the unit that its hierarchical name gives; a logic cell to the unit of the nearest register,
macro or gate that it feeds (backward search from their inputs), or where it feeds none, of the nearest that
feeds it; a clock tree cell is split over the units of the registers below it, by count. With --activity the
registers of each unit are also counted by their clock activity from activity/activity.tcl (clocked in more
or less than half of the cycles). Every line of instances.tsv must be read and every instance found in the
netlist, or the script stops with an error.
"""
import collections
import csv
import re
import sys

OUTPUT_PINS = re.compile(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT|B_DOUT)$")
REGISTER = re.compile(r"^sg13g2_(s?df|dll|dlh|sdf)")
UNIT_NAMES = {
    "u_point_input": "point input",
    "u_point_context": "point context",
    "u_evaluator.u_monomial_generator": "monomial generator",
    "u_evaluator.u_coeff_memory": "coefficient memory",
    "u_evaluator.g_lane": "MAC lanes",
    "u_evaluator.u_lat_divider": "dividers",
    "u_evaluator.u_lon_divider": "dividers",
    "u_evaluator": "evaluator (sequencer)",
    "u_terrain_lookup": "terrain lookup",
    "u_tile_memory": "tile memory",
    "u_tile_loader": "tile loader",
    "u_grid_map": "grid map",
    "u_result_output": "result output",
    "u_config_slave": "configuration slave",
    "u_config_registers": "configuration registers",
    "u_core_reset_sync": "reset synchronizers",
    "u_cfg_reset_sync": "reset synchronizers",
}


def unit_of(name):
    for prefix in sorted(UNIT_NAMES, key=len, reverse=True):
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return UNIT_NAMES[prefix]
    if name.startswith("scan_lockup"):
        return "scan lockup"
    return None


def kind_of(name, cell):
    if cell.startswith("RM_"):
        return "macros"
    if "lgcp" in cell or name.startswith("clkbuf") or name.startswith("clkload") or name.startswith("delay_"):
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def read_netlist(path):
    """instances: name -> (cell, {pin: [nets]})"""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.\\?(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = [net.strip().lstrip("\\") for net in re.split(r"[,{}]", nets) if net.strip()]
        instances[name] = (cell, pins)
    return instances


def main():
    run = sys.argv[1]
    with_activity = "--activity" in sys.argv
    rows = list(csv.DictReader(open(f"{run}/power/instances.tsv"), delimiter="\t"))
    if not rows:
        sys.exit("error: no rows in instances.tsv")
    netlist = read_netlist(f"{run}/layout/final.v")
    power = {}
    for row in rows:
        name = row["instance"]
        power[name] = (row["cell"], float(row["internal_w"]) + float(row["switching_w"]), float(row["leakage_w"]))
    missing = [name for name, (cell, _, _) in power.items()
               if name not in netlist and not cell.startswith("sg13g2_fill") and not cell.startswith("sg13g2_decap")]
    if missing:
        sys.exit(f"error: {len(missing)} instances of instances.tsv not in the netlist, first {missing[:3]}")

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            for net in nets:
                if OUTPUT_PINS.match(pin):
                    driver[net] = name
                else:
                    loads[net].append(name)

    label = {}
    for name in power:
        cell = power[name][0]
        if kind_of(name, cell) in ("registers", "macros") or "lgcp" in cell:
            label[name] = unit_of(name) or "other"
    # logic: nearest sink by a backward search from the sinks' inputs
    frontier = [name for name in label]
    while frontier:
        following = []
        for name in frontier:
            for pin, nets in netlist.get(name, ("", {}))[1].items():
                if OUTPUT_PINS.match(pin):
                    continue
                for net in nets:
                    source = driver.get(net)
                    if source and source not in label and kind_of(source, power.get(source, ("",))[0]) == "logic":
                        label[source] = label[name]
                        following.append(source)
        frontier = following
    # logic that feeds no sink: nearest source by a forward search
    frontier = [name for name in label]
    while frontier:
        following = []
        for name in frontier:
            for pin, nets in netlist.get(name, ("", {}))[1].items():
                if not OUTPUT_PINS.match(pin):
                    continue
                for net in nets:
                    for sink in loads.get(net, []):
                        if sink not in label and sink in power and kind_of(sink, power[sink][0]) == "logic":
                            label[sink] = label[name]
                            following.append(sink)
        frontier = following

    # clock tree: share of each unit among the registers and macros below each tree cell
    share = {}

    def below(name):
        if name in share:
            return share[name]
        counts = collections.Counter()
        share[name] = counts
        cell, pins = netlist[name]
        for pin, nets in pins.items():
            if not OUTPUT_PINS.match(pin):
                continue
            for net in nets:
                for sink in loads.get(net, []):
                    if sink not in power:
                        continue
                    kind = kind_of(sink, power[sink][0])
                    if kind == "clock tree":
                        counts.update(below(sink))
                    elif kind in ("registers", "macros"):
                        counts[label.get(sink, "other")] += 1
        return counts

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage = collections.defaultdict(float)
    register_count = collections.Counter()
    for name, (cell, dynamic, leak) in power.items():
        kind = kind_of(name, cell)
        if kind == "clock tree":
            counts = below(name)
            total = sum(counts.values())
            if total == 0:
                table["unassigned"][kind] += dynamic
                leakage["unassigned"] += leak
                continue
            for unit, count in counts.items():
                table[unit][kind] += dynamic * count / total
                leakage[unit] += leak * count / total
        else:
            unit = label.get(name, "unassigned")
            if kind == "logic" and unit == "unassigned" and (cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap")):
                unit = "fill"
            table[unit][kind] += dynamic
            leakage[unit] += leak
            if kind == "registers":
                register_count[unit] += 1

    activity = {}
    if with_activity:
        clock_toggles = None
        for line in open(f"{run}/activity/activity.tcl"):
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
        clock_toggles = activity.get("clk")
        if not clock_toggles:
            sys.exit("error: no activity for clk")

    kinds = ["macros", "clock tree", "registers", "logic"]
    if with_activity:
        gated = {}

        def behind_gate(net):
            seen = set()
            while net in driver and net not in seen:
                seen.add(net)
                source = driver[net]
                cell, pins = netlist[source]
                if "lgcp" in cell:
                    return True
                if kind_of(source, cell) != "clock tree":
                    return False
                inputs = [nets for pin, nets in pins.items() if not OUTPUT_PINS.match(pin)]
                if not inputs or not inputs[0]:
                    return False
                net = inputs[0][0]
            return False

        rates = collections.defaultdict(list)
        for name, (cell, _, _) in power.items():
            if kind_of(name, cell) != "registers" or name not in netlist:
                continue
            pins = netlist[name][1]
            clock_net = (pins.get("CLK") or pins.get("GATE_N") or pins.get("GATE") or [None])[0]
            clocked = activity.get(f"{name}.CLK", activity.get(f"{name}.GATE_N", 0.0)) / clock_toggles
            changed = activity.get(f"{name}.Q", 0.0) / clock_toggles
            rates[label.get(name, "unassigned")].append((clocked, changed, behind_gate(clock_net)))
        print("| unit | registers | behind a clock gate | clocked in more than half the cycles | mean share of cycles clocked | mean share of cycles with a Q change |")
        print("|---|---:|---:|---:|---:|---:|")
        every = []
        for unit in sorted(rates, key=lambda unit: -len(rates[unit])):
            values = rates[unit]
            every += values
            print(f"| {unit} | {len(values)} | {sum(1 for v in values if v[2])} | {sum(1 for v in values if v[0] > 0.5)} | "
                  f"{sum(v[0] for v in values) / len(values):.3f} | {sum(v[1] for v in values) / len(values):.3f} |")
        print(f"| all | {len(every)} | {sum(1 for v in every if v[2])} | {sum(1 for v in every if v[0] > 0.5)} | "
              f"{sum(v[0] for v in every) / len(every):.3f} | {sum(v[1] for v in every) / len(every):.3f} |")
        print()
    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    print("| unit | registers (count) | " + " | ".join(kinds) + " | leakage | total (mW) |")
    print("|---|---:|" + "---:|" * (len(kinds) + 2))
    sums = collections.defaultdict(float)
    for unit in units:
        values = [table[unit][kind] * 1e3 for kind in kinds]
        for kind, value in zip(kinds, values):
            sums[kind] += value
        sums["leakage"] += leakage[unit] * 1e3
        total = sum(values) + leakage[unit] * 1e3
        print(f"| {unit} | {register_count[unit]} | " + " | ".join(f"{value:.3f}" for value in values)
              + f" | {leakage[unit] * 1e3:.4f} | {total:.3f} |")
    grand = sum(sums.values())
    print(f"| all | {sum(register_count.values())} | " + " | ".join(f"{sums[kind]:.3f}" for kind in kinds)
          + f" | {sums['leakage']:.4f} | {grand:.3f} |")


if __name__ == "__main__":
    main()
