# Port quadrants for nextpnr
# Only block RAMs are held, each port's in the quadrant of its MAC pins and its
# MAC receive FIFO in a box beside its receive balls.
# The logic follows them, and constraining it as well left carry chains split
# between a region and the rest of the die, which the legalisers cannot place.
QUADRANTS = {
    0: (1, 1, 62, 47),      # upper left, bank 7
    1: (1, 48, 62, 94),     # lower left, bank 6
    2: (64, 1, 125, 47),    # upper right, bank 2
    3: (64, 48, 125, 94),   # lower right, bank 3
}

# MAC receive FIFO boxes, beside the receive balls
# The receive balls of ports 1 and 3 lie at tile rows 47 to 53, at the top edge of
# their quadrants, whose nearest EBR row (70) is 17 or more rows away, so a
# receiver between its pins and its FIFO crossed the die. EBR row 46 lies beside
# the receive balls of both ports of an edge, and each box holds the five sites
# of that row nearest its edge for the four block RAMs of the two ports' FIFOs.
RECEIVE_FIFO_STORE = "MAC receive FIFO"
RECEIVE_FIFO_BOXES = {
    0: (1, 40, 14, 52),     # left edge, row 46, columns 4 to 13
    1: (1, 40, 14, 52),
    2: (110, 40, 125, 52),  # right edge, row 46, columns 111 to 120
    3: (110, 40, 125, 52),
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

# create the regions from EBR sites alone
# Column 0, row 0 holds no EBR site, so each region starts without one. A receive
# FIFO box lies inside an upper quadrant, and its sites are left out of that quadrant.
problems = []
boxes = sorted(set(RECEIVE_FIFO_BOXES.values()))
for index, first in enumerate(boxes):
    for second in boxes[index + 1:]:
        if not (first[2] < second[0] or second[2] < first[0] or first[3] < second[1] or second[3] < first[1]):
            problems.append(f"receive FIFO boxes {first} and {second} overlap without being the same box")
for port in QUADRANTS:
    ctx.createRectangularRegion(f"port{port}", 0, 0, 0, 0)
for index in range(len(boxes)):
    ctx.createRectangularRegion(f"receive_fifo{index}", 0, 0, 0, 0)

def inside(location, box):
    x0, y0, x1, y1 = box
    return x0 <= location.x <= x1 and y0 <= location.y <= y1

sites = {port: 0 for port in QUADRANTS}
box_sites = {box: 0 for box in boxes}
total_sites = 0
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) != "DP16KD":
        continue
    total_sites += 1
    location = ctx.getBelLocation(bel)
    box = next((box for box in boxes if inside(location, box)), None)
    if box is not None:
        ctx.addBelToRegion(f"receive_fifo{boxes.index(box)}", bel)
        box_sites[box] += 1
        continue
    for port, quadrant in QUADRANTS.items():
        if inside(location, quadrant):
            ctx.addBelToRegion(f"port{port}", bel)
            sites[port] += 1

# constrain the block RAMs of each store by their hierarchical name
# A block RAM under a port's hierarchy that no store names stops the run, so that
# a new memory cannot stay out of the floorplan unseen.
counts = {(port, store): 0 for port in QUADRANTS for store in STORES}
shared = 0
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
        shared += 1
        continue
    if owner[1] == RECEIVE_FIFO_STORE and owner[0] in RECEIVE_FIFO_BOXES:
        ctx.constrainCellToRegion(name, f"receive_fifo{boxes.index(RECEIVE_FIFO_BOXES[owner[0]])}")
    else:
        ctx.constrainCellToRegion(name, f"port{owner[0]}")
    counts[owner] += 1

# report each region against its stated stores and its sites
for port in QUADRANTS:
    kept = [store for store in STORES if store != RECEIVE_FIFO_STORE or port not in RECEIVE_FIFO_BOXES]
    held = sum(counts[(port, store)] for store in kept)
    listing = ", ".join(f"{store} {counts[(port, store)]}" for store in kept)
    print(f"floorplan: port {port} region holds {held} block RAMs in {sites[port]} EBR sites ({listing})")
    for store, (pattern, stated) in STORES.items():
        if counts[(port, store)] == 0:
            problems.append(f"no block RAM matched {pattern.format(port=port)}, the hierarchy names changed")
        elif counts[(port, store)] != stated:
            problems.append(f"{store} of port {port}: {counts[(port, store)]} block RAMs matched, {stated} stated")
    if held > sites[port]:
        problems.append(f"port {port}: {held} block RAMs for {sites[port]} EBR sites")
# the receive FIFO boxes are shared by the two ports of an edge
for box in boxes:
    ports = [port for port, other in RECEIVE_FIFO_BOXES.items() if other == box]
    held = sum(counts[(port, RECEIVE_FIFO_STORE)] for port in ports)
    print(f"floorplan: receive FIFO box of ports {ports} holds {held} block RAMs in {box_sites[box]} EBR sites "
          f"(columns {box[0]} to {box[2]}, rows {box[1]} to {box[3]})")
    if held > box_sites[box]:
        problems.append(f"receive FIFO box of ports {ports}: {held} block RAMs for {box_sites[box]} EBR sites")
free = total_sites - sum(counts.values())
print(f"floorplan: {shared} shared block RAMs placed freely in {free} EBR sites left by the ports")

for problem in problems:
    print(f"floorplan: {problem}")
if problems:
    raise RuntimeError(f"floorplan: {len(problems)} problems, first: {problems[0]}")
