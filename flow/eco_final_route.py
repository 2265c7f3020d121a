# Route of the last repairs with every other wire held (run by 'make eco-final' through openroad -python)
#
# The router rips up kept wires beside the nets it routes: on f15's ECO variant its first iteration found about 700
# markers in routing that the ECO round had left with one, and its third stopped with DRT-1231 on
# u_update_engine.found_entry[40]$_DFFE_PP_/D, a pin of a net that the repairs had not touched (f15 and f16 alike).
# So here the router sees only the changed nets. Every other routed signal net lends its wire's shapes, exactly as
# drawn, to a special wire of its own and becomes special for the route, with its own wire detached; the router
# routes the changed nets around those shapes, then each held net gets its own wire back and is a signal net again.
#
# The ECO round's held route (flow/eco.tcl with ECO_REROUTE = held) runs this script too, with HELD_ROUTE_STEM =
# 5_9_eco in place of 5_10_final in every file name below, and a list of the cells that its repairs added, resized or
# moved (5_9_eco_touched_cells): a kept net with a wire or via shape on M1 to M2 over one of those cells is routed
# again, since the cell's pins may now lie under it.
#
# Environment: RESULTS_DIR and REPORTS_DIR of the variant, FILL_CELLS of the platform. Reads
# 5_10_final_route_in.odb and 5_10_final_changed_nets (both from flow/eco_final.tcl), writes 6_1_fill.odb and the
# router's report 5_10_final_drc.rpt. A marker on a changed net stops the stage; markers between held shapes alone,
# which the router cannot move, are listed and left to sign-off's own check of the whole layout. Where a marker on a
# changed net touches a kept net, that kept net is written to 5_10_final_release_next: 'make eco-final' adds it to
# 5_10_final_released_nets and runs the route again, with that net's wire removed and routed as well. The changed nets
# in such markers go to 5_10_final_widen_next, and in the next round to 5_10_final_widened_nets, whose nets' guides are
# widened by FINAL_GUIDE_DILATION global-route cells. The nets of 5_10_final_boxed_nets (the ECO round's markers) are
# routed inside their pins' bounding box grown by FINAL_BOX_MARGIN, outside the sensor keep-out on M1 to M4.

import os
import re
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
stem = os.environ.get("HELD_ROUTE_STEM", "").strip() or "5_10_final"


def info(text):
    print(f"[INFO FLW-0960] {text}", flush=True)


def fail(text):
    print(f"[ERROR FLW-0961] {text}", flush=True)
    sys.exit(1)


for stale in (f"{stem}_release_next", f"{stem}_widen_next"):
    if os.path.exists(os.path.join(results, stale)):
        os.remove(os.path.join(results, stale))

tech = Tech()
design = Design(tech)
# openroad -python does not pass -threads on to the router: f16's held route ran on one thread (cpu time equal to
# elapsed time in every iteration) under -threads 12.
if os.environ.get("NUM_CORES", "").strip():
    design.evalTclString(f"set_thread_count {int(os.environ['NUM_CORES'])}")
design.readDb(os.path.join(results, f"{stem}_route_in.odb"))
block = design.getBlock()

with open(os.path.join(results, f"{stem}_changed_nets")) as handle:
    changed = set(line.strip() for line in handle if line.strip())
for name in changed:
    if block.findNet(name) is None:
        fail(f"no net {name} in {stem}_route_in.odb")

# Nets released by an earlier round of this stage (5_10_final_released_nets, written by 'make eco-final' from
# 5_10_final_release_next): kept nets that a marker on a changed net touched. Their wires go, their guides of the
# earlier route stay, and they are routed with the changed nets.
released_file = os.path.join(results, f"{stem}_released_nets")
released = set()
if os.path.exists(released_file):
    with open(released_file) as handle:
        released = set(line.strip() for line in handle if line.strip())
for name in sorted(released):
    net = block.findNet(name)
    if net is None or net.isSpecial():
        fail(f"released net {name} is no signal net of {stem}_route_in.odb")
    if not len(net.getGuides()):
        fail(f"released net {name} has no guides to route by")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    changed.add(name)
if released:
    info(f"{len(released)} kept nets released by an earlier round, routed with the changed nets")

# Kept nets over the cells that the ECO round's repairs added, resized or moved ({stem}_touched_cells, written by
# flow/eco.tcl): a wire or via of such a net on M1 or M2 over the cell may cover the pins that the cell now has there,
# and held as fixed shapes it would leave them without access. Their wires go, their guides of the earlier route stay.
touched_file = os.path.join(results, f"{stem}_touched_cells")
if os.path.exists(touched_file):
    low = set()
    for name in ("M1", "M2"):
        layer = design.getDb().getTech().findLayer(name)
        if layer is None:
            fail(f"the technology has no layer {name}")
        low.add(name)
    step = 5 * block.getDbUnitsPerMicron()
    cells = {}
    count = 0
    with open(touched_file) as handle:
        for line in handle:
            name = line.strip()
            if not name:
                continue
            inst = block.findInst(name)
            if inst is None:
                fail(f"{touched_file}: no cell {name}")
            box = inst.getBBox()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for i in range(rect[0] // step, rect[2] // step + 1):
                for j in range(rect[1] // step, rect[3] // step + 1):
                    cells.setdefault((i, j), []).append(rect)
            count += 1

    def over_cell(x1, y1, x2, y2):
        for i in range(x1 // step, x2 // step + 1):
            for j in range(y1 // step, y2 // step + 1):
                for a1, b1, a2, b2 in cells.get((i, j), ()):
                    if x1 < a2 and a1 < x2 and y1 < b2 and b1 < y2:
                        return True
        return False

    over = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        hit = False
        while not hit and paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if via.getBottomLayer().getName() not in low:
                        continue
                elif shape.getTechLayer().getName() not in low:
                    continue
                if over_cell(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    hit = True
                    break
        if hit:
            over.append(net)
    for net in over:
        if not len(net.getGuides()):
            fail(f"kept net {net.getName()} over a touched cell has no guides to route by")
        odb.dbWire_destroy(net.getWire())
        changed.add(net.getName())
    info(f"{len(over)} kept nets with a shape on M1 or M2 over the {count} touched cells, routed with the changed nets")

# Hold every other routed signal net: its shapes to a special wire, its own wire detached.
held = []
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, step.point.getX(), step.point.getY(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    wire.detach()
    # The router reads every net's guides and stops on those of a special net (DRT-0218); a held net keeps its wire,
    # so it needs no guide any more.
    net.clearGuides()
    net.setSpecial()
    held.append((net, wire, swire, wire.getLength()))
held_names = set(net.getName() for net, wire, swire, length in held)
info(f"{len(held)} nets held as {shapes} fixed shapes, {len(changed)} nets to route")

# Guides widened in a later round. The router keeps a net's wires inside its guides, and with every other wire held it
# cannot make room there: in f16 the guide of _07354_ held its M4 run to the global-route cell row y = 177.27 to
# 177.84 um, whose one free M4 track (y = 177.468 um) lies under the sensor halo's M3 blockage, so its drop to M3 broke
# the spacing to the blockage in every iteration. A changed net left in a marker of an earlier round (written to
# 5_10_final_widen_next, which 'make eco-final' adds to 5_10_final_widened_nets) gets its guides widened by
# FINAL_GUIDE_DILATION global-route cells on every side, so that the router can take another track and change layer
# where the held wires leave room. Only those nets: widened on every changed net in a trial on f16's database, the
# guides cleared _07354_ but let net10673 drop from M5 onto V4 through the sensor's blockage (a cut short), where its
# own guides had routed clean.
widened_file = os.path.join(results, f"{stem}_widened_nets")
widen = set()
if os.path.exists(widened_file):
    with open(widened_file) as handle:
        widen = set(line.strip() for line in handle if line.strip())
dilation = int(os.environ.get("FINAL_GUIDE_DILATION", "0") or 0)
if dilation < 0:
    fail(f"FINAL_GUIDE_DILATION = {dilation}")
if widen and not dilation:
    fail(f"{len(widen)} nets to widen the guides of, but FINAL_GUIDE_DILATION is 0")
if widen:
    unknown = sorted(widen - changed)
    if unknown:
        fail(f"nets to widen the guides of are not routed in this round: {' '.join(unknown)}")
    grid = block.getGCellGrid()
    steps_x, steps_y = grid.getGridX(), grid.getGridY()
    if len(steps_x) < 2 or len(steps_y) < 2:
        fail("the database has no global-route cell grid to widen the guides by")
    step_x, step_y = steps_x[1] - steps_x[0], steps_y[1] - steps_y[0]
    die = block.getDieArea()
    widened = 0
    for name in sorted(widen):
        net = block.findNet(name)
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                   guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
        if not guides:
            fail(f"net {name} has no guides to route by")
        net.clearGuides()
        for layer, via_layer, box, congested, to_term, jumper in guides:
            wide = odb.Rect(max(die.xMin(), box.xMin() - dilation * step_x),
                            max(die.yMin(), box.yMin() - dilation * step_y),
                            min(die.xMax(), box.xMax() + dilation * step_x),
                            min(die.yMax(), box.yMax() + dilation * step_y))
            guide = odb.dbGuide_create(net, layer, via_layer, wide, congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)
        if len(net.getGuides()) != len(guides):
            fail(f"net {name}: {len(net.getGuides())} guides after widening, {len(guides)} before")
        widened += len(guides)
    info(f"{widened} guides of {len(widen)} nets widened by {dilation} global-route cells "
         f"({step_x / 1000:.2f} x {step_y / 1000:.2f} um each): {' '.join(sorted(widen))}")

# Nets routed inside their pins' bounding box: the ECO round's marker nets (5_10_final_boxed_nets, from
# flow/eco_final.tcl). Their guides are that box grown by FINAL_BOX_MARGIN um on M1 to M6, wires and vias alike,
# without the sensor keep-out (5_10_final_keepout, in dbu) on M1 to M4 and on the vias from M4 to M5: no net but the
# sensor's own may have a shape on M1 to M4 over the keep-out. Guides made from global-route cells cross the keep-out
# where its edge cuts a cell, and there the router put a V4 cut into the keep-out's blockage (f17).
boxed_file = os.path.join(results, f"{stem}_boxed_nets")
boxed = set()
if os.path.exists(boxed_file):
    with open(boxed_file) as handle:
        boxed = set(line.strip() for line in handle if line.strip())
if boxed:
    unknown = sorted(boxed - changed)
    if unknown:
        fail(f"nets to route inside their bounding box are not routed in this round: {' '.join(unknown)}")
    margin = float(os.environ.get("FINAL_BOX_MARGIN", "") or 0)
    if margin <= 0:
        fail(f"{len(boxed)} nets to route inside their bounding box, but FINAL_BOX_MARGIN is not above 0")
    with open(os.path.join(results, f"{stem}_keepout")) as handle:
        keep = [int(value) for value in handle.read().split()]
    if len(keep) != 4 or keep[0] >= keep[2] or keep[1] >= keep[3]:
        fail(f"{stem}_keepout: no box in {keep}")

    def outside(box, hole):
        x1, y1, x2, y2 = box
        k1, l1, k2, l2 = hole
        if k2 <= x1 or k1 >= x2 or l2 <= y1 or l1 >= y2:
            return [box]
        parts = []
        if l1 > y1:
            parts.append((x1, y1, x2, l1))
        if l2 < y2:
            parts.append((x1, l2, x2, y2))
        if k1 > x1:
            parts.append((x1, max(y1, l1), k1, min(y2, l2)))
        if k2 < x2:
            parts.append((k2, max(y1, l1), x2, min(y2, l2)))
        return parts

    names = ["M1", "M2", "M3", "M4", "M5", "M6"]
    layers = [design.getDb().getTech().findLayer(name) for name in names]
    if None in layers:
        fail("the technology lacks one of the layers M1 to M6")
    die = block.getDieArea()
    grow = int(round(margin * block.getDbUnitsPerMicron()))
    for name in sorted(boxed):
        net = block.findNet(name)
        xs, ys = [], []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
        if len(xs) < 4:
            fail(f"net {name} has fewer than two pins to route inside their bounding box")
        area = (max(die.xMin(), min(xs) - grow), max(die.yMin(), min(ys) - grow),
                min(die.xMax(), max(xs) + grow), min(die.yMax(), max(ys) + grow))
        net.clearGuides()
        count = 0
        for index, layer in enumerate(layers):
            # The wire guide on this layer and the via guide up to the next, both off the keep-out up to M4
            parts = outside(area, keep) if index < 4 else [area]
            for above in ([layer] + layers[index + 1:index + 2]):
                for part in parts:
                    odb.dbGuide_create(net, layer, above, odb.Rect(*part), False)
                    count += 1
        info(f"{name}: {count} guides over ({area[0] / 1000:.3f}, {area[1] / 1000:.3f}) to "
             f"({area[2] / 1000:.3f}, {area[3] / 1000:.3f}) um on M1 to M6, outside the sensor keep-out on M1 to M4")

# Obstructions for the route only (FINAL_AVOID_FILE, flow/eco_final_avoid.txt): places where sign-off's drc found a
# changed net's wire breaking a rule of the deck that the router does not know. Removed again after the route.
avoid = []
avoid_file = os.environ.get("FINAL_AVOID_FILE", "").strip()
if avoid_file:
    dbu = block.getDbUnitsPerMicron()
    with open(avoid_file) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) < 5:
                fail(f"{avoid_file}:{number}: not LAYER X1 Y1 X2 Y2 and a reason")
            layer = design.getDb().getTech().findLayer(words[0])
            try:
                x1, y1, x2, y2 = (int(round(float(value) * dbu)) for value in words[1:5])
            except ValueError:
                fail(f"{avoid_file}:{number}: the box is not four numbers")
            if layer is None or x1 >= x2 or y1 >= y2:
                fail(f"{avoid_file}:{number}: no layer {words[0]} or an empty box")
            avoid.append(odb.dbObstruction_create(block, layer, x1, y1, x2, y2))
            info(f"route keeps off {words[0]} at ({x1 / dbu:.3f}, {y1 / dbu:.3f}) to ({x2 / dbu:.3f}, {y2 / dbu:.3f}) um: "
                 f"{' '.join(words[5:])}")

# The router recomputes pin access and writes it back; with the instances' access points of the earlier route still
# in the database it crashed writing them (signal 11 in dbITerm::setAccessPoint, on the flow's gcd design), so they
# go first.
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()

drc = os.path.join(reports, f"{stem}_drc.rpt")
if os.path.exists(drc):
    os.remove(drc)
# The flow's own router options (scripts/detail_route.tcl of the flow), where the platform sets them
options = ""
for variable, option in (("OR_SEED", "-or_seed"), ("OR_K", "-or_k"), ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                         ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer"), ("DISABLE_VIA_GEN", "-disable_via_gen"),
                         ("DETAILED_ROUTE_END_ITERATION", "-droute_end_iter")):
    if os.environ.get(variable, "").strip():
        options += f" {option} {os.environ[variable].strip()}"
design.evalTclString(f"detailed_route -output_drc {drc} -verbose 1{options}")

for obstruction in avoid:
    odb.dbObstruction_destroy(obstruction)

# Each held net gets its own wire back.
for net, wire, swire, length in held:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)
    if net.getWire() is None or net.getWire().getLength() != length or len(net.getSWires()):
        fail(f"held net {net.getName()} did not get its own wire back")
for name in changed:
    if block.findNet(name).getWire() is None:
        fail(f"the router left {name} without a wire")

# Markers: none may touch a changed net.
markers = []
kinds = 0
if os.path.exists(drc):
    kind, nets = "", []
    with open(drc) as handle:
        for line in handle:
            found = re.match(r"^violation type: (.+)$", line)
            if found:
                kind, nets = found.group(1).strip(), []
                kinds += 1
                continue
            found = re.match(r"^\s*srcs:(.*)$", line)
            if found:
                nets = re.findall(r"net:(\S+)", found.group(1))
                continue
            found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            if found:
                markers.append((kind, found.group(5), found.group(1), found.group(2), nets))
if kinds != len(markers):
    fail(f"{drc}: {kinds} violations but {len(markers)} markers read")
ours = [marker for marker in markers if changed.intersection(marker[4])]
for kind, layer, x, y, nets in markers:
    info(f"marker {kind} on {layer} at ({x}, {y}) um: {' '.join(nets) or 'no net'}"
         f"{' (changed net)' if changed.intersection(nets) else ' (held shapes only)'}")
if ours:
    # Kept nets in those markers are released for another round, which 'make eco-final' runs while there are any.
    touched = sorted(set(name for marker in ours for name in marker[4]).intersection(held_names))
    if touched:
        with open(os.path.join(results, f"{stem}_release_next"), "w") as handle:
            handle.write("\n".join(touched) + "\n")
        info(f"kept nets in markers on the changed nets, released for the next round: {' '.join(touched)}")
    # Changed nets in those markers whose guides are not yet widened get wider guides in the next round.
    narrow = sorted(set(name for marker in ours for name in marker[4]).intersection(changed) - widen - boxed)
    if narrow:
        with open(os.path.join(results, f"{stem}_widen_next"), "w") as handle:
            handle.write("\n".join(narrow) + "\n")
        info(f"changed nets in markers, their guides widened in the next round: {' '.join(narrow)}")
    fail(f"{len(ours)} router markers on the changed nets, in {drc}")
info(f"{len(markers)} router markers, none on a changed net")

design.evalTclString("check_antennas -report_file " + os.path.join(reports, "final_antennas.log"))
if design.evalTclString("design_is_routed").strip() != "1":
    fail("the design has unrouted nets")
design.evalTclString(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
design.evalTclString("global_connect")
design.evalTclString("check_placement -verbose")
odb.write_db(design.getDb(), os.path.join(results, "6_1_fill.odb"))
info("6_1_fill.odb written")
