# ===========================================================================
# check_tm2_spacing.py
# Spacing of wide TopMetal2 lines in a GDS
# ===========================================================================

import sys

import klayout.db as db

# ---------------------------------------------------------------------------
# Rule
# ---------------------------------------------------------------------------
TOPMETAL2  = (134, 0)
WIDE_UM    = 5.0
RUN_UM     = 50.0
SPACING_UM = 5.0
SEARCH_UM  = 50.0


def fail(message):
    print(f"tm2: FAIL  {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_tm2_spacing.py LAYOUT.gds")

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(f"{sys.argv[1]} cannot be read: {error}")

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{sys.argv[1]} has {len(tops)} top cells, not one")
top = tops[0]
dbu = layout.dbu

# ---------------------------------------------------------------------------
# Lines
# ---------------------------------------------------------------------------
layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    fail(f"{sys.argv[1]} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")

metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    fail(f"{sys.argv[1]} holds no TopMetal2 shape")

# Opening by half the width keeps the parts of lines wider than the limit
half = int(round(WIDE_UM / 2 / dbu))
wide = metal.sized(-half).sized(half)
print(f"tm2: {metal.count()} TopMetal2 shapes in {top.name}, {wide.count()} with parts wider than {WIDE_UM} um")

# ---------------------------------------------------------------------------
# Pairs that run side by side
# ---------------------------------------------------------------------------
# Edges that face each other over more than the run length are measured out
# to the search distance, so the closest pair is known even when it passes.
# Shielding is off because a wide line's own edge would otherwise hide the
# line beside it. Without a wide line the closest pair of any two lines is
# shown for the record.
search = int(round(SEARCH_UM / dbu))
run = int(round(RUN_UM / dbu)) + 1
if wide.is_empty():
    print(f"tm2: no TopMetal2 line is wider than {WIDE_UM} um, so the rule binds no pair")
    pairs = metal.space_check(search, metrics=db.Metrics.Projection, min_projection=run)
else:
    pairs = metal.separation_check(wide, search, metrics=db.Metrics.Projection, min_projection=run,
                                   shielded=False)

if pairs.is_empty():
    print(f"tm2: no two TopMetal2 lines run side by side for {RUN_UM} um within {SEARCH_UM} um")
else:
    closest = min(pairs.each(), key=lambda pair: pair.distance())
    box = closest.bbox()
    print(f"tm2: closest pair {closest.distance() * dbu:.3f} um apart at "
          f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")

# Each pair is found from both of its lines
violations = {}
if not wide.is_empty():
    for pair in pairs.each():
        if pair.distance() * dbu < SPACING_UM - 1e-6:
            violations[str(pair.bbox())] = pair
for pair in list(violations.values())[:20]:
    box = pair.bbox()
    print(f"tm2:   {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
          f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
if violations:
    fail(f"{len(violations)} pairs of TopMetal2 lines, one wider than {WIDE_UM} um and side by side for over "
         f"{RUN_UM} um, are closer than {SPACING_UM} um")
print(f"tm2: pass  TopMetal2 lines wider than {WIDE_UM} um keep {SPACING_UM} um")
