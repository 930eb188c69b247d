# ============================================================================
# floorplan.py
# Shell regions by hierarchy name, run by nextpnr --pre-place
# ============================================================================
#
# Cell names keep the instance path of the flattened design (yosys autoname),
# so the cells under a shell instance are found by prefix. Both variants share
# these regions; the core takes whatever is left. Run again by --pre-route,
# the script reports how much of each shell instance landed in its region.

import re

# ----------------------------------------------------------------------------
# Regions, in tile coordinates (x 0 to 126, y 0 to 95 on the LFE5U-85F)
# ----------------------------------------------------------------------------

REGIONS = {
    #  name            x0   y0   x1   y1
    "ports_left":   (   1,  31,  50,  94),
    "ports_right":  (  76,  31, 125,  94),
    "sram_top":     (  52,   1, 110,  12),
    "host_upper":   (   1,   1,  50,  29),
}

# In variant B, whose four engines hold one group of four lanes each, the 80
# rule lane RAMs take half of one upper block RAM row per engine. Placed
# freely, the lanes of one engine spread over both upper rows and the whole
# width of the device, and router1 did not finish within a working session.
# Variant A routes without these regions, and with them its state engine was
# pushed apart and missed state_clk on three routed seeds of three.
LANE_REGIONS = {
    #  group        x0   y0   x1   y1
    "lanes_0":  (   1,  22,  64,  22),
    "lanes_1":  (   1,  46,  64,  46),
    "lanes_2":  (  66,  22, 125,  22),
    "lanes_3":  (  66,  46, 125,  46),
}
LANE_RAM = re.compile(r"rule_engines\.engine\[(\d+)\]\.search\.lane\[(\d+)\]\.comparator\.memory")
LANES_PER_GROUP = 4

# Instance path prefix and its region
BINDINGS = [("port[%d]." % p, "ports_left") for p in range(4)] + \
           [("egress[%d]." % p, "ports_left") for p in range(4)] + \
           [("port[%d]." % p, "ports_right") for p in range(4, 8)] + \
           [("egress[%d]." % p, "ports_right") for p in range(4, 8)] + \
           [("counter_node_left.", "ports_left"),
            ("counter_node_right.", "ports_right"),
            ("sram_ctrl.", "sram_top"),
            ("host_interface.", "host_upper")]

# Flip-flops and hard blocks are bound and the logic between them follows by
# wirelength. The static placer tests regions only in its final strict
# legalisation, and with every logic cell of the port regions bound as well it
# stayed there for over 20 minutes without an end.
BOUND_TYPES = ("TRELLIS_FF", "DP16KD", "MULT18X18D")

# The output slots of the ingress streams follow by wirelength as well. With
# their 1,184 flip-flops bound, the strict legalisation of variant A stalled
# on three seeds of four; unbound, the stalled seed 2 legalised.
#
# The rule loader writes the lanes across the die, so the solver pulls its
# registers far out of the host region. Bound, the 170 flip-flops of its rule
# word, which take the same byte bits and share their reset, took each other's
# sites without end in the strict legalisation (variant A seed 4, variant B
# seeds 1 and 3 of 7196ffd), so the rule word follows by wirelength. With the
# whole loader following, its 16-level rule word enable path stretched and
# missed core_clk on two seeds of variant B.
#
# The SRAM command registers take the state engine's command from the middle
# of the die, and their 91 flip-flops, bound, displaced each other in the same
# way (variant A seed 3 of 2bf0557, variant B seed 1 of 86fde59), so they
# follow by wirelength too.
FOLLOWING_NAMES = (".slot_even", ".slot_odd", "host_interface.loader.rule_word",
                   "sram_ctrl.issue_data", "sram_ctrl.issue_address")


# A flip-flop fed by a carry chain or a distributed RAM is packed into the
# cluster of that chain or RAM, and the strict legaliser retries a cluster
# without a limit while any bound member has no free site of the cluster's
# shape inside its region. The committed seed of variant A stalled there at
# 6e2bee7, so these flip-flops follow their cluster by wirelength.
CLUSTER_MODES = ("CCU2", "DPRAM")


def in_cluster(cell):
    port = cell.ports["DI"] if "DI" in cell.ports else None
    if port is None or port.net is None or port.net.driver is None:
        return False
    driver = port.net.driver.cell
    return driver is not None and driver.type == "TRELLIS_COMB" and \
        "MODE" in driver.params and driver.params["MODE"] in CLUSTER_MODES


def is_bound(name, cell):
    if cell.type not in BOUND_TYPES or any(part in name for part in FOLLOWING_NAMES):
        return False
    return cell.type != "TRELLIS_FF" or not in_cluster(cell)

# The static placer never returns when a region cannot hold its bound cells,
# so their fill is checked first. The logic that follows is only reported, as
# it may spill over the edge of its region.
FILL_LIMIT = 0.60


def lane_rams():
    lanes = {}
    for name, cell in ctx.cells:
        match = LANE_RAM.match(name)
        if cell.type == "DP16KD" and match:
            lanes.setdefault((int(match.group(1)), int(match.group(2))), []).append((name, cell))
    per_engine = max(lane for engine, lane in lanes) + 1 if lanes else 0
    groups = {}
    if per_engine != LANES_PER_GROUP:
        return groups
    for (engine, lane), names in lanes.items():
        group = "lanes_%d" % ((engine * per_engine + lane) // LANES_PER_GROUP)
        groups.setdefault(group, []).extend(names)
    return groups


def region_of(name):
    for prefix, region in BINDINGS:
        if name.startswith(prefix):
            return region
    return None


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def constrain():
    # Sites per region
    sites = dict((region, {}) for region in REGIONS)
    ram_sites = dict((region, 0) for region in LANE_REGIONS)
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        bel_type = ctx.getBelType(bel)
        for region, (x0, y0, x1, y1) in REGIONS.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                sites[region][bel_type] = sites[region].get(bel_type, 0) + 1
        for region, (x0, y0, x1, y1) in LANE_REGIONS.items():
            if bel_type == "DP16KD" and x0 <= location.x <= x1 and y0 <= location.y <= y1:
                ram_sites[region] += 1

    # Regions and bindings
    for region, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)

    bound  = dict((region, {}) for region in REGIONS)
    follow = dict((region, {}) for region in REGIONS)
    free   = dict((region, {}) for region in REGIONS)
    for name, cell in ctx.cells:
        region = region_of(name)
        if region is None:
            continue
        if not is_bound(name, cell):
            follow[region][cell.type] = follow[region].get(cell.type, 0) + 1
        elif sites[region].get(cell.type, 0) == 0:
            free[region][cell.type] = free[region].get(cell.type, 0) + 1
        else:
            ctx.constrainCellToRegion(name, region)
            bound[region][cell.type] = bound[region].get(cell.type, 0) + 1

    # Rule lane RAMs of variant B
    for group, names in sorted(lane_rams().items()):
        if group not in LANE_REGIONS or len(names) > ram_sites[group]:
            raise RuntimeError("floorplan: the %d rule lane RAMs of %s have no region to fit"
                               % (len(names), group))
        ctx.createRectangularRegion(group, *LANE_REGIONS[group])
        for name, cell in names:
            ctx.constrainCellToRegion(name, group)
        print("floorplan: %-12s %-14s %6d of %6d sites (%3.0f%%) bound"
              % (group, "DP16KD", len(names), ram_sites[group],
                 100.0 * len(names) / ram_sites[group]))

    # Fill check
    errors = []
    for region in sorted(REGIONS):
        counts = dict(bound[region])
        counts["TRELLIS_COMB"] = follow[region].get("TRELLIS_COMB", 0)
        for cell_type, count in sorted(counts.items()):
            available = sites[region].get(cell_type, 0)
            if count == 0 or available == 0:
                continue
            how = "bound" if cell_type in BOUND_TYPES else "following"
            print("floorplan: %-12s %-14s %6d of %6d sites (%3.0f%%) %s"
                  % (region, cell_type, count, available, 100.0 * count / available, how))
            if cell_type in BOUND_TYPES and count > FILL_LIMIT * available:
                errors.append("%s holds %d %s cells for %d sites, above %.0f%%"
                              % (region, count, cell_type, available, 100 * FILL_LIMIT))
        for cell_type, count in sorted(free[region].items()):
            print("floorplan: %-12s %-14s %6d left free, no site in the region"
                  % (region, cell_type, count))

    if sum(sum(counts.values()) for counts in bound.values()) == 0:
        errors.append("no cell matched a shell instance path")
    if errors:
        raise RuntimeError("floorplan: " + "; ".join(errors))


# ----------------------------------------------------------------------------
# Placement report
# ----------------------------------------------------------------------------

# Refinement after legalisation leaves a few bound cells past the edge of
# their region (5 to 6 of 336 SRAM controller flip-flops, up to 5 tiles out),
# so such cells are listed and the run fails only when a region keeps less
# than this share of its bound cells.
INSIDE_LIMIT = 0.97


def distance_outside(location, region):
    x0, y0, x1, y1 = REGIONS[region]
    return max(x0 - location.x, location.x - x1, y0 - location.y, location.y - y1, 0)


def instance_of(name):
    for prefix, region in BINDINGS:
        if name.startswith(prefix):
            return prefix.rstrip(".")
    return None


def report():
    counts = {}
    instances = {}
    misses = []
    for name, cell in ctx.cells:
        region = region_of(name)
        if region is None or cell.bel is None:
            continue
        kind = "bound" if is_bound(name, cell) else "following"
        distance = distance_outside(ctx.getBelLocation(cell.bel), region)
        total, hits = counts.get((region, kind), (0, 0))
        counts[(region, kind)] = (total + 1, hits + (distance == 0))
        key = (instance_of(name), region, kind)
        total, hits = instances.get(key, (0, 0))
        instances[key] = (total + 1, hits + (distance == 0))
        if kind == "bound" and distance > 0:
            misses.append((distance, name, region))
    for (region, kind), (total, hits) in sorted(counts.items()):
        print("floorplan: %-12s %-9s %6d of %6d cells inside (%5.1f%%)"
              % (region, kind, hits, total, 100.0 * hits / total))
    for (instance, region, kind), (total, hits) in sorted(instances.items()):
        print("floorplan: instance %-20s %-12s %-9s %6d of %6d cells inside (%5.1f%%)"
              % (instance, region, kind, hits, total, 100.0 * hits / total))
    for distance, name, region in sorted(misses, reverse=True):
        print("floorplan: bound cell %s is %d tiles outside %s" % (name, distance, region))
    for group, names in sorted(lane_rams().items()):
        x0, y0, x1, y1 = LANE_REGIONS[group]
        inside = 0
        for name, cell in names:
            location = ctx.getBelLocation(cell.bel)
            inside += x0 <= location.x <= x1 and y0 <= location.y <= y1
        print("floorplan: %-12s bound     %6d of %6d cells inside (%5.1f%%)"
              % (group, inside, len(names), 100.0 * inside / len(names)))
        counts[(group, "bound")] = (len(names), inside)
    short = [region for (region, kind), (total, hits) in sorted(counts.items())
             if kind == "bound" and hits < INSIDE_LIMIT * total]
    if short:
        raise RuntimeError("floorplan: %s kept less than %.0f%% of their bound cells"
                           % (", ".join(short), 100 * INSIDE_LIMIT))


# Placed flip-flops mean the script runs after placement
flip_flops = 0
placed = 0
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        flip_flops += 1
        placed += cell.bel is not None

if flip_flops > 0 and placed == flip_flops:
    report()
else:
    constrain()
