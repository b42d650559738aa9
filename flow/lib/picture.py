import pya

# Layout to picture: a DEF is read over the kit's LEFs, a GDS as it is.
options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(out, int(width), int(width) // 2)
