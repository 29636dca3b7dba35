# Seram-RFMT floorplan and scan check

import re
import sys
from pathlib import Path

import odb

UTILIZATION_TARGET = 48.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.01
CORNER_REACH_UM = 5.0
FLUSH_UM = 0.1
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
NORTH = ["u_bank_a0", "u_bank_a1", "u_bank_a2", "u_heap0"]
SOUTH = ["u_bank_b0", "u_bank_b1", "u_bank_b2", "u_heap1"]
STAGING = ["u_null_ram"]
PAIRS = [("u_bank_a0", "u_bank_a1"), ("u_bank_a2", "u_heap0"),
         ("u_bank_b0", "u_bank_b1"), ("u_bank_b2", "u_heap1")]
PIN_SIDES = [("col_*", "west"), ("csv_*", "east"), ("ahb_*", "north"), ("hclk", "north"),
             ("hresetn", "north"), ("scan_*", "south"), ("core_clk", "south"), ("core_rst_n", "south")]

misses = 0


def report(ok, item, detail=""):
    global misses
    misses += not ok
    print(f"{'ok  ' if ok else 'MISS'} {item}{': ' + detail if detail else ''}", flush=True)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def memories(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            match = re.match(r"^(\w+)[./]u_macro$", inst.getName())
            found[match.group(1) if match else inst.getName()] = inst
    return found


def utilization(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(PHYSICAL_ONLY):
            continue
        area += master.getWidth() * master.getHeight()
    return 100.0 * area / block.getCoreArea().area()


def pin_side(block, bterm):
    die = block.getDieArea()
    pins = bterm.getBPins()
    if not pins:
        return "unplaced"
    box = pins[0].getBBox()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def settings(config):
    values = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def clock_source(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return ""
    return ""


def chain_successor(net, scan_out):
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop(0)
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(bterm.getName() == scan_out for bterm in current.getBTerms()):
            return "port", None
        scan_loads = [iterm for iterm in current.getITerms()
                      if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI"]
        if len(scan_loads) > 1:
            return "fork", None
        if scan_loads:
            return "flop", scan_loads[0].getInst()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                frontier.append(inst.findITerm("Y").getNet())
    return "open", None


def trace_chain(block, chain):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    if scan_in is None or scan_in.getNet() is None or block.findBTerm(f"scan_out[{chain}]") is None:
        return None, "ports missing or unconnected"
    net = scan_in.getNet()
    flops = []
    seen = set()
    while True:
        kind, flop = chain_successor(net, f"scan_out[{chain}]")
        if kind == "port":
            return flops, ""
        if kind != "flop":
            return flops, f"{kind} after {flops[-1].getName() if flops else 'scan_in'}"
        if flop.getId() in seen:
            return flops, "loop"
        seen.add(flop.getId())
        flops.append(flop)
        net = flop.findITerm("QN").getNet()


def check_scan(block):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
    report(bool(scan_flops), "flops replaced by scan flops", f"{len(scan_flops)} scan flops")
    if not stitched:
        print("     chains not stitched yet; chain items skipped")
        return
    chained = 0
    for chain in range(16):
        flops, problem = trace_chain(block, chain)
        if flops is None:
            report(False, f"chain {chain}", problem)
            continue
        domains = sorted({clock_source(flop.findITerm("CLK")) for flop in flops})
        expected = "hclk" if chain == 15 else "core_clk"
        edges = sorted({flop.getMaster().getName()[3] for flop in flops})
        tail_ok = bool(flops) and "stage1_q" not in flops[-1].getName()
        ok = not problem and domains == [expected] and edges == ["H"] and tail_ok
        report(ok, f"chain {chain} on {expected}",
               f"{len(flops)} flops, clocks {domains}, edges {edges}"
               + (f", {problem}" if problem else "")
               + ("" if tail_ok else ", ends on a synchronizer first stage"))
        chained += len(flops)
    report(chained == len(scan_flops), "every scan flop on a chain", f"{chained} of {len(scan_flops)}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python check_floorplan.py DESIGN.odb flow/config.mk")
    odb_path = Path(sys.argv[1])
    floorplan_path = odb_path.parent / "2_floorplan.odb"
    print(f"check_floorplan: {odb_path}", flush=True)
    for path in (odb_path, floorplan_path, Path(sys.argv[2])):
        if not path.is_file():
            report(False, "input present", str(path))
            sys.exit(1)

    # Utilization and outline at the floorplan
    _, floorplan = load(floorplan_path)
    used = utilization(floorplan)
    report(abs(used - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
           f"utilization {UTILIZATION_TARGET:.0f}% +-{UTILIZATION_TOLERANCE:.0f} at floorplan", f"{used:.2f}%")

    _, block = load(odb_path)
    core = block.getCoreArea()
    aspect = core.dx() / core.dy()
    report(abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE * ASPECT_TARGET, "core aspect 3:2",
           f"{microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, {aspect:.4f}")

    # Memories upright and in their bands
    found = memories(block)
    report(len(found) == 9, "nine memories", " ".join(sorted(found)))
    north_floor = min((found[name].getBBox().yMin() for name in NORTH if name in found), default=core.yMax())
    south_roof = max((found[name].getBBox().yMax() for name in SOUTH if name in found), default=core.yMin())
    flush = FLUSH_UM * block.getDbUnitsPerMicron()
    for name in NORTH + SOUTH + STAGING:
        inst = found.get(name)
        if inst is None:
            report(False, f"{name} present")
            continue
        box = inst.getBBox()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        upright = orient in ("R0", "MY")
        if name in NORTH:
            band = 0 <= core.yMax() - box.yMax() <= flush
            where = "north band, flush with the core top"
        elif name in SOUTH:
            band = 0 <= box.yMin() - core.yMin() <= flush
            where = "south band, flush with the core bottom"
        else:
            band = box.yMin() >= south_roof and box.yMax() <= north_floor
            where = "staging band"
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        report(upright and band and inside and status in ("FIXED", "FIRM", "LOCKED"),
               f"{name} upright in the {where}",
               f"{orient} {status} at {microns(block, box.xMin()):.3f} {microns(block, box.yMin()):.3f}")
    null_store = found.get("u_null_ram")
    if null_store is not None:
        report(null_store.getOrient() == "MY", "null store pins east", null_store.getOrient())

    # Soft blockages in the channels
    blockages = [b for b in block.getBlockages() if b.isSoft()]
    for left, right in PAIRS:
        if left not in found or right not in found:
            continue
        left_box = found[left].getBBox()
        right_box = found[right].getBBox()
        gap = right_box.xMin() - left_box.xMax()
        covered = any(b.getBBox().xMin() <= left_box.xMax() and b.getBBox().xMax() >= right_box.xMin()
                      for b in blockages)
        facing = found[left].getOrient() == "MY" and found[right].getOrient() == "R0"
        report(covered and facing and gap > 0, f"channel {left}|{right} faced and blocked",
               f"{microns(block, gap):.2f} um")

    # Pins by edge
    bterms = block.getBTerms()
    for pattern, side in PIN_SIDES:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = [bterm for bterm in bterms if regex.match(bterm.getName())]
        wrong = [bterm.getName() for bterm in matched if pin_side(block, bterm) != side]
        report(bool(matched) and not wrong, f"{pattern} on the {side} edge",
               f"{len(matched)} pins" + (f", wrong: {' '.join(wrong[:5])}" if wrong else ""))
    clock = block.findBTerm("core_clk")
    reset = block.findBTerm("core_rst_n")
    if clock is not None and reset is not None and clock.getBPins() and reset.getBPins():
        clock_x = clock.getBPins()[0].getBBox().xMin()
        reset_x = reset.getBPins()[0].getBBox().xMin()
        reach = CORNER_REACH_UM * block.getDbUnitsPerMicron()
        report(clock_x - core.xMin() <= reach, "core_clk at the southwest corner",
               f"{microns(block, clock_x):.3f} um from the west edge")
        report(abs(reset_x - clock_x) <= reach, "core_rst_n next to core_clk",
               f"{microns(block, abs(reset_x - clock_x)):.3f} um apart")
    else:
        report(False, "core_clk and core_rst_n placed")

    # Routing layers in the settings
    values = settings(sys.argv[2])
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    report(values.get("MIN_ROUTING_LAYER") == "M2" and values.get("MAX_ROUTING_LAYER") == "M7"
           and layers[-1] == "M7", "signals on M2 to M7",
           f"settings {values.get('MIN_ROUTING_LAYER')}..{values.get('MAX_ROUTING_LAYER')}, top layer {layers[-1]}")

    # Scan chains
    check_scan(block)

    print(f"check_floorplan: {'FAIL' if misses else 'PASS'} ({misses} misses)", flush=True)
    sys.exit(1 if misses else 0)


try:
    main()
except Exception as error:
    print(f"check_floorplan: FAIL, the check stopped: {error!r}", flush=True)
    sys.exit(1)
