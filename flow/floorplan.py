import re

# BLOCK RAM SITES
# The device has four rows of 52 block RAM sites. Each unit gets a run of neighbouring
# sites next to where its logic belongs: the lanes on the left by their RGMII pins (ports 2
# and 3 above, 0 and 1 below), the ring array in the middle, each staging requester's FIFOs
# at the right end of the row nearest its user, and the trace buffer in the middle of the
# bottom row, where the top row had left the upper middle of the die the most congested.
# The few remaining block RAMs are left to the placer.
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        match = re.match(r"X(\d+)/Y(\d+)/", str(bel))
        sites.setdefault(int(match.group(2)), []).append((int(match.group(1)), bel))
for row in (22, 46, 70, 82):
    if len(sites.get(row, [])) != 52:
        raise SystemExit(f"floorplan: block RAM row {row} has {len(sites.get(row, []))} sites, 52 expected")
    sites[row].sort(key=lambda site: site[0])

rams = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        rams.append((name, cell))


# nextpnr runs this script with separate global and local names, so the helpers below
# take what they use as arguments.
def natural(name, re=re):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def place(pattern, runs, count, ctx=ctx, rams=rams, sites=sites, re=re, natural=natural,
          strength=STRENGTH_USER):
    cells = sorted([(name, cell) for name, cell in rams if re.search(pattern, name)],
                   key=lambda item: natural(item[0]))
    if len(cells) != count:
        raise SystemExit(f"floorplan: {len(cells)} block RAMs match {pattern}, {count} expected")
    targets = [sites[row][index] for row, first, size in runs for index in range(first, first + size)]
    for (name, cell), (_, bel) in zip(cells, targets):
        ctx.bindBel(bel, cell, strength)
    return len(cells)


placed = 0

# LANES
# Receive FIFO and steering buffer in the row nearer the pins, the lane core's memories in
# the outer row.
LANE_ROWS = {3: (46, 22, 0), 2: (46, 22, 8), 1: (70, 82, 8), 0: (70, 82, 0)}
for lane, (near, outer, first) in LANE_ROWS.items():
    placed += place(rf"g_lane\[{lane}\]\.u_lane\.(u_mac_rx|u_steer)\.", [(near, first, 8)], 8)
    placed += place(rf"g_lane\[{lane}\]\.u_lane\.u_core\.", [(outer, first, 8)], 8)

# RING ARRAY
# Bank b, way w takes site 16 + 4b + w, its low half in row 46 and its high half in row 70,
# so that a bank's four pairs sit side by side under one write and one read port.
ring = 0
for name, cell in rams:
    match = re.search(r"u_array\.g_bank\[(\d+)\]\.g_way\[(\d+)\]\.u_(low|high)\.", name)
    if not match:
        continue
    bank, way, half = int(match.group(1)), int(match.group(2)), match.group(3)
    row = 46 if half == "low" else 70
    ctx.bindBel(sites[row][16 + 4 * bank + way][1], cell, STRENGTH_USER)
    ring += 1
if ring != 64:
    raise SystemExit(f"floorplan: {ring} ring array block RAMs found, 64 expected")
placed += ring

# STAGING FIFOS AND TRACE BUFFER
placed += place(r"u_staging\.g_req\[[23]\]\.u_(rsp|wd)_fifo\.", [(22, 44, 8)], 8)
placed += place(r"u_staging\.g_req\[[01]\]\.u_(rsp|wd)_fifo\.", [(82, 44, 8)], 8)
placed += place(r"u_staging\.g_req\[4\]\.u_(rsp|wd)_fifo\.", [(46, 48, 4)], 4)
placed += place(r"u_staging\.g_req\[5\]\.u_(rsp|wd)_fifo\.", [(70, 48, 4)], 4)
placed += place(r"u_trace\.g_ram\[\d+\]\.", [(82, 16, 20)], 20)

# WRITE-DATA FIFO OUTPUT COPIES
# A block RAM output takes about 4.1 ns from the SDRAM clock, which leaves under 3 ns of
# route to the first flop. The placer pulls that flop (mem_copy) halfway to the SDRAM
# logic, up to 58 columns away, so each copy is bound to the flop sites nearest its
# memories, two to a slice, which share the copy's clock and reset. The consumer's FIFO is
# distributed RAM and has no copy to bind.
flop_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        spot = ctx.getBelLocation(bel)
        flop_sites.setdefault((spot.x, spot.y), []).append(bel)

copy_flops = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and re.search(r"u_wd_fifo\.g_out\.mem_copy", name):
        copy_flops.append((name, cell))

held = 0
for requester in range(6):
    pattern = rf"u_staging\.g_req\[{requester}\]\.u_wd_fifo\."
    spots = [ctx.getBelLocation(cell.bel) for name, cell in rams if re.search(pattern, name)]
    if not spots:
        continue
    centre_x = sum(spot.x for spot in spots) / len(spots)
    centre_y = spots[0].y
    tiles = sorted(flop_sites, key=lambda tile: (abs(tile[0] - centre_x) + abs(tile[1] - centre_y), tile))
    free = [bel for tile in tiles for bel in sorted(flop_sites[tile], key=str) if ctx.checkBelAvail(bel)]
    copies = sorted([item for item in copy_flops if re.search(pattern, item[0])], key=lambda item: natural(item[0]))
    if not copies:
        raise SystemExit(f"floorplan: no output copy flop matches {pattern}")
    for name, cell in copies:
        while free:
            bel = free.pop(0)
            ctx.bindBel(bel, cell, STRENGTH_USER)
            if ctx.isBelLocationValid(bel, False):
                break
            ctx.unbindBel(bel)
        else:
            raise SystemExit(f"floorplan: no flop site left for {name}")
        held += 1

print(f"floorplan: {placed} block RAMs placed, {held} write-data FIFO output flops held beside them")
