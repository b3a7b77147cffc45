import argparse
import math
import os
import re
import sys
import traceback

import odb

MIX = {
    "INVx1_ASAP7_75t_L": 2,
    "INVx2_ASAP7_75t_L": 1,
    "BUFx2_ASAP7_75t_L": 1,
    "NAND2x1_ASAP7_75t_L": 2,
    "NOR2x1_ASAP7_75t_L": 2,
    "AOI21x1_ASAP7_75t_L": 1,
    "OAI21x1_ASAP7_75t_L": 1,
    "XNOR2x1_ASAP7_75t_L": 1,
    "SDFHx1_ASAP7_75t_L": 1,
}
TIE = "TIELOx1_ASAP7_75t_L"
MIN_CLUSTERS = 50
MAX_DISTANCE_UM = 28.7
UNIT_REACH_UM = 12.0
WINDOW_UM = 12.0
CHAINS = 8
CLOCK_PORTS = ("clk", "hclk")
SPARE_NAME = re.compile(r"^spare_(x\d+_y\d+)_(tie|[a-z][a-z0-9_]*_\d+)$")
REGISTER = re.compile(r"^(SDF|DFF|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|HB)")
CLOCK_REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
UNIT = re.compile(r"^((?:\\.|[^./\\])+)[./]")


def short(master):
    return master.replace("_ASAP7_75t_L", "")


def readable(name):
    return name.replace("\\", "")


def is_spare(inst):
    return inst.getName().startswith("spare_")


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getIoType() == direction]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Design:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.clusters = {}
        self.misnamed = []
        self.registers = []
        for inst in block.getInsts():
            name = inst.getName()
            if is_spare(inst):
                found = SPARE_NAME.match(name)
                if found:
                    self.clusters.setdefault(found.group(1), []).append(inst)
                else:
                    self.misnamed.append(name)
            elif REGISTER.match(inst.getMaster().getName()):
                unit = UNIT.match(name)
                self.registers.append((inst, tuple(inst.getLocation()), unit.group(1) if unit else None))

        self.centres = {}
        self.counts = {}
        for cluster, cells in self.clusters.items():
            boxes = [cell.getBBox() for cell in cells]
            self.centres[cluster] = ((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) // 2,
                                     (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) // 2)
            counts = {}
            for cell in cells:
                counts[cell.getMaster().getName()] = counts.get(cell.getMaster().getName(), 0) + 1
            self.counts[cluster] = counts

    def um(self, value):
        return value / self.dbu

    def at(self, point):
        return f"({self.um(point[0]):.2f}, {self.um(point[1]):.2f}) um"

    def complete(self):
        return sorted(cluster for cluster, counts in self.counts.items() if all(counts.get(master, 0) for master in MIX))

    def unit_of(self, cluster):
        reach = UNIT_REACH_UM * self.dbu
        owners = {}
        for _, origin, unit in self.registers:
            if unit is not None and manhattan(origin, self.centres[cluster]) <= reach:
                owners[unit] = owners.get(unit, 0) + 1
        if not owners:
            return "none"
        return readable(max(sorted(owners), key=lambda unit: owners[unit]))


def check_clusters(design, minimum, report):
    faults = [f"{name} is not named as a cluster's spare" for name in design.misnamed]
    expected = dict(MIX, **{TIE: 1})
    for cluster in sorted(design.clusters):
        counts = design.counts[cluster]
        wrong = [f"{short(master)} {counts.get(master, 0)} of {expected.get(master, 0)}"
                 for master in sorted(set(counts) | set(expected)) if counts.get(master, 0) != expected.get(master, 0)]
        if wrong:
            faults.append(f"cluster {cluster} has {', '.join(wrong)}")
    if not design.clusters:
        faults.append("the database holds no spare cells")
    elif len(design.clusters) < minimum:
        faults.append(f"{len(design.clusters)} clusters, fewer than {minimum}")
    report("clusters", faults, f"{len(design.clusters)} clusters, at least {minimum} expected")


def check_ties(design, report):
    faults = []
    for cluster in sorted(design.clusters):
        cells = design.clusters[cluster]
        ties = [cell for cell in cells if cell.getMaster().getName() == TIE]
        if len(ties) != 1:
            faults.append(f"cluster {cluster} has {len(ties)} tie cells")
            continue
        net = design.block.findNet(f"spare_{cluster}_low")
        if net is None:
            faults.append(f"cluster {cluster} has no net spare_{cluster}_low")
            continue

        drivers = [pin_name(iterm) for iterm in net.getITerms() if iterm.getMTerm().getIoType() != "INPUT"]
        if drivers != [pin_name(iterm) for iterm in signal_pins(ties[0], "OUTPUT")]:
            faults.append(f"{net.getName()} is driven by {', '.join(drivers) or 'nothing'}")
        if net.getBTerms():
            faults.append(f"{net.getName()} reaches ports {', '.join(bterm.getName() for bterm in net.getBTerms())}")
        strangers = [pin_name(iterm) for iterm in net.getITerms() if iterm.getInst() not in cells]
        faults += [f"{net.getName()} reaches {pin} outside its cluster" for pin in strangers]

        for cell in cells:
            for iterm in signal_pins(cell, "INPUT"):
                if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
                    on = iterm.getNet().getName() if iterm.getNet() is not None else "no net"
                    faults.append(f"{pin_name(iterm)} is on {on}, not on {net.getName()}")
    report("ties", faults, f"inputs of {len(design.clusters)} clusters on their own tie nets")


def check_outputs(design, report):
    faults = []
    outputs = 0
    for cluster in sorted(design.clusters):
        for cell in design.clusters[cluster]:
            if cell.getMaster().getName() == TIE:
                continue
            for iterm in signal_pins(cell, "OUTPUT"):
                outputs += 1
                net = iterm.getNet()
                if net is None:
                    continue
                others = len(net.getITerms()) - 1 + len(net.getBTerms())
                if others:
                    faults.append(f"{pin_name(iterm)} is on {net.getName()} with {others} other pins")
    report("outputs", faults, f"{outputs} spare outputs, {len(faults)} connected")


def spare_pins(nets):
    return [pin_name(iterm) for net in nets for iterm in net.getITerms() if is_spare(iterm.getInst())]


# nets from a scan net through buffers and the lockup latch up to the next
# SI pins; a net is kept only when it leads to a flop or to a scan port
def scan_step(net, path, port):
    flops = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if SCAN_FLOP.match(master) and pin == "SI":
            flops.append(inst)
        elif (REPEATER.match(master) and pin == "A") or (master.startswith("DLL") and pin == "D"):
            output = inst.findITerm("Y" if REPEATER.match(master) else "Q").getNet()
            if output is not None:
                flops += scan_step(output, path, port)
    if flops or port in [bterm.getName() for bterm in net.getBTerms()]:
        path.append(net)
    return flops


def check_scan(design, report):
    block = design.block
    faults = []
    lengths = []
    seen = set()
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            faults.append(f"scan_in[{chain}] is missing")
            continue
        path = []
        waiting = scan_step(bterm.getNet(), path, f"scan_out[{chain}]")
        length = 0
        while waiting:
            flop = waiting.pop()
            if flop.getName() in seen:
                continue
            seen.add(flop.getName())
            length += 1
            output = flop.findITerm("QN").getNet()
            if output is not None:
                waiting += scan_step(output, path, f"scan_out[{chain}]")
        if not length:
            faults.append(f"chain {chain} reaches no scan flop")
        faults += [f"{pin} is on chain {chain}" for pin in spare_pins(path)]
        lengths.append(length)

    flops = sum(1 for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()) and not is_spare(inst))
    if len(seen) != flops:
        faults.append(f"{flops - len(seen)} of {flops} scan flops could not be traced")
    report("scan", faults, f"{CHAINS} chains of {lengths} flops traced from scan_in")


def check_clocks(design, report):
    block = design.block
    faults = []
    summary = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            faults.append(f"clock port {port} is missing")
            continue
        nets = {bterm.getNet().getId(): bterm.getNet()}
        waiting = [bterm.getNet()]
        sinks = 0
        gates = 0
        while waiting:
            for iterm in waiting.pop().getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if CLOCK_REPEATER.match(master) and pin == "A":
                    output = inst.findITerm("Y").getNet()
                elif master.startswith("ICG") and pin == "CLK":
                    output = inst.findITerm("GCLK").getNet()
                    gates += 1
                else:
                    sinks += 1
                    continue
                if output is not None and output.getId() not in nets:
                    nets[output.getId()] = output
                    waiting.append(output)
        faults += [f"{pin} is on the {port} tree" for pin in spare_pins(nets.values())]
        summary.append(f"{port} {len(nets)} nets, {gates} clock gates, {sinks} sinks")
    report("clocks", faults, "; ".join(summary))


def spare_places(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for inst in block.getInsts() if is_spare(inst)}


def check_placement(design, placed, report):
    ours = spare_places(design.block)
    theirs = spare_places(placed)
    faults = [f"{name} is missing" for name in sorted(theirs.keys() - ours.keys())]
    faults += [f"{name} was added after placement" for name in sorted(ours.keys() - theirs.keys())]
    for name in sorted(ours.keys() & theirs.keys()):
        master, location, orient = ours[name]
        if master != theirs[name][0]:
            faults.append(f"{name} is {short(master)}, was {short(theirs[name][0])}")
        if (location, orient) != theirs[name][1:]:
            faults.append(f"{name} moved to {design.at(location)} {orient}, was {design.at(theirs[name][1])} {theirs[name][2]}")
    loose = [inst.getName() for inst in design.block.getInsts() if is_spare(inst) and inst.getPlacementStatus() != "FIRM"]
    faults += [f"{name} is not FIRM" for name in loose]
    report("placement", faults, f"{len(ours)} spares against {len(theirs)} in the placement database")


def nearest_clusters(design):
    clusters = design.complete()
    distances = []
    for inst, origin, _ in design.registers:
        ranked = sorted((manhattan(origin, design.centres[cluster]), cluster) for cluster in clusters)
        distances.append((ranked[0][0], ranked[1][0] if len(ranked) > 1 else math.inf, ranked[0][1], inst.getName()))
    return distances


def check_distance(design, bar, report):
    if not design.registers or not design.complete():
        report("distance", ["no registers" if not design.registers else "no cluster holds every cell type of the mix"], "nothing to measure")
        return None
    distances = nearest_clusters(design)
    ordered = sorted(distance for distance, _, _, _ in distances)
    largest, _, cluster, worst = max(distances)
    mean = sum(ordered) / len(ordered)
    percentile = ordered[math.ceil(0.95 * len(ordered)) - 1]
    faults = []
    if largest > bar * design.dbu:
        faults.append(f"{readable(worst)} is {design.um(largest):.2f} um from the nearest complete cluster")
    report("distance", faults, f"{len(ordered)} registers, latches and clock gates to the nearest of "
           f"{len(design.complete())} complete clusters: largest {design.um(largest):.2f} um ({readable(worst)} to {cluster}), "
           f"mean {design.um(mean):.2f} um, 95% {design.um(percentile):.2f} um, bar {bar:g} um")
    return distances


# rows only, so that a window over a keep-out or the core edge is not
# counted as free
def window_density(block, centres, dbu):
    half = round(WINDOW_UM * dbu / 2)
    windows = {cluster: (x - half, y - half, x + half, y + half) for cluster, (x, y) in centres.items()}

    def overlap(box, window):
        width = min(box[2], window[2]) - max(box[0], window[0])
        height = min(box[3], window[3]) - max(box[1], window[1])
        return width * height if width > 0 and height > 0 else 0

    rows = {cluster: 0 for cluster in windows}
    for row in block.getRows():
        box = row.getBBox()
        box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for cluster, window in windows.items():
            rows[cluster] += overlap(box, window)

    cells = {cluster: 0 for cluster in windows}
    decaps = {cluster: 0 for cluster in windows}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP" or master.getName().startswith("FILLER"):
            continue
        box = inst.getBBox()
        box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        area = cells
        if master.getName().startswith("DECAP"):
            area = decaps
        for cluster, window in windows.items():
            area[cluster] += overlap(box, window)
    return {cluster: (cells[cluster] / rows[cluster], decaps[cluster] / rows[cluster]) if rows[cluster] else (0.0, 0.0)
            for cluster in windows}


def print_density(label, densities):
    cells = [cells for cells, _ in densities.values()]
    decaps = [decaps for _, decaps in densities.values()]
    print(f"spare_check: {label} density in {WINDOW_UM:g} x {WINDOW_UM:g} um windows at {len(cells)} cluster centres, of row area: "
          f"cells (fill, tap and decap cells and macros left out) min {100 * min(cells):.1f}% mean {100 * sum(cells) / len(cells):.1f}% "
          f"max {100 * max(cells):.1f}%, decaps alone min {100 * min(decaps):.1f}% mean {100 * sum(decaps) / len(decaps):.1f}% "
          f"max {100 * max(decaps):.1f}%")


def print_counts(design, densities, other):
    masters = list(MIX) + [TIE]
    regions = {}
    for cluster in sorted(design.clusters):
        unit = design.unit_of(cluster)
        counts = design.counts[cluster]
        region = regions.setdefault(unit, {"clusters": 0})
        region["clusters"] += 1
        for master, count in counts.items():
            region[master] = region.get(master, 0) + count
        cells, decaps = densities[cluster]
        line = (f"spare_check: cluster {cluster} at {design.at(design.centres[cluster])} in {unit}: "
                + ", ".join(f"{short(master)} {counts.get(master, 0)}" for master in masters)
                + f"; cells {100 * cells:.1f}%, decaps {100 * decaps:.1f}%")
        if other is not None:
            line += f"; other database cells {100 * other[cluster][0]:.1f}%, decaps {100 * other[cluster][1]:.1f}%"
        print(line)
    for unit in sorted(regions):
        region = regions[unit]
        extra = sorted(set(region) - set(masters) - {"clusters"})
        print(f"spare_check: unit {unit}, {region['clusters']} clusters: "
              + ", ".join(f"{short(master)} {region.get(master, 0)}" for master in masters + extra))


def run(block, placed, options, bar=None, quiet=False):
    results = {}

    def report(name, faults, detail):
        results[name] = faults
        if not quiet:
            print(f"spare_check: {'PASS' if not faults else 'FAIL'} {name}: {detail}")
            for fault in faults[:10]:
                print(f"spare_check:   {fault}")
            if len(faults) > 10:
                print(f"spare_check:   and {len(faults) - 10} more")

    design = Design(block)
    check_clusters(design, options.min_clusters, report)
    check_ties(design, report)
    check_outputs(design, report)
    check_scan(design, report)
    check_clocks(design, report)
    check_placement(design, placed, report)
    distances = check_distance(design, options.max_distance if bar is None else bar, report)
    return design, results, distances


def selftest(path, placed, options, design, intact, distances):
    if not design.clusters:
        print("spare_check: selftest FAIL, the database has no spares to damage")
        return ["no spares to damage"]
    first = sorted(design.clusters)[0]

    # the flow sets the spares and their tie nets dont_touch, which odb
    # enforces on every edit
    def spare_of(block, master):
        name = next(cell.getName() for cell in design.clusters[first] if cell.getMaster().getName() == master)
        spare = block.findInst(name)
        spare.setDoNotTouch(False)
        for iterm in spare.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        return spare

    def output_connected(block):
        spare = spare_of(block, "NAND2x1_ASAP7_75t_L")
        flop = next(inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()) and not is_spare(inst))
        signal_pins(spare, "OUTPUT")[0].connect(flop.findITerm("QN").getNet())
        return "outputs", spare.getName(), None

    def input_untied(block):
        spare = spare_of(block, "NOR2x1_ASAP7_75t_L")
        signal_pins(spare, "INPUT")[0].disconnect()
        return "ties", spare.getName(), None

    def cell_missing(block):
        odb.dbInst.destroy(spare_of(block, "XNOR2x1_ASAP7_75t_L"))
        return "clusters", f"cluster {first} has", None

    def spare_moved(block):
        spare = spare_of(block, "AOI21x1_ASAP7_75t_L")
        x, y = spare.getLocation()
        spare.setPlacementStatus("PLACED")
        spare.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
        spare.setPlacementStatus("FIRM")
        return "placement", f"{spare.getName()} moved", None

    def spare_not_firm(block):
        spare = spare_of(block, "OAI21x1_ASAP7_75t_L")
        spare.setPlacementStatus("PLACED")
        return "placement", f"{spare.getName()} is not FIRM", None

    def spare_in_chain(block):
        spare = spare_of(block, "BUFx2_ASAP7_75t_L")
        signal_pins(spare, "INPUT")[0].connect(block.findBTerm("scan_in[0]").getNet())
        return "scan", spare.getName(), None

    def spare_on_clock(block):
        spare = spare_of(block, "INVx2_ASAP7_75t_L")
        signal_pins(spare, "INPUT")[0].connect(block.findBTerm("clk").getNet())
        return "clocks", spare.getName(), None

    # the cluster whose loss moves a register furthest, checked against the
    # intact database's largest distance as the bar
    def cluster_removed(block):
        grown = {}
        for _, second, cluster, _ in distances:
            grown[cluster] = max(grown.get(cluster, 0), second)
        cluster = max(sorted(grown), key=lambda cluster: grown[cluster])
        net = block.findNet(f"spare_{cluster}_low")
        if net is not None:
            net.setDoNotTouch(False)
        for cell in design.clusters[cluster]:
            spare = block.findInst(cell.getName())
            spare.setDoNotTouch(False)
            odb.dbInst.destroy(spare)
        if net is not None:
            odb.dbNet.destroy(net)
        return "distance", "", design.um(max(distances)[0])

    damages = [output_connected, input_untied, cell_missing, spare_moved, spare_not_firm, spare_in_chain, spare_on_clock]
    missed = []
    if distances:
        damages.append(cluster_removed)
    else:
        print("spare_check: selftest FAIL cluster_removed: the intact database has no distance to grow")
        missed.append("cluster_removed cannot run")
    for damage in damages:
        copy = odb.dbDatabase.create()
        odb.read_db(copy, path)
        target, tag, bar = damage(copy.getChip().getBlock())
        _, results, _ = run(copy.getChip().getBlock(), placed, options, bar=bar, quiet=True)
        hits = [fault for fault in results[target] if tag in fault and fault not in intact[target]]
        detail = f"the {target} check {'fails' if hits else 'passes'} on the damaged copy"
        if bar is not None:
            detail += f" against a bar of {bar:.2f} um"
        if hits:
            detail += f" ({hits[0]})"
        print(f"spare_check: selftest {'PASS' if hits else 'FAIL'} {damage.__name__}: {detail}")
        if not hits:
            missed.append(f"{damage.__name__} passes")
        copy.destroy(copy)
    return missed


def read(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description="run inside OpenROAD: openroad -python -exit scripts/check_spares.py")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--placed", required=True, help="placement database, whose spare masters and places must be kept")
    parser.add_argument("--min-clusters", type=int, default=MIN_CLUSTERS)
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE_UM, help="um")
    parser.add_argument("--density-at", help="database without spares, measured at the same cluster centres")
    parser.add_argument("--selftest", action="store_true", help="also damage copies of the database, each of which must fail")
    options = parser.parse_args()

    block = read(options.odb)
    placed = read(options.placed)
    print(f"spare_check: {options.odb} against {options.placed}")
    design, results, distances = run(block, placed, options)
    reasons = [f"{name}: {len(faults)} faults, as {faults[0]}" for name, faults in results.items() if faults]

    # counts and densities
    if design.clusters:
        densities = window_density(block, design.centres, design.dbu)
        other = None
        if options.density_at is not None:
            other = window_density(read(options.density_at), design.centres, design.dbu)
        print_counts(design, densities, other)
        print_density(options.odb, densities)
        if other is not None:
            print_density(options.density_at, other)

    if options.selftest:
        reasons += [f"selftest: {miss}" for miss in selftest(options.odb, placed, options, design, results, distances)]
    print(f"spare_check: FAIL, {'; '.join(reasons)}" if reasons else "spare_check: PASS")
    return 1 if reasons else 0


# an odb error aborts the process, so every line is written out at once
sys.stdout.reconfigure(line_buffering=True)
try:
    status = main()
except Exception as error:
    traceback.print_exc()
    print(f"spare_check: FAIL, {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
