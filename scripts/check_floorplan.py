import argparse
import os
import re
import sys

import odb
import openroad

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.6
NOTCH = 0.4
SHAPE_TOLERANCE = 0.01
HALO_UM = 2.16
CHAINS = 8
CHAIN_SPREAD = 0.02
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
LOCKUP = "DLLx1_ASAP7_75t_L"
PASS_THROUGH = re.compile(r"^(BUF|HB)")


class Layout:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
        if len(points) > 1 and points[0] == points[-1]:
            points.pop()
        self.die_points = points
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        self.width, self.height = xs[-1] - xs[0], ys[-1] - ys[0]
        inner = [(x, y) for x, y in points if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
        self.bend = inner[0] if len(points) == 6 and len(inner) == 1 else None
        core = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
        if len(core) > 1 and core[0] == core[-1]:
            core.pop()
        self.core_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(core, core[1:] + core[:1]))) / 2
        self.core_box = block.getCoreArea()

    def um(self, value):
        return value / self.dbu

    def notch(self):
        bend_x, bend_y = self.bend
        return (bend_x, bend_y, self.width, self.height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def check_shape(layout, report):
    if layout.bend is None:
        report(False, "outline", f"die is not an L of six points: {layout.die_points}")
        return False
    bend_x, bend_y = layout.bend
    if (layout.width, bend_y) not in layout.die_points or (bend_x, layout.height) not in layout.die_points:
        report(False, "outline", "the notch is not at the northeast corner")
        return False
    aspect = layout.width / layout.height
    notch_x = (layout.width - bend_x) / layout.width
    notch_y = (layout.height - bend_y) / layout.height
    good = abs(aspect / ASPECT - 1) <= SHAPE_TOLERANCE and abs(notch_x - NOTCH) <= SHAPE_TOLERANCE and abs(notch_y - NOTCH) <= SHAPE_TOLERANCE
    report(good, "outline", f"box {layout.um(layout.width):.3f} x {layout.um(layout.height):.3f} um, aspect {aspect:.3f}, "
           f"notch {100 * notch_x:.1f}% x {100 * notch_y:.1f}%")
    return True


# fill and decap cells (spacers) hold no logic and fill what placement left
# free, so a routed database is counted without them
def check_utilization(layout, report):
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in layout.block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    utilization = 100 * area / layout.core_area
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{utilization:.1f}% of the L core without fill and decap cells, target {UTILIZATION:g} +/- {UTILIZATION_TOLERANCE:g}")


def check_notch(layout, report):
    notch = layout.notch()
    inside = [inst.getName() for inst in layout.block.getInsts() if overlaps(box_of(inst.getBBox()), notch)]
    report(not inside, "notch", f"{len(inside)} instances in the notch" + (f", as {inside[0]}" if inside else ""))


def check_macros(layout, report):
    block = layout.block
    memories = []
    buffers = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name == "fakeram_256x128":
            found = re.search(r"g_bank\\?\[(\d)\\?\]\.g_coefficient\\?\[(\d)", inst.getName())
            memories.append((inst.getBBox().xMin(), inst, found))
        elif name == "fakeregfile_128x64":
            buffers.append(inst)
    memories.sort(key=lambda entry: entry[0])
    faults = []
    if len(memories) != 6 or len(buffers) != 1:
        report(False, "macros", f"{len(memories)} fakeram_256x128 and {len(buffers)} fakeregfile_128x64, expected 6 and 1")
        return
    core = layout.core_box
    site = 54 * layout.dbu // 1000
    row = 270 * layout.dbu // 1000
    boxes = [box_of(inst.getBBox()) for _, inst, _ in memories]
    if len({box[1] for box in boxes}) != 1:
        faults.append("memories are not in one row")
    if boxes[0][0] != core.xMin():
        faults.append("the row does not start at the west core edge")
    if core.yMax() - boxes[0][3] >= HALO_UM * layout.dbu:
        faults.append("the row is not against the north core edge")
    for index, (_, inst, found) in enumerate(memories):
        expected = "MY" if index % 2 == 0 else "R0"
        if inst.getOrient() != expected:
            faults.append(f"{inst.getName()} is {inst.getOrient()}, expected {expected}")
        if not found or int(found.group(2)) != 2 - index // 2 or int(found.group(1)) != index % 2:
            faults.append(f"{inst.getName()} is out of order at position {index}")
        if (inst.getBBox().xMin() - core.xMin()) % site or (inst.getBBox().yMin() - core.yMin()) % row:
            faults.append(f"{inst.getName()} is off the placement grid")
    channels = {boxes[2 * pair + 1][0] - boxes[2 * pair][2] for pair in range(3)}
    if len(channels) != 1 or min(channels) < 10 * layout.dbu:
        faults.append(f"channels of {sorted(layout.um(c) for c in channels)} um")
    for pair in range(2):
        if boxes[2 * pair + 2][0] - boxes[2 * pair + 1][2] >= site:
            faults.append(f"pair {pair} and the next are not back to back")
    buffer = buffers[0]
    bend_x, bend_y = layout.bend
    if buffer.getOrient() != "R0" or abs(buffer.getBBox().xMin() - bend_x) >= site or buffer.getBBox().yMax() > bend_y:
        faults.append(f"{buffer.getName()} is not at the bend facing west")
    report(not faults, "macros", "; ".join(faults) or "six memories in facing pairs and the pixel buffer at the bend")

    halo = HALO_UM * layout.dbu - 1
    crowded = []
    for inst in [entry[1] for entry in memories] + buffers:
        box = box_of(inst.getBBox())
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        crowded += [f"{other.getName()} by {inst.getName()}" for other in block.getInsts()
                    if not other.getMaster().isBlock() and overlaps(box_of(other.getBBox()), keep_out)]
    report(not crowded, "keep-outs", f"{len(crowded)} cells inside the macro halos" + (f", as {crowded[0]}" if crowded else ""))


def port_box(bterm):
    boxes = [box_of(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def check_ports(layout, report):
    bend_x, bend_y = layout.bend
    width = layout.width
    sides = {
        "notch": lambda box: box[3] == bend_y and box[0] >= bend_x,
        "west": lambda box: box[0] == 0,
        "south": lambda box: box[1] == 0,
    }
    plan = [
        (r"^seq_", "notch"),
        (r"^res_", "west"),
        (r"^(pix_|cw_|ahb_|scan_|clk$|hclk$|rst_n$|hrst_n$)", "south"),
    ]
    faults = []
    pix_east = 0
    ahb_west = width
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = port_box(bterm)
        side = next((side for pattern, side in plan if re.search(pattern, name)), None)
        if box is None:
            faults.append(f"{name} has no pin")
            continue
        if side is None or not sides[side](box):
            faults.append(f"{name} is not on the {side} edge")
        if name.startswith("pix_"):
            pix_east = max(pix_east, box[2])
        if name.startswith("ahb_"):
            ahb_west = min(ahb_west, box[0])
        if name == "seq_stall" and (box[0] - bend_x > 2 * layout.dbu or box[3] != bend_y):
            faults.append("seq_stall is not at the inner corner")
    if ahb_west < pix_east:
        faults.append("ahb_ ports are not at the south east end")
    report(not faults, "ports", f"{len(faults)} ports off their planned edge" + (f": {', '.join(faults[:3])}" if faults else ""))


def follow(net):
    """Scan inputs on the net, seen through buffers and the lockup latch."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master == SCAN_FLOP and pin == "SI":
            found.append(inst)
        elif (PASS_THROUGH.match(master) or master == LOCKUP) and pin in ("A", "D"):
            output = inst.findITerm("Y" if PASS_THROUGH.match(master) else "Q").getNet()
            if output is not None:
                found += follow(output)
    return found


def reaches(net, port):
    if port in [bterm.getName() for bterm in net.getBTerms()]:
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and PASS_THROUGH.match(inst.getMaster().getName()):
            output = inst.findITerm("Y").getNet()
            if output is not None and reaches(output, port):
                return True
    return False


def clock_tied(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return False
    return any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("TIE") for iterm in net.getITerms())


def check_chains(layout, report):
    block = layout.block
    # spare flops have their clock tied low and belong to no chain
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == SCAN_FLOP and not clock_tied(inst)]
    lengths = []
    seen = set()
    faults = []
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            faults.append(f"scan_in[{chain}] is missing")
            continue
        net = bterm.getNet()
        length = 0
        while True:
            following = follow(net)
            if len(following) != 1:
                break
            inst = following[0]
            if inst.getName() in seen:
                faults.append(f"chain {chain} meets {inst.getName()} twice")
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        if not reaches(net, f"scan_out[{chain}]"):
            faults.append(f"chain {chain} does not end at scan_out[{chain}]")
        lengths.append(length)
    if len(seen) != len(flops):
        faults.append(f"{len(flops) - len(seen)} of {len(flops)} scan flops are in no chain")
    if lengths and max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
        faults.append(f"lengths spread over {CHAIN_SPREAD:.0%}")
    report(not faults, "chains", f"lengths {lengths}" + (f"; {'; '.join(faults)}" if faults else ""))


def check_layers(layout, report, settings):
    faults = []
    if settings.get("max_layer") != "M7":
        faults.append(f"max_layer is {settings.get('max_layer')} in the settings")
    if settings.get("power_layers") != "{M8 M9}":
        faults.append(f"power_layers is {settings.get('power_layers')} in the settings")
    tech = layout.block.getTech()
    top = layout.block.getMaxRoutingLayer()
    if top > 0 and tech.findRoutingLayer(top).getName() != "M7":
        faults.append(f"the database routes signals up to {tech.findRoutingLayer(top).getName()}")
    for net in layout.block.getNets():
        upper = any(not box.isVia() and box.getTechLayer().getName() in ("M8", "M9")
                    for swire in net.getSWires() for box in swire.getWires())
        if upper and net.getSigType() not in ("POWER", "GROUND"):
            faults.append(f"signal net {net.getName()} has shapes on M8 or M9")
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > 7:
                    faults.append(f"port {bterm.getName()} has a pin on {box.getTechLayer().getName()}")
    report(not faults, "layers", "; ".join(faults[:3]) or "signals on M1 to M7, M8 and M9 for power only")


def port_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        shapes[bterm.getName()] = sorted((pin.getPlacementStatus(), box.getTechLayer().getName(), box_of(box))
                                         for pin in bterm.getBPins() for box in pin.getBoxes())
    return shapes


def macro_places(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


def differences(ours, theirs):
    faults = [f"{name} is missing" for name in sorted(theirs.keys() - ours.keys())]
    faults += [f"{name} is not in the reference" for name in sorted(ours.keys() - theirs.keys())]
    faults += [f"{name} differs" for name in sorted(ours.keys() & theirs.keys()) if ours[name] != theirs[name]]
    return faults


# a drop-in grade keeps the reference's outline, pins and macro places, so
# that the integration sees the same block
def check_reference(layout, reference, report):
    theirs = Layout(reference)
    good = sorted(layout.die_points) == sorted(theirs.die_points) and layout.dbu == theirs.dbu
    report(good, "reference outline", f"die {'equals' if good else 'differs from'} the reference's {theirs.die_points}")
    faults = differences(port_shapes(layout.block), port_shapes(reference))
    report(not faults, "reference ports", f"{len(faults)} ports differ from the reference in pin shapes, layers or status"
           + (f": {', '.join(faults[:3])}" if faults else ""))
    ours = macro_places(layout.block)
    faults = differences(ours, macro_places(reference))
    report(not faults, "reference macros", f"{len(faults)} of {len(ours)} macros differ from the reference in place or orientation"
           + (f": {', '.join(faults[:3])}" if faults else ""))


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"^set (\w+) (.+?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def run(block, settings, quiet=False, reference=None):
    results = []

    def report(good, name, detail):
        results.append((good, name))
        if not quiet:
            print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")

    layout = Layout(block)
    if check_shape(layout, report):
        check_utilization(layout, report)
        check_notch(layout, report)
        check_macros(layout, report)
        check_ports(layout, report)
    check_chains(layout, report)
    check_layers(layout, report, settings)
    if reference is not None:
        check_reference(layout, reference, report)
    return results


def selftest(db, settings, path, reference=None):
    """Damage copies of the database and expect the matching check to fail."""

    def port_to_south(block):
        bterm = block.findBTerm("res_x_valid")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                pin_box = box_of(box)
            odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, layer, 1000, 0, 1000 + pin_box[3] - pin_box[1], pin_box[2] - pin_box[0])
        pin.setPlacementStatus("PLACED")
        return "ports"

    def flip_memory(block):
        inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0" if inst.getOrient() == "MY" else "MY")
        return "macros"

    def cell_into_notch(block):
        layout = Layout(block)
        inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == SCAN_FLOP)
        inst.setPlacementStatus("PLACED")
        inst.setLocation(layout.bend[0] + 5000, layout.bend[1] + 5000)
        return "notch"

    # a spare flop's scan input is on a dont_touch tie net, so the chain
    # damage takes a flop of a chain
    def break_chain(block):
        inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == SCAN_FLOP and not clock_tied(inst))
        inst.findITerm("SI").disconnect()
        return "chains"

    def pin_off_track(block):
        bterm = block.findBTerm("res_x_valid")
        pin = bterm.getBPins()[0]
        box = pin.getBoxes()[0]
        layer = box.getTechLayer()
        pin_box = box_of(box)
        centre = (pin_box[1] + pin_box[3]) // 2
        step = min(track - centre for track in block.findTrackGrid(layer).getGridY() if track > centre)
        odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, layer, pin_box[0], pin_box[1] + step, pin_box[2], pin_box[3] + step)
        pin.setPlacementStatus("PLACED")
        return "reference ports"

    def mirror_memory(block):
        inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
        inst.setPlacementStatus("PLACED")
        inst.setOrient("MX" if inst.getOrient() != "MX" else "R0")
        return "reference macros"

    damages = [port_to_south, flip_memory, cell_into_notch, break_chain]
    if reference is not None:
        damages += [pin_off_track, mirror_memory]
    failures = 0
    for damage in damages:
        copy = odb.dbDatabase.create()
        odb.read_db(copy, path)
        target = damage(copy.getChip().getBlock())
        results = dict((name, good) for good, name in run(copy.getChip().getBlock(), settings, quiet=True, reference=reference))
        caught = results.get(target) is False
        print(f"{'PASS' if caught else 'FAIL'} selftest {damage.__name__}: the {target} check {'fails' if caught else 'passes'} on the damaged copy")
        failures += not caught
        copy.destroy(copy)
    return len(damages), failures


def main():
    parser = argparse.ArgumentParser(description="run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py")
    parser.add_argument("--odb", default="build/interp/3_place.odb")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--selftest", action="store_true", help="also damage copies of the database, each of which must fail")
    parser.add_argument("--reference", help="database whose outline, pins and macro places must be kept")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    reference = None
    if args.reference is not None:
        if not os.path.isfile(args.reference):
            print(f"FAIL reference: {args.reference} does not exist")
            print("0 passed, 1 failed")
            sys.exit(1)
        reference_db = odb.dbDatabase.create()
        odb.read_db(reference_db, args.reference)
        reference = reference_db.getChip().getBlock()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    results = run(db.getChip().getBlock(), settings, reference=reference)
    failed = sum(not good for good, _ in results)
    damages = 0
    if args.selftest:
        damages, missed = selftest(db, settings, args.odb, reference)
        failed += missed
    passed = len(results) + damages - failed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
