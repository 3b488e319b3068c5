# ===========================================================================
# antenna_strict_deck.py
# Stricter run-time copy of the kit's antenna deck
# ===========================================================================

import re
import sys


def fail(message):
    print(f"antenna: FAIL  {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: antenna_strict_deck.py KIT_DECK OUT_DECK")
kit_deck, out_deck = sys.argv[1:]

try:
    with open(kit_deck) as stream:
        deck = stream.read()
except OSError as error:
    fail(f"cannot read {kit_deck}: {error}")


def edit(pattern, replacement, text):
    edited, count = re.subn(pattern, replacement, text)
    if count != 1:
        fail(f"{kit_deck}: {count} matches of {pattern!r}, not one")
    return edited


# ---------------------------------------------------------------------------
# Diffusion per layer
# ---------------------------------------------------------------------------
# The kit's deck flags a gate as protected when any diffusion joins its net
# on the finished stack, so a driver that a higher metal reaches frees the
# lower layers too. Here each layer's area counts until diffusion joins the
# net at that layer's step, and every gate is judged against the limits
# without a diode.
flag = re.search(r"put\('has_diode', area\(d\) > ([0-9.]+) \? 1 : 0\)", deck)
if not flag:
    fail(f"{kit_deck}: no diode flag")
threshold = flag.group(1)

deck = edit(re.escape(flag.group(0)), "put('has_diode', 0)", deck)
deck = edit(r"\{ var => eval\(layer\.to_s\) \}",
            "{ var => eval(layer.to_s), 'd' => diode }", deck)
deck = edit(r"area\(#\{var\}\) / area\)",
            f"area(d) > {threshold} ? 0 : area(#{{var}}) / area)", deck)

banner = (f"# Stricter copy of {kit_deck}, written by scripts/antenna_strict_deck.py:\n"
          "# a layer's area counts until diffusion joins the gate's net at that layer.\n")
with open(out_deck, "w") as stream:
    stream.write(banner + deck)
print(f"antenna: deck {out_deck}, diffusion above {threshold} um2 ends a layer's count")
