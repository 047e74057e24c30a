# klayout -zz -rd src=IN.png -rd dst=OUT.png -rd width=PIXELS -r scripts/scale_picture.py
import pya

image = pya.QImage(src)
if image.isNull():
    raise SystemExit(f"scale_picture: cannot read {src}")

small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(dst):
    raise SystemExit(f"scale_picture: cannot write {dst}")
