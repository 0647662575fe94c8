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
    arguments = sys.argv[1:]
    driver = "--metal2-driver" in arguments
    if driver:
        arguments.remove("--metal2-driver")
    if len(arguments) != 1:
        sys.exit("usage: antenna_long_wire.py [--metal2-driver] OUT.gds")

    names = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "Metal1.drawing",
             "Via1.drawing", "Metal2.drawing"]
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

    # DRIVER JOINED ON METAL2
    # A drain at the far end of the wire, reached through Metal2 only. The kit
    # deck takes it as the net's diode and passes the gate, while the strict
    # deck still counts the Metal1 that was etched before Metal2 joined it.
    if driver:
        end = 0.53 + WIRE_LENGTH
        drain = end + 5.0
        box("Activ.drawing", drain, 0.0, drain + 1.0, 1.0)
        box("Cont.drawing", drain + 0.42, 0.42, drain + 0.58, 0.58)
        box("Metal1.drawing", drain + 0.37, 0.37, drain + 0.63, 0.63)
        box("Via1.drawing", drain + 0.405, 0.405, drain + 0.595, 0.595)
        box("Via1.drawing", end - 0.53, 0.855, end - 0.34, 1.045)
        box("Metal2.drawing", end - 0.58, 0.35, drain + 0.65, 1.1)

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments[0], save)
    print("wrote %s (top cell %s, Metal1 wire %.1f um%s)"
          % (arguments[0], TOP, WIRE_LENGTH, ", drain joined on Metal2" if driver else ""))


main()
