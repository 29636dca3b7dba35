# Seram-RFMT final database without stored pin access

import os
import sys

import odb


def fail(message):
    print(f"rfmt_odb_access: FAIL, {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


# The threaded pin-access analysis at global route does not repeat the order in which it groups a
# master's access points, so two builds of one layout would give different databases. Destroy every
# access point in identifier order, which leaves the table in one state, and write the database in
# place. Usage: openroad -no_init -no_splash -exit -python flow/rfmt_odb_access.py IN.odb [OUT.odb]
def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: rfmt_odb_access.py IN.odb [OUT.odb]")
    source = sys.argv[1]
    target = sys.argv[2] if len(sys.argv) == 3 else source
    if not os.path.isfile(source):
        fail(f"{source}: no such file")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, source)
    except Exception as error:  # the reader raises on a damaged stream
        fail(f"{source}: cannot be read ({error})")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{source}: holds no block")
    block = chip.getBlock()

    # Destroy the points of the masters' pins and of the block pins
    points = sorted(block.getAccessPoints(), key=lambda point: point.getId())
    on_masters = sum(1 for point in points if point.getMPin() is not None)
    on_ports = sum(1 for point in points if point.getBPin() is not None)
    for point in points:
        odb.dbAccessPoint.destroy(point)

    # Check that none is left
    left = len(block.getAccessPoints())
    left_iterms = sum(1 for iterm in block.getITerms() if iterm.getPrefAccessPoints())
    left_bpins = sum(1 for bterm in block.getBTerms() for bpin in bterm.getBPins()
                     if bpin.getAccessPoints())
    if left or left_iterms or left_bpins:
        fail(f"{source}: {left} access points remain in the block, {left_iterms} instance pins "
             f"and {left_bpins} block pins still refer to one")

    # Write through a temporary file
    temporary = target + ".access"
    odb.write_db(db, temporary)
    if not os.path.isfile(temporary) or os.path.getsize(temporary) == 0:
        fail(f"{temporary}: not written")
    os.replace(temporary, target)
    print(f"rfmt_odb_access: removed {len(points)} access points ({on_masters} of masters' pins, "
          f"{on_ports} of block pins); wrote {target}")
    sys.stdout.flush()


main()
