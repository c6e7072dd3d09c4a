#!/usr/bin/env python3
# ==============================================================================
# scan_order.py : order of the scan chains by placement
# ==============================================================================
"""scan_order.py CELLS ORDER

CELLS holds lines 'flop NAME X Y CLOCK', 'head CHAIN X Y CLOCK' and
'tail CHAIN X Y', in microns. ORDER gets one line per chain: its index, then
its flops from head to tail.
"""

import itertools
import math
import sys

CHAINS = 8
NEIGHBOURS = 10

# Prices in um of wire. A change of clock, which takes a lockup latch, is worth
# a long detour; a hop over the limit is worth any number of changes. The limit
# leaves room for legalization.
HOP_LIMIT = 200.0
CLOCK_CHANGE_COST = 2000.0
LONG_HOP_COST = 1.0e5


# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------

def read_cells(path):
    flops, heads, tails = [], {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "flop":
                flops.append((words[1], float(words[2]), float(words[3]), words[4]))
            elif words[0] == "head":
                heads[int(words[1])] = (float(words[2]), float(words[3]), words[4])
            elif words[0] == "tail":
                tails[int(words[1])] = (float(words[2]), float(words[3]))
    if len(flops) < CHAINS or sorted(heads) != list(range(CHAINS)) or sorted(tails) != list(range(CHAINS)):
        sys.exit(f"scan_order.py: {path} needs flops, and a head and a tail for each of {CHAINS} chains")
    return flops, heads, tails


# ------------------------------------------------------------------------------
# Tour
# ------------------------------------------------------------------------------

def neighbour_lists(xs, ys, cost):
    count = len(xs)
    span = max(max(xs) - min(xs), max(ys) - min(ys), 1.0)
    cell = span / max(1.0, math.sqrt(count / 4.0))
    grid = {}
    for index in range(count):
        grid.setdefault((int(xs[index] // cell), int(ys[index] // cell)), []).append(index)
    lists = []
    for index in range(count):
        gx, gy = int(xs[index] // cell), int(ys[index] // cell)
        found = []
        ring = 0
        while len(found) < NEIGHBOURS + 1 and ring < 4096:
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) == ring:
                        found.extend(grid.get((gx + dx, gy + dy), ()))
            ring += 1
        # One ring more catches points that lie nearer across a cell edge
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                if max(abs(dx), abs(dy)) == ring:
                    found.extend(grid.get((gx + dx, gy + dy), ()))
        found = [other for other in found if other != index]
        found.sort(key=lambda other: cost(index, other))
        lists.append(found[:NEIGHBOURS])
    return lists


def nearest_pair(group, others, xs, ys, distance):
    # The closest pair between two sets of flops, over a grid of the second
    span = 50.0
    grid = {}
    for city in others:
        grid.setdefault((int(xs[city] // span), int(ys[city] // span)), []).append(city)
    best = None
    for city in group:
        gx, gy = int(xs[city] // span), int(ys[city] // span)
        ring, found = 0, None
        while ring < 200:
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) != ring:
                        continue
                    for other in grid.get((gx + dx, gy + dy), ()):
                        if found is None or distance(city, other) < distance(city, found):
                            found = other
            if found is not None and ring * span > distance(city, found):
                break
            ring += 1
        if found is not None and (best is None or distance(city, found) < distance(*best)):
            best = (city, found)
    return best


def tree_tour(cities, neighbours, xs, ys, cost, distance):
    # A spanning tree of short links, walked so that each step spans at most
    # three of its links: a node at even depth is taken before its subtree,
    # one at odd depth after it
    local = set(cities)
    parent = {city: city for city in cities}

    def root(city):
        while parent[city] != city:
            parent[city] = parent[parent[city]]
            city = parent[city]
        return city

    links = {city: [] for city in cities}
    candidates = sorted({(min(a, b), max(a, b)) for a in cities for b in neighbours[a] if b in local},
                        key=lambda edge: cost(*edge))
    for a, b in candidates:
        if root(a) != root(b):
            parent[root(a)] = root(b)
            links[a].append(b)
            links[b].append(a)
    groups = {}
    for city in cities:
        groups.setdefault(root(city), []).append(city)
    while len(groups) > 1:
        parts = sorted(groups.values(), key=len)
        small, rest = parts[0], [city for part in parts[1:] for city in part]
        a, b = nearest_pair(small, rest, xs, ys, distance)
        parent[root(a)] = root(b)
        links[a].append(b)
        links[b].append(a)
        groups = {}
        for city in cities:
            groups.setdefault(root(city), []).append(city)

    start = cities[0]
    tour = []
    stack = [(start, None, 0, False)]
    while stack:
        city, above, depth, done = stack.pop()
        if done:
            tour.append(city)
            continue
        if depth % 2 == 0:
            tour.append(city)
        else:
            stack.append((city, above, depth, True))
        for child in reversed(links[city]):
            if child != above:
                stack.append((child, city, depth + 1, False))
    return tour


def or_opt(tour, neighbours, cost):
    # Moves runs of one to three flops between two others, as long as that
    # shortens the tour
    count = len(tour)
    if count < 8:
        return tour
    tour = list(tour)
    position = {city: index for index, city in enumerate(tour)}
    pending = list(tour)
    queued = set(tour)
    while pending:
        first = pending.pop()
        queued.discard(first)
        index = position[first]
        for length in (1, 2, 3):
            if index + length >= count or index == 0:
                break
            segment = tour[index:index + length]
            before, after = tour[index - 1], tour[index + length]
            removal = cost(before, segment[0]) + cost(segment[-1], after) - cost(before, after)
            best = None
            for end in (segment[0], segment[-1]):
                for c in neighbours[end]:
                    if c not in position or c in segment or c == before:
                        continue
                    spot = position[c]
                    if spot + 1 >= count:
                        continue
                    d = tour[spot + 1]
                    if d in segment:
                        continue
                    for run in (segment, segment[::-1]):
                        added = cost(c, run[0]) + cost(run[-1], d) - cost(c, d)
                        if added < removal - 1e-9 and (best is None or added < best[0]):
                            best = (added, c, run)
            if best is None:
                continue
            _, c, run = best
            del tour[index:index + length]
            spot = tour.index(c, max(0, position[c] - length - 1))
            tour[spot + 1:spot + 1] = run
            low = min(index, spot + 1)
            high = max(index + length, spot + 1 + length)
            for k in range(low, min(count, high + 1)):
                position[tour[k]] = k
            for city in (before, after, c, tour[(spot + length + 1) % count]) + tuple(run):
                if city not in queued:
                    queued.add(city)
                    pending.append(city)
            break
    return tour


def two_opt(tour, neighbours, cost):
    count = len(tour)
    position = {city: index for index, city in enumerate(tour)}

    def reverse(first, last):
        # Reverse tour[first..last] going forward, or the rest of the tour
        # when that is shorter; both give the same cycle
        length = (last - first) % count + 1
        if 2 * length > count:
            first, last = (last + 1) % count, (first - 1) % count
            length = count - length
        for step in range(length // 2):
            i = (first + step) % count
            j = (last - step) % count
            tour[i], tour[j] = tour[j], tour[i]
            position[tour[i]] = i
            position[tour[j]] = j

    pending = list(tour)
    queued = {city: True for city in tour}
    while pending:
        a = pending.pop()
        queued[a] = False
        improved = False
        for forward in (True, False):
            step = 1 if forward else -1
            b = tour[(position[a] + step) % count]
            cost_ab = cost(a, b)
            for c in neighbours[a]:
                cost_ac = cost(a, c)
                if cost_ac >= cost_ab:
                    break
                if c not in position:
                    continue
                d = tour[(position[c] + step) % count]
                if c == b or d == a:
                    continue
                delta = cost_ac + cost(b, d) - cost_ab - cost(c, d)
                if delta < -1e-9:
                    if forward:
                        reverse(position[b], position[c])
                    else:
                        reverse(position[c], position[b])
                    for city in (a, b, c, d):
                        if not queued[city]:
                            queued[city] = True
                            pending.append(city)
                    improved = True
                    break
            if improved:
                break
    return tour


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def manhattan(p, q):
    return abs(p[0] - q[0]) + abs(p[1] - q[1])


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    flops, heads, tails = read_cells(argv[1])
    count = len(flops)
    xs = [flop[1] for flop in flops]
    ys = [flop[2] for flop in flops]
    clocks = [flop[3] for flop in flops]

    def distance(i, j):
        return abs(xs[i] - xs[j]) + abs(ys[i] - ys[j])

    def cost(i, j):
        hop = distance(i, j)
        price = hop
        if clocks[i] != clocks[j]:
            price += CLOCK_CHANGE_COST
        if hop > HOP_LIMIT:
            price += LONG_HOP_COST + 100.0 * (hop - HOP_LIMIT)
        return price

    neighbours = neighbour_lists(xs, ys, cost)
    tour = tree_tour(list(range(count)), neighbours, xs, ys, cost, distance)
    tour = two_opt(tour, neighbours, cost)
    tour = or_opt(tour, neighbours, cost)
    tour = two_opt(tour, neighbours, cost)

    # Open the tour at a change of clock, so that the path changes clock as
    # seldom as the tour allows, or at its longest hop
    edges = [(tour[k], tour[(k + 1) % count]) for k in range(count)]
    changes = [k for k, (a, b) in enumerate(edges) if clocks[a] != clocks[b]]
    majority = max(set(clocks), key=clocks.count)
    into_minority = [k for k in changes if clocks[edges[k][1]] != majority]
    if into_minority:
        cut = into_minority[0]
    else:
        cut = max(range(count), key=lambda k: cost(*edges[k]))
    path = tour[cut + 1:] + tour[:cut + 1]

    # Pieces of equal length, each given the head and tail that suit it best
    base, extra = divmod(count, CHAINS)
    pieces, start = [], 0
    for piece in range(CHAINS):
        length = base + (1 if piece < extra else 0)
        pieces.append(path[start:start + length])
        start += length

    def ends(piece):
        first, last = pieces[piece][0], pieces[piece][-1]
        return (xs[first], ys[first]), (xs[last], ys[last])

    fit = [[0.0] * CHAINS for _ in range(CHAINS)]
    flip = [[False] * CHAINS for _ in range(CHAINS)]
    for piece in range(CHAINS):
        first, last = ends(piece)
        first_clock, last_clock = clocks[pieces[piece][0]], clocks[pieces[piece][-1]]
        for chain in range(CHAINS):
            head_clock = heads[chain][2]
            straight = manhattan(heads[chain], first) + manhattan(last, tails[chain]) + \
                (CLOCK_CHANGE_COST if first_clock != head_clock else 0.0)
            turned = manhattan(heads[chain], last) + manhattan(first, tails[chain]) + \
                (CLOCK_CHANGE_COST if last_clock != head_clock else 0.0)
            fit[piece][chain] = min(straight, turned)
            flip[piece][chain] = turned < straight
    best = min(itertools.permutations(range(CHAINS)),
               key=lambda chains: sum(fit[piece][chain] for piece, chain in enumerate(chains)))

    chain_flops = {}
    for piece, chain in enumerate(best):
        members = pieces[piece][::-1] if flip[piece][chain] else pieces[piece]
        chain_flops[chain] = members

    with open(argv[2], "w") as handle:
        for chain in range(CHAINS):
            handle.write(" ".join([str(chain)] + [flops[i][0] for i in chain_flops[chain]]) + "\n")

    for chain in range(CHAINS):
        members = chain_flops[chain]
        hops = [abs(xs[a] - xs[b]) + abs(ys[a] - ys[b]) for a, b in zip(members, members[1:])]
        changes = sum(1 for a, b in zip(members, members[1:]) if clocks[a] != clocks[b]) + \
            (1 if clocks[members[0]] != heads[chain][2] else 0)
        print(f"chain {chain}: {len(members)} flops, {changes} clock changes, "
              f"longest hop {max(hops):.1f} um, {sum(hops) / 1000:.1f} mm")


if __name__ == "__main__":
    main(sys.argv)
