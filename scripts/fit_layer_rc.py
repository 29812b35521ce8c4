#!/usr/bin/env python3
"""Fit the flow's layer RC to the extraction of a routed layout.

Reads the per-net figures from scripts/rc_correlation.tcl and fits, by least squares over the
signal nets, the capacitance and resistance per micron of each routing layer to the extracted wire
capacitance and resistance, against the global-routed length on each layer (the lengths that the
flow's estimates use). Resistance is fitted with a constant per net for the vias, which the flow
sets separately. The plain wire RC for placement is the extracted total over the Steiner-free
global-routed length, for signal and for clock nets.

With --tcl it writes flow/layer_rc.tcl, with the slow corner's capacitance times 1.12 and the fast
corner's times 0.88, as the final stage and the sign-off run scale the extraction.
"""
import argparse
import csv
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CORNERS = {"slow": 1.12, "fast": 0.88}
CAP_UNIT = 1e-12   # set_layer_rc capacitance in pF per um
RES_UNIT = 1e3     # set_layer_rc resistance in kohm per um


def load(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows.append(row)
    if not rows:
        sys.exit(f"fit_layer_rc: no nets in {path}")
    for name in ["rcx_cap", "rcx_res"] + [f"grt_{l}" for l in LAYERS]:
        if name not in rows[0]:
            sys.exit(f"fit_layer_rc: column {name} missing in {path}")
    return rows


def platform_rc(path):
    """Layer resistance and capacitance per um from the platform's set_layer_rc lines."""
    values = {}
    with open(path) as handle:
        for line in handle:
            m = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if m:
                values[m.group(1)] = (float(m.group(2)), float(m.group(3)))
    missing = [l for l in LAYERS if l not in values]
    if missing:
        sys.exit(f"fit_layer_rc: no set_layer_rc for {missing} in {path}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("--platform", required=True, help="the platform's setRC.tcl, for comparison")
    parser.add_argument("--tcl", help="write the layer RC commands here")
    parser.add_argument("--source", default="", help="run named in the generated file")
    args = parser.parse_args()
    rows = load(args.csv)

    signal = [r for r in rows if r["type"] == "signal"]
    clock = [r for r in rows if r["type"] == "clock"]
    length = np.array([[float(r[f"grt_{l}"]) for l in LAYERS] for r in signal])
    keep = length.sum(axis=1) > 0
    dropped = int((~keep).sum())
    length = length[keep]
    sig = [r for r, k in zip(signal, keep) if k]
    cap = np.array([float(r["rcx_cap"]) for r in sig]) / CAP_UNIT
    res = np.array([float(r["rcx_res"]) for r in sig]) / RES_UNIT
    platform = platform_rc(args.platform)
    est = length @ np.array([platform[l][1] for l in LAYERS])
    if not np.isfinite(cap).all() or not np.isfinite(res).all():
        sys.exit("fit_layer_rc: unparsed figure in the extraction columns")

    c_fit, *_ = np.linalg.lstsq(length, cap, rcond=None)
    design = np.hstack([length, np.ones((len(length), 1))])
    r_fit, *_ = np.linalg.lstsq(design, res, rcond=None)
    if (c_fit <= 0).any() or (r_fit[:-1] <= 0).any():
        sys.exit(f"fit_layer_rc: non-positive fit, capacitance {c_fit}, resistance {r_fit}")

    total = length.sum(axis=1)
    predicted = length @ c_fit
    print(f"signal nets fitted: {len(sig)} (left out without global route: {dropped})")
    for i, layer in enumerate(LAYERS):
        print(f"  {layer}: {length[:, i].sum():12.0f} um  C {c_fit[i]*1e3:7.4f} fF/um  "
              f"R {r_fit[i]*1e3:7.4f} ohm/um")
    print(f"  via constant per net: {r_fit[-1]*1e3:.2f} ohm")
    print(f"extracted total {cap.sum():.2f} pF over {total.sum():.0f} um "
          f"({cap.sum()/total.sum()*1e3:.4f} fF/um)")
    for i, layer in enumerate(LAYERS):
        print(f"  platform {layer}: C {platform[layer][1]*1e3:7.4f} fF/um  R {platform[layer][0]*1e3:7.4f} ohm/um")
    print(f"platform layer RC total {est.sum():.2f} pF ({est.sum()/cap.sum()*100:.1f}% of extracted at typical, "
          f"{est.sum()/cap.sum()/CORNERS['slow']*100:.1f}% at slow)")
    print(f"fitted total {predicted.sum():.2f} pF; per-net error of nets over 200 um: "
          f"{np.median(np.abs(predicted-cap)[total > 200] / cap[total > 200])*100:.1f}% median")
    long_nets = total > 200
    print(f"platform layer RC on nets over 200 um: {long_nets.sum()} nets, per-net error "
          f"{np.median(np.abs(est-cap)[long_nets] / cap[long_nets])*100:.1f}% median, estimate over "
          f"extraction {np.median((est/cap)[long_nets]):.3f} median at typical, "
          f"{np.median((est/cap)[long_nets])/CORNERS['slow']:.3f} at slow")

    wire = {}
    for kind, nets in (("signal", sig), ("clock", clock)):
        ln = np.array([sum(float(r[f"grt_{l}"]) for l in LAYERS) for r in nets])
        cp = np.array([float(r["rcx_cap"]) for r in nets]) / CAP_UNIT
        rs = np.array([float(r["rcx_res"]) for r in nets]) / RES_UNIT
        ok = ln > 0
        if ok.sum() == 0:
            sys.exit(f"fit_layer_rc: no {kind} net with a global route")
        wire[kind] = (cp[ok].sum() / ln[ok].sum(), rs[ok].sum() / ln[ok].sum())
        print(f"{kind} wire: {ok.sum()} nets, C {wire[kind][0]*1e3:.4f} fF/um, "
              f"R {wire[kind][1]*1e3:.4f} ohm/um")

    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# Layer and wire RC for the flow's parasitic estimates, per corner\n")
            out.write("# Generated by scripts/fit_layer_rc.py from scripts/rc_correlation.tcl (make layer-rc) on "
                      f"{args.source}; do not edit.\n")
            out.write("# Capacitance is fitted to the kit's pattern-rule extraction at the typical "
                      "factor, then scaled as the\n# final stage and the sign-off run scale it "
                      "(slow 1.12, fast 0.88). Vias keep the platform's values.\n")
            for corner, factor in CORNERS.items():
                for i, layer in enumerate(LAYERS):
                    out.write(f"set_layer_rc -corner {corner} -layer {layer} "
                              f"-resistance {r_fit[i]:.5e} -capacitance {c_fit[i]*factor:.5e}\n")
                for kind in ("signal", "clock"):
                    out.write(f"set_wire_rc -corner {corner} -{kind} "
                              f"-resistance {wire[kind][1]:.5e} "
                              f"-capacitance {wire[kind][0]*factor:.5e}\n")
        print(f"wrote {args.tcl}")


if __name__ == "__main__":
    main()
