# ----------------------------------------------------------------------------
# floorplan.py  hard-block sites for nextpnr-ecp5 --pre-place
# ----------------------------------------------------------------------------
# The static placer scatters the three multipliers and three block RAMs of an
# engine over the whole die, so their operand and product buses cross it. The
# hard blocks are therefore bound here and the fabric logic follows them.
import re

ENGINES_PER_HALF = 12
ENGINE_BLOCKS    = 3
DDC_LANES        = 8

# Rows are counted from the top of the die and sites from its left edge.
# Both halves spread over their whole rows. Half 0 kept clear of the capture
# columns (sites 8 to 43) crowded its engines into the top third of the die,
# which held most of the router's overuse (runs/full_size_pnr.md, R30).
HALF_DSP_ROW   = {0: 0, 1: 2}
HALF_EBR_ROW   = {0: 0, 1: 2}
HALF_SITES     = {0: (0, 52), 1: (0, 52)}
DDC_DSP_ROW    = 1

# The static placer can leave block RAMs overlapping for thousands of
# iterations when some of them are free, so every other block RAM is bound
# too: the network's and the transient unit's in the fourth row beside
# their logic, the rest in the second row, each group on consecutive sites,
# centred, in name order.
OTHER_EBR_ROW   = 1
NETWORK_EBR_ROW = 3

ENGINE_MULT = re.compile(r"(^|\.)half\[(\d)\]\.engine\[(\d+)\]\.mac\.multiplier_([123])\.mult$")
ENGINE_RAM  = re.compile(r"(^|\.)half\[(\d)\]\.engine\[(\d+)\]\.mac\.tile\.block\[([012])\]\.ram$")
DDC_MULT    = re.compile(r"(^|\.)g_converter\[(\d)\]\.g_lane\[(\d)\]\.u_element\.multiplier\.mult$")


class FloorplanError(Exception):
    pass


# ---------------------------------------------------------------- device rows
def rows_of(bel_type):
    table = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) != bel_type:
            continue
        x, y, _ = str(bel).split("/")
        table.setdefault(int(y[1:]), []).append((int(x[1:]), bel))
    return [[bel for _, bel in sorted(table[y], key=lambda site: site[0])] for y in sorted(table)]


dsp_rows = rows_of("MULT18X18D")
ebr_rows = rows_of("DP16KD")

if [len(row) for row in dsp_rows] != [52, 52, 52] or [len(row) for row in ebr_rows] != [52] * 4:
    raise FloorplanError("floorplan: device rows are not those of the LFE5U-85F")


# ---------------------------------------------------------------- sites
# Engine p of a half takes three neighbouring sites from first + count p / 12
# of its rows, so the twelve engines of a chain sit in order across the die.
def engine_site(rows, row, half, position, block):
    first, count = HALF_SITES[half]
    return rows[row][first + position * count // ENGINES_PER_HALF + block]


# Converters 0 and 1 enter on the left bank, 2 and 3 on the right, so their
# elements take the two halves of the middle multiplier row. Sixteen elements
# on consecutive sites left the capture corner the most congested part of the
# die (runs/full_size_pnr.md, section 10), so each side's elements are spread
# evenly over its half.
def ddc_site(converter, lane):
    row = dsp_rows[DDC_DSP_ROW]
    span = len(row) // 2
    index = (converter % 2) * DDC_LANES + lane
    return row[(converter // 2) * span + index * span // (2 * DDC_LANES)]


# ---------------------------------------------------------------- binding
bound = {"engine multiplier": 0, "engine block RAM": 0, "downconverter multiplier": 0,
         "other block RAM": 0}
multipliers = 0
block_rams = 0
other_rams = []
network_rams = []

for item in ctx.cells:
    name, cell = item.first, item.second
    kind = str(cell.type)
    multipliers += kind == "MULT18X18D"
    block_rams += kind == "DP16KD"
    engine_mult = ENGINE_MULT.search(name) if kind == "MULT18X18D" else None
    engine_ram  = ENGINE_RAM.search(name) if kind == "DP16KD" else None
    ddc_mult    = DDC_MULT.search(name) if kind == "MULT18X18D" else None

    if engine_mult:
        half, position, block = int(engine_mult.group(2)), int(engine_mult.group(3)), int(engine_mult.group(4)) - 1
        site = engine_site(dsp_rows, HALF_DSP_ROW[half], half, position, block)
        group = "engine multiplier"
    elif engine_ram:
        half, position, block = int(engine_ram.group(2)), int(engine_ram.group(3)), int(engine_ram.group(4))
        site = engine_site(ebr_rows, HALF_EBR_ROW[half], half, position, block)
        group = "engine block RAM"
    elif ddc_mult:
        site = ddc_site(int(ddc_mult.group(2)), int(ddc_mult.group(3)))
        group = "downconverter multiplier"
    elif kind == "DP16KD" and name.startswith(("u_core.u_net.", "u_core.u_transient.")):
        network_rams.append((name, cell))
        continue
    elif kind == "DP16KD":
        other_rams.append((name, cell))
        continue
    else:
        continue

    if not ctx.checkBelAvail(site):
        raise FloorplanError("floorplan: site %s for %s is taken" % (site, name))
    ctx.bindBel(site, cell, STRENGTH_USER)
    bound[group] += 1

def bind_centred(rams, row_index):
    row = ebr_rows[row_index]
    first = (len(row) - len(rams)) // 2
    if first < 0:
        raise FloorplanError("floorplan: %d block RAMs do not fit one row" % len(rams))
    for index, (name, cell) in enumerate(sorted(rams, key=lambda entry: entry[0])):
        site = row[first + index]
        if not ctx.checkBelAvail(site):
            raise FloorplanError("floorplan: site %s for %s is taken" % (site, name))
        ctx.bindBel(site, cell, STRENGTH_USER)
    bound["other block RAM"] += len(rams)


bind_centred(other_rams, OTHER_EBR_ROW)
bind_centred(network_rams, NETWORK_EBR_ROW)

# ---------------------------------------------------------------- logic regions
# The static placer spreads logic without hard blocks over the whole die at
# the average density, so a unit's own paths grow long and a region that
# holds one unit alone fills with others and cannot be legalised. The die is
# therefore split into bands that every unit belongs to, each sized to about
# two thirds of its flip-flop and LUT sites. Columns X and rows Y are device
# tiles, inclusive; the first matching prefix decides.
REGIONS = [
    ("capture_right", 114, 4, 125, 60, ("u_core.u_capture.g_converter[2].",
                                        "u_core.u_capture.g_converter[3].")),
    ("capture_left",  1,   4, 12, 60,  ("u_core.u_capture.g_converter[0].",
                                        "u_core.u_capture.g_converter[1].",
                                        "u_core.u_capture.u_spi.", "u_core.u_capture.")),
    ("phy_status",    44,  1, 90, 8,   ("u_core.u_net.g_port[0].rx_status.",
                                        "u_core.u_net.g_port[1].rx_status.",
                                        "u_core.u_net.g_port[0].rgmii_tx.",
                                        "u_core.u_net.g_port[1].rgmii_tx.")),
    ("upper",         13,  1, 113, 31, ("u_core.u_engines.half[0].",)),
    ("lower",         1,  57, 125, 94, ("u_core.u_engines.half[1].", "u_core.u_net.",
                                        "u_core.u_regs.", "u_core.u_sdram.",
                                        "u_core.u_transient.")),
    ("centre",        13, 32, 113, 56, ("u_core.u_ddc.", "u_core.u_engines.")),
]
REGION_TYPES = ("TRELLIS_FF",)

def region_of(name):
    for region, x0, y0, x1, y1, prefixes in REGIONS:
        if name.startswith(prefixes):
            return region
    return None


# Only flip-flops are constrained. The packer pairs a LUT with a flip-flop
# that it feeds, also across units, and a pair whose two cells name different
# regions can never be legalised; the LUTs follow their flip-flops instead.
owner = {}
for item in ctx.cells:
    name, cell = item.first, item.second
    if str(cell.type) in REGION_TYPES:
        owner[name] = region_of(name)

# The regions are not applied. On the netlists of R22 and R26 they cost a
# third more wire and the router diverged, so the placer places the logic
# freely around the bound hard blocks (runs/full_size_pnr.md, section 5).
APPLY_REGIONS = False

if APPLY_REGIONS:
    constrained = {region: 0 for region, *_ in REGIONS}
    for region, x0, y0, x1, y1, prefixes in REGIONS:
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for name, region in owner.items():
        if region is not None:
            ctx.constrainCellToRegion(name, region)
            constrained[region] += 1
    for region, count in constrained.items():
        print("floorplan: region %-14s %6d flip-flops" % (region, count))
        if count == 0 and bound["downconverter multiplier"]:
            raise FloorplanError("floorplan: region %s holds no flip-flop of the whole design" % region)


# ---------------------------------------------------------------- pin-side registers
# The SDRAM command, CKE and DQM pin registers take an asynchronous reset that
# must be released within half a clk cycle. nextpnr does not time that path,
# so nothing pulls its source register towards the pins, which lie between
# X114/Y95 and X126/Y74. That register is kept in a region beside them.
PIN_REGIONS = [
    ("sdram_pin_reset", 116, 84, 124, 92, "u_core.u_sdram.u_io.pin_reset"),
]

for region, x0, y0, x1, y1, prefix in PIN_REGIONS:
    members = [name for name in owner if name.startswith(prefix)]
    if not members and not bound["downconverter multiplier"]:
        continue
    if len(members) != 1:
        raise FloorplanError("floorplan: region %s matches %d flip-flops" % (region, len(members)))
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    ctx.constrainCellToRegion(members[0], region)
    bound[region] = 1


# ---------------------------------------------------------------- check
# Every multiplier and block RAM must be bound; the engine array run out of
# context has no downconverter, so only the engine counts are fixed.
for group, count in bound.items():
    print("floorplan: %-26s %3d bound" % (group, count))

engine_blocks = 2 * ENGINES_PER_HALF * ENGINE_BLOCKS
if bound["engine multiplier"] != engine_blocks or bound["engine block RAM"] != engine_blocks:
    raise FloorplanError("floorplan: engine hard blocks bound %d and %d, %d expected"
                         % (bound["engine multiplier"], bound["engine block RAM"], engine_blocks))
if bound["engine block RAM"] + bound["other block RAM"] != block_rams:
    raise FloorplanError("floorplan: %d block RAMs in the design, %d bound"
                         % (block_rams, bound["engine block RAM"] + bound["other block RAM"]))
if bound["engine multiplier"] + bound["downconverter multiplier"] != multipliers:
    raise FloorplanError("floorplan: %d multipliers in the design, %d bound"
                         % (multipliers, bound["engine multiplier"] + bound["downconverter multiplier"]))
