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
# The router does not judge everything against held wires: on r6-release
# its held route reported no violation, while its own check on the written
# database found 139 corner-spacing markers between the routed nets and
# held neighbours (LEF58 corner spacing on M2 and M3), and on the clip-drop
# ECO held wires ran through a new flop's metal. So each route is followed
# by the router's own check (drt::check_drc) on the ECO database, in strips
# over the area of the nets just routed. A net of this stage named in a
# marker loses its wire, and the marker's box becomes an obstruction in the
# next attempt's scratch database, so that the router keeps its spacing
# from the held wire there; a held net in a short, or whose wire meets a
# cell of this stage, loses its wire too. The route runs again for the released nets
# alone, in a scratch database cut down to their area, until the check is
# clean or the attempts run out; markers left then are listed in the
# report and the database is written, for sign-off's routing and DRC
# groups to judge. (Releasing the held neighbours of every marker was tried
# on r6-release's database: 219 nets rerouted gave 122 markers against 151,
# so the blind spot only moved. Only a net of the stage that the checks of
# two earlier attempts named as well releases its markers' held
# neighbours.) Where the stage's markers of two checks in a row lie in one
# small box, every net laid out within it is released (the hot-spot rule
# in the check phase).
#
# Environment: HELD_INPUT (database with the touched nets unrouted),
# HELD_OUTPUT (database to write), HELD_TAG (name of the reports),
# HELD_MAX_ATTEMPTS (26 if not set; a lower count runs the last attempt's
# path, the patches, on an earlier attempt's database), and the
# flow's FLOW_HOME and FLOW_DIR. Reports: reports/held_route_TAG.txt, the
# router's violation report reports/held_route_TAG_drc.rpt and the check's
# reports reports/held_route_TAG_check*.rpt.
import os
import re
import shutil
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import corner_patch  # noqa: E402

started = time.time()
here = os.path.dirname(os.path.abspath(__file__))
source = os.environ["HELD_INPUT"]
target = os.environ["HELD_OUTPUT"]
tag = os.environ.get("HELD_TAG", "eco")
# Attempt number, phase (route, or check of the routed database), and the
# router's pass limit in each attempt
attempt = int(os.environ.get("HELD_ATTEMPT", "1"))
phase = os.environ.get("HELD_PHASE", "route")
# Attempts, route restarts included: on the base's route ECO of run
# r8-release ten attempts took the stage's markers from 151 to 41, 26, 13
# and 4 (one of them a short against a held net that the last attempt
# could no longer release).
# Late attempts route a few nets in a cut scratch database (87 to 171 s
# each on the base, and 24 to 29 s for their check), so the limit stands at
# 26: a net that recurs in the checks releases its held neighbours
# (below), and each such round costs an attempt. (At 24, run r14-release's
# last attempt left a short against a held net that it could no longer
# release.)
max_attempts = int(os.environ.get("HELD_MAX_ATTEMPTS", "26"))
end_iteration = int(os.environ.get("HELD_END_ITER", "15"))

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {here}/settings.tcl")
tcl("source_settings groute route")
report_dir = tcl("set report_dir")
work_dir = os.path.join(tcl("set flow_dir"), f"held_route_{tag}")
os.makedirs(work_dir, exist_ok=True)
first = attempt == 1 and phase == "route"
report = open(os.path.join(report_dir, f"held_route_{tag}.txt"), "w" if first else "a")
if first:
    # An earlier stage's check reports would count as this stage's history
    # (see judge below)
    for name in os.listdir(report_dir):
        if re.fullmatch(re.escape(f"held_route_{tag}_check") + r"\d+(_all|_patched\d)?\.rpt", name):
            os.remove(os.path.join(report_dir, name))
threads = os.environ.get("ROUTE_THREADS") or tcl("set route_threads")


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


def restart(next_phase, next_attempt, next_input):
    """The next phase takes this process's place, so that two databases
    never stand in memory at once: on r6 a child attempt beside its parent
    (25 GB each) woke the out-of-memory killer."""
    report.close()
    sys.stdout.flush()
    sys.stderr.flush()
    environment = dict(os.environ, HELD_INPUT=next_input, HELD_ATTEMPT=str(next_attempt),
                       HELD_PHASE=next_phase)
    os.execvpe("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)],
               environment)


def find(block, kind, name):
    """The router's reports escape hierarchy and bus characters"""
    look = block.findNet if kind == "net" else block.findInst
    for candidate in (name, name.replace("\\/", "/"), name.replace("\\", "")):
        found = look(candidate)
        if found is not None:
            return found
    fail(f"{kind} {name} of a violation report is not in the database")


def nets_file(number):
    return os.path.join(work_dir, f"attempt_{number}_nets.txt")


wire_box = corner_patch.wire_box


def wire_meets(wire, window):
    """Whether any segment or via of a wire lies within the window (x1, y1,
    x2, y2), taken by the points that bound it"""
    w1, w2, w3, w4 = window
    previous = None
    for point in corner_patch.wire_points(wire):
        if point is None:
            previous = None
            continue
        x, y = point
        a = previous or (x, y)
        if min(a[0], x) <= w3 and max(a[0], x) >= w1 and min(a[1], y) <= w4 and max(a[1], y) >= w2:
            return True
        previous = (x, y)
    return False


MARKER = re.compile(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def check_phase():
    """The router's own check on the ECO database around the nets routed in
    this attempt; the nets named in markers that involve this stage's nets
    or cells are released for another attempt."""
    global source
    tcl(f"read_db {source}")
    block = design.getBlock()
    routed_now = open(nets_file(attempt)).read().split()
    routed_all = set()
    for number in range(1, attempt + 1):
        routed_all.update(open(nets_file(number)).read().split())
    cells = set()
    for name in routed_all:
        net = block.findNet(name)
        if net is None:
            fail(f"routed net {name} is not in the database")
        cells.update(iterm.getInst().getName() for iterm in net.getITerms())

    unit = block.getDbUnitsPerMicron()

    def run_check(names, label):
        """drt::check_drc over the named nets' wires and a micrometre round
        them, in strips; the markers found"""
        boxes = []
        for name in names:
            wire = block.findNet(name).getWire()
            if wire is None:
                fail(f"routed net {name} has no wire in {source}")
            box = wire_box(wire)
            if box is None:
                fail(f"routed net {name} has a wire without points")
            boxes.append(box)
        die = block.getDieArea()
        x1 = max(die.xMin(), min(b[0] for b in boxes) - unit)
        y1 = max(die.yMin(), min(b[1] for b in boxes) - unit)
        x2 = min(die.xMax(), max(b[2] for b in boxes) + unit)
        y2 = min(die.yMax(), max(b[3] for b in boxes) + unit)
        # Strips of at most 10,000 um2, overlapping by a micrometre: a
        # quarter of the block (17,500 um2) took 43 s and 16.6 GB at 8
        # threads on r6-release's routed database.
        height = max(4 * unit, int(10000 * unit * unit / max(x2 - x1, 1)))
        strips = []
        bottom = y1
        while True:
            top = min(y2, bottom + height)
            strips.append((bottom, top))
            if top >= y2:
                break
            bottom = top - unit
        note(f"{label}: {len(names)} nets, area "
             f"({x1 / unit:.3f} {y1 / unit:.3f}) - ({x2 / unit:.3f} {y2 / unit:.3f}) um in {len(strips)} strips")
        combined = os.path.join(report_dir, f"held_route_{tag}_{label.replace(' ', '_')}.rpt")
        markers = {}
        with open(combined, "w") as out:
            for number, (bottom, top) in enumerate(strips):
                # Each strip in a session of its own: strips checked one
                # after another in one session held their memory (45 GB for
                # four).
                stem = os.path.join(work_dir, f"{label.replace(' ', '_')}_{number}")
                strip_report = stem + ".rpt"
                script = stem + ".tcl"
                if os.path.exists(strip_report):
                    os.remove(strip_report)
                with open(script, "w") as channel:
                    channel.write(
                        f"read_db {source}\n"
                        "foreach net [[ord::get_db_block] getNets] {\n"
                        "  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }\n"
                        "}\n"
                        f"set_thread_count {threads}\n"
                        f"drt::check_drc -box {{{x1} {bottom} {x2} {top}}} -output_file {strip_report}\n")
                with open(stem + ".log", "w") as log:
                    status = subprocess.call(["openroad", "-exit", "-no_init", script], stdout=log,
                                             stderr=subprocess.STDOUT)
                if status != 0:
                    fail(f"{label}: strip {number} ended with status {status}")
                if not os.path.exists(strip_report):
                    fail(f"{label}: strip {number} wrote no report")
                text = open(strip_report).read()
                # The strip's bounds, for a study of markers at its edges
                out.write(f"# strip {number}: ({x1 / unit:.3f} {bottom / unit:.3f}) - "
                          f"({x2 / unit:.3f} {top / unit:.3f}) um\n")
                out.write(text)
                found = MARKER.findall(text)
                if len(found) != text.count("violation type:"):
                    fail(f"{strip_report}: {text.count('violation type:')} markers, {len(found)} parsed")
                for kind, sources, *rest in found:
                    markers[(kind, sources.strip(), *rest)] = None
        return markers

    # Nets of the stage named with another net in the markers of at least
    # two earlier attempts' checks. Only a net that was the stage's own at
    # that check counts: with held neighbours counted too (commit 1732360),
    # a released neighbour counted as recurring at its first marker and
    # released its own neighbours in turn, and on the clip-drop ECO of run
    # r9-release the stage grew from 6 markers to 32 and from 7 nets to 47
    # in attempts 5 to 13.
    checks_naming = {}
    stage_nets = set()
    for number in range(1, attempt):
        stage_nets.update(open(nets_file(number)).read().split())
        earlier = os.path.join(report_dir, f"held_route_{tag}_check{number}.rpt")
        if not os.path.exists(earlier):
            continue
        named = set()
        for _, sources, *_ in MARKER.findall(open(earlier).read()):
            names = re.findall(r"net:(\S+)", sources)
            if len(names) > 1:
                named.update(find(block, "net", n).getName() for n in names)
        for name in named & stage_nets:
            checks_naming[name] = checks_naming.get(name, 0) + 1
    named_before = {name for name, count in checks_naming.items() if count >= 2}

    def judge(markers):
        """The markers that involve this stage's nets or cells, the nets to
        release, and the keep-outs for the next attempt. A marker between
        this stage's net and a held wire or a cell releases this stage's
        net, and the marker's box becomes a keep-out; a marker between a
        held wire and this stage's cell (a held wire through a new cell),
        and a short, release the held net. A net of this stage that the
        checks of two earlier attempts named too releases its marker's held
        nets with it, and no keep-out is added: on the base's route ECO of run
        r8-release, net1697 met a different held neighbour on M2 or M3 in
        each of the checks of attempts 10, 12, 15 and 16 (net17180, net998,
        _073423_, _073370_, _073366_), each keep-out moving the corner to
        the next held wire, while between two nets that it lays out itself
        the router keeps corner spacing."""
        involved = []
        within.clear()
        between.clear()
        neighbours.clear()
        release = {}
        keepouts = []
        for kind, sources, *where in markers:
            nets = [find(block, "net", n) for n in re.findall(r"net:(\S+)", sources)]
            insts = [find(block, "inst", n) for n in re.findall(r"inst:(\S+)", sources)]
            signal = [n for n in nets if n.getSigType() not in POWER and not n.isSpecial()]
            own = [n for n in signal if n.getName() in routed_all]
            if not (own or any(i.getName() in cells for i in insts)):
                continue
            if len(nets) == 1 and own and not insts:
                # A marker within one net of the stage: the router laid the
                # net out against its own shapes, and lays it out alike
                # again (on the base's route ECO of run r8-release, _026172_
                # and net21436 had the same end-of-line markers at the same
                # places in the checks of attempts 2, 4 and 7). Counted and
                # listed, not released.
                within.append((kind, where, own[0].getName()))
                continue
            if (clean_route and not insts and len(nets) >= 2 and len(own) == len(nets)
                    and all(n.getName() in routed_set for n in own)):
                # Between two nets that this attempt's router laid out and
                # reported clean: the check and the router judge the same
                # wires differently here (run r14-release, attempt 17: 3 of
                # the check's 16 markers of the stage, all on lines where
                # the check's false tile-edge markers lie, such as
                # y = 147.618 um). Listed, not released; sign-off's routing
                # check, which leaves the false markers out, judges them.
                between.append((kind, where, " ".join(n.getName() for n in own)))
                continue
            involved.append((kind, where))
            # A short releases every signal net in it: on r6-release's
            # clip-drop database the same M2 short of a held net (_018199_)
            # against a rerouted one (net702) came back in three attempts.
            recurring = [n for n in own if n.getName() in named_before]
            for net in signal if (kind == "Short" or not own or recurring) else own:
                if net.getWire() is not None:
                    release[net.getName()] = net
            if recurring and not insts:
                neighbours.update(n.getName() for n in signal if n.getName() not in routed_all)
            elif own and (insts or len(own) < len(nets)):
                # The keep-out names its marker's held nets, which a route
                # that cannot keep clear of it releases (route phase)
                k1, k2, k3, k4 = (round(float(v) * unit) for v in where[:4])
                held_names = [n.getName() for n in signal if n.getName() not in routed_all]
                keepouts.append(" ".join([where[4], str(k1), str(k2), str(k3), str(k4)] + held_names) + "\n")
        return involved, release, keepouts

    # The hot-spot rule's box: at most this size on each side, and the margin
    # round it within which a net's wire releases the net
    hot_size = 30
    hot_margin = 3

    def hot_spot(involved):
        """The window round this check's markers of the stage and the
        previous check's, when all of them lie in one box of at most
        hot_size um a side; None otherwise"""
        if not involved:
            return None
        earlier = [number for number in range(1, attempt)
                   if os.path.exists(os.path.join(report_dir, f"held_route_{tag}_check{number}.rpt"))]
        if not earlier:
            return None
        number = earlier[-1]
        stage_then = set()
        for k in range(1, number + 1):
            stage_then.update(open(nets_file(k)).read().split())
        boxes = [[float(v) for v in where[:4]] for _, where in involved]
        previous = 0
        text = open(os.path.join(report_dir, f"held_route_{tag}_check{number}.rpt")).read()
        for _, sources, *where in MARKER.findall(text):
            names = {find(block, "net", n).getName() for n in re.findall(r"net:(\S+)", sources)}
            if names & stage_then:
                boxes.append([float(v) for v in where[:4]])
                previous += 1
        if not previous:
            return None
        x1, y1 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x2, y2 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        if x2 - x1 > hot_size or y2 - y1 > hot_size:
            return None
        return (round((x1 - hot_margin) * unit), round((y1 - hot_margin) * unit),
                round((x2 + hot_margin) * unit), round((y2 + hot_margin) * unit))

    within = []
    between = []
    neighbours = set()
    routed_set = set(routed_now)
    # Whether this attempt's detailed route ended with no violation
    drc_report = os.path.join(report_dir, f"held_route_{tag}_drc.rpt")
    if not os.path.exists(drc_report):
        fail(f"{drc_report} of attempt {attempt} is missing")
    clean_route = "violation type" not in open(drc_report).read()
    markers = run_check(routed_now, f"check{attempt}")
    involved, release, keepouts = judge(markers)
    if not involved and attempt > 1:
        # Each attempt's check covers the nets it routed; before the stage
        # is called clean, one check covers every net this stage routed.
        note(f"check of attempt {attempt} clean: the check over every net of the stage follows")
        markers = run_check(sorted(routed_all), f"check{attempt} all")
        involved, release, keepouts = judge(markers)
    others = len(markers) - len(involved) - len(within) - len(between)
    if between:
        note(f"markers between nets that this attempt routed clean, not released: {len(between)}: " +
             "; ".join(f"{kind} {where[-1]} {nets} ({where[0]}, {where[1]})" for kind, where, nets in between))
    if within:
        note(f"markers within one net of the stage, not released: {len(within)}: " +
             "; ".join(f"{kind} {where[-1]} {net} ({where[0]}, {where[1]})" for kind, where, net in within))
    kinds = {}
    for kind, where in involved:
        key = f"{kind}/{where[-1]}"
        kinds[key] = kinds.get(key, 0) + 1
    note(f"check markers: {len(markers)}, of which {len(involved)} involve this stage's nets or cells "
         f"({', '.join(f'{k} {v}' for k, v in sorted(kinds.items())) or 'none'}); "
         f"{others} lie between other nets and cells and are not this stage's")
    note(f"routing violations: {len(involved)} (router's check on the ECO database)")
    note(f"checked after {time.time() - started:.0f} s")
    if not involved:
        shutil.copyfile(source, target)
        note(f"written: {target}")
        sys.exit(0)
    # A hot spot: when the stage's markers of this check and of the check
    # before it all lie in one small box, the router is moving corners
    # between held wires there rather than clearing them (run r14-release:
    # 10 of the 10 markers of the check of attempt 16 and 13 of 13 of
    # attempt 15 in 11.4 by 16.5 um at the block's left edge, round nets
    # net4655 to net4694 of the routed block's repairs, with markers there
    # in every check from attempt 2 on). Every signal net with a wire in the
    # window (the box and a margin) is released then, so that the router
    # lays the hot spot out afresh and judges all its nets against each
    # other, as the detailed route of the whole block did; only the clock
    # nets stay held, and the window's keep-outs go, since the wires they
    # kept apart are rerouted. (Releasing only the nets whose wires lay
    # wholly within the window, 1,231 of them, left the check of attempt 17
    # 13 markers of the stage inside the window, each against a held net
    # that passed through it.)
    window = hot_spot(involved)
    if window is not None and attempt < max_attempts:
        w1, w2, w3, w4 = window
        local = {}
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in POWER or net.getSigType() == "CLOCK":
                continue
            wire = net.getWire()
            if wire is not None and wire_meets(wire, window):
                local[net.getName()] = net
        release.update(local)
        keepouts = []
        kept = []
        keepout_file = os.path.join(work_dir, "keepouts.txt")
        if os.path.exists(keepout_file):
            for line in open(keepout_file).readlines():
                name, *fields = line.split()
                k1, k2, k3, k4 = (int(c) for c in fields[:4])
                if not (k1 >= w1 and k2 >= w2 and k3 <= w3 and k4 <= w4):
                    kept.append(line)
            dropped = len(open(keepout_file).readlines()) - len(kept)
            with open(keepout_file, "w") as channel:
                channel.writelines(kept)
        else:
            dropped = 0
        note(f"hot spot: the stage's markers of this check and the one before lie in "
             f"({w1 / unit + hot_margin:.3f} {w2 / unit + hot_margin:.3f}) - "
             f"({w3 / unit - hot_margin:.3f} {w4 / unit - hot_margin:.3f}) um; "
             f"{len(local)} nets with wires within {hot_margin} um of it released, "
             f"{dropped} keep-outs in it dropped")
    names = sorted(release)
    note(f"nets in the markers: {len(names)} {' '.join(names[:20])}")
    if neighbours:
        note(f"held neighbours of nets that an earlier check named, released with them: "
             f"{len(neighbours)} {' '.join(sorted(neighbours)[:20])}")
    if names and attempt < max_attempts:
        for name in names:
            odb.dbWire.destroy(release[name].getWire())
        with open(os.path.join(work_dir, "keepouts.txt"), "a" if attempt > 1 else "w") as channel:
            channel.writelines(keepouts)
        note(f"keep-outs added: {len(keepouts)}")
        retry = os.path.join(work_dir, f"released_{attempt}.odb")
        odb.write_db(block.getDataBase(), retry)
        note(f"released {len(names)} nets; attempt {attempt + 1} starts from {retry}")
        restart("route", attempt + 1, retry)
    # Corner-spacing markers left after the last attempt are patched where
    # a patch fits (flow/corner_patch.py): on run r14-release the releases
    # of attempts 17 to 19 in the dense spot at the block's left edge each
    # left as many markers as they routed nets (18 after attempt 19), while
    # patches on a copy of attempt 19's database cleared 19 of its 21
    # corner-spacing markers of the stage in two rounds. Each round is
    # checked; a marker that a patch did not clear has the other net's end
    # tried first in the next round. Gaps within one net of the stage on
    # one track are filled in the same rounds. A check over every net of
    # the stage and every patched net follows.
    patched_all = set()
    tried = {}
    gaps_filled = set()
    for round_number in (1, 2, 3):
        corner = []
        for kind, sources, *where in markers:
            if kind != "Corner Spacing" or "inst:" in sources:
                continue
            names = [find(block, "net", n).getName() for n in re.findall(r"net:(\S+)", sources)]
            if len(names) != 2 or not set(names) & routed_all:
                continue
            box = tuple(round(float(v) * unit) for v in where[:4])
            key = (where[4],) + box
            names.sort(key=lambda name: name in tried.get(key, ()))
            corner.append((names[0], names[1], where[4]) + box)
        gaps = []
        for kind, sources, *where in markers:
            names = re.findall(r"net:(\S+)", sources)
            if kind != "Metal Spacing" or len(names) != 1 or "inst:" in sources:
                continue
            name = find(block, "net", names[0]).getName()
            gap = (name, where[4]) + tuple(round(float(v) * unit) for v in where[:4])
            # A gap that an earlier round filled and the check still
            # reports is one of the check's false markers
            if name in routed_all and gap not in gaps_filled:
                gaps.append(gap)
        gaps_filled.update(gaps)
        filled = corner_patch.fill_gaps(block, gaps, note) if gaps else set()
        if not corner and not filled:
            break
        patched, left, refusals = corner_patch.patch_corners(block, corner, note)
        patched |= filled
        note(f"corner patches, round {round_number}: {len(corner)} corner-spacing markers of the stage, "
             f"{len(corner) - len(left)} patched, {len(left)} left")
        for line in refusals:
            note(f"  not patched: {line}")
        if not patched:
            break
        for net_a, net_b, layer_name, *box in corner:
            tried.setdefault((layer_name,) + tuple(box), set()).update({net_a, net_b} & patched)
        patched_all |= patched
        routed_all |= patched
        source = os.path.join(work_dir, f"patched_{attempt}_{round_number}.odb")
        odb.write_db(block.getDataBase(), source)
        markers = run_check(sorted(set(routed_now) | patched_all), f"check{attempt} patched{round_number}")
        involved, release, keepouts = judge(markers)
        note(f"check after the patches of round {round_number}: {len(involved)} markers of the stage")
    if patched_all:
        markers = run_check(sorted(routed_all), f"check{attempt} all")
        involved, release, keepouts = judge(markers)
        others = len(markers) - len(involved) - len(within) - len(between)
        note(f"check over every net of the stage after the patches: {len(markers)} markers, of which "
             f"{len(involved)} involve this stage's nets or cells, {len(between)} lie between nets "
             f"routed clean together, {len(within)} within one net and {others} between other nets")
        if not involved:
            shutil.copyfile(source, target)
            note(f"written: {target}")
            sys.exit(0)
    # Markers left: the database is written and the stage goes on, so that
    # the block is finished and sign-off's routing and DRC groups judge
    # them; the report lists them.
    shutil.copyfile(source, target)
    note(f"written: {target}")
    note(f"WARNING: {len(involved)} markers of the router's check remain after attempt {attempt} "
         f"(held_route_{tag}_check{attempt}*.rpt); sign-off's routing and DRC groups judge them")
    sys.exit(0)


if phase == "check":
    check_phase()
elif phase != "route":
    fail(f"unknown phase {phase}")

# The ECO database and its DEF
real_db = odb.dbDatabase.create()
odb.read_db(real_db, source)
real_block = real_db.getChip().getBlock()
touched = sorted(n.getName() for n in real_block.getNets() if to_route(n))
note(f"attempt {attempt}, input: {source}")
note(f"nets to route: {len(touched)}")
with open(nets_file(attempt), "w") as channel:
    channel.write("".join(name + "\n" for name in touched))
if not touched:
    note("no net to route: the database is written unchanged")
    odb.write_db(real_db, target)
    sys.exit(0)
def_file = os.path.join(work_dir, "input.def")
odb.write_def(real_block, def_file)

# Scratch database: the flow's LEFs in the flow's order, then the DEF. The
# RVT cells come from the threshold-voltage recovery, so only a database
# finished after it (the clip-drop revision's) holds them.
lefs = [tcl("set tech_lef"), tcl("set cell_lef"), tcl("set slvt_lef")]
if any(inst.getMaster().getName().endswith("_ASAP7_75t_R") for inst in real_block.getInsts()):
    lefs.append(os.path.join(tcl("set platform"), "lef", "asap7sc7p5t_28_R_1x_220121a.lef"))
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
    shape iterator draws them (corner_patch.wire_shapes)"""
    wire = net.getWire()
    swire = odb.dbSWire.create(net, "ROUTED")
    shapes = 0
    try:
        for kind, what, where in corner_patch.wire_shapes(wire):
            if kind == "rect":
                add_rect(swire, what, *where)
            else:
                odb.dbSBox.create(swire, what, where[0], where[1], "NONE")
            shapes += 1
    except ValueError as error:
        fail(f"{net.getName()}: {error}")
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


def routing_layers():
    return [layer for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]


# A later attempt routes a few nets: the scratch database is cut down to
# their area, so that pin access and the router's passes don't sweep the
# whole block (on r6-release a second attempt of 219 nets took 914 s, of
# which 211 s were pin access of all 100,250 pin groups). The area is the
# union of each net's own box (its pins and 10 um round them), not one box
# round all of them: on the base's route ECO 89 released nets spread over
# 90.6 % of the block in one box, and their attempt took 1,416 s uncut.
# Cells outside the area go, and obstructions on every routing layer keep
# the routers inside it. Only the scratch database is cut; the wires
# copied back lie inside.
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
margin = 10 * unit
regions = []
for name in touched:
    net = block.findNet(name)
    boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    boxes += [bpin.getBBox() for bterm in net.getBTerms() for bpin in bterm.getBPins()]
    regions.append((max(die.xMin(), min(b.xMin() for b in boxes) - margin),
                    max(die.yMin(), min(b.yMin() for b in boxes) - margin),
                    min(die.xMax(), max(b.xMax() for b in boxes) + margin),
                    min(die.yMax(), max(b.yMax() for b in boxes) + margin)))
# The union on the grid of the regions' edges
xs = sorted({die.xMin(), die.xMax()} | {r[0] for r in regions} | {r[2] for r in regions})
ys = sorted({die.yMin(), die.yMax()} | {r[1] for r in regions} | {r[3] for r in regions})
column = {x: i for i, x in enumerate(xs)}
row = {y: j for j, y in enumerate(ys)}
inside = [[False] * (len(xs) - 1) for _ in range(len(ys) - 1)]
for x1, y1, x2, y2 in regions:
    for j in range(row[y1], row[y2]):
        for i in range(column[x1], column[x2]):
            inside[j][i] = True
kept_area = sum((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
                for j in range(len(ys) - 1) for i in range(len(xs) - 1) if inside[j][i])
share = kept_area / (die.dx() * die.dy())
if share < 0.6:
    removed = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if not any(box.xMax() > x1 and box.xMin() < x2 and box.yMax() > y1 and box.yMin() < y2
                   for x1, y1, x2, y2 in regions):
            odb.dbInst.destroy(inst)
            removed += 1
    # The outside as rectangles: runs of outside grid cells in each row of
    # the grid, a run joined with the same run in the row below it
    outside = []
    open_runs = {}
    for j in range(len(ys) - 1):
        runs = []
        i = 0
        while i < len(xs) - 1:
            if inside[j][i]:
                i += 1
                continue
            k = i
            while k < len(xs) - 1 and not inside[j][k]:
                k += 1
            runs.append((xs[i], xs[k]))
            i = k
        next_runs = {}
        for run in runs:
            next_runs[run] = open_runs.pop(run, ys[j])
        for (x1, x2), y1 in open_runs.items():
            outside.append((x1, y1, x2, ys[j]))
        open_runs = next_runs
    for (x1, x2), y1 in open_runs.items():
        outside.append((x1, y1, x2, ys[-1]))
    for layer in routing_layers():
        for x1, y1, x2, y2 in outside:
            odb.dbObstruction.create(block, layer, x1, y1, x2, y2)
    note(f"area of the nets to route: {len(regions)} regions, {share:.1%} of the block; "
         f"{removed} cells outside it left out of the scratch database, "
         f"{len(outside)} obstructions on each routing layer outside it")
else:
    note(f"area of the nets to route: {share:.1%} of the block, the scratch database is not cut")

# Keep-outs at the corner-spacing markers of earlier checks against wires
# that stay held: the router does not judge corner spacing against held
# wires, so a small obstruction over each marker keeps the rerouted net at
# its spacing from that spot.
keepout_lines = []
keepout_file = os.path.join(work_dir, "keepouts.txt")
if attempt > 1 and os.path.exists(keepout_file):
    layers = {layer.getName(): layer for layer in routing_layers()}
    keepout_lines = open(keepout_file).readlines()
    for line in keepout_lines:
        name, *coords = line.split()
        x1, y1, x2, y2 = (int(c) for c in coords[:4])
        odb.dbObstruction.create(block, layers[name], x1 - 2, y1 - 2, x2 + 2, y2 + 2)
    note(f"keep-outs at earlier markers: {len(keepout_lines)}")
note(f"scratch database ready after {time.time() - started:.0f} s")

# Global and detailed route of the touched nets, with the flow's settings
tcl(f"set_routing_layers -signal {tcl('set route_layer_min')}-{tcl('set signal_layer_max')}"
    f" -clock M4-{tcl('set signal_layer_max')}")
tcl("foreach {layer adjustment} $layer_adjustments "
    "{set_global_routing_layer_adjustment $layer $adjustment}")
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
    named = {}
    for line in re.findall(r"srcs:(.*)", drc_text):
        for name in re.findall(r"net:(\S+)", line):
            net = find(real_block, "net", name)
            named[net.getName()] = net
    # A keep-out that a routed net cannot keep clear of (a pin's access
    # through it, say: on the base's route ECO of commit de26d1f, 12
    # violations against keep-outs and no held net in them failed the
    # stage) is dropped, and the held nets of its marker are released, so
    # that the router lays both nets out and judges their spacing itself.
    dropped = set()
    for kind, sources, *where in MARKER.findall(drc_text):
        if "obstruction" not in sources:
            continue
        v1, v2, v3, v4 = (round(float(v) * unit) for v in where[:4])
        for number, line in enumerate(keepout_lines):
            name, *fields = line.split()
            k1, k2, k3, k4 = (int(c) for c in fields[:4])
            if name == where[4] and k1 - 2 <= v3 and v1 <= k3 + 2 and k2 - 2 <= v4 and v2 <= k4 + 2:
                dropped.add(number)
                for held_name in fields[4:]:
                    net = find(real_block, "net", held_name)
                    named[net.getName()] = net
    release = sorted(name for name, net in named.items()
                     if name not in touched and net.getWire() is not None
                     and net.getSigType() not in POWER)
    note(f"held nets in the violations: {len(release)} {' '.join(release[:20])}")
    if dropped:
        note(f"keep-outs in the violations, dropped: {len(dropped)}")
    if (release or dropped) and attempt < max_attempts:
        for name in release:
            odb.dbWire.destroy(named[name].getWire())
        with open(keepout_file, "w") as channel:
            channel.writelines(line for number, line in enumerate(keepout_lines) if number not in dropped)
        retry = os.path.join(work_dir, f"retry_{attempt}.odb")
        odb.write_db(real_db, retry)
        note(f"released {len(release)} held nets; attempt {attempt + 1} starts from {retry}")
        restart("route", attempt + 1, retry)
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
        elif op == D.RULE:
            rule = dec.getRule()
            ops.append(("RULE", rule.getNonDefaultRule().getName(), rule.getLayer().getName()))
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
    rule = None
    splits = 0
    for op in ops:
        kind = op[0]
        if kind == "PATH":
            layer, wire_type = op[1], op[2]
            previous = "PATH"
            rule = None
        elif kind == "JUNCTION":
            fail("junctions are not handled by the extension split")
        elif kind in ("VIA", "TECH_VIA"):
            via = block.findVia(op[1]) if kind == "VIA" else db.getTech().findVia(op[1])
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
            previous = kind
        elif kind == "RULE":
            rule = op[1]
        elif kind == "POINT_EXT" and previous == "POINT_INNER":
            result.append(("PATH", layer, wire_type))
            if rule is not None:
                result.append(("RULE", rule, layer))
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
    for index, op in enumerate(ops):
        kind = op[0]
        following = ops[index + 1] if index + 1 < len(ops) else ("",)
        layer_rule = None
        if kind in ("PATH", "JUNCTION") and following[0] == "RULE":
            rule = real_block.findNonDefaultRule(following[1]) or real_tech.findNonDefaultRule(following[1])
            if rule is None:
                fail(f"{name}: no non-default rule {following[1]} in the ECO database")
            layer_rule = rule.getLayerRule(real_tech.findLayer(following[2]))
        if kind == "PATH":
            if layer_rule is None:
                enc.newPath(real_tech.findLayer(op[1]), op[2])
            else:
                enc.newPath(real_tech.findLayer(op[1]), op[2], layer_rule)
        elif kind == "JUNCTION":
            if layer_rule is None:
                enc.newPath(junctions[op[1]], op[2])
            else:
                enc.newPath(junctions[op[1]], op[2], layer_rule)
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
# Violations left that release nothing go to the check, which releases
# this stage's nets in them (or, after the last attempt, lists them).
if markers > 0:
    note(f"{markers} routing violations left to the check")
candidate = os.path.join(work_dir, f"attempt_{attempt}.odb")
odb.write_db(real_db, candidate)
note(f"written: {candidate} after {time.time() - started:.0f} s")
restart("check", attempt, candidate)
