import pya

# inputs from klayout -rd: source, width and out
image = pya.QImage(source)
image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).save(out, "PNG")
