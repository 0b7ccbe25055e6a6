# ----------------------------------------------------------------------------
# picture.py : placement picture coloured by unit
# ----------------------------------------------------------------------------
# Runs under `klayout -zz -r flow/picture.py -rd def_file=D -rd lef_files="L..."
# -rd out_file=P`.

import re

import pya

PALETTE = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
           0xbfef45, 0xfabed4, 0x469990, 0xdcbeff, 0x9a6324, 0xfffac8, 0x800000,
           0xaaffc3, 0x808000, 0xffd8b1, 0x000075]
MACRO_COLOUR = 0x303030
OTHER_COLOUR = 0xb8b8b8
OVERFLOW_COLOUR = 0xff0000

# ============================================================================
# Cell sizes and placed components
# ============================================================================
sizes = {}
for path in lef_files.split():
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
component = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")

# ============================================================================
# Drawing
# ============================================================================
picture = pya.Layout()
picture.dbu = 1.0 / dbu
canvas = picture.create_cell("placement")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = (picture.layer(len(layers) + 1, 0), len(layers) + 1)
    return layers[key][0]


canvas.shapes(layer("outline")).insert(pya.Box(*die))

# Overflowing global-route cells of a congestion report, drawn last
overflow = 0
if globals().get("congestion_file"):
    box_text = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    for match in box_text.finditer(open(congestion_file).read()):
        x0, y0, x1, y1 = (round(float(value) * dbu) for value in match.groups())
        canvas.shapes(layer("overflow")).insert(pya.Box(x0, y0, x1, y1))
        overflow += 1
for name, master, x, y, orient in component.findall(section):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
    if master.startswith("fake"):
        key = "macro"
    elif "/" in name:
        key = name.split("/")[0]
    else:
        key = "top"
    canvas.shapes(layer(key)).insert(box)

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
units = sorted(key for key in layers if key not in ("outline", "macro", "top", "overflow"))
colours = {key: PALETTE[index % len(PALETTE)] for index, key in enumerate(units)}
colours.update({"macro": MACRO_COLOUR, "top": OTHER_COLOUR, "outline": 0x000000,
                "overflow": OVERFLOW_COLOUR})
for key, (_, number) in sorted(layers.items(), key=lambda item: item[0] == "overflow"):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.name = key
    properties.fill_color = colours[key]
    properties.frame_color = colours[key]
    properties.dither_pattern = 0 if key != "outline" else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 1000, 920)
print("picture: %s, %d overflow boxes, colours %s"
      % (out_file, overflow, ", ".join("%s #%06x" % (key, colours[key]) for key in units)))
