# ============================================================================
# floorplan.py
# Shell regions by hierarchy name, run by nextpnr --pre-place
# ============================================================================
#
# Cell names keep the instance path of the flattened design (yosys autoname),
# so every cell under a shell instance is bound to that instance's region.
# Both variants share these regions; the core takes whatever is left.

# ----------------------------------------------------------------------------
# Regions, in tile coordinates (x 0 to 126, y 0 to 95 on the LFE5U-85F)
# ----------------------------------------------------------------------------

REGIONS = {
    #  name            x0   y0   x1   y1
    "ports_left":   (   2,  38,  38,  93),
    "ports_right":  (  88,  38, 124,  93),
    "sram_top":     (  30,   2,  96,  12),
    "host_upper":   (   2,   2,  28,  36),
}

# Instance path prefix and its region
BINDINGS = [("port[%d]." % p, "ports_left") for p in range(4)] + \
           [("egress[%d]." % p, "ports_left") for p in range(4)] + \
           [("port[%d]." % p, "ports_right") for p in range(4, 8)] + \
           [("egress[%d]." % p, "ports_right") for p in range(4, 8)] + \
           [("sram_ctrl.", "sram_top"),
            ("host_interface.", "host_upper")]

# ----------------------------------------------------------------------------
# Constrain
# ----------------------------------------------------------------------------

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

bound = dict((region, 0) for region in REGIONS)
for name, cell in ctx.cells:
    # I/O cells and their IOLOGIC follow the pin plan, not a region
    if cell.type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYG", "EHXPLLL"):
        continue
    for prefix, region in BINDINGS:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            bound[region] += 1
            break

for region in sorted(bound):
    print("floorplan: %-12s %6d cells" % (region, bound[region]))
if sum(bound.values()) == 0:
    raise RuntimeError("floorplan: no cell matched a shell instance path")
