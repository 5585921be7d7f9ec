# Pictures of the final database. IMAGE_DB names the database and
# IMAGE_FILE the picture. Without IMAGE_AREA the whole die is drawn with the
# signal wires on Metal2, Metal3 and Metal5 (Metal4 is drawn in the
# highlight's colour) and every spare_* cell highlighted in yellow.
# IMAGE_AREA (um, x0 y0 x1 y1) draws a part of the die at IMAGE_RESOLUTION
# um a pixel with every layer and the supply grid.
read_db $::env(IMAGE_DB)
gui::show "source scripts/spares/image_view.tcl" false
