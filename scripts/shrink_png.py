#!/usr/bin/env python3
# Shrink a layout picture

"""Average a PNG down by a whole factor and write it with few colours, so that a
placement picture can be committed. The viewer draws no cells below about one
pixel a row, so the picture is drawn large and shrunk here."""

import argparse
import struct
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    compressed = b""
    while position < len(data):
        length, = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
            if depth != 8 or colour not in (2, 6) or body[12] != 0:
                raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
            channels = 3 if colour == 2 else 4
        elif kind == b"IDAT":
            compressed += body
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = np.zeros((height, stride), np.uint8)
    previous = np.zeros(stride, np.int32)

    # Undo the row filters
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        line = np.frombuffer(raw[start + 1:start + 1 + stride], np.uint8).astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = np.zeros(stride, np.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    to_left = abs(up - corner)
                    to_up = abs(left - corner)
                    to_corner = abs(left + up - 2 * corner)
                    if to_left <= to_up and to_left <= to_corner:
                        guess = left
                    elif to_up <= to_corner:
                        guess = up
                    else:
                        guess = corner
                current[x] = (line[x] + guess) & 255
        rows[y] = current
        previous = current
    return rows.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    arguments = parser.parse_args()

    # Average each square of pixels and keep eight levels a channel
    image = read_png(arguments.source).astype(np.float32)
    factor = arguments.factor
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    small = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3).mean(axis=(1, 3))
    small = (np.round(small / 32) * 32).clip(0, 255).astype(np.uint8)
    write_png(arguments.target, small)
    print(f"shrink_png: {arguments.target}, {small.shape[1]} x {small.shape[0]} pixels")


if __name__ == "__main__":
    main()
