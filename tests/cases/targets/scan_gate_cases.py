#!/usr/bin/env python3
# ============================================================================
# scan_gate_cases.py  Scan enable traced through repair's inverter pairs
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_floorplan import source_port


def trace(cells):
    """scan_en through a line of cells, each driving the next net."""
    components = {}
    driver = {"n0": ("PIN", "scan_en")}
    net_of = {}
    for index, master in enumerate(cells):
        name = "u%d" % index
        components[name] = {"master": master}
        net_of[(name, "A")] = "n%d" % index
        driver["n%d" % (index + 1)] = (name, "Y")
    return source_port("n%d" % len(cells), driver, components, net_of)


CASES = (
    (["BUFx2_ASAP7_75t_R"], "scan_en"),
    (["INVx2_ASAP7_75t_R", "INVx4_ASAP7_75t_R"], "scan_en"),
    (["INVx1_ASAP7_75t_R", "BUFx8_ASAP7_75t_R", "INVx2_ASAP7_75t_R"], "scan_en"),
    (["INVx2_ASAP7_75t_R"], None),
    (["INVx2_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "INVx2_ASAP7_75t_R"], None),
    (["AND2x2_ASAP7_75t_R"], None),
)

failed = 0
for cells, expected in CASES:
    found = trace(cells)
    state = "pass" if found == expected else "FAIL"
    failed += state == "FAIL"
    print("scan gate case %-60s %-8s %s" % (" ".join(cells), found, state))
sys.exit(1 if failed else 0)
