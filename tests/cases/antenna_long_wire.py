import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "antenna_long_wire"
WIRE_LENGTH = 200.0  # um of Metal1, about 600 times the gate area


# LAYERS FROM THE KIT
def kit_layers(names):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    path = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    sources = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name in names and source:
            layer, datatype = source.split("@")[0].split("/")
            sources[name] = (int(layer), int(datatype))
    missing = [name for name in names if name not in sources]
    if missing:
        sys.exit("no layer %s in %s" % (", ".join(missing), path))
    return sources


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_long_wire.py OUT.gds")

    names = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "Metal1.drawing"]
    sources = kit_layers(names)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    layer = {name: layout.layer(*sources[name]) for name in names}

    def box(name, left, bottom, right, top_edge):
        top.shapes(layer[name]).insert(db.DBox(left, bottom, right, top_edge))

    # TRANSISTOR
    # W = 0.5 um, L = 0.13 um. Source and drain carry no contact, so nothing
    # but the gate is on the wire's net.
    box("Activ.drawing", 0.0, 0.0, 0.8, 0.5)
    box("GatPoly.drawing", 0.335, -0.18, 0.465, 0.8)

    # GATE CONTACT ON FIELD
    box("GatPoly.drawing", 0.25, 0.8, 0.55, 1.1)
    box("Cont.drawing", 0.32, 0.87, 0.48, 1.03)
    box("Metal1.drawing", 0.27, 0.82, 0.53, 1.08)

    # LONG WIRE
    box("Metal1.drawing", 0.53, 0.85, 0.53 + WIRE_LENGTH, 1.05)

    layout.write(sys.argv[1])
    print("wrote %s (top cell %s, Metal1 wire %.1f um)" % (sys.argv[1], TOP, WIRE_LENGTH))


main()
