# ============================================================================
# check_floorplan.py : placed layout held to the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0
PARTITION_SETBACK = 60.0
MACRO_REACH = 40.0
REGISTER_REACH = 60.0
RING_BAND = 40.0
SCAN_CHAINS = 4
SCAN_BALANCE = 0.02
SCAN_SEARCH_DEPTH = 32
MAX_CHAIN = 100000
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PADS_PER_SIDE = 16

SRAM_512X64 = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_512X32 = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_512X16 = "RM_IHPSG13_1P_512x16_c2_bm_bist"
SRAM_64X64 = "RM_IHPSG13_1P_64x64_c2_bm_bist"

SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# supply pads by side, and the part of them that faces the notch
SUPPLY_SIDES = {
    "west": {"VDD": 1, "VSS": 1, "IOVDD": 1},
    "north": {"VDD": 3, "VSS": 2, "IOVDD": 2, "IOVSS": 2},
    "east": {"VDD": 1, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
    "south": {"IOVSS": 1},
}
SUPPLY_NOTCH = {
    "north": {"VDD": 2, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "east": {"VDD": 1, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
}

# Views as the flow reads them: technology, cells and SRAMs from the flow's
# platform folder where it has them, and from the kit otherwise.
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")


def view(platform_path, kit_path):
    path = os.path.join(PLATFORM, platform_path)
    return path if os.path.isfile(path) else os.path.join(KIT, kit_path)


VIEWS = [
    view("lef/sg13g2_tech.lef", "sg13g2_stdcell/lef/sg13g2_tech.lef"),
    view("lef/sg13g2_stdcell.lef", "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_io/lef/sg13g2_io.lef"),
] + [view("lef/%s.lef" % name, "sg13g2_sram/lef/%s.lef" % name)
     for name in (SRAM_512X16, SRAM_512X32, SRAM_512X64, SRAM_64X64)]


# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

results = []


def report(name, passed, figure):
    results.append(passed)
    print("%s %-16s %s" % ("PASS" if passed else "FAIL", name, figure))


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_layout(def_path, extra_lefs):
    if not os.path.isfile(def_path):
        raise InputError("cannot read %s" % def_path)
    db = odb.dbDatabase.create()
    for lef in VIEWS + extra_lefs:
        if not os.path.isfile(lef):
            raise InputError("cannot read %s" % lef)
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise InputError("cannot read %s" % def_path)
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def is_leaf_cell(master):
    return master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL")


def instances_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName().lower())


def pin_side(inst):
    # The side of the instance that its signal pins lie against.
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    if not xs:
        return "none"
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    box = inst.getBBox()
    distance = {
        "west": x - box.xMin(),
        "east": box.xMax() - x,
        "south": y - box.yMin(),
        "north": box.yMax() - y,
    }
    return min(distance, key=distance.get)


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def find_outline(block):
    # The core's bounding square is found from the rows and the notch
    # blockage, whose corner the rows reach on the north and east.
    rows = [box_of(row.getBBox()) for row in block.getRows()]
    if not rows:
        raise InputError("the top layout has no rows")
    x1 = max(box[2] for box in rows)
    y1 = max(box[3] for box in rows)
    notch = None
    for blockage in block.getBlockages():
        box = box_of(blockage.getBBox())
        if box[2] == x1 and box[3] == y1 and (notch is None or box[0] < notch[0]):
            notch = box
    if notch is None:
        return None
    third_x = x1 - notch[0]
    third_y = y1 - notch[1]
    return {
        "core": (x1 - 3 * third_x, y1 - 3 * third_y, x1, y1),
        "notch": notch,
        "rows": rows,
    }


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(top, partition, outline, partition_name):
    area = 0
    for block in (top, partition):
        for inst in block.getInsts():
            master = inst.getMaster()
            if is_leaf_cell(master) or (master.getType() == "BLOCK" and master.getName() != partition_name):
                area += master.getWidth() * master.getHeight()
    x0, y0, x1, y1 = outline["core"]
    l_area = (x1 - x0) * (y1 - y0) * 8 / 9
    value = 100.0 * area / l_area
    dbu2 = top.getDbUnitsPerMicron() ** 2
    report("utilization", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
           "%.1f%% of the L (%.0f of %.0f um2, target %.0f +- %.0f)"
           % (value, area / dbu2, l_area / dbu2, UTILIZATION, UTILIZATION_TOLERANCE))


def wire_crosses(wire, box):
    # Whether a segment of a routed wire touches a box.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            previous = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            start = previous if previous is not None else (x, y)
            segment = (min(start[0], x), min(start[1], y), max(start[0], x) + 1, max(start[1], y) + 1)
            if overlap(segment, box):
                return True
            previous = (x, y)
        operation = decoder.next()
    return False


def check_notch(top, outline):
    # The core ring follows the L, so its inner edges run inside the notch
    # square along its west and south sides. Supply pad straps cross it.
    notch = outline["notch"]
    band = RING_BAND * top.getDbUnitsPerMicron()
    keep_out = (notch[0] + band, notch[1] + band, notch[2], notch[3])
    rows = sum(1 for box in outline["rows"] if overlap(box, notch))
    cells = [inst.getName() for inst in top.getInsts() if overlap(box_of(inst.getBBox()), notch)]
    grid = 0
    for net in top.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.getWireShapeType() != "IOWIRE" and overlap(box_of(shape), keep_out):
                    grid += 1
    # routed signal wires, on a layout that has them
    wired = []
    for net in top.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if wire_crosses(wire, notch):
            wired.append(net.getName())
    side = microns(top, notch[2] - notch[0])
    report("notch", rows == 0 and not cells and grid == 0 and not wired,
           "%.1f um square: %d rows, %d cells%s, %d grid shapes, %d signal nets routed in it%s"
           % (side, rows, len(cells), " (%s)" % cells[0] if cells else "", grid,
              len(wired), " (%s)" % wired[0] if wired else ""))


def check_setback(top, outline, partition_name):
    blocks = instances_of(top, partition_name)
    if len(blocks) != 1:
        report("setback", False, "%d instances of %s" % (len(blocks), partition_name))
        return
    box = blocks[0].getBBox()
    x0, y0, x1, y1 = outline["core"]
    west = microns(top, box.xMin() - x0)
    north = microns(top, y1 - box.yMax())
    fits = all(PARTITION_SETBACK <= value < PARTITION_SETBACK + 4 for value in (west, north))
    report("setback", fits, "%s %.2f um from the west and %.2f um from the north core edge (target %.0f)"
           % (blocks[0].getName(), west, north, PARTITION_SETBACK))


def check_pads(top, outline):
    die = box_of(top.getDieArea())
    notch = outline["notch"]
    port_pads = {}
    for bterm in top.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        for iterm in net.getITerms():
            # I/O fillers and corners share the supply nets but are no pads
            master = iterm.getInst().getMaster()
            if master.getName().startswith("sg13g2_IOPad") and master.getName() not in SUPPLY_MASTERS:
                port_pads[iterm.getInst().getName()] = bterm.getName()

    pads = {"west": [], "north": [], "east": [], "south": []}
    for inst in top.getInsts():
        master = inst.getMaster()
        if master.getName() not in SUPPLY_MASTERS and inst.getName() not in port_pads:
            continue
        box = box_of(inst.getBBox())
        gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        side = min(gaps, key=gaps.get)
        kind = SUPPLY_MASTERS.get(master.getName())
        if side in ("north", "south"):
            faces_notch = box[2] > notch[0]
            position = box[0]
        else:
            faces_notch = box[3] > notch[1]
            position = box[1]
        pads[side].append((position, kind, port_pads.get(inst.getName()), faces_notch))

    faults = []
    for side, found in pads.items():
        found.sort()
        if len(found) != PADS_PER_SIDE:
            faults.append("%d pads on the %s side" % (len(found), side))
        supplies = {}
        notch_supplies = {}
        for _, kind, _, faces_notch in found:
            if kind:
                supplies[kind] = supplies.get(kind, 0) + 1
                if faces_notch:
                    notch_supplies[kind] = notch_supplies.get(kind, 0) + 1
        if supplies != SUPPLY_SIDES[side]:
            faults.append("%s supplies %s" % (side, supplies))
        if side in SUPPLY_NOTCH and notch_supplies != SUPPLY_NOTCH[side]:
            faults.append("%s supplies facing the notch %s" % (side, notch_supplies))
        for _, kind, port, faces_notch in found:
            if port and faces_notch and side in SUPPLY_NOTCH:
                faults.append("%s faces the notch" % port)

    ports = {port: side for side, found in pads.items() for _, _, port, _ in found if port}
    rules = [
        ("west", lambda port: port.startswith("smp_")),
        ("north", lambda port: port.startswith(("spi_", "sts_")) or port == "rst_n"),
        ("south", lambda port: port.startswith(("scan_", "test_mode")) or port == "clk"),
    ]
    for side, rule in rules:
        for port in [port for port in ports if rule(port)]:
            if ports[port] != side:
                faults.append("%s on the %s side" % (port, ports[port]))
    fec = [port for port in ports if port.startswith("fec_")]
    fec_east = [port for port in fec if ports[port] == "east"]
    fec_south = [port for port in fec if ports[port] == "south"]
    if len(fec_east) != 11 or len(fec_south) != 4:
        faults.append("FEC pads %d east and %d south" % (len(fec_east), len(fec_south)))

    south = [port or kind for _, kind, port, _ in pads["south"]]
    if "clk" in south:
        clock = south.index("clk")
        scan_in = [index for index, name in enumerate(south) if name.startswith("scan_in")]
        scan_out = [index for index, name in enumerate(south) if name.startswith("scan_out")]
        if not (all(index < clock for index in scan_in) and all(index > clock for index in scan_out)) and \
           not (all(index > clock for index in scan_in) and all(index < clock for index in scan_out)):
            faults.append("clk is not between the scan inputs and outputs")
        if fec_south and sorted(south.index(port) for port in fec_south) != list(range(len(south) - 4, len(south))):
            faults.append("the south FEC pads are not at the east end")

    count = sum(len(found) for found in pads.values())
    report("pads", not faults, "%d pads; %s" % (count, "; ".join(faults) if faults else "sides, notch span and order hold"))


def check_sram(level, block, master_name, count, rule):
    found = instances_of(block, master_name)
    if len(found) != count:
        report("sram " + master_name.split("_")[3], False,
               "%s: %d of %d instances" % (level, len(found), count))
        return
    notes = []
    passed = True
    for index, inst in enumerate(found):
        fits, note = rule(index, inst)
        passed = passed and fits
        notes.append("%s %s pins %s%s" % (inst.getName(), inst.getOrient(), pin_side(inst), note))
    report("sram " + master_name.split("_")[3], passed, "%s: %s" % (level, "; ".join(notes)))


def check_fronts(level, block):
    # No SRAM's pins may face the back of another macro within reach.
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    reach = MACRO_REACH * block.getDbUnitsPerMicron()
    faults = []
    for inst in macros:
        if not inst.getMaster().getName().startswith("RM_IHPSG13"):
            continue
        x0, y0, x1, y1 = box_of(inst.getBBox())
        front = {
            "north": (x0, y1, x1, y1 + reach),
            "south": (x0, y0 - reach, x1, y0),
            "east": (x1, y0, x1 + reach, y1),
            "west": (x0 - reach, y0, x0, y1),
        }.get(pin_side(inst))
        for other in macros:
            if other is not inst and front and overlap(front, box_of(other.getBBox())):
                faults.append("%s faces %s" % (inst.getName(), other.getName()))
    report("sram fronts", not faults, "%s: %s" % (level, "; ".join(faults) if faults else "%.0f um clear before every SRAM's pins" % MACRO_REACH))


def check_top_srams(top, outline, partition_name):
    x0, y0, x1, y1 = outline["core"]
    notch = outline["notch"]
    reach = MACRO_REACH * top.getDbUnitsPerMicron()
    partition = instances_of(top, partition_name)

    def delay_line(index, inst):
        box = box_of(inst.getBBox())
        under = box[0] >= notch[0] and box[2] <= notch[2] and notch[1] - reach <= box[3] <= notch[1]
        return pin_side(inst) == "south" and under, "" if under else ", not against the notch"

    def image(index, inst):
        box = box_of(inst.getBBox())
        side = pin_side(inst)
        on_south = side == "north" and box[1] - y0 <= reach
        below_partition = not partition or box[3] <= partition[0].getBBox().yMin()
        on_west = index == 1 and side == "east" and box[0] - x0 <= reach and below_partition
        return on_south or on_west, "" if on_south or on_west else ", not on its edge"

    check_sram("top", top, SRAM_512X16, 1, delay_line)
    check_sram("top", top, SRAM_64X64, 2, image)
    check_fronts("top", top)


def check_partition_srams(partition):
    die = box_of(partition.getDieArea())
    reach = MACRO_REACH * partition.getDbUnitsPerMicron()

    def estimate(index, inst):
        box = box_of(inst.getBBox())
        fits = pin_side(inst) == "south" and die[3] - box[3] <= reach
        return fits, "" if fits else ", not on the north edge with pins down"

    def capture(index, inst):
        box = box_of(inst.getBBox())
        fits = pin_side(inst) == "north" and box[1] - die[1] <= reach
        return fits, "" if fits else ", not on the south edge with pins up"

    check_sram("partition", partition, SRAM_512X64, 1, estimate)
    check_sram("partition", partition, SRAM_512X32, 2, capture)
    check_fronts("partition", partition)


# ----------------------------------------------------------------------------
# SRAM port registers
# ----------------------------------------------------------------------------

def is_register(inst):
    return re.match(r"sg13g2_s?dfrbp", inst.getMaster().getName()) is not None


def is_through(inst):
    return re.match(r"sg13g2_(buf|inv|dlygate4sd[123])_", inst.getMaster().getName()) is not None


def register_drivers(net, depth=0):
    # Registers that drive a net, through buffers and inverters.
    driver = None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
    if driver is None or depth > 8:
        return set()
    if is_register(driver):
        return {driver}
    found = set()
    if is_through(driver):
        for iterm in driver.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                found |= register_drivers(iterm.getNet(), depth + 1)
    return found


def register_loads(net, depth=0):
    # Registers whose data pin a net reaches, through buffers and inverters.
    found = set()
    if depth > 8:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_register(inst) and iterm.getMTerm().getName() == "D":
            found.add(inst)
        elif is_through(inst):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found |= register_loads(output.getNet(), depth + 1)
    return found


def gap(block, first, second):
    # Manhattan distance between two boxes, 0 where they touch.
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return microns(block, dx + dy)


def check_sram_registers(level, block):
    macros = [inst for inst in block.getInsts()
              if inst.getMaster().getType() == "BLOCK" and inst.getMaster().getName().startswith("RM_IHPSG13")]
    notes = []
    passed = bool(macros)
    for macro in sorted(macros, key=lambda inst: inst.getName()):
        registers = set()
        for iterm in macro.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() == "A_CLK":
                continue
            if iterm.isInputSignal():
                registers |= register_drivers(net)
            elif iterm.isOutputSignal():
                registers |= register_loads(net)
        if not registers:
            passed = False
            notes.append("%s no port registers found" % macro.getName())
            continue
        box = box_of(macro.getBBox())
        distances = sorted((gap(block, box_of(inst.getBBox()), box), inst.getName()) for inst in registers)
        worst, name = distances[-1]
        fits = worst <= REGISTER_REACH
        passed = passed and fits
        notes.append("%s %d registers within %.1f um%s" % (macro.getName(), len(registers), worst,
                                                             "" if fits else " (%s)" % name))
    report("sram registers", passed, "%s: %s; bound %.0f um" % (level, "; ".join(notes) if notes else "no SRAM", REGISTER_REACH))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Nets that hold a value in shift: tie cells' outputs, and scan_en through
# buffers and inverters from its pad
def shift_values(block):
    values = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if re.match(r"sg13g2_tie(lo|hi)$", name):
            for term in inst.getITerms():
                if term.isOutputSignal() and term.getNet() is not None:
                    values[term.getNet().getName()] = name.endswith("hi")
    bterm = block.findBTerm("scan_en")
    pending = []
    if bterm is not None and bterm.getNet() is not None:
        for iterm in bterm.getNet().getITerms():
            if iterm.getMTerm().getName() == "pad":
                term = iterm.getInst().findITerm("p2c")
                pending.append((term.getNet() if term else None, True))
    while pending:
        net, value = pending.pop()
        if net is None or net.getName() in values:
            continue
        values[net.getName()] = value
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            match = re.match(r"sg13g2_(buf|inv)_\d+$", master)
            if match:
                output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
                if output:
                    pending.append((output[0].getNet(), value ^ (match.group(1) == "inv")))
    return values


# Whether a two-input gate, or a mux, passes the chain from one input when
# its other inputs hold their shift values, as release 2.1's gates at the
# scan outputs and buffers made of spare cells do
def held_pass(inst, pin, held):
    kind = re.match(r"sg13g2_([a-z]+\d?)_\d+$", inst.getMaster().getName())
    if kind is None:
        return False
    others = {}
    for term in inst.getITerms():
        if not term.isInputSignal() or term.getMTerm().getName() == pin:
            continue
        net = term.getNet()
        if net is None or net.getName() not in held:
            return False
        others[term.getMTerm().getName()] = held[net.getName()]
    kind = kind.group(1)
    if kind in ("nand2", "and2"):
        return all(others.values())
    if kind in ("nor2", "or2"):
        return not any(others.values())
    if kind in ("xor2", "xnor2"):
        return True
    if kind == "mux2":
        return others.get("S") == (pin == "A1") and len(others) == 2
    return False


def next_element(net, partition_name, partition_length, held=None):
    # Searches forward from a chain net, through buffers, inverters, latches
    # and output pads, for the next scan flop or the partition. Failing
    # that, it returns the output ports that the net reaches.
    frontier = [net]
    seen = set()
    ports = []
    for _ in range(SCAN_SEARCH_DEPTH):
        found = []
        following = []
        for current in frontier:
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.getName() == partition_name and pin == "scan_in":
                    found.append((inst, "scan_out", partition_length, True))
                elif pin == "SCD":
                    found.append((inst, "Q", 1, False))
                elif master.getType().startswith("PAD") and pin == "c2p":
                    following.append(inst.findITerm("pad").getNet())
                elif pin == "D" and re.match(r"sg13g2_dl[hl]", master.getName()):
                    following.append(inst.findITerm("Q").getNet())
                elif is_leaf_cell(master):
                    signals = [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
                    outputs = [term for term in signals if term.isOutputSignal()]
                    if len(signals) == 2 and len(outputs) == 1:
                        following.append(outputs[0].getNet())
                    elif len(outputs) == 1 and held is not None and held_pass(inst, pin, held):
                        following.append(outputs[0].getNet())
        if found:
            return found[0], []
        frontier = following
    return None, ports


def trace_chain(start_net, partition_name, partition_length, held=None):
    # Counts the scan flops of one chain, and the partition's chain where
    # it passes through, up to the scan output it ends on.
    length = 0
    through_partition = False
    net = start_net
    for _ in range(MAX_CHAIN):
        step, ports = next_element(net, partition_name, partition_length, held)
        if step is None:
            ends = [port for port in ports if port.startswith("scan_out")] or ports
            return length, through_partition, ends[0] if ends else None
        inst, out_pin, count, partition_step = step
        length += count
        through_partition = through_partition or partition_step
        term = inst.findITerm(out_pin)
        net = term.getNet() if term else None
    return length, through_partition, None


def check_scan(top, partition, partition_name):
    partition_length = 0
    for bterm in partition.getBTerms():
        if bterm.getName() == "scan_in" and bterm.getNet() is not None:
            partition_length, _, end = trace_chain(bterm.getNet(), partition_name, 0)
            if end != "scan_out":
                partition_length = 0

    chains = []
    held = shift_values(top)
    for index in range(SCAN_CHAINS):
        bterm = top.findBTerm("scan_in[%d]" % index)
        start = None
        if bterm is not None and bterm.getNet() is not None:
            for iterm in bterm.getNet().getITerms():
                if iterm.getMTerm().getName() == "pad":
                    term = iterm.getInst().findITerm("p2c")
                    start = term.getNet() if term else None
        if start is None:
            chains.append((index, 0, False, None))
            continue
        length, through, end = trace_chain(start, partition_name, partition_length, held)
        chains.append((index, length, through, end))

    lengths = [length for _, length, _, _ in chains]
    ended = all(end == "scan_out[%d]" % index for index, _, _, end in chains)
    through = sum(1 for _, _, through, _ in chains if through)
    balance = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) > 0 else 1.0
    passed = ended and through == 1 and balance <= SCAN_BALANCE and min(lengths) > 0
    figure = ", ".join("%d: %d%s" % (index, length, "" if end else " (open)") for index, length, _, end in chains)
    report("scan chains", passed, "lengths %s; spread %.1f%% (limit %.0f%%); %d through %s"
           % (figure, 100 * balance, 100 * SCAN_BALANCE, through, partition_name))


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def check_layers(settings):
    found = []
    name_pattern = re.compile(r"^\s*set\s+(?:::)?(?:env\()?(\w*(?:routing|signal)\w*layer\w*)\)?\s+\"?(\w+)", re.IGNORECASE)
    range_pattern = re.compile(r"set_routing_layers\b.*-signal\s+\{?\s*(\w+)\s*-\s*(\w+)")
    for path in settings:
        try:
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    if line.lstrip().startswith("#"):
                        continue
                    match = name_pattern.match(line)
                    if match:
                        found.append((match.group(2), "%s:%d" % (os.path.basename(path), number)))
                    match = range_pattern.search(line)
                    if match:
                        for layer in match.groups():
                            found.append((layer, "%s:%d" % (os.path.basename(path), number)))
        except OSError:
            raise InputError("cannot read %s" % path)
    wrong = ["%s (%s)" % (layer, where) for layer, where in found if layer not in SIGNAL_LAYERS]
    passed = bool(found) and not wrong
    if not found:
        figure = "no signal layer setting found"
    elif wrong:
        figure = "outside Metal1 to Metal5: " + ", ".join(wrong)
    else:
        figure = "set to %s" % ", ".join(sorted({layer for layer, _ in found}, key=SIGNAL_LAYERS.index))
    report("routing layers", passed, figure)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--top", required=True, help="placed DEF of the chip top")
    parser.add_argument("--partition", required=True, help="placed DEF of the partition")
    parser.add_argument("--partition-name", default="training")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition's abstract")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings files")
    arguments = parser.parse_args([word for word in sys.argv[1:] if word != "--"])

    try:
        check_layers(arguments.settings)
        partition = read_layout(arguments.partition, [])
        top = read_layout(arguments.top, arguments.lef)
        outline = find_outline(top)
        if outline is None:
            report("notch", False, "no placement blockage at the core's north-east corner")
        else:
            check_utilization(top, partition, outline, arguments.partition_name)
            check_notch(top, outline)
            check_setback(top, outline, arguments.partition_name)
            check_pads(top, outline)
            check_top_srams(top, outline, arguments.partition_name)
            check_sram_registers("top", top)
        check_partition_srams(partition)
        check_sram_registers("partition", partition)
        check_scan(top, partition, arguments.partition_name)
    except InputError as error:
        report("input", False, str(error))

    failed = results.count(False)
    print("floorplan: %d passed, %d failed" % (results.count(True), failed))
    sys.stdout.flush()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
