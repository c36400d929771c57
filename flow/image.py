# Layout picture
import pya

# Read the DEF with the technology and macro LEFs
tech = pya.Technology()
tech.load(tech_lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.map_file = map_file

# Draw cells, macros and the grid, and write the picture
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 800, 800)
print(f"image: wrote {image_file}")
