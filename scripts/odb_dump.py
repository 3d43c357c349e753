# Text dump of an OpenROAD database for comparing two builds
#
# Writes one line per instance (master, location, orientation, status), per
# instance pin (net, preferred access points; this OpenROAD's Python binding
# does not open the master pins' full access tables), per port pin (access
# points) and per net (signal type, guides with layer, box, via layer and
# flags, wire flags, non-default rule), in the database's own order, so that
# two databases whose files differ can be compared line by line.
# Run: openroad -python -exit -no_init scripts/odb_dump.py DATABASE OUT

import os
import sys

import odb


def main():
    if len(sys.argv) != 3:
        print("odb_dump: usage: odb_dump.py DATABASE OUT")
        sys.exit(1)
    if not os.path.isfile(sys.argv[1]):
        print(f"odb_dump: no database {sys.argv[1]}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"odb_dump: no block in {sys.argv[1]}")
        sys.exit(1)
    block = chip.getBlock()
    lines = 0
    with open(sys.argv[2], "w") as out:
        for inst in block.getInsts():
            x, y = inst.getLocation()
            out.write(f"I {inst.getName()} {inst.getMaster().getName()} {x} {y} "
                      f"{inst.getOrient()} {inst.getPlacementStatus()}\n")
            lines += 1
            for iterm in inst.getITerms():
                net = iterm.getNet()
                preferred = [(ap.getPoint(), ap.getLayer().getName()) for ap in iterm.getPrefAccessPoints()]
                out.write(f"T {inst.getName()}/{iterm.getMTerm().getName()} "
                          f"{net.getName() if net else '-'} {preferred}\n")
                lines += 1
        for bterm in block.getBTerms():
            for bpin in bterm.getBPins():
                aps = [(ap.getPoint(), ap.getLayer().getName()) for ap in bpin.getAccessPoints()]
                out.write(f"B {bterm.getName()} {aps}\n")
                lines += 1
        for net in block.getNets():
            guides = [(g.getLayer().getName(), g.getBox().xMin(), g.getBox().yMin(),
                       g.getBox().xMax(), g.getBox().yMax(),
                       g.getViaLayer().getName() if g.getViaLayer() else "-",
                       g.isCongested(), g.isConnectedToTerm(), g.isJumper()) for g in net.getGuides()]
            rule = net.getNonDefaultRule()
            out.write(f"N {net.getName()} {net.getSigType()} {guides} wire={net.getWire() is not None} "
                      f"global={net.getGlobalWire() is not None} altered={net.isWireAltered()} "
                      f"special={net.isSpecial()} rule={rule.getName() if rule else '-'}\n")
            lines += 1
    print(f"odb_dump: {lines} lines from {sys.argv[1]} to {sys.argv[2]}")


main()
