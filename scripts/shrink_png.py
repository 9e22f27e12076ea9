#!/usr/bin/env python3
"""Shrink an 8-bit RGB or RGBA PNG by an integer factor, averaging each block of pixels."""
import argparse
import struct
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as source:
        data = source.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG")
    position, chunks, header = 8, [], None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    raw = numpy.frombuffer(zlib.decompress(b"".join(chunks)), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    for y in range(height):
        kind, line = rows[y, 0], rows[y, 1:].astype(numpy.int32)
        above = image[y - 1] if y else numpy.zeros(stride, dtype=numpy.int32)
        if kind == 0:
            image[y] = line
        elif kind == 2:
            image[y] = (line + above) & 255
        else:
            out = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                upper_left = above[x - channels] if x >= channels else 0
                if kind == 1:
                    value = line[x] + left
                elif kind == 3:
                    value = line[x] + (left + above[x]) // 2
                else:
                    estimate = left + above[x] - upper_left
                    choices = (abs(estimate - left), abs(estimate - above[x]), abs(estimate - upper_left))
                    value = line[x] + (left, above[x], upper_left)[choices.index(min(choices))]
                out[x] = value & 255
            image[y] = out
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.concatenate([numpy.zeros((height, 1), dtype=numpy.uint8), image.reshape(height, -1).astype(numpy.uint8)], axis=1)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        target.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    args = parser.parse_args()
    image = read_png(args.source)
    height = image.shape[0] // args.factor * args.factor
    width = image.shape[1] // args.factor * args.factor
    blocks = image[:height, :width].reshape(height // args.factor, args.factor, width // args.factor, args.factor, 3)
    write_png(args.target, blocks.mean(axis=(1, 3)).round())


if __name__ == "__main__":
    main()
