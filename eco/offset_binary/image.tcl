# IMAGE_DB names the database and IMAGE_FILE the picture. IMAGE_AREA (um,
# x0 y0 x1 y1) draws a part of the die at IMAGE_RESOLUTION um a pixel with
# the supply grid; otherwise the whole die is drawn with the signal wires.
# IMAGE_MARK names a file of cells, one a line, that are drawn highlighted.
read_db $::env(IMAGE_DB)
gui::show "source eco/offset_binary/image_view.tcl" false
