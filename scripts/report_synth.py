#!/usr/bin/env python3
# Cell counts of the synthesized design
import json
import sys

with open(sys.argv[1]) as handle:
    stat = json.load(handle)
design = stat.get("design")
if not design or "num_cells_by_type" not in design:
    sys.exit("report_synth: no design cell counts in the statistics")
cells = design["num_cells_by_type"]
luts = cells.get("LUT4", 0)
carries = cells.get("CCU2C", 0)
rams = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
print(f"LUT4 {luts}, CCU2C {carries} (two LUT4 each), TRELLIS_FF {cells.get('TRELLIS_FF', 0)}, "
      f"distributed RAM {cells.get('TRELLIS_DPR16X4', 0)}, block RAM {rams}, "
      f"MULT18X18D {cells.get('MULT18X18D', 0)}, PLL {cells.get('EHXPLLL', 0)}")
print(f"logic estimate {luts + 2 * carries} LUT4 of 83,640, block RAM {rams} of 208 "
      f"(specification estimates 54,100 and 122)")
if luts == 0:
    sys.exit("report_synth: no LUTs, the design was optimized away")

# refuse a netlist in which yosys resolved conflicting drivers
if len(sys.argv) > 2:
    with open(sys.argv[2]) as handle:
        conflicts = [line for line in handle if "conflicting driver" in line or "Driver-driver conflict" in line]
    if conflicts:
        print(conflicts[0].rstrip())
        sys.exit(f"report_synth: {len(conflicts)} conflicting-driver warnings, the netlist differs from the RTL")
    print("synthesis log: no conflicting drivers")
