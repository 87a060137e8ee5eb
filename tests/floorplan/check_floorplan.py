import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[2]
EDGE_TOLERANCE_UM = 0.5


def read_settings(path):
    """The exported variables of a flow config.mk, with $(NAME) expanded."""
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), ""), value)
        settings[name] = value
    return settings


class Checker:
    def __init__(self, level, db_path, config_path):
        self.level = level
        self.targets = tomllib.loads((ROOT / "tests/floorplan/targets.toml").read_text())[level]
        self.settings = read_settings(config_path)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(db_path))
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def um(self, value):
        return value / self.dbu

    # UTILIZATION
    def utilization(self):
        core = self.block.getCoreArea()
        free = core.dx() * core.dy()
        for inst in self.macros:
            free -= overlap(inst.getBBox(), core)
        for blockage in self.block.getBlockages():
            if not blockage.isSoft() and blockage.getInstance() is None:
                free -= overlap(blockage.getBBox(), core)
        cells = sum(
            inst.getMaster().getWidth() * inst.getMaster().getHeight()
            for inst in self.block.getInsts()
            if not inst.getMaster().isBlock()
        )
        value = cells / free
        low, high = self.targets["utilization"]
        self.report("utilization", low <= value <= high, f"{value:.3f} of the free core area, target {low} to {high}")

    # KEEP-OUTS
    def keepouts(self):
        wanted = self.targets["macros"]
        counts = {}
        for inst in self.macros:
            counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
        self.report("macro count", counts == wanted, f"{counts}, target {wanted}")

        minimum = self.targets["macro_halo_um"] * self.dbu
        thin = []
        zones = []
        for inst in self.macros:
            halo = inst.getHalo()
            if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < minimum:
                thin.append(inst.getName())
                continue
            box = inst.getBBox()
            zones.append((inst, odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                                         box.xMax() + halo.xMax(), box.yMax() + halo.yMax())))
        self.report("macro halos", not thin and bool(zones),
                    f"{len(zones)} of {len(self.macros)} at {self.targets['macro_halo_um']} um or more"
                    + (f", missing or thin: {thin[:4]}" if thin else ""))

        intruders = []
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            for macro, zone in zones:
                if overlap(box, zone) > 0:
                    intruders.append(f"{inst.getName()} in {macro.getName()}")
                    break
        self.report("keep-outs", not intruders,
                    f"{len(intruders)} cells inside a macro or its halo" + (f", first {intruders[:3]}" if intruders else ""))

    # PIN SIDES
    def notch(self):
        """The host interface notch at the north-east corner, from the die polygon or a hard blockage."""
        outline = self.block.getDieAreaPolygon()
        points = [(point.getX(), point.getY()) for point in outline.getPoints()]
        if len(points) > 1 and points[0] == points[-1]:
            points.pop()
        die = self.die
        if len(points) > 4:
            inner_x = max(x for x, y in points if x < die.xMax())
            inner_y = max(y for x, y in points if y < die.yMax())
            return odb.Rect(inner_x, inner_y, die.xMax(), die.yMax())
        corner = [b.getBBox() for b in self.block.getBlockages()
                  if not b.isSoft() and b.getBBox().xMax() >= die.xMax() and b.getBBox().yMax() >= die.yMax()]
        if not corner:
            raise RuntimeError("no notch: the die is a rectangle and no hard blockage holds its north-east corner")
        box = max(corner, key=lambda b: b.getDX() * b.getDY())
        return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def on_edge(self, box, edge, notch):
        tolerance = EDGE_TOLERANCE_UM * self.dbu
        die = self.die
        if edge == "east":
            return box.xMax() >= die.xMax() - tolerance
        if edge == "west":
            return box.xMin() <= die.xMin() + tolerance
        if edge == "long_leg_south":
            return box.yMin() <= die.yMin() + tolerance and box.xMax() <= notch.xMin()
        if edge == "notch_south":
            return abs(box.yMax() - notch.yMin()) <= tolerance and box.xMin() >= notch.xMin()
        if edge == "notch_west":
            return abs(box.xMax() - notch.xMin()) <= tolerance and box.yMin() >= notch.yMin()
        raise RuntimeError(f"unknown edge {edge}")

    def pins(self):
        rules = self.targets["pins"]
        notch = None
        if any(rule["edge"].startswith(("notch", "long_leg")) for rule in rules):
            notch = self.notch()
        for rule in rules:
            names = [bterm for bterm in self.block.getBTerms()
                     if bterm.getSigType() not in ("POWER", "GROUND")
                     and fnmatch.fnmatchcase(bterm.getName(), rule["ports"])]
            wrong = []
            for bterm in names:
                boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
                if not boxes or not all(self.on_edge(box, rule["edge"], notch) for box in boxes):
                    wrong.append(bterm.getName())
            self.report(f"pin side {rule['ports']}", bool(names) and not wrong,
                        f"{len(names) - len(wrong)} of {len(names)} on the {rule['edge'].replace('_', ' ')} edge"
                        + (f", off it: {wrong[:4]}" if wrong else ""))

    # MACRO ORIENTATION
    def orientation(self):
        wrong = []
        for inst in self.macros:
            box = inst.getBBox()
            pins = [iterm.getBBox() for iterm in inst.getITerms()
                    if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None]
            cells = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getSigType() != "SIGNAL" or net is None:
                    continue
                for other in net.getITerms():
                    if other.getInst() != inst and other.getInst().isPlaced():
                        cells.append(other.getInst().getBBox())
            if not pins or not cells:
                wrong.append(f"{inst.getName()} (no connected pins)")
                continue
            pin_x = sum((p.xMin() + p.xMax()) / 2 for p in pins) / len(pins) - (box.xMin() + box.xMax()) / 2
            pin_y = sum((p.yMin() + p.yMax()) / 2 for p in pins) / len(pins) - (box.yMin() + box.yMax()) / 2
            side = side_of(pin_x / box.getDX(), pin_y / box.getDY())
            logic_x = sum((c.xMin() + c.xMax()) / 2 for c in cells) / len(cells) - (box.xMin() + box.xMax()) / 2
            logic_y = sum((c.yMin() + c.yMax()) / 2 for c in cells) / len(cells) - (box.yMin() + box.yMax()) / 2
            # The pins face the logic when the logic lies beyond the pin edge's side of the macro centre.
            toward = {"east": logic_x, "west": -logic_x, "north": logic_y, "south": -logic_y}[side]
            if toward <= 0:
                wrong.append(f"{inst.getName()} {inst.getOrient()} pins {side}, logic {side_of(logic_x, logic_y)}")
        self.report("macro orientation", not wrong,
                    f"{len(self.macros) - len(wrong)} of {len(self.macros)} with pins facing their logic"
                    + (f", wrong: {wrong[:3]}" if wrong else ""))

    # SCAN CHAINS
    def scan_loads(self, net, seen=0):
        """SI pins, block pins and ports reached from a net through buffers."""
        found = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                found.append(("block", f"{inst.getName()}/{pin}"))
            elif pin == "SI":
                found.append(("flop", inst))
            elif re.match(r"(BUF|HB)", master) and seen < 16:
                output = inst.findITerm("Y")
                if output.getNet() is not None:
                    found.extend(self.scan_loads(output.getNet(), seen + 1))
        return found

    def clock_root(self, inst):
        iterm = inst.findITerm("CLK")
        for _ in range(64):
            net = iterm.getNet()
            if net is None:
                return None
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
            drivers = [i for i in net.getITerms() if i.getIoType() == "OUTPUT"]
            if not drivers:
                return None
            source = drivers[0].getInst()
            master = source.getMaster().getName()
            if master.startswith("ICG"):
                iterm = source.findITerm("CLK")
            elif re.match(r"(BUF|HB|CKBUF)", master):
                iterm = source.findITerm("A")
            else:
                return None
        return None

    def port_net(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"port {name} is missing or unconnected")
        return bterm.getNet()

    def trace(self, chain):
        """The flops of a chain from scan_in to scan_out, or an error."""
        flops = []
        net = self.port_net(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        for _ in range(200000):
            loads = self.scan_loads(net)
            scan = [item for item in loads if item[0] == "flop"]
            if ("port", end) in loads:
                if scan:
                    return flops, f"{end} and a SI share a net"
                return flops, None
            if len(scan) != 1:
                return flops, f"{len(scan)} SI pins after {len(flops)} flops"
            inst = scan[0][1]
            if inst in flops:
                return flops, f"loop at {inst.getName()}"
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                return flops, f"{inst.getName()} QN unconnected"
        return flops, "chain longer than 200000 flops"

    def chains(self):
        chains = self.targets["chains"]
        count = sum(len(numbers) for numbers in chains.values())
        all_scan = {inst.getName() for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
        stitched = set()
        for clock, numbers in chains.items():
            for chain in numbers:
                flops, error = self.trace(chain)
                roots = {self.clock_root(inst) for inst in flops}
                stitched.update(inst.getName() for inst in flops)
                if error is None and roots != {clock}:
                    error = f"clocks {sorted(str(root) for root in roots)}"
                if error is None and flops and self.first_stage(flops[-1]):
                    error = f"ends on synchronizer stage {flops[-1].getName()}"
                self.report(f"scan chain {chain}", error is None and bool(flops),
                            f"{len(flops)} flops on {clock}, scan_in[{chain}] to scan_out[{chain}]"
                            + (f", broken: {error}" if error else ""))
        loose = all_scan - stitched
        self.report("scan coverage", not loose and bool(all_scan),
                    f"{len(stitched)} of {len(all_scan)} scan flops in {count} chains"
                    + (f", outside every chain: {sorted(loose)[:3]}" if loose else ""))

        lane_chains = self.targets["lane_chains"]
        wrong = []
        for chain in range(lane_chains):
            lane, bit = divmod(chain, 4)
            loads = self.scan_loads(self.port_net(f"scan_in[{chain}]"))
            if ("block", f"u_lane{lane}/scan_in[{bit}]") not in loads:
                wrong.append(f"scan_in[{chain}]")
            driver = self.lane_driver(self.port_net(f"scan_out[{chain}]"))
            if driver != f"u_lane{lane}/scan_out[{bit}]":
                wrong.append(f"scan_out[{chain}]")
        if lane_chains:
            self.report("lane scan ports", not wrong,
                        f"{2 * lane_chains - len(wrong)} of {2 * lane_chains} top scan ports on their lane pins"
                        + (f", wrong: {wrong[:4]}" if wrong else ""))

    def lane_driver(self, net):
        for _ in range(16):
            drivers = [i for i in net.getITerms() if i.getIoType() == "OUTPUT"]
            if not drivers:
                return None
            inst = drivers[0].getInst()
            if inst.getMaster().isBlock():
                return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
            if not re.match(r"(BUF|HB)", inst.getMaster().getName()):
                return None
            net = inst.findITerm("A").getNet()
            if net is None:
                return None
        return None

    def first_stage(self, inst):
        net = inst.findITerm("D").getNet()
        if net is None:
            return False
        drivers = [i for i in net.getITerms() if i.getIoType() == "OUTPUT"]
        if not drivers or drivers[0].getInst().findITerm("CLK") is None:
            return False
        return self.clock_root(drivers[0].getInst()) != self.clock_root(inst)

    # ROUTING LAYERS
    def layers(self):
        target = self.targets["max_routing_layer"]
        level = self.tech.findLayer(target).getRoutingLevel()
        supply = self.tech.findLayer(self.targets["max_supply_layer"]).getRoutingLevel()
        setting = self.settings.get("MAX_ROUTING_LAYER")
        self.report("flow max routing layer", setting == target, f"MAX_ROUTING_LAYER {setting}, target {target}")

        stored = self.block.getMaxRoutingLayer()
        if stored > 0:
            self.report("database max routing layer", stored <= level, f"routing level {stored}, target {level} ({target})")

        high_pins = []
        for bterm in self.block.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    limit = supply if bterm.getSigType() in ("POWER", "GROUND") else level
                    if layer.getRoutingLevel() > limit:
                        high_pins.append(f"{bterm.getName()} on {layer.getName()}")
        self.report("pin layers", not high_pins, f"{len(high_pins)} pins above their layer limit"
                    + (f", first {high_pins[:3]}" if high_pins else ""))

        high_wires = []
        for net in self.block.getNets():
            limit = supply if net.getSigType() in ("POWER", "GROUND") else level
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer() if not wire.isVia() else None
                    if layer is not None and layer.getRoutingLevel() > limit:
                        high_wires.append(f"{net.getName()} on {layer.getName()}")
                        break
        self.report("wire layers", not high_wires,
                    f"{len(high_wires)} nets with special wires above their layer limit, supply limit "
                    f"{self.targets['max_supply_layer']}" + (f", first {high_wires[:3]}" if high_wires else ""))

    # FEEDTHROUGH
    def channel(self, lower, upper):
        return self.block.findInst(lower).getBBox().yMax(), self.block.findInst(upper).getBBox().yMin()

    def repeater(self, net, low, high, left, right):
        """The fixed buffer that a net drives, past any buffers of placement repair, if it stands in its strip."""
        for _ in range(8):
            loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
            if len(loads) != 1:
                return None, f"{net.getName()} has {len(loads)} loads"
            inst = loads[0].getInst()
            if not re.match(r"BUF", inst.getMaster().getName()):
                return None, f"{inst.getName()} is not a buffer"
            if inst.getPlacementStatus() in ("FIRM", "LOCKED"):
                break
            net = inst.findITerm("Y").getNet()
            if net is None:
                return None, f"{inst.getName()} drives nothing"
        else:
            return None, f"no fixed buffer within eight buffers of {net.getName()}"
        box = inst.getBBox()
        if not (low <= box.yMin() and box.yMax() <= high and left <= box.xMin() and box.xMax() <= right):
            return None, f"{inst.getName()} at {self.um(box.xMin()):.1f} {self.um(box.yMin()):.1f} is off its strip"
        return inst, None

    def feedthrough(self):
        rule = self.targets.get("feedthrough")
        if rule is None:
            return
        if os.environ.get(rule["switch"]) != "1":
            built = [inst.getName() for inst in self.block.getInsts() if inst.getName().startswith("feedthrough_")]
            self.report("feedthrough rows", not built,
                        f"{rule['switch']} is not 1 and {len(built)} feedthrough repeaters are placed")
            return
        lane = self.block.findInst(rule["lane"])
        left, right = (value * self.dbu for value in rule["x_um"])
        upper = self.channel(rule["over"], rule["lane"])
        lower = self.channel(rule["below"], rule["over"])
        first, last = rule["bits"]
        wrong = []
        for bit in range(first, last + 1):
            iterm = lane.findITerm(f"{rule['bus']}[{bit}]")
            if iterm is None or iterm.getNet() is None:
                wrong.append(f"{rule['bus']}[{bit}] unconnected")
                continue
            inst, error = self.repeater(iterm.getNet(), *upper, left, right)
            if inst is not None:
                output = inst.findITerm("Y").getNet()
                inst, error = self.repeater(output, *lower, left, right) if output else (None, "no output net")
            if error:
                wrong.append(error)
        count = last - first + 1
        self.report("feedthrough rows", not wrong,
                    f"{count - len(wrong)} of {count} {rule['bus']} bits of {rule['lane']} through fixed repeaters "
                    f"above and below {rule['over']} at x {rule['x_um'][0]} to {rule['x_um'][1]} um"
                    + (f", wrong: {wrong[:3]}" if wrong else ""))

    def run(self):
        for check in (self.utilization, self.keepouts, self.pins, self.orientation, self.chains, self.layers,
                      self.feedthrough):
            try:
                check()
            except Exception as error:
                self.report(check.__name__, False, f"could not run: {error}")
        return self.failures


def overlap(a, b):
    dx = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    dy = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return dx * dy if dx > 0 and dy > 0 else 0


def side_of(x, y):
    if abs(x) >= abs(y):
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


def main(argv):
    if len(argv) not in (3, 4):
        print("usage: openroad -python -exit check_floorplan.py LEVEL DB [CONFIG]")
        return 2
    level, db_path = argv[1], Path(argv[2])
    config = Path(argv[3]) if len(argv) == 4 else ROOT / "flow" / level / "config.mk"
    if not db_path.is_file() or not config.is_file():
        print(f"FAIL inputs: {db_path if not db_path.is_file() else config} not found")
        return 1
    failures = Checker(level, db_path, config).run()
    print(f"{'FLOORPLAN PASS' if failures == 0 else 'FLOORPLAN FAIL'} {level}: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
