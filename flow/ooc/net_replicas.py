#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# net_replicas.py  check that replicated network registers survive synthesis
# ----------------------------------------------------------------------------
"""Usage: net_replicas.py NETLIST.json

Each group lists registers that hold the same value. Every name must be in
the netlist, every bit that is not a constant must come from the Q pin of its
own TRELLIS_FF, and no two names of a group may share a bit, which is what
opt_merge would leave after merging them. Exits 1 on any miss.
"""
import json
import sys

GROUPS = {
    "array reset": ["dump_rst_n", "requant_rst_n", "packet_rst_n", "framer_rst_n"],
    "transmit reset": ["fifo_rst_n", "loss_tx_rst_n", "fifo_reset_source_n",
                       "mac_reset_source_n"],
    "power-on reset": ["loss_por_n", "por_source_n", "transient_por_n"],
    "beam strobe": ["g_port[0].beam_strobe_held", "g_port[1].beam_strobe_held"],
    "beam count": ["g_port[0].beam_count_held", "g_port[1].beam_count_held"],
    "station ID": ["dump_station_id", "g_port[0].station_id_held",
                   "g_port[1].station_id_held"],
    "payload offset": ["g_port[0].framer.beam_offset", "g_port[0].framer.dump_offset",
                       "g_port[0].framer.transient_offset"],
}


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 1
    try:
        with open(sys.argv[1]) as handle:
            netlist = json.load(handle)
        module = netlist["modules"]["bfc_net"]
    except (OSError, ValueError, KeyError) as error:
        print(f"net_replicas: FAIL: cannot read the netlist: {error}")
        return 1

    flop_outputs = set()
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            flop_outputs.update(cell["connections"]["Q"])

    failures = 0
    for group, names in GROUPS.items():
        owner = {}
        for name in names:
            entry = module["netnames"].get(name)
            if entry is None:
                print(f"FAIL {group}: {name} is not in the netlist")
                failures += 1
                continue
            bits = [bit for bit in entry["bits"] if isinstance(bit, int)]
            if not bits:
                print(f"FAIL {group}: {name} is a constant")
                failures += 1
            for bit in bits:
                if bit not in flop_outputs:
                    print(f"FAIL {group}: {name} bit {bit} does not come from a flip-flop")
                    failures += 1
                elif bit in owner and owner[bit] != name:
                    print(f"FAIL {group}: {name} shares bit {bit} with {owner[bit]}")
                    failures += 1
                owner.setdefault(bit, name)
        print(f"{group:16s} {len(names)} names, {len(owner)} separate flip-flops")
    if failures:
        print(f"net_replicas: FAIL: {failures} problems")
        return 1
    print("net_replicas: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
