# ECO 1 ROUTE OF THE CHANGED NETS
# Run as openroad -python. Every net that the ECO leaves alone is held as fixed special wiring in a scratch session
# read from the placed database's DEF, the changed nets are routed there, and their wires are copied into the
# placed database as a candidate, which eco/route_check.tcl then checks with the router's rule checker. The
# scratch router checks no corner spacing or end-of-line keep-out against fixed wiring, so where the check finds
# one between a routed net and a held one, the next attempt keeps the routed nets out of that spot
# (3_route_keepouts.txt) instead of routing the held net again.
import os
import sys
import time

import odb
import openroad

sys.path.insert(0, "eco")
from wires import wire_shapes  # noqa: E402

build = os.environ["TILE_BUILD"]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
tile_views = os.environ["TILE_VIEWS"]
iterations = os.environ["ECO_ROUTE_ITERATIONS"]


def log(text):
    print(f"[eco route] {text}", flush=True)


def tcl(command):
    return design.evalTclString(command)


with open(f"{build}/changed_nets.txt") as handle:
    changed = [name for name in handle.read().split("\n") if name]

# Keep-outs from earlier attempts' checks, as "layer xmin ymin xmax ymax" in database units
keepout_file = f"{build}/3_route_keepouts.txt"
keepouts = []
if os.path.exists(keepout_file):
    with open(keepout_file) as handle:
        keepouts = [line.split() for line in handle if line.strip()]
attempt = 1
if os.path.exists(f"{build}/3_route_attempts.txt"):
    attempt += open(f"{build}/3_route_attempts.txt").read().count("in the scratch route")
routed = changed

# PLACED ECO DATABASE
# Its DEF goes to a scratch session, since the router on the database itself reworks every net. The changed nets'
# guides come from the incremental global route of the placement stage.
main_db = odb.dbDatabase.create()
odb.read_db(main_db, f"{build}/2_place.odb")
main_block = main_db.getChip().getBlock()
odb.write_def(main_block, f"{build}/2_place.def")

# SCRATCH SESSION
tech = openroad.Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavour in ("L", "R", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
tech.readLef(f"{platform}/lef/fakeregfile_128x64.lef")
tech.readLef(f"{tile_views}/ttf_tile.lef")
design = openroad.Design(tech)
design.readDef(f"{build}/2_place.def")
block = design.getBlock()
tcl(f"set_thread_count {os.environ['ECO_THREADS']}")

# HELD NETS
# Every net that the ECO leaves alone becomes special, its wires special wires, so that the router sees them as
# fixed shapes and routes only the changed nets.
start = time.time()
changed_set = set(routed)
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if net.getName() in changed_set:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for shape, point in wire_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            odb.dbSBox_create(special, via, point.x(), point.y(), "NONE")
        else:
            odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                              shape.yMax(), "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
log(f"{held} nets held as {shapes} special shapes in {time.time() - start:.0f} s")

unrouted = [name for name in changed if block.findNet(name) is None]
if unrouted:
    sys.exit(f"changed nets missing in the scratch design: {unrouted}")

# KEEP-OUTS
for layer_name, *box in keepouts:
    layer = block.getDataBase().getTech().findLayer(layer_name)
    if layer is None:
        sys.exit(f"keep-out on an unknown layer {layer_name}")
    odb.dbObstruction_create(block, layer, *[int(value) for value in box])
log(f"{len(keepouts)} keep-outs from earlier checks")

# GLOBAL AND DETAILED ROUTE
# The global router sees the held wires as blockages, so the guides of the routed nets find free tracks.
tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']} "
    f"-clock M4-{os.environ['MAX_ROUTING_LAYER']}")
adjustments = os.environ["TOP_LAYER_ADJUSTMENTS"].split()
for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")


report = f"{build}/reports/3_route_drc_{attempt}.rpt"
tcl("global_route -allow_congestion")
tcl(f"write_guides {build}/3_route_candidate.guide")
tcl(f"detailed_route -output_drc {report} -droute_end_iter {iterations} -verbose 1")
violations = int(tcl("drt::detailed_route_num_drvs"))
with open(f"{build}/3_route_attempts.txt", "a") as handle:
    handle.write(f"attempt {attempt}: {len(routed)} nets routed, {violations} violations in the scratch route\n")
log(f"attempt {attempt}: {len(routed)} nets routed, {violations} violations in the scratch route")
if violations:
    sys.exit(f"{violations} routing violations in the scratch route, see {report}")

# SPLICE
# Each routed net's new wire is copied into the placed ECO database from the scratch session's DEF, vias found
# there by name. The decoder can't hand patches (RECT) to Python, so the DEF's own routing statements are used.
odb.write_def(block, f"{build}/3_route_scratch.def")


def def_routes(path, names):
    wanted = set(names)
    routes = {}
    in_nets = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                text = [stripped]
            elif current is not None:
                text.append(stripped)
            if current is not None and stripped.endswith(";"):
                if current in wanted:
                    routes[current] = " ".join(text)
                current = None
    return routes


def encode_route(net, statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if "ROUTED" not in tokens:
        return False
    tokens = tokens[tokens.index("ROUTED"):]
    tech = main_db.getTech()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x = y = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW"):
            layer = tech.findLayer(tokens[index + 1])
            encoder.newPath(layer, "ROUTED")
            index += 2
        elif token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            encoder.addRect(*values)
            index += 7
        elif token in ("+", ";"):
            break
        elif token == "MASK":
            index += 2
        elif token in ("VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            sys.exit(f"net {net.getName()}: {token} in the scratch route is not copied")
        else:
            via = tech.findVia(token)
            if via is not None:
                encoder.addTechVia(via)
            else:
                block_via = main_block.findVia(token)
                if block_via is None:
                    sys.exit(f"via {token} of net {net.getName()} is not in the ECO database")
                encoder.addVia(block_via)
            index += 1
    encoder.end()
    return True


routes = def_routes(f"{build}/3_route_scratch.def", routed)
missing = []
for name in routed:
    target = main_block.findNet(name)
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    if name not in routes or not encode_route(target, routes[name]):
        if len(target.getITerms()) + len(target.getBTerms()) > 1:
            missing.append(name)
if missing:
    sys.exit(f"nets left unrouted: {missing}")

# The candidate goes to the rule check, eco/route_check.tcl, over the extent of the new wires and 2 um round it.
def wire_points(wire):
    for shape, _ in wire_shapes(wire):
        yield shape.xMin(), shape.yMin()
        yield shape.xMax(), shape.yMax()


points = [point for name in routed if main_block.findNet(name).getWire() is not None
          for point in wire_points(main_block.findNet(name).getWire())]
margin = 2 * main_block.getDbUnitsPerMicron()
with open(f"{build}/3_route_check_box.txt", "w") as handle:
    handle.write(" ".join(str(value) for value in (
        min(x for x, y in points) - margin, min(y for x, y in points) - margin,
        max(x for x, y in points) + margin, max(y for x, y in points) + margin)) + "\n")
odb.write_db(main_db, f"{build}/3_route_candidate.odb")
log(f"candidate written with {len(routed)} nets routed again")
