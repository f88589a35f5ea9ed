#!/usr/bin/env python3
"""Reference model of the Gehlenite-NRM chunk and output formats."""

import argparse
import bisect
import sys
from dataclasses import dataclass

WORD_BYTES = 32
RUN_END = 0
LIST_VIEW = 1

# tuser of each section
DENSE = 0
OFFSETS = 1
CHILD = 2

# Header bits that no field uses
FIELD_MASK = (1 << 0) | (0x3 << 4) | (0xFFFFFFFF << 32) | (0xFFFFFFFF << 64) | (0xFFF << 96) | (0x7FF << 128)
RESERVED_MASK = ((1 << 256) - 1) & ~FIELD_MASK


@dataclass
class Chunk:
    encoding: int
    width_log2: int
    offset: int
    length: int
    index: list
    data: bytes
    reserved: int = 0

    @property
    def width(self):
        return 1 << self.width_log2

    @property
    def data_words(self):
        return len(self.data) // WORD_BYTES

    @property
    def index_beats(self):
        per_beat = 8 if self.encoding == RUN_END else 4
        return -(-len(self.index) // per_beat)


@dataclass
class Beat:
    data: int
    keep: int
    last: bool
    user: int


def header_word(chunk):
    word = chunk.reserved & RESERVED_MASK
    word |= chunk.encoding
    word |= chunk.width_log2 << 4
    word |= chunk.offset << 32
    word |= chunk.length << 64
    word |= len(chunk.index) << 96
    word |= chunk.data_words << 128
    return word


def parse_header(word):
    return {
        "encoding": word & 1,
        "width_log2": (word >> 4) & 3,
        "offset": (word >> 32) & 0xFFFFFFFF,
        "length": (word >> 64) & 0xFFFFFFFF,
        "index_count": (word >> 96) & 0xFFF,
        "data_words": (word >> 128) & 0x7FF,
    }


def input_beats(chunk, padding=None):
    """Header, index and data beats of a chunk.

    padding, when given, is a function of a bit count that returns the don't-care bits put into
    unused index entries.
    """
    beats = [header_word(chunk)]

    if chunk.encoding == RUN_END:
        entry_bits, per_beat = 32, 8
        entries = list(chunk.index)
    else:
        entry_bits, per_beat = 64, 4
        entries = [offset | (size << 32) for offset, size in chunk.index]
    for first in range(0, len(entries), per_beat):
        group = entries[first:first + per_beat]
        word = 0
        for j, entry in enumerate(group):
            word |= entry << (entry_bits * j)
        if padding and len(group) < per_beat:
            unused = entry_bits * (per_beat - len(group))
            word |= padding(unused) << (entry_bits * len(group))
        beats.append(word)

    for d in range(chunk.data_words):
        beats.append(int.from_bytes(chunk.data[WORD_BYTES * d:WORD_BYTES * (d + 1)], "little"))
    return beats


def parse_chunks(words):
    """Split a stream of 256-bit input beats into chunks."""
    chunks = []
    position = 0
    while position < len(words):
        fields = parse_header(words[position])
        position += 1
        count = fields["index_count"]
        if fields["encoding"] == RUN_END:
            beats = words[position:position + -(-count // 8)]
            index = [(beats[k // 8] >> (32 * (k % 8))) & 0xFFFFFFFF for k in range(count)]
        else:
            beats = words[position:position + -(-count // 4)]
            pairs = [(beats[k // 4] >> (64 * (k % 4))) & ((1 << 64) - 1) for k in range(count)]
            index = [(pair & 0xFFFFFFFF, pair >> 32) for pair in pairs]
        position += len(beats)
        data = b"".join(word.to_bytes(WORD_BYTES, "little")
                        for word in words[position:position + fields["data_words"]])
        position += fields["data_words"]
        chunks.append(Chunk(fields["encoding"], fields["width_log2"], fields["offset"],
                            fields["length"], index, data))
    return chunks


def run_end_values(chunk):
    width = chunk.width
    ends = chunk.index
    stop = chunk.offset + chunk.length
    out = bytearray()
    position = chunk.offset
    run = bisect.bisect_right(ends, position)
    while position < stop:
        count = min(ends[run], stop) - position
        out += chunk.data[run * width:(run + 1) * width] * count
        position += count
        run += 1
    return bytes(out)


def list_sections(chunk):
    width = chunk.width
    offsets = [0]
    child = bytearray()
    for offset, size in chunk.index[chunk.offset:chunk.offset + chunk.length]:
        offsets.append(offsets[-1] + size)
        child += chunk.data[offset * width:(offset + size) * width]
    packed = b"".join(value.to_bytes(4, "little") for value in offsets)
    return packed, bytes(child)


def sections(chunk, list_format=0):
    """Sections of a chunk's output as (tuser, bytes), empty ones left out."""
    if chunk.encoding == RUN_END:
        found = [(DENSE, run_end_values(chunk))]
    else:
        offsets, child = list_sections(chunk)
        found = []
        if list_format != 1:
            found.append((OFFSETS, offsets))
        if list_format != 2:
            found.append((CHILD, child))
    return [(user, payload) for user, payload in found if payload]


def output_beats(chunk, list_format=0):
    beats = []
    for user, payload in sections(chunk, list_format):
        for start in range(0, len(payload), WORD_BYTES):
            piece = payload[start:start + WORD_BYTES]
            beats.append(Beat(int.from_bytes(piece, "little"), (1 << len(piece)) - 1, False, user))
    if beats:
        beats[-1].last = True
    return beats


def example_chunk():
    values = (0xAAAA, 0xBBBB, 0xCCCC)
    data = b"".join(value.to_bytes(2, "little") for value in values).ljust(WORD_BYTES, b"\0")
    return Chunk(RUN_END, 1, 2, 5, [3, 4, 10], data)


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16) & ((1 << 256) - 1))
    return words


def main():
    parser = argparse.ArgumentParser(description="Expected output beats of Gehlenite-NRM chunks.")
    parser.add_argument("beats", nargs="?", help="input beats, one hex word a line (default: the interface example)")
    parser.add_argument("--format", type=int, default=0, choices=range(4), help="MODE.list_format")
    args = parser.parse_args()

    chunks = parse_chunks(read_words(args.beats)) if args.beats else [example_chunk()]
    for number, chunk in enumerate(chunks):
        for beat in output_beats(chunk, args.format):
            print(f"{number} user={beat.user} last={int(beat.last)} keep={beat.keep:08x} data={beat.data:064x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
