#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# regs_copies.py  replicated reset and strobe flops in a netlist
# ----------------------------------------------------------------------------
"""Check that every replicated output of the register block leaves its own
flop in a synthesized netlist (Yosys JSON after synth_ecp5), with bfc_regs
as the top, or with --flat in a whole design flattened into TOP."""
import json
import sys

# Each group lists output ports whose bits must come from distinct flops.
GROUPS = {
    "power-on reset": ["por_n", "capture_por_n", "engine_por_n", "net_por_n", "transient_por_n",
                       "sdram_por_n", "register_por_n"],
    "array reset": ["array_rst_n", "ddc_array_rst_n", "engine_array_rst_n", "net_array_rst_n",
                    "transient_array_rst_n"],
    "slot strobe": ["capture_slot_strobe"],
    "running": ["capture_running", "frame_phase_valid"],
}


def check(path, top="bfc_regs"):
    with open(path) as handle:
        design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        return [f"{path}: no module {top}"]

    drivers = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"].get("Q", []):
                drivers[bit] = name

    problems = []
    for group, ports in GROUPS.items():
        seen = {}
        for port in ports:
            # Outputs are ports; a copy kept inside bfc_regs is a named net.
            bits = (module["ports"].get(port, {}).get("bits")
                    or module.get("netnames", {}).get(port, {}).get("bits"))
            if bits is None:
                problems.append(f"{group}: port or net {port} missing")
                continue
            for index, bit in enumerate(bits):
                label = f"{port}[{index}]"
                cell = drivers.get(bit)
                if cell is None:
                    problems.append(f"{group}: {label} is not driven by a flop")
                elif cell in seen:
                    problems.append(f"{group}: {label} shares flop {cell} with {seen[cell]}")
                else:
                    seen[cell] = label
        print(f"{group}: {len(seen)} flops")
    return problems


# In a flattened design the outputs of bfc_regs take other net names, so the
# kept flops are counted by the source file of their process instead.
FLAT_COUNTS = {
    "bfc_reset_control.sv": 16,
    "bfc_timing.sv": 11,
}


def check_flat(path, top):
    with open(path) as handle:
        design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        return [f"{path}: no module {top}"]
    counts = {name: 0 for name in FLAT_COUNTS}
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF" or not cell["attributes"].get("keep"):
            continue
        source = cell["attributes"].get("src", "").split("|")[0].split(":")[0]
        for name in counts:
            if source.endswith("/" + name) or source == name:
                counts[name] += 1
    problems = []
    for name, expected in FLAT_COUNTS.items():
        print(f"{name}: {counts[name]} kept flops")
        if counts[name] != expected:
            problems.append(f"{name}: {counts[name]} kept flops, expected {expected}")
    return problems


def main():
    if len(sys.argv) == 2:
        problems = check(sys.argv[1])
    elif len(sys.argv) == 4 and sys.argv[2] == "--flat":
        problems = check_flat(sys.argv[1], sys.argv[3])
    else:
        sys.exit("usage: regs_copies.py NETLIST.json [--flat TOP]")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print("replicated outputs: PASS")


if __name__ == "__main__":
    main()
