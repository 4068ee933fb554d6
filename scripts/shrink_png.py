"""Shrink a layout picture to commit size: python3 shrink_png.py IN OUT WIDTH

Each square block of pixels becomes one, half its mean and half its maximum,
so that single cells stay visible in a picture at most WIDTH pixels wide.
Colours are rounded to steps of 32 to keep the file small.
"""
import struct
import sys

import klayout.lay as lay
import numpy as np

source, target, largest = sys.argv[1], sys.argv[2], int(sys.argv[3])

picture = lay.PixelBuffer.read_png(source)
width, height = picture.width(), picture.height()
factor = -(-width // largest)
data = picture.to_bytes()
pixels = np.frombuffer(data[len(data) - width * height * 4:], dtype=np.uint8)
pixels = pixels.reshape(height, width, 4).astype(np.float32)

small_height, small_width = height // factor, width // factor
blocks = pixels[:small_height * factor, :small_width * factor]
blocks = blocks.reshape(small_height, factor, small_width, factor, 4)
small = 0.5 * blocks.mean(axis=(1, 3)) + 0.5 * blocks.max(axis=(1, 3))
small = np.minimum(np.round(small / 32) * 32, 255)

header = struct.pack("<ii", small_width, small_height)
lay.PixelBuffer.from_bytes(header + small.astype(np.uint8).tobytes()).write_png(target)
