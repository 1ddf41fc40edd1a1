# usage: INPUT=5_eco_shift OUTPUT=5_eco [FLOW_OUT=build/flow] [END_ITER=8] [THREADS=14] openroad -python -no_init flow/eco_route_held.py
#
# The ECO's route of the changed nets with every other net held as it is: not yet in the chain to the GDS (the ECO
# stage routes the whole block again from the guides, flow/eco_route.tcl, 3 h 07 min in run eco_5). On this block a
# detailed route among the kept wires still ran as a full route (runs eco_4 and eco_slew_1), since the router rips
# and reroutes every net it reads with wires. Here the router does not read them:
# - the changed nets are the signal nets without wires that the ECO's sessions left; the cells on them (new, resized
#   or moved) are the edit regions, and every net with a wire or via on M1 to M3 over an edit region (its outline and
#   HALO dbu around it) is routed again too, since the router cannot move a held wire off a new cell's pins;
# - those nets are routed globally around the rest; pin access is computed once for every cell (the new ones have
#   none);
# - every other net is held: its wire's segments and vias are copied into special wiring, which the router takes as
#   fixed shapes, the wire itself is detached from the net (so that the router neither reads nor deletes it), the
#   net is marked special and its guides cleared;
# - the detailed route then takes only the changed nets, with the stored access points;
# - afterwards each held net loses its special wiring and gets its own wire back, untouched.
# The copies leave out the wires' patches (the Python binding of the wire decoder cannot read a rectangle), so the
# router may report spacing to a held net that the real wire does not have; END_ITER bounds its passes, and the
# database's own DRC afterwards (drt::check_drc, on the real wires) is the measure. Tried on a small routed block
# with a new buffer (run eco_route_held_1); not yet on this block.
import os
import time
import odb
from openroad import Design, Tech

flow_out = os.environ.get("FLOW_OUT", "build/flow")
input_db = os.path.join(flow_out, os.environ["INPUT"] + ".odb")
output_db = os.path.join(flow_out, os.environ["OUTPUT"] + ".odb")
end_iter = int(os.environ.get("END_ITER", "8"))
halo = int(os.environ.get("HALO", "200"))
low_layers = {"M1", "M2", "M3", "V1", "V2"}
report_dir = os.path.join(flow_out, "reports")
os.makedirs(report_dir, exist_ok=True)
name = os.environ["OUTPUT"]

tech = Tech()
design = Design(tech)
design.readDb(input_db)
block = design.getBlock()
start = time.time()


def run(command):
    # evalTclString does not raise on a Tcl error, so the command runs under catch and its status is read back
    status = design.evalTclString(
        "if {[catch {%s} message]} {set ::eco_route_held_status \"ERROR: $message\"} else {set ::eco_route_held_status OK}"
        % command)
    if status != "OK":
        raise SystemExit("eco_route_held: %s failed: %s" % (command.split()[0], status))


def say(text):
    print("eco_route_held: %s (%.0f s)" % (text, time.time() - start), flush=True)


def signal(net):
    return not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


def routable(net):
    return len(net.getITerms()) + len(net.getBTerms()) > 1


changed = [net for net in block.getNets() if signal(net) and net.getWire() is None and routable(net)]
say("%d changed nets without wires" % len(changed))


def route():
    global changed
    # edit regions: the cells on the changed nets
    regions = []
    seen = set()
    for net in changed:
        for term in net.getITerms():
            inst = term.getInst()
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            box = inst.getBBox()
            regions.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    say("%d cells on the changed nets" % len(regions))

    # a coarse grid of the regions, for the overlap test
    cell = 5000
    grid = {}
    for index, (x0, y0, x1, y1) in enumerate(regions):
        for gx in range(x0 // cell, x1 // cell + 1):
            for gy in range(y0 // cell, y1 // cell + 1):
                grid.setdefault((gx, gy), []).append(index)


    def hits(box):
        x0, y0, x1, y1 = box
        for gx in range(x0 // cell, x1 // cell + 1):
            for gy in range(y0 // cell, y1 // cell + 1):
                for index in grid.get((gx, gy), ()):
                    r = regions[index]
                    if x0 <= r[2] and x1 >= r[0] and y0 <= r[3] and y1 >= r[1]:
                        return True
        return False


    def shapes(wire):
        it = odb.dbWirePathItr()
        it.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while it.getNextPath(path):
            while it.getNextShape(shape):
                yield shape.shape


    def over_edit(net):
        for s in shapes(net.getWire()):
            if s.isVia():
                if s.getTechVia() is not None and s.getTechVia().getBottomLayer().getName() not in low_layers:
                    continue
                x, y = s.getViaXY()
                if hits((x - 50, y - 50, x + 50, y + 50)):
                    return True
            elif s.getTechLayer().getName() in low_layers and hits((s.xMin(), s.yMin(), s.xMax(), s.yMax())):
                return True
        return False


    # the thread count pinned, as in the other stages
    run("set_thread_count %d" % int(os.environ.get("THREADS", "14")))
    run("source flow/setup.tcl")
    run("source flow/floorplan_settings.tcl")
    run("set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer")
    run("set_global_routing_layer_adjustment M2-$max_signal_layer 0.25")
    neighbours = [net for net in block.getNets() if signal(net) and net.getWire() is not None and over_edit(net)]
    say("%d held nets pass over the edit regions on M1 to M3 and are routed again" % len(neighbours))
    run("global_route -start_incremental")
    for net in neighbours:
        odb.dbWire.destroy(net.getWire())
    run("global_route -end_incremental -congestion_report_file %s/%s_congestion.rpt" % (report_dir, name))
    changed.extend(neighbours)
    for net in changed:
        if len(net.getGuides()) == 0:
            raise SystemExit("eco_route_held: %s has neither wires nor guides" % net.getName())
    run("pin_access")
    say("pin access done")

    held = []
    boxes = vias = 0
    for net in block.getNets():
        if not signal(net) or net.getWire() is None:
            continue
        special = odb.dbSWire.create(net, "ROUTED")
        for s in shapes(net.getWire()):
            if s.isVia():
                x, y = s.getViaXY()
                if s.getTechVia() is not None:
                    odb.dbSBox.create(special, s.getTechVia(), x, y, "NONE")
                else:
                    odb.dbSBox.create(special, s.getVia(), x, y, "NONE")
                vias += 1
            else:
                odb.dbSBox.create(special, s.getTechLayer(), s.xMin(), s.yMin(), s.xMax(), s.yMax(), "NONE")
                boxes += 1
        wire = net.getWire()
        wire.detach()
        net.setSpecial()
        net.clearGuides()
        held.append((net, wire))
    say("%d nets held as special wiring (%d segments, %d vias)" % (len(held), boxes, vias))

    run("detailed_route -output_drc %s/%s_drc.rpt -drc_report_iter_step 4 -verbose 1 -no_pin_access -droute_end_iter %d"
        % (report_dir, name, end_iter))
    say("detailed route done")

    for net, wire in held:
        for special in list(net.getSWires()):
            odb.dbSWire.destroy(special)
        net.clearSpecial()
        wire.attach(net)
    unrouted = [net.getName() for net in changed if net.getWire() is None]
    if unrouted:
        raise SystemExit("eco_route_held: %d changed nets without wires after the route: %s" % (len(unrouted), unrouted[:10]))
    say("%d held nets restored; every changed net routed" % len(held))
    run("drt::check_drc -output_file %s/%s_check_drc.rpt" % (report_dir, name))
    run("check_antennas -report_file %s/%s_antennas.txt" % (report_dir, name))
    design.writeDb(output_db)
    say("written %s" % output_db)


if not changed:
    # sys.exit(0) gives status 1 in openroad -python, so the script ends here by itself
    say("nothing to route")
    design.writeDb(output_db)
else:
    route()
