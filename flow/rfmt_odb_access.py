# Seram-RFMT: remove the stored pin-access analysis from a routed database, in place.
#
# The global-route stage runs the detailed router's pin-access analysis on several threads. It
# stores, for each master's pin, the access points grouped by pin-access pattern, and for each
# instance pin its preferred access points. The order of the access points within those groups
# is not the same from one build to the next, while the points themselves, every instance's
# pattern index and the routed layout are. The access points serve only the router, which
# computes them anew when it runs again, so the database handed off keeps none.
#
# The script destroys every access point of the block (those of the masters' pins and those of
# the block's own pins) in the order of their identifiers, so that the table that held them is
# left in the same state whatever the order of the groups was. It then checks that no access
# point is left, neither in the block nor on any instance pin or block pin, writes the database
# to a temporary file and moves it over the input. It stops with an error, and leaves the input
# as it was, on a database that it cannot read or on an access point that survives.
#
# Usage: openroad -no_init -no_splash -exit -python flow/rfmt_odb_access.py IN.odb [OUT.odb]

import os
import sys

import odb


def fail(message):
    print(f"rfmt_odb_access: FAIL, {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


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

    points = sorted(block.getAccessPoints(), key=lambda point: point.getId())
    on_masters = sum(1 for point in points if point.getMPin() is not None)
    on_ports = sum(1 for point in points if point.getBPin() is not None)
    for point in points:
        odb.dbAccessPoint.destroy(point)

    left = len(block.getAccessPoints())
    left_iterms = sum(1 for iterm in block.getITerms() if iterm.getPrefAccessPoints())
    left_bpins = sum(1 for bterm in block.getBTerms() for bpin in bterm.getBPins()
                     if bpin.getAccessPoints())
    if left or left_iterms or left_bpins:
        fail(f"{source}: {left} access points remain in the block, {left_iterms} instance pins "
             f"and {left_bpins} block pins still refer to one")

    temporary = target + ".access"
    odb.write_db(db, temporary)
    if not os.path.isfile(temporary) or os.path.getsize(temporary) == 0:
        fail(f"{temporary}: not written")
    os.replace(temporary, target)
    print(f"rfmt_odb_access: removed {len(points)} access points ({on_masters} of masters' pins, "
          f"{on_ports} of block pins); wrote {target}")
    sys.stdout.flush()


main()
