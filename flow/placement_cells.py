# nextpnr --pre-route script: writes the placed site of every cell to placed_cells.json beside the log
import json
import os

cells = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    cells[str(name)] = [loc.x, loc.y, str(cell.type)]

with open(os.environ.get("PLACED_CELLS", "placed_cells.json"), "w") as out:
    json.dump(cells, out)
