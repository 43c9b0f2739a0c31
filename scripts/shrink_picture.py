#!/usr/bin/python3
"""Shrink a layout picture to a small palette PNG for the repository."""

import sys

from PIL import Image

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
picture = Image.open(source).convert("RGB")
height = round(picture.height * width / picture.width)
picture = picture.resize((width, height), Image.LANCZOS)
picture = picture.quantize(colors=64, method=Image.Quantize.MEDIANCUT)
picture.save(target, optimize=True)
print(f"picture: {target}, {width} x {height}")
