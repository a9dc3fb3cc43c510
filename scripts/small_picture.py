# Scales a layout picture of the build folder down for runs/, with 256 colours.
# Run: klayout -b -r scripts/small_picture.py -rd source=build/sce/route.png -rd target=runs/NAME.png
import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError("small_picture: cannot read " + source)
small = image.scaledToWidth(760, pya.Qt.SmoothTransformation).convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target):
    raise RuntimeError("small_picture: cannot write " + target)
print("small_picture: %s, %d x %d, to %s, %d x %d" % (source, image.width(), image.height(), target,
                                                      small.width(), small.height()))
