# the southwest corner of the final GDS, drawn with the platform's layer colours
import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_box(db.DBox(0, 0, 24, 24))
view.save_image(png, 640, 640)
