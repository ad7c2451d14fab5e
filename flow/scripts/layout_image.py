import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(globals()["def"], options, True)
view.max_hier()
box = view.active_cellview().cell.dbbox()
width = 1000
height = max(200, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(out, width, height)
