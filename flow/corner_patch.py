# Corner-spacing patches for the held route's last markers
#
# The held route's router does not judge corner spacing against held wires
# (flow/held_route.py), and in a dense spot its releases move the corners
# from one held neighbour to the next. The markers seen there are all of one
# form: two wire ends of different nets on neighbouring tracks, 18 nm apart
# across the tracks and a few nanometres apart along them, diagonally past
# each other. On M2 and M3 the technology LEF's LEF58_CORNERSPACING asks
# 20 nm between such convex corners, and the router's checker judges a
# corner only where the two shapes do not run side by side. One end is
# therefore drawn on along its track until it runs past the other end by a
# few nanometres: the two ends then run side by side at 18 nm, the layer's
# minimum spacing, and neither corner faces the other.
#
# A patch is a rectangle added to the net's wire (a path of one point with a
# RECT, as the router writes its own patches), across the width of the end
# that it extends. It is made only where nothing of another net lies on the
# same track within the end-to-end spacing ahead of it, closer than the
# minimum spacing beside it, or within the corner spacing diagonally past
# its new end; otherwise the other net's end is tried, and a marker that
# neither end can take is left. The caller checks the patched database
# again with the router's checker.
#
# The same check also reports a gap of a few nanometres between two pieces
# of one net's wire on one track (metal spacing within one net). Such a
# gap is filled with a rectangle of the wire's width; where the wire is
# whole and the marker is one of the check's false markers at its tiles'
# edges, the rectangle lies inside the wire and changes nothing.
import odb

D = odb.dbWireDecoder

# Nanometres at 1,000 database units a micrometre (the kit's), checked by
# the caller
MIN_SPACING = 18
CORNER_SPACING = 20
END_TO_END = 31
# How far the patched end runs past the other end
OVERLAP = 5
# Markers of this size at most along the tracks are patched
MAX_GAP = CORNER_SPACING


def wire_shapes(wire):
    """The wire's shapes as odb's own shape iterator draws them: ("rect",
    layer, (x1, y1, x2, y2)) for segments (ends extended by half the width
    or by the stated extension, wrong-way width across the preferred
    direction), for colinear points and for rectangles relative to the
    last point, and ("via", via, (x, y)) for vias at the point. Raises
    ValueError on what it does not handle (diagonal segments, coloured
    wires, other opcodes)."""
    dec = D()
    dec.begin(wire)
    layer = None
    points = 0
    prev = None
    prev_ext = None
    half = 0
    has_rule = False
    junctions = {}
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            return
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
                    yield "rect", layer, (x - half, y - half, x + half, y + half)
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
                    yield "rect", layer, (px - e1, y - w, x + e2, y + w)
                else:
                    yield "rect", layer, (x - e2, y - w, px + e1, y + w)
            elif px == x:
                w = half
                if not has_rule and direction == "HORIZONTAL":
                    w = layer.getWrongWayWidth() // 2
                if py < y:
                    yield "rect", layer, (x - w, py - e1, x + w, y + e2)
                else:
                    yield "rect", layer, (x - w, y - e2, x + w, py + e1)
            else:
                raise ValueError("diagonal segment")
            prev, prev_ext = (x, y), ext
        elif op in (D.VIA, D.TECH_VIA):
            via = dec.getVia() if op == D.VIA else dec.getTechVia()
            yield "via", via, prev
            junctions[dec.getJunctionId()] = prev
            layer = dec.getLayer()
            if not has_rule:
                half = layer.getWidth() // 2
            prev_ext = None
        elif op == D.RECT:
            index = dec.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            yield "rect", layer, (prev[0] + dx1, prev[1] + dy1, prev[0] + dx2, prev[1] + dy2)
        elif op in (D.ITERM, D.BTERM):
            continue
        else:
            raise ValueError(f"wire opcode {op} not handled")
        if dec.getColor() is not None:
            raise ValueError("coloured wire, not handled")


def wire_rects(wire, layer_name):
    """The wire's metal on one layer as rectangles: segments, via pads and
    the router's patches"""
    out = []
    for kind, what, where in wire_shapes(wire):
        if kind == "rect":
            if what.getName() == layer_name:
                out.append(where)
            continue
        for box in what.getBoxes():
            box_layer = box.getTechLayer()
            if box_layer is not None and box_layer.getName() == layer_name:
                out.append((where[0] + box.xMin(), where[1] + box.yMin(),
                            where[0] + box.xMax(), where[1] + box.yMax()))
    return out


def wire_points(wire):
    """The wire's points in order, with None where a path starts"""
    dec = D()
    dec.begin(wire)
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            return
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            yield None
        elif op == D.POINT:
            yield dec.getPoint()
        elif op == D.POINT_EXT:
            yield dec.getPoint_ext()[:2]


def wire_box(wire):
    """Bounding box of a wire's points"""
    points = [p for p in wire_points(wire) if p is not None]
    if not points:
        return None
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def meets(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def patch_corners(block, markers, note):
    """Patch what can be patched of the markers, each (net A, net B, layer,
    x1, y1, x2, y2) in database units, net A's end tried first; return the
    names of the patched nets, the markers left unpatched and the reasons
    for each end refused"""
    tech = block.getDataBase().getTech()
    if block.getDbUnitsPerMicron() != 1000:
        raise RuntimeError("corner patches assume 1,000 database units a micrometre")
    reach = 300
    windows = [(m[3] - reach, m[4] - reach, m[5] + reach, m[6] + reach) for m in markers]
    # Shapes near the markers, by layer and net
    shapes = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    rect = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    if not any(meets(rect, w) for w in windows):
                        continue
                    if sbox.isVia():
                        # A supply via counts with its whole box on its
                        # bottom and top layers
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        for layer in (via.getBottomLayer(), via.getTopLayer()):
                            shapes.setdefault(layer.getName(), []).append((net.getName(), rect))
                    else:
                        shapes.setdefault(sbox.getTechLayer().getName(), []).append((net.getName(), rect))
            continue
        wire = net.getWire()
        if wire is None:
            continue
        box = wire_box(wire)
        if box is None:
            continue
        grown = (box[0] - 100, box[1] - 100, box[2] + 100, box[3] + 100)
        if not any(meets(grown, w) for w in windows):
            continue
        for name in {m[2] for m in markers}:
            for rect in wire_rects(wire, name):
                if any(meets(rect, w) for w in windows):
                    shapes.setdefault(name, []).append((net.getName(), rect))

    def along(rect, horizontal):
        """(low, high) along the tracks, (low, high) across them"""
        if horizontal:
            return (rect[0], rect[2]), (rect[1], rect[3])
        return (rect[1], rect[3]), (rect[0], rect[2])

    def fits(owner, patch, horizontal, forward):
        """Whether the patch keeps its spacing to every other net's shape;
        forward is +1 when the patch extends its end towards higher
        coordinates, -1 otherwise"""
        (p_lo, p_hi), (q_lo, q_hi) = along(patch, horizontal)
        end = p_hi if forward > 0 else p_lo
        layer_shapes = shapes.get(layer_name, [])
        for name, rect in layer_shapes:
            if name == owner:
                continue
            (o_lo, o_hi), (r_lo, r_hi) = along(rect, horizontal)
            gap_across = max(r_lo - q_hi, q_lo - r_hi)
            if forward > 0:
                ahead = o_lo - end
                near = o_lo - 1
            else:
                ahead = end - o_hi
                near = o_hi + 1
            # The rectangle's edge that faces the new end is no edge of its
            # net's metal where another rectangle of that net goes on past
            # it across the same band (a via pad on a wire, say)
            inner = False
            for other_name, other in layer_shapes:
                if other_name != name or other is rect:
                    continue
                (v_lo, v_hi), (w_lo, w_hi) = along(other, horizontal)
                if v_lo <= near < v_hi and w_lo <= r_lo and r_hi <= w_hi:
                    inner = True
                    break
            if inner and ahead >= 0:
                continue
            # Same track, ahead of the new end within the end-to-end spacing
            if gap_across < 0 and -(o_hi - o_lo) < ahead < END_TO_END:
                refusals.append(f"{owner} {patch}: {name} {rect} ahead on its track")
                return False
            # Beside the patch closer than the minimum spacing
            if gap_across < MIN_SPACING and o_lo < p_hi and p_lo < o_hi:
                refusals.append(f"{owner} {patch}: {name} {rect} beside it")
                return False
            # Diagonally past the new end within the corner spacing
            if gap_across < CORNER_SPACING and 0 <= ahead < CORNER_SPACING:
                refusals.append(f"{owner} {patch}: {name} {rect} past its end")
                return False
        return True

    patched = set()
    left = []
    refusals = []
    for net_a, net_b, layer_name, x1, y1, x2, y2 in markers:
        layer = tech.findLayer(layer_name)
        horizontal = layer.getDirection() == "HORIZONTAL"
        box = (x1, y1, x2, y2)
        (g_lo, g_hi), (c_lo, c_hi) = along(box, horizontal)
        done = False
        if g_hi - g_lo <= MAX_GAP and c_hi - c_lo >= MIN_SPACING:
            # The end that stops at the low side of the gap and the one that
            # starts at its high side, each beside the gap across the tracks
            ends = []
            for name in (net_a, net_b):
                for owner, rect in shapes.get(layer_name, []):
                    if owner != name:
                        continue
                    (o_lo, o_hi), (r_lo, r_hi) = along(rect, horizontal)
                    if not (r_hi == c_lo or r_lo == c_hi):
                        continue
                    if o_hi == g_lo:
                        ends.append((name, +1, r_lo, r_hi))
                    elif o_lo == g_hi:
                        ends.append((name, -1, r_lo, r_hi))
            for name, forward, r_lo, r_hi in ends:
                if forward > 0:
                    span = (g_lo, g_hi + OVERLAP)
                else:
                    span = (g_lo - OVERLAP, g_hi)
                patch = (span[0], r_lo, span[1], r_hi) if horizontal else (r_lo, span[0], r_hi, span[1])
                if not fits(name, patch, horizontal, forward):
                    continue
                net = block.findNet(name)
                encoder = odb.dbWireEncoder()
                encoder.append(net.getWire())
                encoder.newPath(layer, "ROUTED")
                cx = (patch[0] + patch[2]) // 2
                cy = (patch[1] + patch[3]) // 2
                encoder.addPoint(cx, cy)
                encoder.addRect(patch[0] - cx, patch[1] - cy, patch[2] - cx, patch[3] - cy)
                encoder.end()
                shapes.setdefault(layer_name, []).append((name, patch))
                patched.add(name)
                note(f"corner patch: {name} on {layer_name} "
                     f"({patch[0] / 1000:.3f} {patch[1] / 1000:.3f}) - ({patch[2] / 1000:.3f} {patch[3] / 1000:.3f}) um, "
                     f"past {net_b if name == net_a else net_a}")
                done = True
                break
        if not done:
            left.append((net_a, net_b, layer_name, x1, y1, x2, y2))
    return patched, left, refusals


def fill_gaps(block, markers, note):
    """Fill the gap between two pieces of one net's wire on one track, each
    marker (net, layer, x1, y1, x2, y2) in database units: a metal-spacing
    marker of the net against itself that spans the wire's width across
    the track and less than the minimum spacing along it. Return the names
    of the filled nets."""
    tech = block.getDataBase().getTech()
    filled = set()
    for name, layer_name, x1, y1, x2, y2 in markers:
        layer = tech.findLayer(layer_name)
        width = layer.getWidth()
        horizontal = layer.getDirection() == "HORIZONTAL"
        across, along = (y2 - y1, x2 - x1) if horizontal else (x2 - x1, y2 - y1)
        if across != width or not 0 < along < MIN_SPACING:
            continue
        net = block.findNet(name)
        pieces = wire_rects(net.getWire(), layer_name)
        if horizontal:
            sides = [r for r in pieces if r[1] == y1 and r[3] == y2 and (r[2] == x1 or r[0] == x2)]
        else:
            sides = [r for r in pieces if r[0] == x1 and r[2] == x2 and (r[3] == y1 or r[1] == y2)]
        if len({(r[0], r[2]) if horizontal else (r[1], r[3]) for r in sides}) < 2:
            continue
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(layer, "ROUTED")
        cx = (x1 + x2) // 2
        cy = (y1 + y2) // 2
        encoder.addPoint(cx, cy)
        encoder.addRect(x1 - cx, y1 - cy, x2 - cx, y2 - cy)
        encoder.end()
        filled.add(name)
        note(f"gap filled: {name} on {layer_name} ({x1 / 1000:.3f} {y1 / 1000:.3f}) - ({x2 / 1000:.3f} {y2 / 1000:.3f}) um")
    return filled
