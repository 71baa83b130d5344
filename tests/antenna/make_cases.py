"""Writes the bad and good inputs of the strict antenna check.

Run as: klayout -b -r tests/antenna/make_cases.py -rd out=FILE.gds

Each cell of the top "cases" is one net: a gate (GatPoly over Activ, 1 um2)
joined by a contact and a stack of vias to a 20 um by 20 um Metal4 plate,
a ratio of 400 on Metal4 against the limit of 200.
  bare      no diffusion on the net: the check must flag it
  diode_m1  a diffusion joined on Metal1 beside the gate: must pass
  diode_m5  a diffusion joined only through Metal5, above the plate: the
            plate is etched before the diffusion joins, so the check must
            flag it (the kit's deck counts the diffusion and passes it)
"""
import pya

out = globals().get("out") or "antenna_cases.gds"

layout = pya.Layout()
layout.dbu = 0.001
L = {name: layout.layer(a, b) for name, (a, b) in {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0),
}.items()}


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(L[layer]).insert(pya.DBox(x1, y1, x2, y2))


def stack(cell, x, y, top):
    """contact, Metal1 and vias from (x, y) up to the metal named by top"""
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
    box(cell, "Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    for layer in order[:order.index(top) + 1]:
        half = 0.1 if layer.startswith("Via") else 0.2
        box(cell, layer, x - half, y - half, x + half, y + half)


def gate_with_plate(cell):
    # gate: 1.0 um by 1.0 um of GatPoly over Activ, poly running out to a contact
    box(cell, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, "GatPoly", 0.5, -0.5, 1.5, 2.0)
    stack(cell, 1.0, 1.7, "Metal4")
    box(cell, "Metal4", 1.0, 1.0, 21.0, 21.0)


def diode(cell, x, y, top):
    box(cell, "Activ", x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    stack(cell, x, y, top)


top = layout.create_cell("cases")
for index, name in enumerate(["bare", "diode_m1", "diode_m5"]):
    cell = layout.create_cell(name)
    gate_with_plate(cell)
    if name == "diode_m1":
        diode(cell, 1.0, 3.0, "Metal1")
        box(cell, "Metal1", 0.8, 1.5, 1.2, 3.2)
    elif name == "diode_m5":
        diode(cell, -4.0, 3.0, "Metal5")
        box(cell, "Via4", 4.9, 4.9, 5.1, 5.1)
        box(cell, "Metal5", -4.2, 2.8, 5.2, 5.2)
    top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(index * 40.0, 0.0)))
layout.write(out)
