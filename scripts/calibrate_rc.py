#!/usr/bin/env python3
"""Fit per-layer wire capacitance and resistance to an extraction.

Reads a routed DEF and a SPEF extracted from the same layout, measures each
signal net's routed length per layer and its via count from the DEF, and fits
the SPEF's total capacitance and summed resistance of each net by least squares:

    C_net = sum over layers (c_layer * length_layer)
    R_net = sum over layers (r_layer * length_layer) + r_via * vias

Only nets longer than --min-length um take part. The values that flow/config.tcl
gives set_layer_rc come from this script on run full-23's final layout (its views' ss and ff extraction);
the printout is in the form that config.tcl uses.

Usage: calibrate_rc.py DEF SPEF [--min-length 50]
Exits 1 when a file cannot be read, no net matches, or the fit is undetermined.
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def def_lengths(path):
    """Per net: dict layer -> length (um), and via count."""
    nets = {}
    units = None
    in_nets = False
    current = None
    layer = None
    routing = False
    with open(path) as f:
        text_iter = iter(f)
        for line in text_iter:
            if units is None:
                m = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if m:
                    units = float(m.group(1))
                continue
            if not in_nets:
                if re.match(r"^NETS \d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                current = tokens[1].replace("\\", "")
                nets[current] = [dict.fromkeys(LAYERS, 0.0), 0]
                layer = None
                routing = False
                tokens = tokens[2:]
            i = 0
            last = None
            while i < len(tokens):
                t = tokens[i]
                if t in ("+", "ROUTED", "NEW", "FIXED", "COVER"):
                    if t in ("NEW", "ROUTED", "FIXED", "COVER") and i + 1 < len(tokens):
                        routing = True
                        layer = tokens[i + 1]
                        last = None
                        i += 2
                        continue
                    i += 1
                    continue
                if t == "(" and not routing:
                    i = tokens.index(")", i) + 1
                    continue
                if t == "(":
                    j = tokens.index(")", i)
                    coords = tokens[i + 1:j]
                    x = last[0] if coords[0] == "*" else float(coords[0])
                    y = last[1] if coords[1] == "*" else float(coords[1])
                    if last is not None and layer in LAYERS and current is not None:
                        nets[current][0][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                    i = j + 1
                    continue
                if t == "RECT":
                    # a patch: ( dx1 dy1 dx2 dy2 ) relative to the last point, no wire length
                    i = tokens.index(")", i) + 1
                    continue
                if t == "MASK":
                    i += 2
                    continue
                if re.match(r"^[A-Za-z]", t) and last is not None and t not in LAYERS:
                    if t.startswith(("mcon", "M1M2", "M2M3", "M3M4", "M4M5", "L1M1")) or "via" in t.lower():
                        if current is not None:
                            nets[current][1] += 1
                i += 1
                if t == ";":
                    current = None if line.rstrip().endswith(";") else current
    if units is None or not in_nets:
        raise ValueError(f"{path}: no UNITS or NETS section")
    return nets


def spef_totals(path):
    """Per net: total capacitance (pF) and summed resistance (ohm)."""
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as f:
        for line in f:
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                totals[net] = [float(cap), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
            elif line.startswith("*") and net is None:
                fields = line.split()
                if len(fields) == 2 and re.match(r"^\*\d+$", fields[0]):
                    names[fields[0]] = fields[1]
    if not totals:
        raise ValueError(f"{path}: no *D_NET")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=50.0)
    args = parser.parse_args()
    try:
        lengths = def_lengths(args.def_file)
        totals = spef_totals(args.spef_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    rows, caps, res_rows, res = [], [], [], []
    for net, (per_layer, vias) in lengths.items():
        total = sum(per_layer.values())
        if total < args.min_length or net not in totals:
            continue
        vector = [per_layer[layer] for layer in LAYERS[1:5]]
        rows.append(vector)
        caps.append(totals[net][0])
        res_rows.append(vector + [vias])
        res.append(totals[net][1])
    if len(rows) < 100:
        print(f"FAIL only {len(rows)} nets matched between the DEF and the SPEF")
        return 1
    a = np.array(rows)
    c, _, rank, _ = np.linalg.lstsq(a, np.array(caps), rcond=None)
    r, _, rank_r, _ = np.linalg.lstsq(np.array(res_rows), np.array(res), rcond=None)
    if rank < 4 or rank_r < 5:
        print("FAIL the fit is undetermined (a layer carries no wire)")
        return 1
    fitted = a @ c
    error = np.abs(fitted - np.array(caps)) / np.array(caps)
    print(f"nets fitted: {len(rows)} (longer than {args.min_length} um)")
    print(f"total wire {a.sum() / 1000:.0f} mm, total capacitance {sum(caps):.1f} pF")
    print(f"capacitance fit: median error {np.median(error) * 100:.1f}%, 90th percentile {np.percentile(error, 90) * 100:.1f}%")
    for layer, cap, ohm in zip(LAYERS[1:5], c, r[:4]):
        length = a[:, LAYERS[1:5].index(layer)].sum() / 1000
        print(f"{layer}: {cap * 1e3:.4f} fF/um, {ohm:.4f} ohm/um, {length:.0f} mm")
    print(f"via: {r[4]:.2f} ohm per via")
    for layer, cap, ohm in zip(LAYERS[1:5], c, r[:4]):
        print(f"  {layer} {ohm / 1000:.4e} {cap:.4e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
