# Armyworm ECO: the start wires' use of the global-route grid
#
# Runs in `openroad -python`. Writes, for every routed signal net, each wire
# segment that runs in its layer's preferred direction across a gcell
# boundary, as "net layer x0 y0 x1 y1" in database units. The guide step
# blocks those tracks for its global route in place of the wires themselves,
# but for the nets that it routes again.
import os
import sys

import odb


def fail(message):
    print(f"wires: FAIL: {message}")
    sys.exit(1)


for name in ("ECO_WIRES_ODB", "ECO_WIRES_OUT"):
    if name not in os.environ:
        fail(f"set {name}")
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_WIRES_ODB"])
if db.getChip() is None:
    fail(f"{os.environ['ECO_WIRES_ODB']} holds no design")
block = db.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None:
    fail("the database has no gcell grid")
xs = grid.getGridX()
ys = grid.getGridY()
if len(xs) < 2 or len(ys) < 2:
    fail("the gcell grid has fewer than two lines")
step_x = xs[1] - xs[0]
step_y = ys[1] - ys[0]
direction = {}
for layer in db.getTech().getLayers():
    if layer.getRoutingLevel() > 0:
        direction[layer.getName()] = layer.getDirection()

D = odb.dbWireDecoder
segments = 0
nets = 0
with open(os.environ["ECO_WIRES_OUT"], "w") as out:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        name = net.getName()
        wire = net.getWire()
        if wire is None:
            continue
        nets += 1
        decoder = D()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            op = decoder.next()
            if op == D.END_DECODE:
                break
            if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
                layer = decoder.getLayer()
                last = None
            elif op in (D.POINT, D.POINT_EXT):
                point = decoder.getPoint()
                point = (point[0], point[1])
                if last is not None and layer is not None:
                    half = layer.getWidth() // 2
                    if direction.get(layer.getName()) == "HORIZONTAL":
                        if point[1] == last[1] and point[0] != last[0]:
                            a, b = sorted((point[0], last[0]))
                            if a // step_x != b // step_x:
                                out.write(f"{name} {layer.getName()} {a} {point[1] - half} {b} {point[1] + half}\n")
                                segments += 1
                    elif point[0] == last[0] and point[1] != last[1]:
                        a, b = sorted((point[1], last[1]))
                        if a // step_y != b // step_y:
                            out.write(f"{name} {layer.getName()} {point[0] - half} {a} {point[0] + half} {b}\n")
                            segments += 1
                last = point
            elif op in (D.VIA, D.TECH_VIA):
                via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
                top = via.getTopLayer()
                bottom = via.getBottomLayer()
                layer = bottom if layer is not None and layer.getName() == top.getName() else top
if nets == 0:
    fail("no routed net")
print(f"wires: {segments} segments across gcell boundaries on {nets} routed nets")
