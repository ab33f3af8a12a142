#!/usr/bin/env python3
# Tile schedule generator

import argparse
import random
import sys

RECEIVERS = 32
TILES = 12
ENTRIES = 44
GROUP_ROWS = 4
GROUPS = RECEIVERS // GROUP_ROWS
WINDOW_CYCLES = 11
ROW_PRODUCTS = 3
SEED = 20240611

ENTRY_LIST = [(i, j) for i in range(RECEIVERS) for j in range(i, RECEIVERS)]


def rows_of(entry):
    i, j = entry
    return (i,) if i == j else (i, j)


def send_position(macs, lane, slot):
    # window position whose stage-6 cycle sends the row sum of this lane and slot
    if macs == 1:
        return 7 + slot
    return 4 + 2 * slot + lane


def excess(row_count, group_count):
    return (sum(max(0, n - ROW_PRODUCTS) for counts in row_count for n in counts)
            + sum(max(0, n - WINDOW_CYCLES) for counts in group_count for n in counts))


def distribute(seed=SEED):
    rng = random.Random(seed)

    # start from a shuffled, balanced split
    order = list(range(len(ENTRY_LIST)))
    rng.shuffle(order)
    tile_of = [0] * len(ENTRY_LIST)
    for position, number in enumerate(order):
        tile_of[number] = position // ENTRIES
    row_count = [[0] * RECEIVERS for _ in range(TILES)]
    group_count = [[0] * GROUPS for _ in range(TILES)]
    for number, entry in enumerate(ENTRY_LIST):
        for r in rows_of(entry):
            row_count[tile_of[number]][r] += 1
            group_count[tile_of[number]][r // GROUP_ROWS] += 1
    members = [[n for n in range(len(ENTRY_LIST)) if tile_of[n] == t] for t in range(TILES)]

    def move(number, source, target):
        for r in rows_of(ENTRY_LIST[number]):
            row_count[source][r] -= 1
            row_count[target][r] += 1
            group_count[source][r // GROUP_ROWS] -= 1
            group_count[target][r // GROUP_ROWS] += 1

    def local_cost(tiles, rows):
        groups = {r // GROUP_ROWS for r in rows}
        return (sum(max(0, row_count[t][r] - ROW_PRODUCTS) for t in tiles for r in rows)
                + sum(max(0, group_count[t][g] - WINDOW_CYCLES) for t in tiles for g in groups))

    # swap entries between tiles until no row and no group of a tile is over its limit
    cost = excess(row_count, group_count)
    steps = 0
    while cost > 0:
        steps += 1
        if steps > 400000:
            raise RuntimeError("no distribution found")
        crowded = [(t, r) for t in range(TILES) for r in range(RECEIVERS)
                   if row_count[t][r] > ROW_PRODUCTS
                   or row_count[t][r] and group_count[t][r // GROUP_ROWS] > WINDOW_CYCLES]
        t, row = rng.choice(crowded)
        u = rng.randrange(TILES - 1)
        if u >= t:
            u += 1
        a = rng.choice([n for n in members[t] if row in rows_of(ENTRY_LIST[n])])
        b = rng.choice(members[u])
        touched = set(rows_of(ENTRY_LIST[a])) | set(rows_of(ENTRY_LIST[b]))
        before = local_cost((t, u), touched)
        move(a, t, u)
        move(b, u, t)
        after = local_cost((t, u), touched)
        if after <= before:
            members[t][members[t].index(a)] = b
            members[u][members[u].index(b)] = a
            tile_of[a] = u
            tile_of[b] = t
            cost += after - before
        else:
            move(a, u, t)
            move(b, t, u)
    tiles = [sorted(ENTRY_LIST[n] for n in members[t]) for t in range(TILES)]
    return tiles, steps


def products_of(entries, row):
    products = []
    for number, (i, j) in enumerate(entries):
        if i == row:
            products.append((number, j, 0))
        elif j == row:
            products.append((number, i, 1))
    return products


def window_of(entries, group):
    # Place a group's products row by row from position 0, so that each row
    # ends before its sum is sent and its products follow each other.
    window = [None] * WINDOW_CYCLES
    position = 0
    for slot in range(GROUP_ROWS):
        for number, vector, conj in products_of(entries, GROUP_ROWS * group + slot):
            window[position] = (number, vector, conj, slot)
            position += 1
    return window


def check(tiles):
    seen = sorted(entry for entries in tiles for entry in entries)
    assert seen == sorted(ENTRY_LIST), "entries lost or repeated"
    for entries in tiles:
        assert len(entries) == ENTRIES
        for r in range(RECEIVERS):
            assert len(products_of(entries, r)) <= ROW_PRODUCTS
        diagonal = any(i == j for i, j in entries)
        for g in range(GROUPS):
            count = sum(len(products_of(entries, GROUP_ROWS * g + s)) for s in range(GROUP_ROWS))
            assert count <= WINDOW_CYCLES, "group over its window"
            assert diagonal or count == WINDOW_CYCLES, "full tile with a short window"
            window = window_of(entries, g)
            for position, product in enumerate(window):
                following = window[position + 1] if position + 1 < WINDOW_CYCLES else None
                if product is None or following is not None and following[3] == product[3]:
                    continue
                slot = product[3]
                for macs in (1, 2):
                    lane = 0 if macs == 1 else g // (GROUPS // 2)
                    assert position <= send_position(macs, lane, slot), "row ends after its send"


def statistics(tiles, steps):
    print(f"distribution: seed {SEED}, {steps} swap trials")
    for t, entries in enumerate(tiles):
        diagonal = sum(1 for i, j in entries if i == j)
        groups = [sum(len(products_of(entries, GROUP_ROWS * g + s)) for s in range(GROUP_ROWS))
                  for g in range(GROUPS)]
        print(f"  tile {t:2d}: {len(entries)} entries, {diagonal} diagonal, "
              f"{sum(groups)} products, by group {groups}")


def lane_tables(tiles, macs, lane):
    pairs = {}
    products = {}
    windows = GROUPS // macs
    for t, entries in enumerate(tiles):
        for cycle in range(len(entries) // macs):
            pairs[(t, cycle)] = entries[macs * cycle + lane]
        for w in range(windows):
            for position, product in enumerate(window_of(entries, windows * lane + w)):
                if product is not None:
                    products[(t, w, position)] = product
    return pairs, products


def emit(tiles, out):
    lines = []
    add = lines.append
    add("// Tile schedule table")
    add("// Generated by scripts/gen_schedule.py; do not edit.")
    add("")
    add("module ice_tile_schedule #(")
    add("  parameter int MACS = 1,")
    add("  parameter int LANE = 0")
    add(") (")
    add("  input  logic [3:0]  tile,")
    add("  input  logic [5:0]  cycle,")
    add("  output logic [4:0]  entry_row,")
    add("  output logic [4:0]  entry_column,")
    add("  input  logic [2:0]  window,")
    add("  input  logic [3:0]  position,")
    add("  output logic        product_used,")
    add("  output logic [5:0]  product_entry,")
    add("  output logic [4:0]  product_vector,")
    add("  output logic        product_conj,")
    add("  output logic [1:0]  product_slot,")
    add("  output logic [43:0] diagonal")
    add(");")
    add("")
    add("  logic [9:0]  pair;")
    add("  logic [14:0] product;")
    add("")
    add("  assign entry_row = pair[9:5];")
    add("  assign entry_column = pair[4:0];")
    add("  assign product_used = product[14];")
    add("  assign product_entry = product[13:8];")
    add("  assign product_vector = product[7:3];")
    add("  assign product_conj = product[2];")
    add("  assign product_slot = product[1:0];")
    add("")
    variants = [(2, 0), (2, 1), (1, 0)]
    for number, (macs, lane) in enumerate(variants):
        pairs, products = lane_tables(tiles, macs, lane)
        keyword = "if" if number == 0 else "end else if"
        add(f"  {keyword} (MACS == {macs} && LANE == {lane}) begin : g_macs{macs}_lane{lane}")
        add("")
        add(f"    // receiver pair of entry {macs} * cycle + {lane}")
        add("    always_comb begin")
        add("      case ({tile, cycle})")
        for (t, cycle), (i, j) in sorted(pairs.items()):
            add(f"        10'd{t * 64 + cycle}: pair = 10'h{(i << 5) | j:03x};")
        add("        default: pair = 10'h000;")
        add("      endcase")
        add("    end")
        add("")
        add("    // product at a window position: used, entry, vector index, conjugate, row slot")
        add("    always_comb begin")
        add("      case ({tile, window, position})")
        for (t, w, position), (entry, vector, conj, slot) in sorted(products.items()):
            value = (1 << 14) | (entry << 8) | (vector << 3) | (conj << 2) | slot
            add(f"        11'd{(t << 7) | (w << 4) | position}: product = 15'h{value:04x};")
        add("        default: product = 15'h0000;")
        add("      endcase")
        add("    end")
        add("")
    add("  end else begin : g_none")
    add("    assign pair = 10'h000;")
    add("    assign product = 15'h0000;")
    add("  end")
    add("")

    # diagonal entries by tile
    add("  // diagonal entries")
    add("  always_comb begin")
    add("    case (tile)")
    for t, entries in enumerate(tiles):
        mask = 0
        for number, (i, j) in enumerate(entries):
            if i == j:
                mask |= 1 << number
        add(f"      4'd{t}: diagonal = 44'h{mask:011x};")
    add("      default: diagonal = 44'h0;")
    add("    endcase")
    add("  end")
    add("")
    add("endmodule")
    out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the tile schedule table.")
    parser.add_argument("-o", "--output", default="rtl/ice_tile_schedule.sv")
    arguments = parser.parse_args()

    print("searching for a distribution of the 528 entries over 12 tiles")
    tiles, steps = distribute()
    print("checking rows, groups and window positions")
    check(tiles)
    statistics(tiles, steps)
    with open(arguments.output, "w") as out:
        emit(tiles, out)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
