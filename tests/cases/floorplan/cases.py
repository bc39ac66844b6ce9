# ============================================================================
# cases.py : bad layouts and settings that the floorplan check must fail
# ============================================================================

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import odb
import check_floorplan

TOP = os.environ.get("TOP_DEF", os.path.join(ROOT, "build/iloilo/5_place.def"))
PARTITION = os.environ.get("PARTITION_DEF", os.path.join(ROOT, "build/training/5_place.def"))
ABSTRACT = os.environ.get("PARTITION_LEF", os.path.join(ROOT, "build/training/training.lef"))
SETTINGS = [os.path.join(ROOT, "flow/common/settings.tcl")]
WORK = os.path.join(ROOT, "build/floorplan/cases")
HERE = os.path.dirname(os.path.abspath(__file__))


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

def find(block, test):
    for inst in block.getInsts():
        if test(inst):
            return inst
    raise RuntimeError("no instance for the edit")


def move_to(inst, x, y, orient=None):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    if orient:
        inst.setOrient(orient)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus(status)


def cell_in_notch(block):
    outline = check_floorplan.find_outline(block)
    notch = outline["notch"]
    cell = find(block, lambda inst: check_floorplan.is_leaf_cell(inst.getMaster()))
    move_to(cell, (notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2)


def grid_in_notch(block):
    notch = check_floorplan.find_outline(block)["notch"]
    wire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    layer = block.getDataBase().getTech().findLayer("TopMetal1")
    middle = (notch[0] + notch[2]) // 2
    odb.dbSBox_create(wire, layer, middle, notch[1], middle + 6000, notch[3], "STRIPE")


def signal_pad_in_notch(block):
    notch = check_floorplan.find_outline(block)["notch"]
    signal = find(block, lambda inst: inst.getName() == "u_pad_spi_sclk")
    supply = find(block, lambda inst: inst.getMaster().getName() == "sg13g2_IOPadVdd"
                  and inst.getBBox().xMin() > notch[0] and inst.getBBox().yMin() > notch[3])
    first, second = signal.getLocation(), supply.getLocation()
    move_to(signal, second[0], second[1])
    move_to(supply, first[0], first[1])


def delay_line_flipped(block):
    sram = find(block, lambda inst: inst.getMaster().getName() == check_floorplan.SRAM_512X16)
    location = sram.getLocation()
    move_to(sram, location[0], location[1], "MX")


def partition_moved(block):
    partition = find(block, lambda inst: inst.getMaster().getName() == "training")
    location = partition.getLocation()
    move_to(partition, location[0] + 20 * block.getDbUnitsPerMicron(), location[1])


def capture_upright(block):
    sram = find(block, lambda inst: inst.getMaster().getName() == check_floorplan.SRAM_512X32)
    location = sram.getLocation()
    move_to(sram, location[0], location[1], "R0")


def chain_shortened(block):
    # Chain 1 starts halfway along, so it is half as long as the others.
    pad = block.findBTerm("scan_in[1]").getNet().getITerms()[0].getInst()
    start = pad.findITerm("p2c").getNet()
    net = start
    flops = []
    while True:
        step, _ = check_floorplan.next_element(net, "training", 0)
        if step is None:
            break
        flops.append(step[0])
        net = step[0].findITerm(step[1]).getNet()
    first = flops[0].findITerm("SCD")
    middle = flops[len(flops) // 2].findITerm("SCD")
    first.disconnect()
    middle.disconnect()
    middle.connect(start)


# name, level edited, edit or settings file, check expected to fail
CASES = [
    ("cell_in_notch", "top", cell_in_notch, "notch"),
    ("grid_in_notch", "top", grid_in_notch, "notch"),
    ("signal_pad_in_notch", "top", signal_pad_in_notch, "pads"),
    ("delay_line_flipped", "top", delay_line_flipped, "sram 512x16"),
    ("partition_moved", "top", partition_moved, "setback"),
    ("capture_upright", "partition", capture_upright, "sram 512x32"),
    ("chain_shortened", "top", chain_shortened, "scan chains"),
    ("settings_metal6", "settings", os.path.join(HERE, "settings_metal6.tcl"), "routing layers"),
    ("missing_layout", "missing", None, "input"),
]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_check(top, partition, settings):
    command = [shutil.which("openroad"), "-python", "-no_init", "-exit",
               os.path.join(ROOT, "scripts/check_floorplan.py"),
               "--top", top, "--partition", partition, "--lef", ABSTRACT, "--settings"] + settings
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    checks = {}
    for line in lines:
        checks.setdefault(line[5:21].strip(), []).append(line[:4])
    return result.returncode, checks, lines


def main():
    os.makedirs(WORK, exist_ok=True)
    code, good, _ = run_check(TOP, PARTITION, SETTINGS)
    passed = failed = 0
    for name, level, edit, check in CASES:
        top, partition, settings = TOP, PARTITION, SETTINGS
        if level in ("top", "partition"):
            source = TOP if level == "top" else PARTITION
            block = check_floorplan.read_layout(source, [ABSTRACT] if level == "top" else [])
            edit(block)
            target = os.path.join(WORK, name + ".def")
            odb.write_def(block, target)
            if level == "top":
                top = target
            else:
                partition = target
        elif level == "settings":
            settings = [edit]
        else:
            top = os.path.join(WORK, name + ".def")

        code, checks, lines = run_check(top, partition, settings)
        was_good = check == "input" or "FAIL" not in good.get(check, ["FAIL"])
        caught = code != 0 and "FAIL" in checks.get(check, [])
        if was_good and caught:
            passed += 1
            print("PASS %-20s %s" % (name, next(line for line in lines if line[5:21].strip() == check)))
        else:
            failed += 1
            reason = "fails on the good layout too" if not was_good else "exit %d" % code
            print("FAIL %-20s %s not caught (%s)" % (name, check, reason))
    print("floorplan cases: %d passed, %d failed" % (passed, failed))
    sys.stdout.flush()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
