# klayout -zz -r scripts/layout_picture.py -rd layout_file=DEF -rd png=PNG -rd lefs="A.lef B.lef"
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True


view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1600, 460)
