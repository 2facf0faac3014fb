#!/usr/bin/env python3
"""Registers that reach the coefficient macros' control pins, and whether any of them has an asynchronous reset."""
import json
import os
import subprocess
import sys

COEFFICIENT_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
TILE_MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
CLOCK_GATE_CELL = "sg13g2_slgcp_1"
CONTROL_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR")

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
REDUCING = {"$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
            "$reduce_xnor", "$reduce_bool", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge"}
CARRYING = {"$add", "$sub", "$neg", "$mul"}
WHOLE = {"$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$sshl", "$shr", "$sshr", "$shift",
         "$shiftx", "$lut", "$sop"}
REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
             "$dffsr", "$dffsre", "$sr", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}


def fail(label, message):
    print(f"macro_reset_check: FAIL {label}: {message}")
    sys.exit(1)


def number(text):
    return int(text, 2) if text and set(text) <= {"0", "1"} else 0


def constant(bits):
    return all(isinstance(bit, str) for bit in bits)


# command line
if len(sys.argv) not in (3, 4):
    sys.exit("usage: tests/unit/macro_reset_check.py RTL_FOLDER OUT_FOLDER [DEFINE]")
rtl = sys.argv[1].rstrip("/")
out = sys.argv[2]
define = sys.argv[3] if len(sys.argv) == 4 else None
label = define or "none"
os.makedirs(out, exist_ok=True)

with open("design.json") as design_file:
    design = json.load(design_file)
sources = [rtl + path[len("rtl"):] if path.startswith("rtl/") else path for path in design["files"]]
reset_ports = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    fail(label, "missing RTL files " + " ".join(missing))

# elaboration
# The kit's macro models are read as libraries only for their port lists, and every cell that the RTL
# instantiates from the kit stays a black box. No flop optimization runs, so every flop keeps the
# asynchronous controls that the RTL gave it.
sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
libraries = [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{sram}/{COEFFICIENT_MACRO}.v",
             f"{sram}/{TILE_MACRO}.v", "tests/unit/sg13g2_slgcp_1.sv"]
missing = [path for path in libraries if not os.path.isfile(path)]
if missing:
    fail(label, "missing cell models " + " ".join(missing))
netlist = os.path.join(out, f"{label}.json")
log = os.path.join(out, f"{label}.log")
read = ["read_slang", "-j", "4", "--top", design["top"], "--ignore-timing"]
for cell in (COEFFICIENT_MACRO, TILE_MACRO, CLOCK_GATE_CELL):
    read += ["--blackboxed-module", cell]
for library in libraries:
    read += ["-v", library]
if define:
    read += ["-D", define]
read += sources
commands = [" ".join(read), f"hierarchy -top {design['top']}", "proc", "flatten", "opt_clean",
            f"write_json {netlist}"]
if os.path.exists(netlist):
    os.remove(netlist)
try:
    run = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)], capture_output=True, text=True,
                         timeout=900)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(label, f"elaboration did not run ({error})")
if run.returncode != 0 or not os.path.isfile(netlist):
    fail(label, f"elaboration failed, see {log}")

with open(netlist) as netlist_file:
    modules = json.load(netlist_file)["modules"]
top = modules.get(design["top"])
if top is None:
    fail(label, f"no module {design['top']} in the netlist")
cells = top["cells"]

# drivers of every bit
driver = {}
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        if directions.get(port) == "output":
            for index, bit in enumerate(bits):
                driver[bit] = (name, port, index)
top_inputs = {}
for port, entry in top["ports"].items():
    if entry["direction"] in ("input", "inout"):
        for index, bit in enumerate(entry["bits"]):
            top_inputs[bit] = port if len(entry["bits"]) == 1 else f"{port}[{index}]"

# reset nets, for telling a synchronous reset from none
reset_nets = {bit for port in reset_ports if port in top["ports"] for bit in top["ports"][port]["bits"]}
for cell in cells.values():
    for port in ("ARST", "ALOAD", "SET", "CLR"):
        if cell["type"] in REGISTERS and port in cell["connections"]:
            reset_nets.update(bit for bit in cell["connections"][port] if not isinstance(bit, str))
for bit in list(reset_nets):
    for name, cell in cells.items():
        if cell["type"] in ("$not", "$logic_not") and bit in cell["connections"]["A"]:
            reset_nets.update(cell["connections"]["Y"])


def register_name(name, cell):
    if cell["type"] == "$memrd_v2" and number(cell["parameters"]["CLK_ENABLE"]) == 0:
        return cell["parameters"]["MEMID"].lstrip("\\")
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    return name


def register_kind(cell):
    kind = cell["type"]
    parameters = cell["parameters"]
    connections = cell["connections"]
    if kind == "$memrd_v2":
        writes = [other for other in cells.values() if other["type"] == "$memwr_v2"
                  and other["parameters"]["MEMID"] == parameters["MEMID"]]
        if any(number(other["parameters"]["CLK_ENABLE"]) == 0 for other in writes):
            return "memory, asynchronous write"
        if number(parameters["CLK_ENABLE"]) == 0:
            return "memory, no reset"
        if connections["ARST"] != ["0"]:
            return "asynchronous clear"
        return "synchronous reset" if connections["SRST"] != ["0"] else "no reset"
    if kind in ("$adff", "$adffe", "$aldff", "$aldffe"):
        value = parameters["ARST_VALUE"] if "ARST_VALUE" in parameters else None
        if value is None:
            load = connections["AD"]
            if not constant(load):
                return "asynchronous load"
            value = "".join(load)
        if set(value) == {"0"}:
            return "asynchronous clear"
        if set(value) == {"1"}:
            return "asynchronous set"
        return "asynchronous clear and set"
    if kind in ("$dffsr", "$dffsre", "$sr", "$dlatchsr"):
        return "asynchronous clear and set"
    if kind == "$adlatch":
        return "latch, asynchronous clear"
    if kind == "$dlatch":
        return "latch, no reset"
    if kind in ("$sdff", "$sdffe", "$sdffce"):
        return "synchronous reset"
    data = connections.get("D", [])
    for bit in data:
        if bit in driver and cells[driver[bit][0]]["type"] == "$mux":
            select = cells[driver[bit][0]]["connections"]
            index = driver[bit][2]
            if select["S"][0] in reset_nets and (isinstance(select["A"][index], str)
                                                 or isinstance(select["B"][index], str)):
                return "synchronous reset"
    return "no reset"


def extended(bits, index, signed):
    if index < len(bits):
        return [bits[index]]
    return [bits[-1]] if signed and bits else []


def fan_in(cell, port, index):
    """Input bits of a combinational cell that output bit index depends on, or None if the cell is unknown."""
    kind = cell["type"]
    connections = cell["connections"]
    parameters = cell["parameters"]
    a = connections.get("A", [])
    b = connections.get("B", [])
    s = connections.get("S", [])
    if kind in BITWISE:
        return (extended(a, index, number(parameters.get("A_SIGNED", "0")))
                + extended(b, index, number(parameters.get("B_SIGNED", "0"))))
    if kind in REDUCING:
        return a + b if index == 0 else []
    if kind in CARRYING:
        return a[:index + 1] + b[:index + 1]
    if kind in WHOLE:
        return a + b + s
    if kind == "$mux":
        return [a[index], b[index]] + s
    if kind == "$bwmux":
        return [a[index], b[index], s[index]]
    if kind == "$pmux":
        width = len(a)
        return [a[index]] + b[index::width] + s
    if kind == "$bmux":
        width = len(connections["Y"])
        return a[index::width] + s
    if kind == "$demux":
        return [a[index % len(a)]] + s
    if kind == "$tribuf":
        return [a[index]] + connections["EN"]
    if kind == "$memrd_v2" and number(parameters["CLK_ENABLE"]) == 0:
        return connections["ADDR"] + connections["EN"]
    return None


# coefficient macros
macros = {name: cell for name, cell in cells.items() if cell["type"] == COEFFICIENT_MACRO}
tiles = sum(1 for cell in cells.values() if cell["type"] == TILE_MACRO)
if not macros:
    fail(label, f"no {COEFFICIENT_MACRO} instance in {design['top']}")
paths = {name: name.split(".") for name in macros}
shared = os.path.commonprefix(list(paths.values()))
short = {}
for name, path in paths.items():
    rest = path[len(shared):]
    if len(macros) > 1 and len({tuple(other[-1:]) for other in paths.values()}) == 1:
        rest = rest[:-1]
    short[name] = ".".join(rest) or name

# trace from each pin bit
reached = {}
problems = []
for macro, cell in sorted(macros.items()):
    for pin in CONTROL_PINS:
        bits = cell["connections"].get(pin)
        if not bits:
            problems.append(f"{short[macro]} {pin} is unconnected")
            continue
        for position, start in enumerate(bits):
            pin_name = pin if len(bits) == 1 else f"{pin}[{position}]"
            if start in ("x", "z"):
                problems.append(f"{short[macro]} {pin_name} is unconnected")
                continue
            seen = set()
            pending = [start]
            while pending:
                bit = pending.pop()
                if isinstance(bit, str) or bit in seen:
                    continue
                seen.add(bit)
                if bit in top_inputs:
                    key = ("port", top_inputs[bit])
                    reached.setdefault(key, set()).add((short[macro], pin_name))
                    continue
                if bit not in driver:
                    problems.append(f"{short[macro]} {pin_name} meets an undriven net")
                    continue
                name, port, index = driver[bit]
                source = cells[name]
                if source["type"] in REGISTERS or (source["type"] == "$memrd_v2"
                                                   and number(source["parameters"]["CLK_ENABLE"]) == 1):
                    reached.setdefault(("cell", name), set()).add((short[macro], pin_name))
                    continue
                inputs = fan_in(source, port, index)
                if inputs is None:
                    problems.append(f"{short[macro]} {pin_name} meets {source['type']} {name}, which the trace "
                                    "cannot classify")
                    continue
                pending.extend(inputs)
                if source["type"] == "$memrd_v2":
                    reached.setdefault(("cell", name), set()).add((short[macro], pin_name))

# registers by name
registers = {}
for (what, name), pins in reached.items():
    if what == "port":
        entry = registers.setdefault(name, {"kind": "input port", "src": "", "pins": set()})
    else:
        cell = cells[name]
        src = cell.get("attributes", {}).get("src", "").split("|")[0]
        file, _, position = os.path.basename(src).partition(":")
        src = f"{file}:{position.split('.')[0]}" if position else file
        entry = registers.setdefault(register_name(name, cell),
                                     {"kind": register_kind(cell), "src": src, "pins": set()})
    entry["pins"] |= pins


def pin_list(pins):
    grouped = {}
    for macro, pin in sorted(pins):
        base, _, bit = pin.partition("[")
        grouped.setdefault((macro, base), []).append(bit.rstrip("]"))
    text = []
    for (macro, base), bits in grouped.items():
        if bits == [""]:
            text.append(f"{macro}.{base}")
        else:
            text.append(f"{macro}.{base}[{','.join(sorted(bits, key=int, reverse=True))}]")
    return " ".join(text)


# report
print(f"macro_reset_check: {label}: {len(macros)} coefficient macros ({', '.join(sorted(macros))}), "
      f"{tiles} tile macros not checked")
width = max([len(name) for name in registers] + [8])
print(f"  {'register':<{width}}  {'kind':<26}  {'source':<22}  pins")
for name in sorted(registers):
    entry = registers[name]
    print(f"  {name:<{width}}  {entry['kind']:<26}  {entry['src']:<22}  {pin_list(entry['pins'])}")

offenders = []
for name in sorted(registers):
    entry = registers[name]
    if "asynchronous" in entry["kind"]:
        offenders.append(f"{name} ({entry['kind']}) reaches {pin_list(entry['pins'])}")
    elif entry["kind"] == "input port" and name in reset_ports:
        offenders.append(f"reset port {name} reaches {pin_list(entry['pins'])} through logic alone")
for problem in problems:
    print(f"macro_reset_check: FAIL {label}: {problem}")
for offender in offenders:
    print(f"macro_reset_check: FAIL {label}: {offender}")
if problems or offenders:
    sys.exit(1)
count = sum(1 for entry in registers.values() if entry["kind"] != "input port")
print(f"macro_reset_check: PASS {label}: {count} registers drive the coefficient macros' control pins, "
      "none with an asynchronous clear")
