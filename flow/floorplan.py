import re

# BLOCK RAM ROWS
# Bank b, way w of the ring array takes the (4b + w)-th of 32 neighbouring sites in the
# middle of two block RAM rows, its low half in the upper row and its high half in the lower
# one, so that a bank's four pairs sit side by side under one write and one read port.
ROWS = (46, 70)
FIRST = 10

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        match = re.match(r"X(\d+)/Y(\d+)/", str(bel))
        sites.setdefault(int(match.group(2)), []).append((int(match.group(1)), bel))
for row in ROWS:
    if len(sites.get(row, [])) < FIRST + 32:
        raise SystemExit(f"floorplan: block RAM row {row} has {len(sites.get(row, []))} sites")
    sites[row].sort(key=lambda site: site[0])

# RING ARRAY
placed = 0
for name, cell in ctx.cells:
    match = re.search(r"u_array\.g_bank\[(\d+)\]\.g_way\[(\d+)\]\.u_(low|high)\.", name)
    if cell.type != "DP16KD" or not match:
        continue
    bank, way, half = int(match.group(1)), int(match.group(2)), match.group(3)
    row = ROWS[0] if half == "low" else ROWS[1]
    ctx.bindBel(sites[row][FIRST + 4 * bank + way][1], cell, STRENGTH_USER)
    placed += 1
if placed != 64:
    raise SystemExit(f"floorplan: {placed} ring array block RAMs found, 64 expected")
print(f"floorplan: 64 ring array block RAMs placed in rows {ROWS[0]} and {ROWS[1]}")
