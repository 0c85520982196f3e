# Block RAM sites for nextpnr-ecp5 (--pre-place)
#
# The static placer does not legalize this many block RAMs by itself, so every
# DP16KD is bound to its site in constraints/ebr_sites.txt before placement.
SITES = "constraints/ebr_sites.txt"

rams = set()
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        rams.add(name)

# bind in the order of the file
bound = set()
sites_used = set()
with open(SITES) as handle:
    for line in handle:
        if not line.strip() or line.startswith("#"):
            continue
        name, site = line.split()
        if name not in rams:
            raise RuntimeError("ebr_floorplan: %s lists %s, which is not a block RAM of the design" % (SITES, name))
        if name in bound or site in sites_used:
            raise RuntimeError("ebr_floorplan: %s gives %s or %s twice" % (SITES, name, site))
        ctx.bindBel(site, ctx.cells[name], STRENGTH_USER)
        bound.add(name)
        sites_used.add(site)

missing = sorted(rams - bound)
if missing:
    raise RuntimeError("ebr_floorplan: no site for %d block RAMs, first %s" % (len(missing), missing[0]))
print("ebr_floorplan: %d block RAMs bound" % len(bound))
