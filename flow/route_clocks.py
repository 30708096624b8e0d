# ----------------------------------------------------------------------------
# route_clocks.py  clock constraints of the global clock nets, nextpnr --pre-route
# ----------------------------------------------------------------------------
# flow/pnr.sh routes a placement that an earlier nextpnr call wrote out.
# Packing copies each clock constraint of the LPF onto the global clock net
# that it promotes ($glbnet$...), and a reloaded placement has lost those
# copies, so nextpnr would time every clock at its default of 12 MHz. This
# script sets them again from flow/clocks.tsv and stops the run on a global
# clock net that the table does not name.
import csv

TABLE = "flow/clocks.tsv"

# Global clock nets that carry a derived clock of the table.
DERIVED = {"u_core.geared_clock[%d]" % n: "adc_sclk[%d]" % n for n in range(4)}

with open(TABLE) as handle:
    rows = list(csv.DictReader((line for line in handle if not line.startswith("#")),
                               delimiter="\t"))
by_name = {row["name"]: float(row["mhz"]) for row in rows if float(row["ratio"]) == 1.0}
if not by_name:
    raise RuntimeError("route_clocks: no clock in " + TABLE)


# A derived clock gets the period that packing derives: the source period in
# whole picoseconds, divided by the ratio (150 MHz halved gives 13,332 ps).
def derived_mhz(clock):
    for row in rows:
        if row["clock"] == clock:
            source_ps = int(1e6 / by_name[row["name"]])
            return 1e6 / int(source_ps / float(row["ratio"]))
    return None


chosen = []
for item in ctx.nets:
    name = item.first
    if not name.startswith("$glbnet$"):
        continue
    base = name[len("$glbnet$"):]
    if base.endswith("$TRELLIS_IO_IN"):
        base = base[:-len("$TRELLIS_IO_IN")]
    if base in DERIVED:
        mhz = derived_mhz(DERIVED[base])
    else:
        mhz = by_name.get(base)
    if mhz is None:
        raise RuntimeError("route_clocks: no frequency for global clock net " + name)
    chosen.append((name, mhz))

if not chosen:
    raise RuntimeError("route_clocks: the placement has no global clock net")
for name, mhz in chosen:
    ctx.addClock(name, mhz)
    print("route_clocks: %s %.3f MHz" % (name, mhz))
