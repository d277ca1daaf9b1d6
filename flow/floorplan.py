# Port quadrants for nextpnr
# Each port's engines stay in the quadrant of its MAC pins, so the ring and
# line-buffer block RAMs come from the rows nearest that quadrant.
QUADRANTS = {
    0: (1, 1, 62, 47),      # upper left, bank 7
    1: (1, 48, 62, 94),     # lower left, bank 6
    2: (64, 1, 125, 47),    # upper right, bank 2
    3: (64, 48, 125, 94),   # lower right, bank 3
}

# create one region a port
for port, (x0, y0, x1, y1) in QUADRANTS.items():
    ctx.createRectangularRegion(f"port{port}", x0, y0, x1, y1)

# constrain the cells of each port by their hierarchical name
prefixes = {port: (f"g_port[{port}].", f"fetcher.port[{port}].") for port in QUADRANTS}
counts = {port: 0 for port in QUADRANTS}
for name, cell in ctx.cells:
    for port, names in prefixes.items():
        if name.startswith(names) and cell.type not in ("TRELLIS_IO", "IDDRX1F", "ODDRX1F", "DCCA"):
            ctx.constrainCellToRegion(name, f"port{port}")
            counts[port] += 1
            break

for port, count in counts.items():
    print(f"floorplan: port {port} quadrant holds {count} cells")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matched port {port}, the hierarchy names changed")
