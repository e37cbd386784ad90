#!/usr/bin/env python3
"""Write two small layouts for the test of check_antenna_gds.sh.

Each holds one NMOS gate (GatPoly over Activ, 0.13 x 1.0 um) whose poly is contacted to Metal1 outside the
active area. In good.gds the gate's Metal1 is a 2 x 2 um pad, a cumulative Metal1 ratio of about 31, under the
rule of 200. bad.gds adds a Metal1 wire of 1 x 100 um on the same pad, a ratio of about 800, over the rule.
diode.gds is bad.gds with an n diffusion of 1.2 um2 contacted to the wire's far end on Metal1, which protects
the gate from Metal1 up.
Layer numbers are the kit's (Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0).

Usage: antenna_cases.py OUTDIR   (run with a Python that has the klayout module, such as $PYTHON_EXE)
"""
import os
import sys

import klayout.db as db


def write(path, long_wire, diode=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    activ = layout.layer(1, 0)
    gatpoly = layout.layer(5, 0)
    cont = layout.layer(6, 0)
    metal1 = layout.layer(8, 0)

    def box(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    box(activ, 0.0, 0.0, 1.0, 1.0)          # active area, 1 x 1 um
    box(gatpoly, 0.435, -0.5, 0.565, 2.5)    # poly crossing it: gate 0.13 x 1.0 um
    box(gatpoly, 0.2, 1.8, 0.8, 2.4)         # poly landing pad outside the active area
    box(cont, 0.42, 2.02, 0.58, 2.18)        # contact on the landing pad
    box(metal1, -0.5, 1.1, 1.5, 3.1)         # Metal1 pad over the contact, 2 x 2 um
    if long_wire:
        box(metal1, 1.5, 1.6, 101.5, 2.6)    # Metal1 wire, 1 x 100 um
    if diode:
        box(activ, 100.0, 1.5, 101.0, 2.7)   # n diffusion, 1.2 um2, with a contact under the wire's end
        box(cont, 100.42, 2.02, 100.58, 2.18)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "good.gds"), False)
    write(os.path.join(out, "bad.gds"), True)
    write(os.path.join(out, "diode.gds"), True, diode=True)
    print(f"antenna_cases: wrote good.gds, bad.gds and diode.gds in {out}")


if __name__ == "__main__":
    main()
