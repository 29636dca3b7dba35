# Seram-RFMT sample database with stored access points

import os
import sys

import odb

MASTER = "NAND2xp5_ASAP7_75t_L"


def fail(message):
    print(f"make_access_odb: FAIL, {message}", file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)


# Two instances of one master and a block pin, with access points on both. ORDER sets the order
# in which they are created and grouped, as two runs of the threaded analysis can differ.
# Usage: openroad -no_init -no_splash -exit -python tests/flow/make_access_odb.py \
#            TECH.lef CELLS.lef forward|reverse OUT.odb
def main():
    if len(sys.argv) != 5 or sys.argv[3] not in ("forward", "reverse"):
        fail("usage: make_access_odb.py TECH.lef CELLS.lef forward|reverse OUT.odb")
    tech_lef, cells_lef, order, target = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    odb.read_lef(db, cells_lef)
    if db.getTech() is None or not db.getLibs():
        fail("the LEF files could not be read")
    master = None
    for lib in db.getLibs():
        master = master or lib.findMaster(MASTER)
    if master is None:
        fail(f"no master {MASTER}")
    layer = db.getTech().findLayer("M1")
    port_layer = db.getTech().findLayer("M4")

    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, "access_sample")
    block.setDieArea(odb.Rect(0, 0, 20000, 20000))
    instances = []
    for index in range(2):
        inst = odb.dbInst.create(block, master, f"u{index}")
        inst.setLocation(2000 + 4000 * index, 2160)
        inst.setPlacementStatus("PLACED")
        instances.append(inst)

    # (pin, pattern, x offset) of each access point, in creation order
    plan = [(mterm.getName(), pattern, offset)
            for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"
            for pattern in (0, 1)
            for offset in (0, 54)]
    if order == "reverse":
        plan.reverse()
    created = 0
    for pin_name, pattern, offset in plan:
        mpin = master.findMTerm(pin_name).getMPins()[0]
        box = mpin.getBBox()
        point = odb.dbAccessPoint.create(block, mpin, pattern)
        point.setPoint(odb.Point(box.xMin() + offset, box.yMin()))
        point.setLayer(layer)
        created += 1
        if pattern == 0 and offset == 0:
            for inst in instances:
                inst.findITerm(pin_name).setAccessPoint(mpin, point)

    net = odb.dbNet.create(block, "port_a")
    bterm = odb.dbBTerm.create(net, "port_a")
    bterm.setIoType("INPUT")
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, port_layer, 0, 1000, 100, 1200)
    bpin.setPlacementStatus("PLACED")
    for offset in ((0, 40) if order == "forward" else (40, 0)):
        point = odb.dbAccessPoint.create(bpin)
        point.setPoint(odb.Point(50, 1000 + offset))
        point.setLayer(port_layer)
        created += 1

    odb.write_db(db, target)
    if not os.path.isfile(target):
        fail(f"{target}: not written")
    print(f"make_access_odb: {created} access points, {order} order; wrote {target}")
    sys.stdout.flush()


main()
