# nextpnr pre-route script: the placed location of every cell, so that a run
# stopped in routing still leaves its placement for the record
import os

with open(os.environ["PLACEMENT_TSV"], "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        handle.write(f"{name}\t{cell.type}\t{location.x}\t{location.y}\n")
