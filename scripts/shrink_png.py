#!/usr/bin/env python3
import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as source:
        data = source.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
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
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA pictures without interlace are read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=start + 1).astype(numpy.int32)
        if kind == 1:
            line = line.copy()
            for index in range(channels, stride):
                line[index] = (line[index] + line[index - channels]) & 255
        elif kind == 2:
            line = (line + previous) & 255
        elif kind == 3:
            line = line.copy()
            for index in range(stride):
                left = line[index - channels] if index >= channels else 0
                line[index] = (line[index] + ((left + previous[index]) >> 1)) & 255
        elif kind == 4:
            line = line.copy()
            for index in range(stride):
                left = line[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                best = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + best) & 255
        rows[row] = line
        previous = line
    return rows.reshape(height, width, channels)[:, :, :3]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    # palette of six levels a channel, which keeps greys grey
    indices = (pixels * 5 + 127) // 255
    codes = (indices[:, :, 0] * 36 + indices[:, :, 1] * 6 + indices[:, :, 2]).astype(numpy.uint8)
    palette = bytearray()
    for code in range(216):
        palette += bytes([code // 36 * 51, code // 6 % 6 * 51, code % 6 * 51])
    raw = b"".join(b"\x00" + codes[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        target.write(chunk(b"PLTE", bytes(palette)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: shrink_png.py INPUT OUTPUT FACTOR")
    factor = int(sys.argv[3])
    pixels = read_png(sys.argv[1])
    height = pixels.shape[0] // factor * factor
    width = pixels.shape[1] // factor * factor
    blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    write_png(sys.argv[2], blocks.mean(axis=(1, 3)).astype(numpy.int32))


if __name__ == "__main__":
    main()
