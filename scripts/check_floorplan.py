#!/usr/bin/env python3
"""Check the placed database against the floorplan and scan settings of the flow."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DB = "build/flow/results/asap7/mtp/base/3_place.odb"
SETTINGS = ["flow/config.mk", "flow/floorplan.mk", "flow/place.mk"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default=DEFAULT_DB, help="placed database")
    parser.add_argument("--chains", help="chain order written by the flow (default: beside the database)")
    parser.add_argument("--case", help="JSON file of edits applied to the database before checking")
    return parser.parse_args()


# Rerun under OpenROAD's Python, which has the odb module
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        sys.exit(subprocess.call(command, cwd=os.getcwd()))
    except FileNotFoundError:
        print("FAIL openroad is not installed, so the database cannot be read")
        sys.exit(2)


PENDING_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")


def read_pending():
    """Open misses of this script: rows 'check_floorplan.NAME reason' in signoff/pending."""
    pending = {}
    if os.path.exists(PENDING_FILE):
        with open(PENDING_FILE) as rows:
            for row in rows:
                fields = row.split(None, 1)
                if fields and fields[0].startswith("check_floorplan."):
                    pending[fields[0][len("check_floorplan."):]] = fields[1].strip() if len(fields) > 1 else ""
    return pending


def check_key(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


class Checker:
    def __init__(self):
        self.failures = 0
        self.pending = read_pending()
        self.listed = set()

    def report(self, passed, name, detail=""):
        key = check_key(name)
        if not passed and key in self.pending:
            # A listed miss is still printed, and does not fail the run
            print(f"FAIL {name}{': ' + detail if detail else ''} (pending check_floorplan.{key})", flush=True)
            self.listed.add(key)
            return passed
        print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
        if not passed:
            self.failures += 1
        return passed

    def unused_pending(self):
        return sorted(set(self.pending) - self.listed)


def read_settings():
    settings = {}
    for name in SETTINGS:
        path = os.path.join(ROOT, name)
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                match = re.match(r"(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*)$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name):
    if name not in settings or settings[name] == "":
        raise KeyError(f"setting {name} is missing from {', '.join(SETTINGS)}")
    return settings[name]


def apply_case(block, path):
    with open(path) as handle:
        case = json.load(handle)
    for edit in case["edits"]:
        matches = sorted(i.getName() for i in block.getInsts() if fnmatch.fnmatchcase(i.getName(), edit["instance"]))
        if not matches:
            raise KeyError(f"case {path}: no instance matches {edit['instance']}")
        inst = block.findInst(matches[0])
        if edit["kind"] in ("orient", "move") and inst.isFixed():
            inst.setPlacementStatus("PLACED")
        if edit["kind"] == "orient":
            inst.setOrient(edit["orient"])
        elif edit["kind"] == "move":
            inst.setLocation(int(edit["x_um"] * 1000), int(edit["y_um"] * 1000))
        elif edit["kind"] == "clock":
            clock = inst.findITerm("CLK")
            clock.disconnect()
            clock.connect(block.findBTerm(edit["port"]).getNet())
        else:
            raise KeyError(f"case {path}: unknown edit {edit['kind']}")
        print(f"case {os.path.basename(path)}: {edit['kind']} {matches[0]}", flush=True)


def um(value, dbu):
    return value / dbu


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def net_driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return ("none", None)


def signal_inputs(inst):
    return [i for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]


def clock_root(iterm, cache):
    net = iterm.getNet()
    if net is None:
        return ""
    key = net.getName()
    if key in cache:
        return cache[key]
    root = ""
    for _ in range(64):
        kind, driver = net_driver(net)
        if kind == "port":
            root = driver
            break
        if kind != "pin":
            break
        inst = driver.getInst()
        gate = inst.findITerm("CLK")
        inputs = signal_inputs(inst)
        if gate is not None and inst.getMaster().getName().startswith("ICG"):
            net = gate.getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            break
        if net is None:
            break
    cache[key] = root
    return root


def data_source(iterm):
    for _ in range(16):
        net = iterm.getNet()
        if net is None:
            return ("none", None)
        kind, driver = net_driver(net)
        if kind != "pin":
            return (kind, driver)
        inst = driver.getInst()
        if inst.getMaster().isSequential() or inst.getMaster().isBlock():
            return ("cell", inst)
        inputs = signal_inputs(inst)
        if len(inputs) != 1:
            return ("none", None)
        iterm = inputs[0]
    return ("none", None)


def is_first_stage(inst, root, asynchronous, cache):
    kind, source = data_source(inst.findITerm("D"))
    if kind == "port":
        return source in asynchronous
    if kind != "cell":
        return False
    clock = source.findITerm("CLK") or source.findITerm("clk")
    return clock is not None and clock_root(clock, cache) not in (root, "")


def unbuffered(net):
    for _ in range(32):
        kind, driver = net_driver(net)
        if kind != "pin":
            return net
        inst = driver.getInst()
        inputs = signal_inputs(inst)
        if not inst.getMaster().getName().startswith("BUF") or len(inputs) != 1:
            return net
        net = inputs[0].getNet()
    return net


def scan_successors(net):
    """Scan inputs and scan output ports reached from a net through buffers, inverters and the clamp."""
    found = []
    seen = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), None))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("SDFH") and pin == "SI":
                found.append(("flop", inst.getName(), None))
                continue
            output = inst.getFirstOutput()
            if output is None or output.getNet() is None or master.isSequential():
                continue
            if len(signal_inputs(inst)) == 1:
                frontier.append(output.getNet())
            elif inst.getName().startswith("scan_out_clamp_"):
                found.append(("clamp", inst.getName(), output.getNet()))
    return found


def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] in ("#", "chain"):
                continue
            chains.setdefault(int(fields[0]), []).append(fields[2])
    return chains


def main():
    args = arguments()
    check = Checker()

    # Settings and database
    try:
        settings = read_settings()
        utilization = float(setting(settings, "MTP_UTILIZATION"))
        tolerance = float(setting(settings, "MTP_UTILIZATION_TOLERANCE"))
        aspect = float(setting(settings, "MTP_ASPECT"))
        keepout_size = float(setting(settings, "MTP_KEEPOUT_SIZE"))
        keepout_fx, keepout_fy = (float(v) for v in setting(settings, "MTP_KEEPOUT_CENTER").split())
        keepout_layers = setting(settings, "MTP_KEEPOUT_LAYERS").split()
        region_name = "PD_CH1"
        region_prefix = setting(settings, "MTP_REGION_INSTANCE") + "/"
        clamp_prefix = setting(settings, "MTP_CLAMP_INSTANCE") + "/"
        asynchronous = setting(settings, "MTP_ASYNC_INPUTS").split()
        max_layer = setting(settings, "MAX_ROUTING_LAYER")
        sides = {side: setting(settings, f"MTP_PINS_{side.upper()}").split() for side in ("west", "south", "east", "north")}
    except (OSError, KeyError, ValueError) as error:
        check.report(False, "settings", str(error))
        return 1
    check.report(True, "settings", f"read {len(settings)} from {', '.join(SETTINGS)}")

    if not os.path.exists(args.db):
        check.report(False, "database", f"{args.db} does not exist")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        check.report(False, "database", f"{args.db} holds no block")
        return 1
    check.report(True, "database", f"{args.db}, {len(block.getInsts())} instances")
    if args.case:
        try:
            apply_case(block, args.case)
        except (OSError, KeyError, ValueError) as error:
            check.report(False, "case", str(error))
            return 1
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_width = um(die.dx(), dbu)
    die_height = um(die.dy(), dbu)
    insts = list(block.getInsts())

    # Outline and utilization
    ratio = die_width / die_height
    check.report(abs(ratio - aspect) <= 0.02, "aspect ratio", f"{die_width:.2f} x {die_height:.2f} um, {ratio:.3f} against {aspect}")
    # Fill and decaps fill the free rows of a routed database, so they do not count
    counted = [i for i in insts if not i.getMaster().getName().startswith(("FILLER", "DECAP"))]
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in counted) / dbu / dbu
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
    measured = area / core_area
    check.report(abs(measured - utilization) <= tolerance, "utilization",
                 f"{100 * measured:.1f}% against {100 * utilization:.0f}% +- {100 * tolerance:.0f}")

    # Keep-out
    keepout = odb.dbStringProperty.find(block, "mtp_keepout")
    if not check.report(keepout is not None, "keep-out recorded"):
        return 1
    kx0, ky0, kx1, ky1 = (int(v) for v in keepout.getValue().split())
    size_ok = abs(um(kx1 - kx0, dbu) - keepout_size) < 0.01 and abs(um(ky1 - ky0, dbu) - keepout_size) < 0.01
    centre_x = um(kx0 + kx1, dbu) / 2
    centre_y = um(ky0 + ky1, dbu) / 2
    place_ok = abs(centre_x - keepout_fx * die_width) < 0.5 and abs(centre_y - keepout_fy * die_height) < 0.5
    check.report(size_ok and place_ok, "keep-out place",
                 f"{um(kx1 - kx0, dbu):.2f} x {um(ky1 - ky0, dbu):.2f} um centred at {centre_x:.2f} {centre_y:.2f} um, "
                 f"target {keepout_fx * die_width:.2f} {keepout_fy * die_height:.2f} um")
    covers = lambda box: box.xMin() <= kx0 and box.yMin() <= ky0 and box.xMax() >= kx1 and box.yMax() >= ky1
    blockages = [b for b in block.getBlockages() if not b.isSoft() and covers(b.getBBox())]
    check.report(bool(blockages), "keep-out placement blockage")
    blocked = {o.getBBox().getTechLayer().getName() for o in block.getObstructions() if covers(o.getBBox())}
    missing = [layer for layer in keepout_layers if layer not in blocked]
    check.report(not missing and keepout_layers == [f"M{n}" for n in range(1, 8)], "keep-out routing obstructions",
                 f"on {' '.join(sorted(blocked))}" + (f", missing {' '.join(missing)}" if missing else ""))
    overlap = lambda box: box.xMin() < kx1 and box.xMax() > kx0 and box.yMin() < ky1 and box.yMax() > ky0
    intruders = [i.getName() for i in insts if i.isPlaced() and overlap(i.getBBox())]
    rows = [r.getName() for r in block.getRows() if overlap(r.getBBox())]
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in keepout_layers and overlap(box):
                    wires += 1
    check.report(not intruders and not rows and not wires, "keep-out empty",
                 f"{len(intruders)} cells, {len(rows)} rows, {wires} supply shapes"
                 + (f" (first cell {intruders[0]})" if intruders else ""))

    # Pins by edge
    misplaced = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((s for s, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        pins = list(bterm.getBPins())
        if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            unplaced.append(name)
            continue
        box = pins[0].getBBox()
        edges = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                 "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        if side is None or not edges[side]:
            misplaced.append(name)
    check.report(not misplaced and not unplaced, "pin edges",
                 f"{len(misplaced)} on the wrong edge, {len(unplaced)} unplaced"
                 + (f" (first {(misplaced + unplaced)[0]})" if misplaced or unplaced else ""))

    # Macros
    macros = [i for i in insts if i.getMaster().isBlock()]
    turned = [f"{m.getName()} {m.getOrient()}" for m in macros if m.getOrient() not in ("R0", "MY")]
    loose = [m.getName() for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER")]
    check.report(bool(macros) and not turned and not loose, "macro orientation",
                 f"{len(macros)} macros in R0 or MY" if not turned else f"turned: {', '.join(turned)}"
                 + (f"; not fixed: {', '.join(loose)}" if loose else ""))
    facing = []
    for left in macros:
        for right in macros:
            lb, rb = left.getBBox(), right.getBBox()
            if left is right or lb.yMin() != rb.yMin() or rb.xMin() <= lb.xMax():
                continue
            between = [m for m in macros if m.getBBox().yMin() == lb.yMin() and lb.xMax() <= m.getBBox().xMin() < rb.xMin()]
            if between or left.getMaster().getName() != right.getMaster().getName():
                continue
            if left.getOrient() != "MY" or right.getOrient() != "R0":
                facing.append(f"{left.getName()} {left.getOrient()} / {right.getName()} {right.getOrient()}")
    check.report(not facing, "macro columns face their channel", "; ".join(facing))

    # Region and domains
    region = block.findRegion(region_name)
    if not check.report(region is not None and region.getRegionType() == "EXCLUSIVE", "region",
                        f"{region_name} {region.getRegionType() if region else 'missing'}"):
        return 1
    rbox = region.getBoundaries()[0]
    region_box = (rbox.xMin(), rbox.yMin(), rbox.xMax(), rbox.yMax())
    check.report(rbox.yMin() <= core.yMin() and rbox.yMax() >= core.yMax(), "region full core height",
                 f"{um(rbox.xMin(), dbu):.2f} to {um(rbox.xMax(), dbu):.2f} um wide, "
                 f"{um(rbox.yMin(), dbu):.2f} to {um(rbox.yMax(), dbu):.2f} um high")
    switched = block.findNet("VDD_CH1")
    outside_members, foreign, wrong_rail = [], [], []
    members = 0
    for inst in insts:
        member = inst.getRegion() is not None and inst.getRegion().getName() == region_name
        named = inst.getName().startswith(region_prefix)
        placed_inside = inst.isPlaced() and inside(centre(inst), region_box)
        if named and not member:
            outside_members.append(inst.getName())
        if member:
            members += 1
            if not placed_inside:
                outside_members.append(inst.getName())
        physical = inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")
        if placed_inside and not member and not physical:
            foreign.append(inst.getName())
        for iterm in inst.getITerms():
            if iterm.getSigType() == "POWER":
                on_switched = iterm.getNet() is not None and iterm.getNet().getName() == "VDD_CH1"
                if on_switched != (member or placed_inside):
                    wrong_rail.append(inst.getName())
    check.report(switched is not None and not outside_members, "u_ch1 inside the region",
                 f"{members} cells in {region_name}" + (f", {len(outside_members)} outside (first {outside_members[0]})" if outside_members else ""))
    check.report(not foreign, "nothing else in the region", f"{len(foreign)} always-on cells inside" + (f" (first {foreign[0]})" if foreign else ""))
    check.report(not wrong_rail, "supply rails", f"{len(wrong_rail)} cells on the wrong rail" + (f" (first {wrong_rail[0]})" if wrong_rail else ""))

    # Scan chains
    chain_file = args.chains or os.path.join(os.path.dirname(args.db), "scan_chains.txt")
    scan_flops = {i.getName(): i for i in insts if i.getMaster().getName().startswith("SDFH")}
    plain_flops = [i.getName() for i in insts if i.getMaster().getName().startswith("DFFHQN")]
    check.report(bool(scan_flops) and not plain_flops, "scan replacement",
                 f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops left")
    scan_ins = sorted((b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in[")),
                      key=lambda n: int(n[8:-1]))
    cache = {}
    on_chain = {}
    chains = {}
    for port in scan_ins:
        index = int(port[8:-1])
        order = []
        net = block.findBTerm(port).getNet()
        ending = None
        for _ in range(len(scan_flops) + 1):
            successors = scan_successors(net)
            if len(successors) != 1:
                ending = f"{len(successors)} successors after {order[-1] if order else port}"
                break
            kind, name, clamp_net = successors[0]
            if kind == "flop":
                if name in on_chain:
                    ending = f"{name} already on chain {on_chain[name]}"
                    break
                on_chain[name] = index
                order.append(name)
                net = scan_flops[name].findITerm("QN").getNet()
                continue
            if kind == "clamp":
                # Follow the port buffer after the clamp
                for _ in range(8):
                    if clamp_net.getBTerms():
                        break
                    loads = [i for i in clamp_net.getITerms() if i.isInputSignal()]
                    if len(loads) != 1 or len(signal_inputs(loads[0].getInst())) != 1:
                        break
                    output = loads[0].getInst().getFirstOutput()
                    if output is None or output.getNet() is None:
                        break
                    clamp_net = output.getNet()
                ports = [b.getName() for b in clamp_net.getBTerms()]
                ending = None if ports == [f"scan_out[{index}]"] else f"clamp drives {ports}"
                chains[index] = (order, "clamp", name)
            else:
                ending = None if name == f"scan_out[{index}]" else f"ends at {name}"
                chains[index] = (order, "buffer", name)
            break
        check.report(ending is None and bool(order), f"chain {index} connected",
                     ending or f"{len(order)} flops from {port} to scan_out[{index}]")
    missing = [n for n in scan_flops if n not in on_chain]
    check.report(not missing, "every scan flop on a chain", f"{len(missing)} off the chains" + (f" (first {missing[0]})" if missing else ""))
    asynchronous_flops = [i.getName() for i in insts if i.getMaster().isSequential() and i.getName() in on_chain
                          and not i.getMaster().getName().startswith("SDFH")]
    check.report(not asynchronous_flops, "asynchronous flops off the chains")
    for index, (order, ending, driver) in sorted(chains.items()):
        roots = {clock_root(scan_flops[n].findITerm("CLK"), cache) for n in order}
        domains = {n.startswith(region_prefix) for n in order}
        last = scan_flops[order[-1]]
        first_stage = is_first_stage(last, next(iter(roots)), asynchronous, cache) if len(roots) == 1 else False
        clamp_ok = True
        if True in domains:
            clamp = block.findInst(driver) if ending == "clamp" else None
            clamp_ok = clamp is not None and not (clamp.getRegion() is not None and clamp.getRegion().getName() == region_name)
            enable = {unbuffered(i.getNet()).getName() for i in signal_inputs(clamp)} if clamp else set()
            gates = [i for i in insts if i.getName().startswith(clamp_prefix) and i.getMaster().getName().startswith("AND2")]
            shared = None
            for gate in gates:
                gate_inputs = {unbuffered(i.getNet()).getName() for i in signal_inputs(gate)}
                shared = gate_inputs if shared is None else shared & gate_inputs
            clamp_ok = clamp_ok and bool(enable & (shared or set()))
        check.report(len(roots) == 1 and "" not in roots and len(domains) == 1 and not first_stage and clamp_ok,
                     f"chain {index} rules",
                     f"clock {'/'.join(sorted(roots))}, {'VDD_CH1' if True in domains else 'VDD'}"
                     + (", mixed domains" if len(domains) > 1 else "")
                     + (f", ends on synchronizer first stage {order[-1]}" if first_stage else "")
                     + ("" if clamp_ok else ", no clamp on the way out of PD_CH1"))
    if os.path.exists(chain_file):
        listed = read_chain_file(chain_file)
        same = all(listed.get(i) == chains[i][0] for i in chains) and len(listed) == len(chains)
        check.report(same, "chain order file", f"{chain_file} {'matches' if same else 'differs from'} the database")
    else:
        check.report(False, "chain order file", f"{chain_file} does not exist")

    # Routing layers
    top = tech.findLayer(max_layer)
    stored = block.getMaxRoutingLayer()
    check.report(max_layer == "M7" and top is not None and stored in (0, top.getRoutingLevel()), "top routing layer",
                 f"MAX_ROUTING_LAYER {max_layer}, database level {stored}")
    high = [b.getName() for b in block.getBTerms() for pin in b.getBPins() for box in pin.getBoxes()
            if b.getSigType() not in ("POWER", "GROUND") and box.getTechLayer().getRoutingLevel() > top.getRoutingLevel()]
    check.report(not high, "no signal pin above the top layer", f"{len(high)} pins" + (f" (first {high[0]})" if high else ""))

    # A pending row under which nothing fails is stale
    for key in check.unused_pending():
        print(f"NOTE pending row check_floorplan.{key} matches no failing check: remove it", flush=True)
    print(f"{'FLOORPLAN CHECK PASS' if check.failures == 0 else f'FLOORPLAN CHECK FAIL ({check.failures})'}", flush=True)
    return 0 if check.failures == 0 else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL check stopped: {error!r}", flush=True)
        status = 2
    sys.exit(status)
