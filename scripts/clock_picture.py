"""Render the routed clock nets of ufa over its macros to a PNG with KLayout.

Run as: klayout -zz -r scripts/clock_picture.py -rd def=FILE.def -rd png=FILE.png -rd lefs="A.lef B.lef" -rd work=FOLDER
"""
import os
import re

import pya

def_path = globals()["def"]
png_path = globals()["png"]
lef_paths = globals()["lefs"].split()
work = globals()["work"]

# CLOCK NETS AND MACROS ONLY
# A copy of the DEF keeps the macros among the components and the clock nets among the nets, and drops the grid
text = open(def_path).read()


def section(name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit(f"{def_path}: no {name} section")
    return match


def statements(body):
    return re.findall(r"^ *- .*?;\s*$", body, re.S | re.M)


components = section("COMPONENTS")
macros = [item for item in statements(components.group(1)) if re.match(r"\s*- \S+ RM_IHPSG13_", item)]
nets = section("NETS")
clocks = [item for item in statements(nets.group(1)) if "+ USE CLOCK" in item]
if not macros or not clocks:
    raise SystemExit(f"{def_path}: {len(macros)} macros and {len(clocks)} clock nets found")

head = text[:components.start()]
head = re.sub(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", "", head, flags=re.S | re.M)
copy = head
copy += "COMPONENTS %d ;\n%s\nEND COMPONENTS\n" % (len(macros), "\n".join(macros))
copy += "NETS %d ;\n%s\nEND NETS\n" % (len(clocks), "\n".join(clocks))
copy += "END DESIGN\n"
os.makedirs(work, exist_ok=True)
clock_def = os.path.join(work, "clock_nets.def")
open(clock_def, "w").write(copy)

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

# VIEW
view = pya.LayoutView()
view.load_layout(clock_def, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Outlines, then clock wires by layer
colours = {"Metal2": 0x2060c0, "Metal3": 0x20a040, "Metal4": 0xd04020, "Metal5": 0x8030a0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or ""
    base = name.split(".")[0]
    if name.startswith("OUTLINE"):
        properties.visible = True
        properties.frame_color = 0x404040
        properties.fill_color = 0xe0e0e0
        properties.dither_pattern = 1
    elif base in colours and "." not in name:
        properties.visible = True
        properties.frame_color = colours[base]
        properties.fill_color = colours[base]
        properties.dither_pattern = 0
        properties.width = 2
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(png_path, 900, 700)
print(f"{png_path}: {len(clocks)} clock nets over {len(macros)} macros")
