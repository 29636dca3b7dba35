"""ECO route preparation: nets whose wires meet a pin away from its access points"""

import argparse
import bisect
import sys
import time

import odb
from openroad import Design, Tech



def progress(message):
    print(f"rfmt_eco_access: {message}", flush=True)


def fail(message):
    print(f"rfmt_eco_access: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Cell edges along one axis, from the stored global-route grid
def cell_edges(grid, high):
    edges = list(grid)
    if edges[-1] != high:
        edges.append(high)
    return edges


# Cells that hold a point; a point on an edge lies in both
def cells(edges_x, edges_y, x, y):
    def spans(edges, value):
        index = bisect.bisect_right(edges, value) - 1
        found = {index}
        if 0 < index and edges[index] == value:
            found.add(index - 1)
        return found
    return {(i, j) for i in spans(edges_x, x) for j in spans(edges_y, y)}


# Every point of a net's wire with its routing layers: segment ends and via places
def wire_points(net):
    points = []
    layer = None
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return points
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            points.append((x, y, {layer}))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
            points.append((x, y, {layer}))
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            if points:
                x, y, _ = points[-1]
                points.append((x, y, {bottom, top}))
            layer = bottom if layer == top else top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb_in")
    parser.add_argument("odb_out")
    parser.add_argument("--keep", required=True, help="nets already cleared by the ECO, one a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--stored", action="store_true", help="use the access points stored in the database")
    parser.add_argument("--save-access", help="also write the database with its access points, before any change")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb_in)
    block = design.getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        fail("the database has no global-route grid")
    die = block.getDieArea()
    bottom_level = block.getMinRoutingLayer()
    if bottom_level <= 0:
        fail("the database sets no lowest routing layer")
    edges_x = cell_edges(grid.getGridX(), die.xMax())
    edges_y = cell_edges(grid.getGridY(), die.yMax())
    progress(f"{len(edges_x) - 1} by {len(edges_y) - 1} global-route cells")

    # Run the router's pin access, which stores every access point in the database
    if not args.stored:
        start = time.time()
        design.evalTclString(f"set_thread_count {args.threads}")
        design.evalTclString("pin_access")
        progress(f"pin access in {time.time() - start:.0f} s")
        if args.save_access:
            odb.write_db(block.getDataBase(), args.save_access)

    # Find pins that their wire meets in another global-route cell than their preferred access
    # point. The detailed router works in windows of whole cells, seven wide in its first passes,
    # at an offset that changes from pass to pass. In each window it stops (DRT-1231) on a routed
    # net whose wire meets a pin there if none of the pin's access points lies in the window. It
    # takes any access point, not only the preferred one, so this also clears some nets that would pass.
    pins_checked = 0
    pins_unread = 0
    pins_outside = 0
    found = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        straddling = []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            if cells(edges_x, edges_y, box.xMin(), box.yMin()) != cells(edges_x, edges_y, box.xMax(), box.yMax()):
                straddling.append((iterm, box))
        if not straddling:
            continue
        points = wire_points(net)
        for iterm, box in straddling:
            pins_checked += 1
            inst = iterm.getInst()
            origin_x, origin_y = inst.getLocation()
            access = set()
            for point in iterm.getPrefAccessPoints():
                x, y = point.getPoint()[:2]
                x, y = x + origin_x, y + origin_y
                if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
                    pins_outside += 1
                access |= cells(edges_x, edges_y, x, y)
            if not access:
                pins_unread += 1
                found.append((net, f"{inst.getName()}/{iterm.getMTerm().getName()}"))
                continue
            # A via onto a pin's lowest layer stands on an access point. Only pins with shapes on a
            # routing layer can also be met elsewhere, by a wire or via that overlaps them.
            shapes = [(layer.getName(), rect) for layer, rect in iterm.getGeometries()
                      if layer.getRoutingLevel() >= bottom_level]
            contact = set()
            for x, y, layers in points:
                for layer, rect in shapes:
                    if layer in layers and rect.xMin() <= x <= rect.xMax() and rect.yMin() <= y <= rect.yMax():
                        contact |= cells(edges_x, edges_y, x, y)
                        break
            if contact - access:
                found.append((net, f"{inst.getName()}/{iterm.getMTerm().getName()}"))
    if pins_outside:
        fail(f"{pins_outside} preferred access points lie outside their pins")
    progress(f"{pins_checked} pins lie across cell edges; {len(found) - pins_unread} are met by their wire "
             f"in a cell without the preferred access point, and {pins_unread} have no preferred access point")

    # Clear those nets' wires and keep their global-route guides
    cleared = {}
    for net, pin in found:
        cleared.setdefault(net.getName(), []).append(pin)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    with open(args.keep) as handle:
        already = {line.strip() for line in handle if line.strip()}
    with open(args.report, "w") as handle:
        for name in sorted(cleared):
            handle.write(f"{name} {' '.join(sorted(cleared[name]))}\n")
    progress(f"{len(cleared)} nets cleared for routing ({len(set(cleared) & already)} of them changed by the ECO)")
    odb.write_db(block.getDataBase(), args.odb_out)
    progress(f"wrote {args.odb_out}")


if __name__ == "__main__":
    main()
