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

# block RAMs of one port by instance name, with the count of each store
STORES = {
    "line buffer": ("g_port[{port}].segment_engine.buffer.", 8),
    "MAC transmit FIFO": ("g_port[{port}].port_mac.transmit_fifo.", 8),
    "MAC receive FIFO": ("g_port[{port}].port_mac.receive_fifo.", 2),
    "receive buffer": ("g_port[{port}].receive.buffer.", 16),
    "fetch ring": ("fetcher.port[{port}].ring.", 4),
    "flow cache": ("g_port[{port}].header_engine.cache.", 2),
}

# shared block RAMs held in a port's quadrant, with the count of each store
# The card-to-host FIFO feeds the link transmitter by bank 3 every beat, and
# placed freely it landed mid-die, four columns of routing from the CRC terms.
SHARED_STORES = {
    "card-to-host FIFO": ("link.core.c2h_fifo.", 4, 3),
}

# create one region a port
for port, (x0, y0, x1, y1) in QUADRANTS.items():
    ctx.createRectangularRegion(f"port{port}", x0, y0, x1, y1)

# count the EBR sites of each region
sites = {port: 0 for port in QUADRANTS}
total_sites = 0
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) != "DP16KD":
        continue
    total_sites += 1
    location = ctx.getBelLocation(bel)
    for port, (x0, y0, x1, y1) in QUADRANTS.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[port] += 1

# constrain the block RAMs of each store by their hierarchical name
# A block RAM under a port's hierarchy that no store names stops the run, so that
# a new memory cannot stay out of the floorplan unseen.
counts = {(port, store): 0 for port in QUADRANTS for store in STORES}
shared = 0
problems = []
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    owner = None
    for port in QUADRANTS:
        for store, (pattern, _) in STORES.items():
            if name.startswith(pattern.format(port=port)):
                owner = (port, store)
        if owner is None and name.startswith((f"g_port[{port}].", f"fetcher.port[{port}].")):
            problems.append(f"block RAM {name} of port {port} is in no store")
    if owner is None:
        for store, (pattern, _, port) in SHARED_STORES.items():
            if name.startswith(pattern):
                owner = (port, store)
    if owner is None:
        shared += 1
        continue
    ctx.constrainCellToRegion(name, f"port{owner[0]}")
    counts[owner] = counts.get(owner, 0) + 1

# report each region against its stated stores and its sites
for store, (pattern, stated, port) in SHARED_STORES.items():
    found = counts.get((port, store), 0)
    print(f"floorplan: {store}: {found} block RAMs held in the port {port} region")
    if found != stated:
        problems.append(f"{store}: {found} block RAMs matched {pattern}, {stated} stated")
for port in QUADRANTS:
    held = sum(count for (owner, _), count in counts.items() if owner == port)
    listing = ", ".join(f"{store} {counts[(port, store)]}" for store in STORES)
    print(f"floorplan: port {port} region holds {held} block RAMs in {sites[port]} EBR sites ({listing})")
    for store, (pattern, stated) in STORES.items():
        if counts[(port, store)] == 0:
            problems.append(f"no block RAM matched {pattern.format(port=port)}, the hierarchy names changed")
        elif counts[(port, store)] != stated:
            problems.append(f"{store} of port {port}: {counts[(port, store)]} block RAMs matched, {stated} stated")
    if held > sites[port]:
        problems.append(f"port {port}: {held} block RAMs for {sites[port]} EBR sites")
free = total_sites - sum(counts.values())
print(f"floorplan: {shared} shared block RAMs placed freely in {free} EBR sites left by the ports")

for problem in problems:
    print(f"floorplan: {problem}")
if problems:
    raise RuntimeError(f"floorplan: {len(problems)} problems, first: {problems[0]}")
