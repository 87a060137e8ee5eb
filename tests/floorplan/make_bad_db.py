import sys
from pathlib import Path

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def flip_macro(block):
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    box = macro.getBBox()
    origin = (box.xMin(), box.yMin())
    status = macro.getPlacementStatus()
    macro.setPlacementStatus("PLACED")
    macro.setOrient({"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}[macro.getOrient()])
    macro.setLocation(*origin)
    macro.setPlacementStatus(status)
    return f"{macro.getName()} turned to {macro.getOrient()}"


def move_pin(block):
    die = block.getDieArea()
    bterm = next(b for b in block.getBTerms() if b.getSigType() == "SIGNAL" and b.getName().startswith(("frag_", "ing_")))
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer, x, y, width, height = box.getTechLayer(), box.xMin(), box.yMin(), box.getDX(), box.getDY()
    odb.dbBox_destroy(box)
    x = die.xMin() if x > (die.xMin() + die.xMax()) // 2 else die.xMax() - width
    odb.dbBox_create(pin, layer, x, y, x + width, y + height)
    return f"{bterm.getName()} moved to x {x / block.getDbUnitsPerMicron():.2f}"


def break_chain(block):
    flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")), key=lambda i: i.getName())
    victim = flops[len(flops) // 2]
    victim.findITerm("SI").disconnect()
    return f"{victim.getName()} SI disconnected"


def move_repeater(block):
    repeater = next(inst for inst in block.getInsts() if inst.getName().startswith("feedthrough_upper_"))
    x, y = repeater.getLocation()
    repeater.setPlacementStatus("PLACED")
    repeater.setLocation(x + 40 * block.getDbUnitsPerMicron(), y)
    repeater.setPlacementStatus("FIRM")
    return f"{repeater.getName()} moved 40 um east, into the spine"


def main(good, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    damages = [("macro_flipped", flip_macro), ("pin_moved", move_pin), ("chain_broken", break_chain)]
    db, block = load(good)
    if any(inst.getName().startswith("feedthrough_upper_") for inst in block.getInsts()):
        damages.append(("repeater_moved", move_repeater))
    for name, damage in damages:
        db, block = load(good)
        print(f"{name}: {damage(block)}")
        odb.write_db(db, str(out_dir / f"{name}.odb"))


if __name__ == "__main__":
    main(Path(sys.argv[1]), Path(sys.argv[2]))
