# Layout picture

import os
import pya

# Read the DEF with the technology, cell and SRAM LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)

# Show every level without labels and draw the whole block
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
size = int(os.environ.get("IMAGE_SIZE", "700"))
view.save_image(os.environ["IMAGE_FILE"], size, size)
print("Saved", os.environ["IMAGE_FILE"])
