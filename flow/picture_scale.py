#!/usr/bin/env python3
# ============================================================================
# picture_scale.py  Shrinks the layout picture by whole pixel blocks
# ============================================================================
import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy

CHANNELS = {2: 3, 6: 4}


def read_png(path):
    data = Path(path).read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"picture_scale.py: {path} is not a PNG")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in CHANNELS or interlace:
        sys.exit(f"picture_scale.py: {path} is not 8-bit RGB or RGBA")
    channels = CHANNELS[color]
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=start + 1).astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    value = (left, up, corner)[distances.index(min(distances))]
                current[index] = (line[index] + value) & 255
        rows[row] = current
        previous = current
    return rows.reshape(height, width, channels)


def write_png(path, image):
    height, width, channels = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    color = 6 if channels == 4 else 2
    header = struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=int, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    image = read_png(args.source)
    factor = args.factor
    height = image.shape[0] // factor
    width = image.shape[1] // factor
    blocks = image[:height * factor, :width * factor].reshape(height, factor, width, factor, image.shape[2])
    write_png(args.target, blocks.mean(axis=(1, 3)).round())
    print(f"picture {width} x {height} px")


if __name__ == "__main__":
    main()
