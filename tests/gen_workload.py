#!/usr/bin/env python3
# ============================================================================
# gen_workload.py  Tile lists and expected streams for the testbench
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import ppf_model

TILE_PIXELS = 32
PAD_ENTRY = 0xFFFF_FFFF_FFFF_FFFF
PB_BASE = 0x00_8000_0000


class Random:
    # xorshift64, so the cases do not depend on the Python version

    def __init__(self, seed):
        self.state = seed or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFF_FFFF_FFFF_FFFF
        x ^= x >> 7
        x ^= (x << 17) & 0xFFFF_FFFF_FFFF_FFFF
        self.state = x
        return x

    def below(self, limit):
        return self.next() % limit

    def uniform(self, low, high):
        return low + (high - low) * (self.next() >> 11) / float(1 << 53)


# ----------------------------------------------------------------------------
# Scene
# ----------------------------------------------------------------------------

def terrain(args, random, first_index):
    # Chunks of a jittered grid below the horizon, each with its own vertex
    # buffer, emitted chunk by chunk and row by row inside a chunk
    quads = args.chunk
    columns = int(args.tiles_x * TILE_PIXELS / args.step) + 2
    top = args.horizon * TILE_PIXELS
    rows = int((args.tiles_y * TILE_PIXELS - top) / args.step) + 2
    jitter = args.step * 0.2
    origin_x = -args.step * 0.4
    origin_y = top + args.step * 0.3

    grid = {}
    for row in range(rows + 1):
        for column in range(columns + 1):
            x = origin_x + column * args.step + random.uniform(-jitter, jitter)
            y = origin_y + row * args.step + random.uniform(-jitter, jitter)
            grid[(column, row)] = (x, y)

    points = {}
    faces = []
    index = first_index
    for chunk_row in range(0, rows, quads):
        for chunk_column in range(0, columns, quads):
            width = min(quads, columns - chunk_column) + 1
            height = min(quads, rows - chunk_row) + 1
            for row in range(height):
                for column in range(width):
                    points[index + row * width + column] = grid[(chunk_column + column, chunk_row + row)]
            for row in range(height - 1):
                for column in range(width - 1):
                    v00 = index + row * width + column
                    v10 = v00 + 1
                    v01 = v00 + width
                    v11 = v01 + 1
                    flags = 0x1 | ((row & 1) << 1)
                    faces.append(((v00, v01, v10), flags))
                    faces.append(((v10, v01, v11), flags | 0x4))
            index += width * height
    return points, faces, index


def sprites(args, random, first_index):
    # Camera-facing quads drawn over the terrain, four blocks each
    points = {}
    faces = []
    width = args.tiles_x * TILE_PIXELS
    height = args.tiles_y * TILE_PIXELS
    index = first_index
    for number in range(args.sprites):
        size = random.uniform(args.sprite_min, args.sprite_max)
        x = random.uniform(-size / 2, width - size / 2)
        y = random.uniform(-size / 2, height - size / 2)
        corners = [(x, y), (x + size, y), (x, y + size), (x + size, y + size)]
        for offset, point in enumerate(corners):
            points[index + offset] = point
        flags = 0x8 | (number & 0x3)
        faces.append(((index, index + 2, index + 1), flags))
        faces.append(((index + 1, index + 2, index + 3), flags | 0x4))
        index += 4
    return points, faces, index


def bin_faces(args, points, faces):
    # Bounding-box binning into tiles, submission order kept per tile
    lists = {}
    for ty in range(args.tiles_y):
        for tx in range(args.tiles_x):
            lists[(tx, ty)] = []

    for corners, flags in faces:
        xs = [points[i][0] for i in corners]
        ys = [points[i][1] for i in corners]
        first_x = max(0, int(min(xs) // TILE_PIXELS))
        last_x = min(args.tiles_x - 1, int(max(xs) // TILE_PIXELS))
        first_y = max(0, int(min(ys) // TILE_PIXELS))
        last_y = min(args.tiles_y - 1, int(max(ys) // TILE_PIXELS))
        for ty in range(first_y, last_y + 1):
            for tx in range(first_x, last_x + 1):
                lists[(tx, ty)].append(ppf_model.encode_entry(corners[0], corners[1], corners[2], flags))
    return lists


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def sustained(args):
    random = Random(args.seed)
    ground_points, ground_faces, next_index = terrain(args, random, args.first_index)
    sprite_points, sprite_faces, next_index = sprites(args, random, next_index)
    assert next_index < (1 << ppf_model.INDEX_BITS)

    points = dict(ground_points)
    points.update(sprite_points)
    lists = bin_faces(args, points, ground_faces + sprite_faces)

    order = [(tx, ty) for ty in range(args.tiles_y) for tx in range(args.tiles_x)]
    return [(tx, ty, lists[(tx, ty)]) for tx, ty in order]


def peak(args):
    # First tile stages every block of the pool, the rest only hit it
    random = Random(args.seed)
    pool = args.pool
    warm = [ppf_model.encode_entry(i, i + 1, i + 2, 0x1) for i in range(0, pool - 2, 3)]
    if (pool - 2) % 3 != 1:
        warm.append(ppf_model.encode_entry(pool - 3, pool - 2, pool - 1, 0x1))
    tiles = [(0, 0, warm)]

    permutations = [(0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0)]
    for tile in range(args.peak_tiles):
        entries = []
        for number in range(args.peak_triangles):
            base = random.below(pool - 2)
            order = permutations[random.below(6)]
            corners = [base + order[k] for k in range(3)]
            flags = random.below(16)
            entries.append(ppf_model.encode_entry(corners[0], corners[1], corners[2], flags))
        tiles.append((tile + 1, 0, entries))
    return tiles


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def layout(tile_lists):
    # Lists stand back to back from LIST_BASE, each padded to 32 bytes
    descriptors = []
    entries = []
    for position, (tx, ty, words) in enumerate(tile_lists):
        address = ppf_model.LIST_BASE + 8 * len(entries)
        last = int(position == len(tile_lists) - 1)
        descriptors.append(ppf_model.encode_tile(address, len(words), tx, ty, last))
        entries.extend(words)
        while len(entries) % 4:
            entries.append(PAD_ENTRY)
    return descriptors, entries


def summary_lines(tiles, entries):
    last_use = {}
    triangle_count = 0
    distinct = 0
    staging_full = {}
    reuse_in_window = 0
    for tile, number, corners in ppf_model.triangles(tiles, entries):
        for index in set(corners[:3]):
            if index not in last_use:
                distinct += 1
                for capacity in (768, 1536):
                    if distinct == capacity:
                        staging_full[capacity] = triangle_count
            elif triangle_count - last_use[index] < ppf_model.WINDOW_SLOTS:
                reuse_in_window += 1
            last_use[index] = triangle_count
        triangle_count += 1

    lines = []
    lines.append("triangles            %d" % triangle_count)
    lines.append("tiles                %d (%d empty)" % (len(tiles), sum(1 for t in tiles if t["count"] == 0)))
    lines.append("list entries         %d including padding" % len(entries))
    lines.append("distinct blocks      %d" % distinct)
    lines.append("references           %d (%.2f per block)" % (3 * triangle_count, 3.0 * triangle_count / max(1, distinct)))
    lines.append("blocks per triangle  %.3f" % (float(distinct) / max(1, triangle_count)))
    lines.append("reuse within 512     %d references" % reuse_in_window)
    for capacity in (768, 1536):
        if capacity in staging_full:
            lines.append("%4d blocks seen at   triangle %d" % (capacity, staging_full[capacity]))
        else:
            lines.append("%4d blocks seen at   never" % capacity)
    for banks in range(3, 7):
        spread = 0
        for tile, number, corners in ppf_model.triangles(tiles, entries):
            if len({ppf_model.bank_of(i, banks) for i in corners[:3]}) == 3:
                spread += 1
        lines.append("three banks at %d     %.1f%% of triangles" % (banks, 100.0 * spread / max(1, triangle_count)))
    return lines


def write_case(directory, name, tile_lists, command, note):
    descriptors, entries = layout(tile_lists)
    stamp = "// generated by tests/gen_workload.py %s" % command

    with open(os.path.join(directory, name + "_tiles.mem"), "w") as handle:
        handle.write(stamp + "\n")
        for word in descriptors:
            handle.write("%016x\n" % word)
        handle.write("%016x\n" % ppf_model.TILE_END)

    with open(os.path.join(directory, name + "_list.mem"), "w") as handle:
        handle.write(stamp + "\n")
        for word in entries:
            handle.write("%016x\n" % word)

    tiles = [ppf_model.decode_tile(word) for word in descriptors]
    with open(os.path.join(directory, name + "_expect.mem"), "w") as handle:
        handle.write(stamp + "\n")
        handle.write("// header[183:120] corner0[119:80] corner1[79:40] corner2[39:0], PB_BASE 40'h%010x\n" % PB_BASE)
        for head, addresses in ppf_model.stream(tiles, entries, PB_BASE):
            handle.write(ppf_model.stream_word(head, addresses) + "\n")

    with open(os.path.join(directory, name + ".txt"), "w") as handle:
        handle.write("Generated by tests/gen_workload.py %s\n\n" % command)
        handle.write(note + "\n\n")
        handle.write("list base            40'h%010x\n" % ppf_model.LIST_BASE)
        handle.write("PB_BASE of expect    40'h%010x\n" % PB_BASE)
        for line in summary_lines(tiles, entries):
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    parser.add_argument("--seed", type=int, default=20250101)
    parser.add_argument("--tiles-x", type=int, default=16)
    parser.add_argument("--tiles-y", type=int, default=12)
    parser.add_argument("--horizon", type=int, default=1)
    parser.add_argument("--step", type=float, default=8.0)
    parser.add_argument("--chunk", type=int, default=16)
    parser.add_argument("--sprites", type=int, default=900)
    parser.add_argument("--sprite-min", type=float, default=6.0)
    parser.add_argument("--sprite-max", type=float, default=14.0)
    parser.add_argument("--first-index", type=int, default=0x21340)
    parser.add_argument("--pool", type=int, default=256)
    parser.add_argument("--peak-tiles", type=int, default=4)
    parser.add_argument("--peak-triangles", type=int, default=512)
    args = parser.parse_args()

    command = " ".join(sys.argv[1:]) or "(default arguments)"
    os.makedirs(args.out, exist_ok=True)
    write_case(args.out, "sustained", sustained(args), command,
               "Terrain chunks of %d by %d quads and %d sprites, binned into %d by %d tiles of %d pixels.\n"
               "The quarter-load run uses this case too." % (args.chunk, args.chunk, args.sprites, args.tiles_x, args.tiles_y, TILE_PIXELS))
    write_case(args.out, "peak", peak(args), command,
               "Tile (0,0) references blocks 0 to %d once, so that it stages them all.\n"
               "Tiles (1,0) to (%d,0) hold %d triangles each, every one of three consecutive blocks of that pool." % (args.pool - 1, args.peak_tiles, args.peak_triangles))


if __name__ == "__main__":
    main()
