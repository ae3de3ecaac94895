# nextpnr --pre-place script: places the table memories and lane multipliers of the render core
#
# Lane part n (kernel n / 2, real or imaginary part) reads block n of all 16
# table memories and owns two multipliers in each of the six lanes. The 16
# blocks and 12 multipliers of a part go into one of eight regions, and the
# part's logic follows them. Left to itself the placer spreads a part's
# multipliers over the whole device.
import re

sites = {"MULT18X18D": [], "DP16KD": []}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in sites:
        loc = ctx.getBelLocation(bel)
        sites[kind].append((loc.y, loc.x, str(bel)))

# Four columns of the device, each with 12 to 15 multipliers and 12 to 14
# block RAMs per row. Even parts take the multiplier row y = 34 and the
# block RAM rows on either side, odd parts the row y = 58 and the two rows
# below it. The memories of slots 0 and 1 take the first block RAM row of a
# part and those of slots 2 and 3 the second, so each lane's word select
# for a slot reads from one row. The combiner's five multipliers go next to
# each other in the middle of row y = 10, which the parts leave free, so
# that its adders sit beside them. The other units' block RAMs are left to
# the placer.
columns = [(0, 31), (32, 63), (64, 94), (95, 125)]
rows = [{"MULT18X18D": [34], "DP16KD": [22, 46]},
        {"MULT18X18D": [58], "DP16KD": [70, 82]}]


def middle(kind, row, x0, x1, count):
    row_sites = sorted(s for s in sites[kind] if s[0] == row and x0 <= s[1] <= x1)
    start = (len(row_sites) - count) // 2
    if start < 0:
        raise RuntimeError("floorplan: %d %s wanted in row %d, x %d to %d" % (count, kind, row, x0, x1))
    return [s[2] for s in row_sites[start:start + count]]


combiner_mult = re.compile(r"u_combiner\.u_mult_(background|re|im|square|weight)\.u_dsp$")
lane_mult = re.compile(r"u_(quad|pair)\.g_lane\[(\d)\]\.u_lane\.g_part\[(\d)\]\.g_product\[(\d)\]\.u_mult\.u_dsp$")
table_ram = re.compile(r"g_memory\[(\d+)\]\.u_memory\.g_block\[(\d)\]\.u_ram$")
cells = {(part, kind): [] for part in range(8) for kind in sites}
combiner = {}
for name, cell in ctx.cells:
    match = combiner_mult.search(name)
    if match:
        combiner[match.group(1)] = name
        continue
    match = lane_mult.search(name)
    if match:
        lane = int(match.group(2)) + (4 if match.group(1) == "pair" else 0)
        cells[(int(match.group(3)), "MULT18X18D")].append((lane, int(match.group(4)), name))
        continue
    match = table_ram.search(name)
    if match:
        memory = int(match.group(1))
        cells[(int(match.group(2)), "DP16KD")].append((memory % 4 // 2, memory, name))

placed = 0
for (part, kind), members in sorted(cells.items()):
    x0, x1 = columns[part // 2]
    row_list = rows[part % 2][kind]
    members.sort()
    share = -(-len(members) // len(row_list))
    bels = []
    for i, row in enumerate(row_list):
        bels += middle(kind, row, x0, x1, min(share, len(members) - i * share))
    for member, bel in zip(members, bels):
        ctx.cells[member[-1]].setAttr("BEL", bel)
        placed += 1

order = ["background", "re", "im", "square", "weight"]
if sorted(combiner) != sorted(order):
    raise RuntimeError("floorplan: combiner multipliers %s" % sorted(combiner))
for member, bel in zip(order, middle("MULT18X18D", 10, 0, 125, len(order))):
    ctx.cells[combiner[member]].setAttr("BEL", bel)
    placed += 1

if placed != 8 * (16 + 12) + 5:
    raise RuntimeError("floorplan: %d cells placed, 229 expected" % placed)
print("floorplan: %d block RAMs and multipliers placed" % placed)
