#!/usr/bin/env python3
"""design.json of a grade for sign-off: the patched copy's, with the grade's defines, clock periods and constraints."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--define", nargs="+", required=True)
parser.add_argument("--periods", nargs=2, type=float, required=True, metavar=("CLK", "CFG_CLK"))
parser.add_argument("--sdc", required=True)
arguments = parser.parse_args()

with open(arguments.source) as given:
    design = json.load(given)

periods = dict(zip(("clk", "cfg_clk"), arguments.periods))
ports = [clock["port"] for clock in design["clocks"]]
if sorted(ports) != sorted(periods):
    raise SystemExit(f"grade_design: the clocks are {ports}, not clk and cfg_clk")
for clock in design["clocks"]:
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]

design["defines"] = {name: "1" for name in arguments.define}
design["flow"]["sdc"] = [arguments.sdc]
with open(arguments.target, "w") as written:
    json.dump(design, written, indent=2)
    written.write("\n")
