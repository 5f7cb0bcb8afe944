# ============================================================================
# shrink_picture.py
# Scales a layout picture down for the documents
# ============================================================================

# Run as: klayout -zz -rd source=BIG.png -rd target=SMALL.png -rd size=600 -r shrink_picture.py
# The layout is drawn large first, since cells smaller than a pixel are not
# drawn, and then scaled with smoothing, which keeps them visible as grey.
# A palette of 256 colours keeps the file small enough for the README.

import pya

image = pya.QImage(source)
small = image.scaled(int(size), int(size), pya.Qt.KeepAspectRatio, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target, "PNG", 0):
    raise RuntimeError("could not write " + target)
