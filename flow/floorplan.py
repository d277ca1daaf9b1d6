# Port quadrants for nextpnr
# Only the block RAMs of each port are held in the quadrant of its MAC pins.
# The logic follows them, and constraining it as well left carry chains split
# between a region and the rest of the die, which the legalisers cannot place.
QUADRANTS = {
    0: (1, 1, 62, 47),      # upper left, bank 7
    1: (1, 48, 62, 94),     # lower left, bank 6
    2: (64, 1, 125, 47),    # upper right, bank 2
    3: (64, 48, 125, 94),   # lower right, bank 3
}

# create one region a port
for port, (x0, y0, x1, y1) in QUADRANTS.items():
    ctx.createRectangularRegion(f"port{port}", x0, y0, x1, y1)

# constrain the block RAMs of each port by their hierarchical name
prefixes = {port: (f"g_port[{port}].", f"fetcher.port[{port}].") for port in QUADRANTS}
counts = {port: 0 for port in QUADRANTS}
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    for port, names in prefixes.items():
        if name.startswith(names):
            ctx.constrainCellToRegion(name, f"port{port}")
            counts[port] += 1
            break

for port, count in counts.items():
    print(f"floorplan: port {port} quadrant holds {count} block RAMs")
    if count == 0:
        raise RuntimeError(f"floorplan: no block RAM matched port {port}, the hierarchy names changed")
