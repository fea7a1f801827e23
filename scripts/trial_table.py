#!/usr/bin/env python3
"""Table of failing endpoints by unit and cause, from scripts/trial_timing.tcl.

Usage: trial_table.py SETUP_TSV HOLD_TSV
"""
import collections
import csv
import sys




# Registers that flattening names after the top's nets, by the unit whose
# output register they are
TOP_REGISTERS = {
    "sums": "u_correlator",
    "reference_bytes": "u_reference_ring",
    "interp_pixels": "u_resampler",
    "pix_out_": "u_deblur",
    "line_beat": "u_pixel_ingress",
}


def unit(pin):
    name = pin.split("/")[0]
    parts = name.split(".")
    if len(parts) > 1:
        return parts[0]
    for prefix, owner in TOP_REGISTERS.items():
        if name.startswith(prefix):
            return owner
    return "(top)"


def cause(row):
    end_cell = row["endpoint"].rsplit("/", 1)[0]
    start_cell = row["startpoint"].rsplit("/", 1)[0]
    if end_cell.endswith("u_icg"):
        return "gate enable"
    if end_cell.endswith("u_macro"):
        return "SRAM input"
    if start_cell.endswith("u_macro"):
        return "SRAM output"
    if float(row["wire_ps"]) > 0.3 * float(row["data_ps"]):
        return "wire"
    return "logic depth"


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for key in ("slack_ps", "data_ps", "wire_ps", "max_net_ps"):
            float(row[key])
    return rows


def table(rows, title):
    print(title)
    if not rows:
        print("  none")
        return
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(unit(row["endpoint"]), cause(row))].append(row)
    print(f"  {'unit':<22} {'cause':<12} {'endpoints':>9} {'worst ps':>9} {'levels':>7} {'wire ps':>8}")
    for key, members in sorted(groups.items(), key=lambda item: min(float(r["slack_ps"]) for r in item[1])):
        worst = min(members, key=lambda r: float(r["slack_ps"]))
        print(f"  {key[0]:<22} {key[1]:<12} {len(members):>9} {float(worst['slack_ps']):>9.1f} "
              f"{worst['levels']:>7} {float(worst['wire_ps']):>8.1f}")
    print(f"  total {len(rows)} endpoints, worst {min(float(r['slack_ps']) for r in rows):.1f} ps, "
          f"sum {sum(float(r['slack_ps']) for r in rows):.1f} ps")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    table(read(sys.argv[1]), "Setup at SS, failing endpoints by unit and cause")
    table(read(sys.argv[2]), "Hold at FF, failing endpoints by unit and cause")


if __name__ == "__main__":
    main()
