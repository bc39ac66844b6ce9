#!/usr/bin/env python3
# ============================================================================
# spef_cap.py : total net capacitance of SPEF files
# ============================================================================

import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "F": 1.0}


def total_pf(path):
    scale = None
    total = 0.0
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS[unit.upper()] / 1e-12
            elif line.startswith("*D_NET"):
                fields = line.split()
                if scale is None or len(fields) != 3:
                    sys.exit(f"spef_cap: {path}: cannot read '{line.strip()}'")
                total += float(fields[2]) * scale
                nets += 1
    if nets == 0:
        sys.exit(f"spef_cap: {path}: no net")
    return total, nets


for path in sys.argv[1:]:
    capacitance, nets = total_pf(path)
    print(f"{path}  nets {nets}  capacitance {capacitance:.1f} pF")
