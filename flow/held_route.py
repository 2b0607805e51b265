# Detailed route of the touched nets of an ECO, with every other net held
#
# The router lays out again every net that has guides, and with guides
# cleared it takes the routed nets' wires as out of place: on r5-signoff
# and eco-clip-r5 a plain detailed route of a few hundred nets swept the
# whole block for 20 minutes a pass at 43 GB. Here the router sees only the
# touched nets. In a scratch database read from the ECO database's DEF,
# every routed signal net becomes a special net whose shapes are special
# wires, which the global and detailed routers take as fixed. The touched
# nets (signal nets with two or more pins and no wire) are routed there, and
# their wires are copied into the ECO database, which is written out.
#
# Environment: HELD_INPUT (database with the touched nets unrouted),
# HELD_OUTPUT (database to write), HELD_TAG (name of the reports), and the
# flow's FLOW_HOME and FLOW_DIR. Reports: reports/held_route_TAG.txt and
# the router's violation report reports/held_route_TAG_drc.rpt.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

started = time.time()
here = os.path.dirname(os.path.abspath(__file__))
source = os.environ["HELD_INPUT"]
target = os.environ["HELD_OUTPUT"]
tag = os.environ.get("HELD_TAG", "eco")
# Attempt number, and the router's pass limit in each attempt
attempt = int(os.environ.get("HELD_ATTEMPT", "1"))
max_attempts = 3
end_iteration = int(os.environ.get("HELD_END_ITER", "15"))

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {here}/settings.tcl")
report_dir = tcl("set report_dir")
work_dir = os.path.join(tcl("set flow_dir"), f"held_route_{tag}")
os.makedirs(work_dir, exist_ok=True)
report = open(os.path.join(report_dir, f"held_route_{tag}.txt"), "w" if attempt == 1 else "a")


def note(line):
    print(line, flush=True)
    report.write(line + "\n")
    report.flush()


def fail(line):
    note("ERROR: " + line)
    sys.exit(1)


D = odb.dbWireDecoder
POWER = ("POWER", "GROUND")


def to_route(net):
    """A signal net with two or more pins and no wire"""
    if net.isSpecial() or net.getSigType() in POWER or net.getWire() is not None:
        return False
    return len(net.getITerms()) + len(net.getBTerms()) >= 2


# The ECO database and its DEF
real_db = odb.dbDatabase.create()
odb.read_db(real_db, source)
real_block = real_db.getChip().getBlock()
touched = sorted(n.getName() for n in real_block.getNets() if to_route(n))
note(f"attempt {attempt}, input: {source}")
note(f"nets to route: {len(touched)}")
if not touched:
    note("no net to route: the database is written unchanged")
    odb.write_db(real_db, target)
    sys.exit(0)
def_file = os.path.join(work_dir, "input.def")
odb.write_def(real_block, def_file)

# Scratch database: the flow's LEFs in the flow's order, then the DEF
lefs = [tcl("set tech_lef"), tcl("set cell_lef"), tcl("set slvt_lef")]
lefs += tcl("set macro_lef").split()
for lef in lefs:
    tech.readLef(lef)
design.readDef(def_file)
db = design.getDb()
block = db.getChip().getBlock()

# Layer and via numbers must agree, since wires store them by number
for scratch_list, real_list, what in (
    (db.getTech().getLayers(), real_db.getTech().getLayers(), "layer"),
    (db.getTech().getVias(), real_db.getTech().getVias(), "via"),
):
    scratch_names = [x.getName() for x in scratch_list]
    real_names = [x.getName() for x in real_list]
    if scratch_names != real_names:
        fail(f"scratch and ECO databases differ in their {what} list")

scratch_touched = sorted(n.getName() for n in block.getNets() if to_route(n))
if scratch_touched != touched:
    fail(f"the DEF has {len(scratch_touched)} nets to route, the database {len(touched)}")


def add_rect(swire, layer, x1, y1, x2, y2):
    """A special-wire rectangle; its width side must be even for the router"""
    dx, dy = x2 - x1, y2 - y1
    if dx >= dy and dy % 2 == 0:
        direction = odb.dbSBox.HORIZONTAL
    elif dx % 2 == 0:
        direction = odb.dbSBox.VERTICAL
    elif dy % 2 == 0:
        direction = odb.dbSBox.HORIZONTAL
    else:
        # Both sides odd: a quarter nanometre less on one edge
        y2 -= 1
        direction = odb.dbSBox.HORIZONTAL
    odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE", direction)


def hold(net):
    """Turn a net's wire into special wires, shape by shape, as odb's own
    shape iterator draws them (segment ends extended by half the width or
    by the stated extension, wrong-way width across the preferred
    direction, rectangles relative to the last point, vias at the point)"""
    wire = net.getWire()
    swire = odb.dbSWire.create(net, "ROUTED")
    dec = D()
    dec.begin(wire)
    layer = None
    points = 0
    prev = None
    prev_ext = None
    half = 0
    has_rule = False
    junctions = {}
    shapes = 0
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.SHORT, D.VWIRE):
            layer = dec.getLayer()
            points = 0
            half = layer.getWidth() // 2
        elif op == D.JUNCTION:
            layer = dec.getLayer()
            prev = junctions[dec.getJunctionValue()]
            prev_ext = None
            points = 0
            half = layer.getWidth() // 2
        elif op == D.RULE:
            half = dec.getRule().getWidth() // 2
            has_rule = True
        elif op in (D.POINT, D.POINT_EXT):
            if op == D.POINT:
                x, y = dec.getPoint()
                ext = None
            else:
                x, y, ext = dec.getPoint_ext()
            junctions[dec.getJunctionId()] = (x, y)
            points += 1
            if points == 1:
                prev, prev_ext = (x, y), ext
                continue
            if (x, y) == prev:
                # A colinear point: an extension starts a new segment, a
                # point after an extension cancels it, else a square
                if ext is not None:
                    prev_ext = ext
                elif prev_ext is not None:
                    prev_ext = None
                else:
                    add_rect(swire, layer, x - half, y - half, x + half, y + half)
                    shapes += 1
                continue
            (px, py) = prev
            e1 = half if prev_ext is None else prev_ext
            e2 = half if ext is None else ext
            direction = layer.getDirection()
            if py == y:
                w = half
                if not has_rule and direction == "VERTICAL":
                    w = layer.getWrongWayWidth() // 2
                if px < x:
                    add_rect(swire, layer, px - e1, y - w, x + e2, y + w)
                else:
                    add_rect(swire, layer, x - e2, y - w, px + e1, y + w)
            elif px == x:
                w = half
                if not has_rule and direction == "HORIZONTAL":
                    w = layer.getWrongWayWidth() // 2
                if py < y:
                    add_rect(swire, layer, x - w, py - e1, x + w, y + e2)
                else:
                    add_rect(swire, layer, x - w, y - e2, x + w, py + e1)
            else:
                fail(f"{net.getName()}: diagonal segment")
            shapes += 1
            prev, prev_ext = (x, y), ext
        elif op in (D.VIA, D.TECH_VIA):
            via = dec.getVia() if op == D.VIA else dec.getTechVia()
            odb.dbSBox.create(swire, via, prev[0], prev[1], "NONE")
            junctions[dec.getJunctionId()] = prev
            layer = dec.getLayer()
            if not has_rule:
                half = layer.getWidth() // 2
            prev_ext = None
            shapes += 1
        elif op == D.RECT:
            index = dec.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            add_rect(swire, layer, prev[0] + dx1, prev[1] + dy1, prev[0] + dx2, prev[1] + dy2)
            shapes += 1
        elif op in (D.ITERM, D.BTERM):
            continue
        else:
            fail(f"{net.getName()}: wire opcode {op} not handled")
        if dec.getColor() is not None:
            fail(f"{net.getName()}: coloured wire, not handled")
    net.setSpecial()
    odb.dbWire.destroy(wire)
    return shapes


held = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in POWER or net.getWire() is None:
        continue
    held_shapes += hold(net)
    held += 1
note(f"nets held as special wires: {held}, shapes: {held_shapes}")
note(f"scratch database ready after {time.time() - started:.0f} s")

# Global and detailed route of the touched nets, with the flow's settings
tcl(f"set_routing_layers -signal {tcl('set route_layer_min')}-{tcl('set signal_layer_max')}"
    f" -clock M4-{tcl('set signal_layer_max')}")
tcl("foreach {layer adjustment} $layer_adjustments "
    "{set_global_routing_layer_adjustment $layer $adjustment}")
threads = os.environ.get("ROUTE_THREADS") or tcl("set route_threads")
tcl(f"set_thread_count {threads}")
tcl("global_route -allow_congestion -verbose")
drc = os.path.join(report_dir, f"held_route_{tag}_drc.rpt")
if os.path.exists(drc):
    os.remove(drc)
try:
    tcl(f"detailed_route -output_drc {drc} -droute_end_iter {end_iteration} -verbose 1")
except Exception as error:
    fail(f"detailed route failed: {error}")
if not os.path.exists(drc):
    fail("the detailed route wrote no violation report")
with open(drc) as channel:
    drc_text = channel.read()
markers = len(re.findall(r"violation type", drc_text))
note(f"routing violations: {markers}")
note(f"routed after {time.time() - started:.0f} s")

# A held wire that the router cannot get round (over a new cell's pin, say)
# is released: it loses its wire in the ECO database, and the route starts
# again with it among the nets to route.
if markers > 0:
    def find(name):
        """The report escapes hierarchy and bus characters"""
        for candidate in (name, name.replace("\\/", "/"), name.replace("\\", "")):
            net = real_block.findNet(candidate)
            if net is not None:
                return net
        return None

    named = {}
    for line in re.findall(r"srcs:(.*)", drc_text):
        for name in re.findall(r"net:(\S+)", line):
            net = find(name)
            if net is None:
                fail(f"net {name} of the violation report is not in the database")
            named[net.getName()] = net
    release = sorted(name for name, net in named.items()
                     if name not in touched and net.getWire() is not None
                     and net.getSigType() not in POWER)
    note(f"held nets in the violations: {len(release)} {' '.join(release[:20])}")
    if release and attempt < max_attempts:
        for name in release:
            odb.dbWire.destroy(named[name].getWire())
        retry = os.path.join(work_dir, f"retry_{attempt}.odb")
        odb.write_db(real_db, retry)
        note(f"released {len(release)} held nets; attempt {attempt + 1} starts from {retry}")
        report.close()
        sys.stdout.flush()
        sys.stderr.flush()
        # The next attempt takes this process's place, so that two scratch
        # databases never stand in memory at once: on r6 a child attempt
        # beside its parent (25 GB each) woke the out-of-memory killer.
        environment = dict(os.environ, HELD_INPUT=retry, HELD_ATTEMPT=str(attempt + 1))
        os.execvpe("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)],
                   environment)
odb.write_db(db, os.path.join(work_dir, "scratch_routed.odb"))
unrouted = [n for n in touched if block.findNet(n).getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} touched nets have no wire, the first {unrouted[0]}")


def decode(wire, index_data=True):
    """The wire as a list of operations, with names in place of numbers"""
    ops = []
    dec = D()
    dec.begin(wire)
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            return ops
        if op == D.PATH:
            ops.append(("PATH", dec.getLayer().getName(), dec.getWireType()))
        elif op == D.JUNCTION:
            ops.append(("JUNCTION", dec.getJunctionValue(), dec.getWireType()))
        elif op == D.POINT:
            ops.append(("POINT", *dec.getPoint(), dec.getJunctionId()))
        elif op == D.POINT_EXT:
            ops.append(("POINT_EXT", *dec.getPoint_ext(), dec.getJunctionId()))
        elif op == D.VIA:
            ops.append(("VIA", dec.getVia().getName(), dec.getJunctionId()))
        elif op == D.TECH_VIA:
            ops.append(("TECH_VIA", dec.getTechVia().getName(), dec.getJunctionId()))
        elif op == D.RECT:
            index = dec.getJunctionId()
            ops.append(("RECT", *(wire.getData(index + k) for k in range(4))))
        elif op in (D.ITERM, D.BTERM):
            continue
        else:
            fail(f"{wire.getNet().getName()}: routed wire opcode {op} not handled")
        # Mask colours are not copied: ASAP7's layers here carry none. The
        # via colour is not readable from Python and is not checked.
        if dec.getColor() is not None:
            fail(f"{wire.getNet().getName()}: coloured wire, not handled")


def split_extensions(ops):
    """A point with its own extension after a point inside a path starts a
    new path at that point. odb draws each segment with its own end
    extensions, while KLayout's DEF reader draws a path as one and takes
    an extension at its ends only, so ( 200640 * ) ( 200637 * 0 ) inside
    one path loses the first segment's end in the GDS (flow/extract.tcl).
    Split so, the path draws alike in both."""
    result = []
    layer = None
    wire_type = None
    previous = None  # kind of the op before, within the path
    location = None
    splits = 0
    for op in ops:
        kind = op[0]
        if kind == "PATH":
            layer, wire_type = op[1], op[2]
            previous = "PATH"
        elif kind == "JUNCTION":
            fail("junctions are not handled by the extension split")
        elif kind in ("VIA", "TECH_VIA"):
            via = block.findVia(op[1]) if kind == "VIA" else db.getTech().findVia(op[1])
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
            previous = kind
        elif kind == "POINT_EXT" and previous == "POINT_INNER":
            result.append(("PATH", layer, wire_type))
            result.append(("POINT", location[0], location[1], None))
            splits += 1
        if kind in ("POINT", "POINT_EXT"):
            inner = previous not in ("PATH", None)
            previous = "POINT_INNER" if kind == "POINT" and inner else kind
            location = (op[1], op[2])
        elif kind == "RECT":
            previous = "RECT"
        result.append(op)
    return result, splits


# Copy the routed wires into the ECO database
real_tech = real_db.getTech()
new_vias = 0
split_count = 0
for name in touched:
    ops, splits = split_extensions(decode(block.findNet(name).getWire()))
    split_count += splits
    net = real_block.findNet(name)
    wire = odb.dbWire.create(net)
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    junctions = {}
    for op in ops:
        kind = op[0]
        if kind == "PATH":
            enc.newPath(real_tech.findLayer(op[1]), op[2])
        elif kind == "JUNCTION":
            enc.newPath(junctions[op[1]], op[2])
        elif kind == "POINT":
            point = enc.addPoint(op[1], op[2])
            if op[3] is not None:
                junctions[op[3]] = point
        elif kind == "POINT_EXT":
            junctions[op[4]] = enc.addPoint(op[1], op[2], op[3])
        elif kind == "TECH_VIA":
            junctions[op[2]] = enc.addTechVia(real_tech.findVia(op[1]))
        elif kind == "VIA":
            via = real_block.findVia(op[1])
            source_via = block.findVia(op[1])
            if via is None:
                via = odb.dbVia_copy(real_block, source_via)
                new_vias += 1
            elif (via.getBBox().xMin(), via.getBBox().yMin(), via.getBBox().xMax(), via.getBBox().yMax()) != (
                source_via.getBBox().xMin(), source_via.getBBox().yMin(),
                source_via.getBBox().xMax(), source_via.getBBox().yMax()):
                fail(f"via {op[1]} differs between the databases")
            junctions[op[2]] = enc.addVia(via)
        elif kind == "RECT":
            enc.addRect(*op[1:])
    enc.end()
    # The copy must decode as the routed wire did after the split,
    # junction numbers aside
    copied = decode(wire)
    strip = lambda ops: [o[:-1] if o[0] in ("POINT", "POINT_EXT", "VIA", "TECH_VIA") else o for o in ops]
    if strip(copied) != strip(ops):
        fail(f"{name}: the copied wire differs from the routed one")
note(f"wires copied: {len(touched)}, block vias added: {new_vias}, paths split at an extension: {split_count}")
odb.write_db(real_db, target)
note(f"written: {target} after {time.time() - started:.0f} s")
if markers > 0:
    fail(f"{markers} routing violations after the held route")
