import re
import sys
import tomllib
from pathlib import Path

import odb

DBU = 1000
LAYERS = [("M1", "VERTICAL", 36), ("M2", "HORIZONTAL", 36), ("M3", "VERTICAL", 36), ("M4", "HORIZONTAL", 48),
          ("M5", "VERTICAL", 48), ("M6", "HORIZONTAL", 64), ("M7", "VERTICAL", 64)]
LANES = {"u_lane0": (0.0, 0.576), "u_lane1": (196.36, 0.576), "u_lane3": (0.0, 135.744), "u_lane2": (0.0, 270.912)}
# Lane ports of the Mallorca-RXP interface, section "Lane partition ports"
LANE_PORTS = [("core_clk", "INPUT", 1), ("core_rst_n", "INPUT", 1), ("scan_en", "INPUT", 1), ("scan_in", "INPUT", 4),
              ("scan_out", "OUTPUT", 4), ("frag_valid", "INPUT", 1), ("frag_msg", "INPUT", 8),
              ("frag_num", "INPUT", 8), ("frag_gen", "INPUT", 6), ("frag_data", "INPUT", 512),
              ("frag_credit", "OUTPUT", 1), ("frag_drop", "OUTPUT", 1), ("frag_drop_code", "OUTPUT", 2),
              ("ctl_valid", "INPUT", 1), ("ctl_op", "INPUT", 2), ("ctl_msg", "INPUT", 8), ("ctl_arg", "INPUT", 58),
              ("ctl_credit", "OUTPUT", 1), ("ctl_accept", "OUTPUT", 1), ("ctl_reject", "OUTPUT", 1),
              ("out_valid", "OUTPUT", 1), ("out_ready", "INPUT", 1), ("out_record", "OUTPUT", 1),
              ("out_closing", "OUTPUT", 1), ("out_result", "OUTPUT", 14), ("out_msg", "OUTPUT", 8),
              ("out_addr", "OUTPUT", 58), ("out_data", "OUTPUT", 512),
              ("whl_valid", "OUTPUT", 1), ("whl_set", "OUTPUT", 1), ("whl_msg", "OUTPUT", 8), ("whl_slot", "OUTPUT", 8)]


def dbu(value):
    return int(round(value * DBU))


def instance_name(text, index):
    """A register name that the plan pattern matches, escaped as synthesis writes it."""
    return text.replace("[", "\\[").replace("]", "\\]").replace("*", f"r{index}")


def master(library, name, kind, pins, width, height=270, sequential=False):
    cell = odb.dbMaster.create(library, name)
    cell.setType(kind)
    cell.setWidth(width)
    cell.setHeight(height)
    for pin, direction in pins:
        odb.dbMTerm.create(cell, pin, direction, "SIGNAL")
    cell.setSequential(sequential)
    cell.setFrozen()
    return cell


def cell_library():
    """A database with the routing layers, a scan flop and a buffer."""
    db = odb.dbDatabase.create()
    db.setDbuPerMicron(DBU)
    tech = odb.dbTech.create(db, "synthetic")
    tech.setLefUnits(DBU)
    for name, direction, pitch in LAYERS:
        layer = odb.dbTechLayer.create(tech, name, "ROUTING")
        layer.setDirection(direction)
        layer.setPitch(pitch)
        layer.setWidth(pitch // 2)
        layer.setSpacing(pitch // 2)
    library = odb.dbLib.create(db, "cells", tech, "/")
    flop = master(library, "SDFHx1_ASAP7_75t_L", "CORE", [("D", "INPUT"), ("SI", "INPUT"), ("SE", "INPUT"),
                  ("CLK", "INPUT"), ("QN", "OUTPUT")], 1000, sequential=True)
    buffer = master(library, "BUFx4f_ASAP7_75t_L", "CORE", [("A", "INPUT"), ("Y", "OUTPUT")], 500)
    return db, tech, library, flop, buffer


class Top:
    def __init__(self, plan):
        self.plan = plan
        self.db, self.tech, library, self.flop, self.buffer = cell_library()
        self.lane = master(library, "rxp_lane", "BLOCK", [("bus_in", "INPUT"), ("bus_out", "OUTPUT")],
                           dbu(126.36), dbu(125.0))

        chip = odb.dbChip.create(self.db, self.tech)
        self.block = odb.dbBlock.create(chip, plan["plan"]["design"])
        self.block.setDefUnits(DBU)
        width, height = (dbu(value) for value in plan["plan"]["die_um"])
        self.block.setDieArea(odb.Rect(0, 0, width, height))
        self.block.setMinRoutingLayer(2)
        self.block.setMaxRoutingLayer(7)
        for name, direction, pitch in LAYERS[1:]:
            grid = odb.dbTrackGrid.create(self.block, self.tech.findLayer(name))
            grid.addGridPatternX(pitch // 2, width // pitch, pitch)
            grid.addGridPatternY(pitch // 2, height // pitch, pitch)
        for name, (x, y) in LANES.items():
            lane = odb.dbInst.create(self.block, self.lane, name)
            lane.setLocation(dbu(x), dbu(y))
            lane.setPlacementStatus("FIRM")
        self.count = 0

    def register(self, name, x, y):
        inst = odb.dbInst.create(self.block, self.flop, name)
        inst.setLocation(dbu(x), dbu(y))
        inst.setPlacementStatus("PLACED")
        return inst

    def wire(self, driver, load, layer_name, x, y_from, y_to):
        """A net from one register to another, routed and guided straight north or south at x."""
        self.count += 1
        net = odb.dbNet.create(self.block, f"bus_wire_{self.count}")
        driver.findITerm("QN").connect(net)
        load.findITerm("D").connect(net)
        layer = self.tech.findLayer(layer_name)
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(dbu(x), dbu(y_from))
        encoder.addPoint(dbu(x), dbu(y_to))
        encoder.end()
        low, high = sorted((dbu(y_from), dbu(y_to)))
        odb.dbGuide.create(net, layer, layer, odb.Rect(dbu(x) - 285, low, dbu(x) + 285, high), False)
        return net

    def build(self):
        """Two registers a station at its region's centre, and for every cut of a bus one more, wired across it on M5."""
        cuts = self.plan["cuts"]
        for bus_index, bus in enumerate(self.plan["bus"]):
            for station in bus["station"]:
                x0, y0, x1, y1 = station["region_um"]
                for text in station["cells"]:
                    for copy in range(2):
                        self.register(instance_name(text, copy), (x0 + x1) / 2 - 1 + copy, (y0 + y1) / 2)
            station = bus["station"][0]
            x_bus = (station["region_um"][0] + station["region_um"][2]) / 2 + 0.5 * bus_index
            y_station = (station["region_um"][1] + station["region_um"][3]) / 2
            for index, cut in enumerate(bus["cuts"]):
                at = cuts[cut]["at_um"]
                y_end = at + 5.0 if y_station < at else at - 5.0
                driver = self.register(instance_name(station["cells"][0], f"w{index}"), x_bus, y_station)
                end = self.register(instance_name(bus["ends"][-1], f"{bus_index}_{index}"), x_bus, y_end)
                self.wire(driver, end, bus["layers"][0], x_bus, y_station, y_end)
        ends = {text for bus in self.plan["bus"] for text in bus.get("ends", []) if not text.startswith("u_lane")}
        for text in sorted(ends):
            self.register(instance_name(text, "end"), 150.0, 450.0)


class Lane:
    """Every lane port on its planned span of the pin edge, with a buffer and one register 16 um inside."""

    def __init__(self, plan):
        self.plan = plan["lane"]
        self.db, self.tech, _, self.flop, self.buffer = cell_library()
        chip = odb.dbChip.create(self.db, self.tech)
        self.block = odb.dbBlock.create(chip, self.plan["design"])
        self.block.setDefUnits(DBU)
        self.width, self.height = (dbu(value) for value in self.plan["die_um"])
        self.block.setDieArea(odb.Rect(0, 0, self.width, self.height))

    def build(self):
        names = {}
        for base, direction, width in LANE_PORTS:
            for index in range(width):
                names[f"{base}[{index}]" if width > 1 else base] = direction
        clock = self.net("core_clk", "INPUT")
        scan_enable = self.net("scan_en", "INPUT")
        placed = set()
        for group in self.plan["group"]:
            regexes = [re.compile(".*".join(map(re.escape, text.split("*"))) + r"\Z") for text in group["ports"]]
            ports = sorted((name for name in names if name not in placed and any(r.match(name) for r in regexes)),
                           key=port_key)
            placed.update(ports)
            start, end = group["span_um"]
            for index, name in enumerate(ports):
                y = start + (index + 0.5) * (end - start) / len(ports)
                layer = self.plan["layers"][index % len(self.plan["layers"])]
                if name in ("core_clk", "scan_en"):
                    net = clock if name == "core_clk" else scan_enable
                else:
                    net = self.net(name, names[name])
                    self.port_path(name, net, names[name], y, clock, scan_enable)
                self.pin(net.getBTerms()[0], layer, y)

        # A state register far from the edge that only the reset reaches
        state = self.register("u_state_armed_0", 16.0, 100.0, clock, scan_enable)
        reset = self.block.findNet("core_rst_n_buffered")
        state.findITerm("D").connect(reset)

    def net(self, name, direction):
        net = odb.dbNet.create(self.block, name)
        bterm = odb.dbBTerm.create(net, name)
        bterm.setIoType(direction)
        bterm.setSigType("SIGNAL")
        return net

    def pin(self, bterm, layer_name, y):
        layer = self.tech.findLayer(layer_name)
        half = layer.getWidth() // 2
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, self.width - 400, dbu(y) - half, self.width, dbu(y) + half)
        bpin.setPlacementStatus("FIRM")

    def register(self, name, x, y, clock, scan_enable):
        inst = odb.dbInst.create(self.block, self.flop, name)
        inst.setLocation(dbu(x), dbu(y))
        inst.setPlacementStatus("PLACED")
        inst.findITerm("CLK").connect(clock)
        inst.findITerm("SE").connect(scan_enable)
        return inst

    def port_path(self, name, port_net, direction, y, clock, scan_enable):
        """Port, buffer and register, the buffer 6 um and the register 16 um inside the edge."""
        base = name.replace("[", "_").replace("]", "")
        buffer = odb.dbInst.create(self.block, self.buffer, f"{base}_buffer")
        buffer.setLocation(self.width - dbu(6.0), dbu(y))
        buffer.setPlacementStatus("PLACED")
        x = self.plan["die_um"][0] - 16.0
        register = self.register(f"{base}_reg", x, min(y, self.plan["die_um"][1] - 0.27), clock, scan_enable)
        inner = odb.dbNet.create(self.block, f"{base}_buffered")
        if direction == "INPUT":
            buffer.findITerm("A").connect(port_net)
            buffer.findITerm("Y").connect(inner)
            register.findITerm("SI" if name.startswith("scan_in") else "D").connect(inner)
        else:
            register.findITerm("QN").connect(inner)
            buffer.findITerm("A").connect(inner)
            buffer.findITerm("Y").connect(port_net)


def port_key(name):
    match = re.fullmatch(r"(.*)\[([0-9]+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def pin_to_north_edge(lane):
    bterm = lane.block.findBTerm("frag_data[0]")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, dbu(100.0), lane.height - 400, dbu(100.0) + 24, lane.height)
    bpin.setPlacementStatus("FIRM")
    return "frag_data[0] moved to the north edge"


def pin_to_m5(lane):
    bterm = lane.block.findBTerm("ctl_valid")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, lane.tech.findLayer("M5"), x0, y0, x1, y1)
    bpin.setPlacementStatus("FIRM")
    return "ctl_valid moved onto M5"


def register_far(lane):
    inst = lane.block.findInst("out_valid_reg")
    inst.setLocation(lane.width - dbu(400.0), inst.getLocation()[1])
    return "out_valid_reg moved 400 um west of the pin edge"


def station_registers(block, plan, bus_name, station_name):
    bus = next(bus for bus in plan["bus"] if bus["name"] == bus_name)
    station = next(station for station in bus["station"] if station["name"] == station_name)
    prefixes = [instance_name(text, "") for text in station["cells"]]
    registers = [inst for inst in block.getInsts() if inst.getName().startswith(tuple(prefixes))]
    return station, sorted(registers, key=lambda inst: inst.getName())


def move_station(top):
    station, registers = station_registers(top.block, top.plan, "out_ L2", "u_out_station")
    inst = registers[0]
    inst.setLocation(inst.getLocation()[0], dbu(station["region_um"][1] - 50.0))
    return f"{inst.getName()} moved 50 um south of its region"


def rename_station(top):
    _, registers = station_registers(top.block, top.plan, "whl_ L3", "u_whl_station")
    for inst in registers:
        inst.rename(inst.getName().replace("u_whl_station", "u_whl_stage"))
    return f"{len(registers)} registers of whl_ L3 renamed"


def wire_off_layer(top):
    net = top.block.findNet("bus_wire_1")
    wire = net.getWire()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    paths.getNextPath(path)
    piece = odb.dbWirePathShape()
    paths.getNextShape(piece)
    box = piece.shape
    odb.dbWire.destroy(wire)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(top.tech.findLayer("M3"), "ROUTED")
    x = (box.xMin() + box.xMax()) // 2
    encoder.addPoint(x, box.yMin())
    encoder.addPoint(x, box.yMax())
    encoder.end()
    return "bus_wire_1 rerouted on M3"


def fill_cut(top):
    cut = top.plan["cuts"]["A"]
    at = dbu(cut["at_um"])
    low = dbu(cut["span_um"][0])
    for layer_name, count, pitch in (("M5", 1300, 48), ("M7", 600, 64)):
        layer = top.tech.findLayer(layer_name)
        for index in range(count):
            net = odb.dbNet.create(top.block, f"filler_{layer_name}_{index}")
            x = low + pitch // 2 + index * pitch
            odb.dbGuide.create(net, layer, layer, odb.Rect(x - 20, at - 2000, x + 20, at + 2000), False)
    return "1,900 guides across cut A on M5 and M7"


def add_feedthrough(top):
    inst = odb.dbInst.create(top.block, top.buffer, "feedthrough_upper_256")
    inst.setLocation(dbu(100.0), dbu(265.0))
    inst.setPlacementStatus("FIRM")
    return "feedthrough_upper_256 placed"


def main(plan_path, out_dir):
    plan = tomllib.loads(plan_path.read_text())
    out_dir.mkdir(parents=True, exist_ok=True)
    cases = [("good", None), ("station_moved", move_station), ("pattern_unmatched", rename_station),
             ("wire_off_layer", wire_off_layer), ("cut_full", fill_cut), ("feedthrough", add_feedthrough)]
    for name, damage in cases:
        top = Top(plan)
        top.build()
        if damage is not None:
            print(f"{name}: {damage(top)}")
        odb.write_db(top.db, str(out_dir / f"{name}.odb"))

    lane_cases = [("lane_good", None), ("lane_pin_edge", pin_to_north_edge), ("lane_pin_layer", pin_to_m5),
                  ("lane_register_far", register_far)]
    for name, damage in lane_cases:
        lane = Lane(plan)
        lane.build()
        if damage is not None:
            print(f"{name}: {damage(lane)}")
        odb.write_db(lane.db, str(out_dir / f"{name}.odb"))

    # Plans without their cuts or their lane
    text = plan_path.read_text()
    blocks = text.split("\n\n")
    kept = [block for block in blocks if not block.lstrip().startswith("[cuts.")]
    (out_dir / "plan_without_cuts.toml").write_text("\n\n".join(kept))
    kept = [block for block in blocks if not any(line.startswith(("[lane]", "[[lane.")) for line in block.splitlines())]
    (out_dir / "plan_without_lane.toml").write_text("\n\n".join(kept))

    # A lane port entry whose pattern matches no port
    entry = 'name = "whl_"\nports = ["whl_*"]\nmax_um'
    if entry not in text:
        raise SystemExit("plan has no whl_ port entry to rename")
    (out_dir / "plan_lane_unmatched.toml").write_text(text.replace(entry, entry.replace('["whl_*"]', '["wheel_*"]')))


if __name__ == "__main__":
    main(Path(sys.argv[1]), Path(sys.argv[2]))
