#!/usr/bin/env python3
# ============================================================================
# ppf_model.py  Reference model of the triangle stream
# ============================================================================

import argparse
import collections
import heapq
import sys

LIST_BASE = 0x01_0000_0000
TILE_END = 0xFFFF_FFFF_FFFF_FFFF
ADDRESS_MASK = (1 << 40) - 1
INDEX_BITS = 20
SETS = 64
WAYS = 4
WINDOW_SLOTS = 512
FETCH_IDS = 32
LIST_IDS = 4
LIST_BURST_BEATS = 8
EIU_ENTRIES = 16
FIRST_USE_DEPTH = 8


# ----------------------------------------------------------------------------
# Bank hash
# ----------------------------------------------------------------------------

def bank_of(index, banks):
    return ((index & 0x3F) + (index >> 6)) % banks


def bank_of_rejected(index, banks):
    # Hash of the plan before review R11, kept to show that the check fails
    return (index + (index >> 6)) % banks


def check_hash(banks, hash_function=bank_of):
    failures = []
    last = 1 << INDEX_BITS
    banks_seen = [hash_function(i, banks) for i in range(last)]

    for i in range(last - 2):
        trio = {banks_seen[i], banks_seen[i + 1], banks_seen[i + 2]}
        if len(trio) != 3:
            failures.append("banks %d: indices %d to %d meet in one bank" % (banks, i, i + 2))
            break

    reachable = set()
    for i in range(last):
        reachable.add((banks_seen[i], i & 0x3F))
    missing = banks * SETS - len(reachable)
    if missing:
        failures.append("banks %d: %d of %d (bank, set) pairs unreachable" % (banks, missing, banks * SETS))

    return failures


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_mem(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def decode_tile(word):
    return {
        "list": (word & ((1 << 35) - 1)) << 5,
        "count": (word >> 35) & 0xFFFF,
        "x": (word >> 51) & 0x3F,
        "y": (word >> 57) & 0x3F,
        "last": (word >> 63) & 1,
    }


def encode_tile(list_address, count, x, y, last):
    assert list_address % 32 == 0
    return (list_address >> 5) | (count << 35) | (x << 51) | (y << 57) | (last << 63)


def encode_entry(index0, index1, index2, flags):
    return index0 | (index1 << 20) | (index2 << 40) | (flags << 60)


def decode_entry(word):
    mask = (1 << INDEX_BITS) - 1
    return (word & mask, (word >> 20) & mask, (word >> 40) & mask, word >> 60)


def read_case(tiles_path, list_path):
    tiles = []
    for word in read_mem(tiles_path):
        if word == TILE_END:
            break
        tiles.append(decode_tile(word))
    else:
        raise ValueError("%s: no end-of-list line" % tiles_path)
    return tiles, read_mem(list_path)


def triangles(tiles, entries):
    for tile in tiles:
        first = (tile["list"] - LIST_BASE) // 8
        for number in range(tile["count"]):
            word = entries[first + number]
            yield tile, number, decode_entry(word)


# ----------------------------------------------------------------------------
# Triangle stream
# ----------------------------------------------------------------------------

def header(tile, number, flags, corner_errors=(0, 0, 0)):
    error_bits = corner_errors[0] | (corner_errors[1] << 1) | (corner_errors[2] << 2)
    value = number
    value |= tile["x"] << 16
    value |= tile["y"] << 22
    value |= flags << 28
    value |= int(number == 0) << 32
    value |= int(number == tile["count"] - 1) << 33
    value |= tile["last"] << 34
    value |= int(error_bits != 0) << 35
    value |= error_bits << 36
    return value


def block_address(pb_base, index):
    return ((pb_base & ~0x1F) + 32 * index) & ADDRESS_MASK


def stream(tiles, entries, pb_base, error_addresses=frozenset()):
    for tile, number, (i0, i1, i2, flags) in triangles(tiles, entries):
        addresses = [block_address(pb_base, i) for i in (i0, i1, i2)]
        errors = tuple(int(a in error_addresses) for a in addresses)
        yield header(tile, number, flags, errors), addresses


def stream_word(head, addresses):
    return "%016x%010x%010x%010x" % (head, addresses[0], addresses[1], addresses[2])


# ----------------------------------------------------------------------------
# Rate model
# ----------------------------------------------------------------------------

class RateModel:
    # Cycle-stepped model of the list reader, lookahead, directory, fetch,
    # head and credits. The L2 answers every read after a fixed latency and
    # the R channel carries one beat per cycle.

    def __init__(self, tiles, entries, banks, latency, credit_interval=1, lookahead=WINDOW_SLOTS,
                 credit_depth=16, first_use_depth=FIRST_USE_DEPTH):
        self.banks = banks
        self.first_use_depth = first_use_depth
        self.latency = latency
        self.credit_interval = credit_interval
        self.lookahead = lookahead
        self.credit_depth = credit_depth
        self.corners = [c[:3] for _, _, c in triangles(tiles, entries)]
        self.total = len(self.corners)
        self.bursts = self.plan_bursts(tiles)

    def plan_bursts(self, tiles):
        # Each burst is (address, beats, triangles it delivers)
        bursts = []
        for tile in tiles:
            remaining = tile["count"]
            address = tile["list"]
            while remaining:
                to_page = (4096 - address % 4096) // 32
                beats = min(LIST_BURST_BEATS, to_page, (remaining + 3) // 4)
                delivered = min(remaining, 4 * beats)
                bursts.append((address, beats, delivered))
                address += 32 * beats
                remaining -= delivered
        return bursts

    def run(self):
        banks = self.banks
        latency = self.latency
        corners = self.corners

        # directory: (bank, set) -> four ways of [block, ready cycle or None while pending]
        directory = collections.defaultdict(lambda: [None] * WAYS)
        location = {}
        window_uses = collections.defaultdict(collections.deque)
        eiu = []
        returns = []
        sequence = 0
        ar_queue = collections.deque()
        fetch_ids_busy = 0
        list_ids_busy = 0
        next_burst = 0
        beats_missing = []
        next_complete = 0
        entries_ready = 0

        tail = 0
        tail_busy_until = 0
        head = 0
        head_busy_until = 0
        demand_waiting = {}
        first_use = [0] * banks
        credits = 0
        credit_phase = 0
        leave_cycle = [None] * self.total
        allocations = 0
        staging_turned = None
        stats = collections.Counter()

        cycle = 0
        limit = 200 * self.total + 100000
        while head < self.total:
            cycle += 1
            if cycle > limit:
                raise RuntimeError("rate model: no progress by cycle %d (head %d, tail %d)" % (cycle, head, tail))

            # credits from the raster
            credit_phase += 1
            if credit_phase >= self.credit_interval:
                credit_phase = 0
                if credits < self.credit_depth:
                    credits += 1

            # R channel, one beat per cycle
            if returns and returns[0][0] <= cycle:
                ready, _, kind, payload = heapq.heappop(returns)
                if kind == "fetch":
                    fetch_ids_busy -= 1
                    way_key, way = payload
                    slot = directory[way_key][way]
                    if slot is not None and slot[1] is None:
                        slot[1] = cycle + 2
                elif kind == "demand":
                    fetch_ids_busy -= 1
                    demand_waiting[payload] = cycle + 2
                else:
                    beats_missing[payload] -= 1

            # list bursts complete in order, their entries feed the lookahead
            while next_complete < next_burst and beats_missing[next_complete] == 0:
                entries_ready += self.bursts[next_complete][2]
                list_ids_busy -= 1
                next_complete += 1

            # list reader issue
            if next_burst < len(self.bursts) and list_ids_busy < LIST_IDS:
                beats_missing.append(self.bursts[next_burst][1])
                ar_queue.append(("list", next_burst, self.bursts[next_burst][1]))
                list_ids_busy += 1
                next_burst += 1

            # AR channel, one request per cycle
            if ar_queue:
                kind, payload, beats = ar_queue.popleft()
                if kind == "list":
                    for beat in range(beats):
                        sequence += 1
                        heapq.heappush(returns, (cycle + latency + beat, sequence, "list", payload))
                else:
                    sequence += 1
                    heapq.heappush(returns, (cycle + latency, sequence, kind, payload))

            # retire evicted-in-use entries behind the head
            eiu = [entry for entry in eiu if entry[1] >= head]

            # head
            head_banks = set()
            if cycle >= head_busy_until and head < tail:
                blocks = corners[head]
                ready = True
                for block in blocks:
                    key = location.get(block)
                    if key is not None:
                        slot = directory[key[0]][key[1]]
                        if slot[1] is None or slot[1] > cycle:
                            ready = False
                            stats["head_wait_fill"] += 1
                            break
                    else:
                        arrival = demand_waiting.get((head, block))
                        if arrival is None:
                            if fetch_ids_busy < FETCH_IDS:
                                fetch_ids_busy += 1
                                demand_waiting[(head, block)] = 1 << 62
                                ar_queue.append(("demand", (head, block), 1))
                                stats["demand_reads"] += 1
                            ready = False
                            break
                        if arrival > cycle:
                            ready = False
                            break
                if ready and credits == 0:
                    ready = False
                    stats["head_wait_credit"] += 1
                if ready:
                    credits -= 1
                    per_bank = collections.Counter(
                        bank_of(b, banks) for b in set(blocks) if b in location)
                    head_busy_until = cycle + max(per_bank.values() or [1])
                    head_banks = {bank_of(b, banks) for b in blocks}
                    for block in blocks:
                        uses = window_uses[block]
                        while uses and uses[0] <= head:
                            uses.popleft()
                        demand_waiting.pop((head, block), None)
                    leave_cycle[head] = cycle
                    head += 1

            # first-use writes take the next-use RF port when the head leaves it free
            for bank in range(banks):
                if bank not in head_banks and first_use[bank]:
                    first_use[bank] -= 1

            # tail
            if cycle < tail_busy_until:
                continue
            if tail >= self.total:
                continue
            if tail >= entries_ready:
                stats["tail_wait_list"] += 1
                continue
            if tail - head >= self.lookahead:
                stats["tail_wait_window"] += 1
                continue

            blocks = corners[tail]
            distinct = sorted(set(blocks))
            head_blocks = set(corners[head]) if head < tail else set()
            misses = [b for b in distinct if b not in location]
            if fetch_ids_busy + len(misses) > FETCH_IDS:
                stats["tail_wait_fetch_id"] += 1
                continue

            fresh = collections.Counter(
                bank_of(b, banks) for b in distinct if b not in location or not window_uses[b])
            if any(first_use[bank] + number > self.first_use_depth for bank, number in fresh.items()):
                stats["tail_wait_first_use"] += 1
                continue

            eiu_free = EIU_ENTRIES - len(eiu)
            victims = []
            taken = set()
            blocked = False
            for block in misses:
                key = (bank_of(block, banks), block & 0x3F)
                ways = directory[key]
                choice = None
                best = -1
                for way, slot in enumerate(ways):
                    if (key, way) in taken:
                        continue
                    if slot is None:
                        choice = way
                        break
                    if slot[1] is None or slot[0] in head_blocks or slot[0] in distinct:
                        continue
                    uses = window_uses[slot[0]]
                    if uses:
                        if eiu_free < banks:
                            continue
                        distance = uses[0] - head
                    else:
                        distance = 1 << 30
                    if distance > best:
                        best = distance
                        choice = way
                if choice is None:
                    blocked = True
                    break
                taken.add((key, choice))
                victims.append((block, key, choice))
            if blocked:
                stats["tail_wait_victim"] += 1
                continue

            for block, key, way in victims:
                old = directory[key][way]
                if old is not None:
                    del location[old[0]]
                    if window_uses[old[0]]:
                        eiu.append((old[0], window_uses[old[0]][-1]))
                        stats["evicted_in_use"] += 1
                directory[key][way] = [block, None]
                location[block] = (key, way)
                allocations += 1
                if allocations == banks * SETS * WAYS:
                    staging_turned = tail
                fetch_ids_busy += 1
                ar_queue.append(("fetch", (key, way), 1))
                stats["fetches"] += 1

            for bank, number in fresh.items():
                first_use[bank] += number
            for block in distinct:
                window_uses[block].append(tail)
            per_bank = collections.Counter(bank_of(b, banks) for b in distinct)
            if max(per_bank.values()) > 1:
                stats["tail_split"] += 1
            tail_busy_until = cycle + max(per_bank.values())
            tail += 1

        return leave_cycle, staging_turned, stats


def best_window(leave_cycle, span=1000):
    best = 0
    first = 0
    for last in range(len(leave_cycle)):
        while leave_cycle[last] - leave_cycle[first] >= span:
            first += 1
        best = max(best, last - first + 1)
    return best


def measure(tiles, entries, banks, latency, credit_interval=1, first_use_depth=FIRST_USE_DEPTH,
            lookahead=WINDOW_SLOTS):
    # Warm-up ends when the window is full and as many blocks have been
    # allocated as staging holds
    model = RateModel(tiles, entries, banks, latency, credit_interval, lookahead=lookahead,
                      first_use_depth=first_use_depth)
    leave_cycle, staging_turned, stats = model.run()
    total = len(leave_cycle)
    warm = max(WINDOW_SLOTS, staging_turned if staging_turned is not None else total)
    warm = min(warm, total - 2)
    span = leave_cycle[-1] - leave_cycle[warm]
    return {
        "banks": banks,
        "latency": latency,
        "triangles": total,
        "cycles": leave_cycle[-1],
        "warm_triangle": warm,
        "warm_cycle": leave_cycle[warm],
        "staging_turned": staging_turned,
        "per_kcycle": 1000.0 * (total - 1 - warm) / max(1, span),
        "best_kcycle": best_window(leave_cycle),
        "stats": stats,
    }


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def command_hash(args):
    hash_function = bank_of_rejected if args.rejected else bank_of
    failures = []
    for banks in range(3, 7):
        found = check_hash(banks, hash_function)
        status = "FAIL" if found else "ok"
        print("bank hash, %d banks, 2^20 indices: %s" % (banks, status))
        failures.extend(found)
    for line in failures:
        print("  " + line)
    return 1 if failures else 0


def command_grid(args):
    # Both triangles of every quad of 64 grid rows, from an arbitrary start
    print("%-6s %s" % ("width", " ".join("%d banks" % banks for banks in range(3, 7))))
    for width in args.width:
        shares = []
        for banks in range(3, 7):
            spread = 0
            total = 0
            for i in range(args.start, args.start + 64 * width):
                for trio in ((i, i + width, i + 1), (i + 1, i + width, i + width + 1)):
                    total += 1
                    spread += len({bank_of(x, banks) for x in trio}) == 3
            shares.append("%6.0f%%" % (100.0 * spread / total))
        print("%-6d %s" % (width, " ".join(shares)))
    return 0


def command_stream(args):
    tiles, entries = read_case(args.tiles, args.list)
    errors = frozenset(int(a, 16) for a in args.error_address)
    for head, addresses in stream(tiles, entries, args.pb_base, errors):
        print(stream_word(head, addresses))
    return 0


def command_rate(args):
    tiles, entries = read_case(args.tiles, args.list)
    print("%-6s %-8s %-10s %-10s %-10s %-12s %-9s %-9s %-7s %-7s %-9s" % (
        "banks", "latency", "sustained", "best_1k", "warm_tri", "warm_cycle", "fetches", "demand", "split", "eiu",
        "first_use"))
    for banks in args.banks:
        for latency in args.latency:
            result = measure(tiles, entries, banks, latency, args.credit_interval, args.first_use_depth,
                             args.lookahead)
            stats = result["stats"]
            print("%-6d %-8d %-10.0f %-10d %-10d %-12d %-9d %-9d %-7d %-7d %-9d" % (
                banks, latency, result["per_kcycle"], result["best_kcycle"], result["warm_triangle"],
                result["warm_cycle"], stats["fetches"], stats["demand_reads"], stats["tail_split"],
                stats["evicted_in_use"], stats["tail_wait_first_use"]))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    hash_parser = commands.add_parser("hash")
    hash_parser.add_argument("--rejected", action="store_true")

    grid_parser = commands.add_parser("grid")
    grid_parser.add_argument("--width", type=int, nargs="+", default=[16, 17, 33, 58, 62, 64])
    grid_parser.add_argument("--start", type=int, default=0x21340)

    stream_parser = commands.add_parser("stream")
    stream_parser.add_argument("tiles")
    stream_parser.add_argument("list")
    stream_parser.add_argument("--pb-base", type=lambda text: int(text, 0), default=0x00_8000_0000)
    stream_parser.add_argument("--error-address", action="append", default=[])

    rate_parser = commands.add_parser("rate")
    rate_parser.add_argument("tiles")
    rate_parser.add_argument("list")
    rate_parser.add_argument("--banks", type=int, nargs="+", default=[3, 4, 5, 6])
    rate_parser.add_argument("--latency", type=int, nargs="+", default=[40])
    rate_parser.add_argument("--credit-interval", type=int, default=1)
    rate_parser.add_argument("--first-use-depth", type=int, default=FIRST_USE_DEPTH)
    rate_parser.add_argument("--lookahead", type=int, default=WINDOW_SLOTS)

    args = parser.parse_args()
    handlers = {"hash": command_hash, "grid": command_grid, "stream": command_stream, "rate": command_rate}
    return handlers[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
