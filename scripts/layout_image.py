# Layout picture from a DEF
import pya

# read the DEF with the technology, cell and macro LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
print(f"layout_image: read {def_file}")

# show every layer, then write the picture
view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image, 1500, 1000)
print(f"layout_image: wrote {image}")
