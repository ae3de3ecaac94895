# nextpnr --pre-route script: write every placed cell and every net to placement.json, then stop
import json
import os

cells = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    cells[str(name)] = [loc.x, loc.y, loc.z, str(cell.type)]

def loads(net):
    # the binding hands out either a vector or a bare iterator
    try:
        return list(net.users)
    except TypeError:
        refs, it = [], net.users
        while True:
            try:
                refs.append(it.__next__())
            except StopIteration:
                return refs


nets = {}
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    users = [(str(u.cell.name), str(u.port)) for u in loads(net) if u.cell is not None]
    nets[str(name)] = [str(net.driver.cell.name), str(net.driver.port), users]

with open("placement.json", "w") as out:
    json.dump({"cells": cells, "nets": nets}, out)
print("placement.json: %d cells, %d nets" % (len(cells), len(nets)))
os._exit(0)
