#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_copies.py  kept register copies survive in a netlist
# ----------------------------------------------------------------------------
"""Usage: check_copies.py NETLIST.json TOP {array|tile}

Each group names the nets of register copies that carry the same value.
Every bit of them must be the Q of a flip-flop of its own, so that a group
of n bits has n distinct flip-flops. A copy merged by opt_merge shares its
bit with another and fails the check, as does a net that is missing or
driven by a constant.
"""
import json
import re
import sys

ENGINES = 24

# ---------------------------------------------------------------- copy groups
# (label, net name patterns, distinct flip-flops required)
TILE = [
    ("strobe copies", [r"channel_tile\.capture_strobe",
                       r"channel_tile\.strobe_(arrival|count|stream|state|swap)"], 8 + 5),
    ("pick index copies", [r"channel_tile\.pick_index\[[01]\]"], 2 * 3),
    ("dump group read state", [r"dump_reader\.group_reading"], 6),
    ("dump group bank", [r"dump_reader\.group_bank"], 6),
]
ARRAY = TILE + [
    ("array reset copies", [r"engine_reset", r"tile_reset", r"collector_reset", r"reader_reset"],
     ENGINES + 3),
    ("power-on reset copies", [r"engine_power", r"tile_power"], ENGINES + 1),
    ("engine window registers", [r"window_copy"], ENGINES * 9),
    ("operand select copies", [r"half\[[01]\]\.engine\[\d+\]\.mac\.use_cov"], ENGINES * 3),
]
TILE_ONLY = [
    ("reset copies", [r"tile_reset", r"collector_reset", r"reader_reset"], 3),
]
GROUPS = {"array": ARRAY, "tile": TILE + TILE_ONLY}


def fail(message):
    print(f"check_copies: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in GROUPS:
        fail(__doc__.strip())
    path, top, unit = sys.argv[1:]
    try:
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read module {top} from {path}: {error!r}")

    # flip-flop outputs
    flop_bits = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"]["Q"]:
                flop_bits[bit] = name

    failures = 0
    for label, patterns, required in GROUPS[unit]:
        bits = []
        for pattern in patterns:
            nets = [n for n in module["netnames"] if re.fullmatch(pattern, n)]
            if not nets:
                fail(f"{label}: no net matches {pattern}")
            for net in nets:
                bits += module["netnames"][net]["bits"]
        constant = [b for b in bits if not isinstance(b, int)]
        unflopped = [b for b in bits if isinstance(b, int) and b not in flop_bits]
        flops = {flop_bits[b] for b in bits if b in flop_bits}
        state = "ok" if not constant and not unflopped and len(flops) == required else "FAIL"
        print(f"{label:28s} {len(bits):5d} bits {len(flops):5d} flip-flops "
              f"{required:5d} required  {state}")
        if constant:
            print(f"    {len(constant)} bits are constant")
        if unflopped:
            print(f"    {len(unflopped)} bits are not flip-flop outputs")
        failures += state != "ok"
    if failures:
        fail(f"{failures} copy groups merged or missing")
    print("check_copies: every copy group is intact")


if __name__ == "__main__":
    main()
