# Half-size copy of a layout picture for the README, scaled by KLayout without a display
# Usage: klayout -zz -rd src=FILE -rd dst=FILE -r scripts/image_small.py
import pya

image = pya.QImage(src)
if image.isNull():
    raise RuntimeError(f"image_small: can't read {src}")
image.scaled(image.width() // 2, image.height() // 2, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation).save(dst)
