#!/usr/bin/env python3
# ============================================================================
# antenna_plates.py  Bad input for scripts/antenna_gds.py
# ============================================================================
#
# Writes a GDS whose cell trk holds three transistor gates of 0.4 um2, each
# joined through a contact to a Metal1 plate of 200 um2 (ratio 500):
#   A  no diffusion on the net                           -> Ant.b_Metal1 marker
#   B  a diffusion joined only through Metal2            -> Ant.b_Metal1 marker
#      (the kit's deck counts it as protected on Metal1)
#   C  a diffusion joined by Metal1                      -> no marker
# Run with $PYTHON_EXE, which has the klayout module:
#   antenna_plates.py OUT.gds

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("trk")
    layers = {key: layout.layer(*key) for key in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2)}

    def box(layer, x0, y0, x1, y1, dx):
        top.shapes(layers[layer]).insert(db.DBox(x0 + dx, y0, x1 + dx, y1))

    for index, kind in enumerate("ABC"):
        dx = index * 40.0
        # Transistor: gate 0.4 x 1.0 um, poly pad with a contact above it
        box(ACTIV, 0.0, 0.0, 2.0, 1.0, dx)
        box(GATPOLY, 0.8, -0.5, 1.2, 1.6, dx)
        box(GATPOLY, 0.6, 1.6, 1.4, 2.4, dx)
        box(CONT, 0.92, 1.92, 1.08, 2.08, dx)
        # Metal1 plate of 200 um2 over the contact
        box(METAL1, 0.0, 1.7, 20.0, 11.7, dx)
        if kind == "A":
            continue
        # Diffusion of 1 um2 with a contact, away from the gate
        box(ACTIV, 30.0, 0.0, 31.0, 1.0, dx)
        box(CONT, 30.42, 0.42, 30.58, 0.58, dx)
        if kind == "B":
            # Own Metal1 pad, joined to the plate only through Metal2
            box(METAL1, 30.2, 0.2, 30.8, 0.8, dx)
            box(VIA1, 30.4, 0.4, 30.6, 0.6, dx)
            box(METAL2, 19.0, 0.2, 30.8, 0.8, dx)
            box(METAL2, 19.0, 0.2, 19.6, 2.6, dx)
            box(VIA1, 19.2, 2.2, 19.4, 2.4, dx)
        else:
            # Metal1 strip from the plate to the diffusion's contact
            box(METAL1, 19.0, 0.2, 30.8, 1.9, dx)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
