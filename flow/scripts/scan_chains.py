#!/usr/bin/env python3
import argparse
import json
import math
import sys
from collections import defaultdict


LONG_LINK = 100000.0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line and not line.startswith("#"):
                rows.append(line.split("\t"))
    return rows


# spanning tree and path

def spanning_tree(points, neighbours=8, grid=25.0):
    count = len(points)
    adjacency = [[] for _ in range(count)]
    if count < 2:
        return adjacency
    buckets = defaultdict(list)
    for index, (x, y) in enumerate(points):
        buckets[(int(x // grid), int(y // grid))].append(index)
    edges = set()
    for index, (x, y) in enumerate(points):
        column, row = int(x // grid), int(y // grid)
        found = []
        ring = 0
        while len(found) < neighbours and ring < 12:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    found.extend(k for k in buckets.get((i, j), ()) if k != index)
            ring += 1
        found.sort(key=lambda k: distance(points[index], points[k]))
        for k in found[:neighbours]:
            edges.add((min(index, k), max(index, k)))
    ordered = sorted(edges, key=lambda e: distance(points[e[0]], points[e[1]]))
    parent = list(range(count))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    joined = 0
    for a, b in ordered:
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
            adjacency[a].append(b)
            adjacency[b].append(a)
            joined += 1

    # join what the neighbour search left apart, smallest part first
    while joined < count - 1:
        parts = defaultdict(list)
        for i in range(count):
            parts[root(i)].append(i)
        small = min(parts.values(), key=len)
        inside = set(small)
        best = None
        for a in small:
            for b in range(count):
                if b in inside:
                    continue
                d = distance(points[a], points[b])
                if best is None or d < best[0]:
                    best = (d, a, b)
        _, a, b = best
        parent[root(a)] = root(b)
        adjacency[a].append(b)
        adjacency[b].append(a)
        joined += 1
    return adjacency


def tree_path(points, adjacency, start):
    # Nodes at even depth are taken on entry and nodes at odd depth on exit,
    # so consecutive nodes are at most three tree edges apart.
    order = []
    stack = [(start, -1, 0, False)]
    while stack:
        node, parent, depth, leaving = stack.pop()
        if leaving:
            order.append(node)
            continue
        if depth % 2 == 0:
            order.append(node)
        else:
            stack.append((node, parent, depth, True))
        children = [c for c in adjacency[node] if c != parent]
        children.sort(key=lambda c: distance(points[node], points[c]))
        for child in reversed(children):
            stack.append((child, node, depth + 1, False))
    return order


def linked_path(points, adjacency, start, max_hop):
    # Groups that no hop within the limit joins are walked one at a time.
    group = [-1] * len(points)
    groups = []
    for seed in range(len(points)):
        if group[seed] >= 0:
            continue
        group[seed] = len(groups)
        members = [seed]
        stack = [seed]
        while stack:
            node = stack.pop()
            for other in adjacency[node]:
                if group[other] < 0 and distance(points[node], points[other]) <= max_hop:
                    group[other] = len(groups)
                    members.append(other)
                    stack.append(other)
        groups.append(members)
    local = [[o for o in adjacency[n] if group[o] == group[n] and distance(points[n], points[o]) <= max_hop]
             for n in range(len(points))]
    if len(groups) > 1:
        for members in sorted(groups, key=len, reverse=True):
            xs = [points[n][0] for n in members]
            ys = [points[n][1] for n in members]
            print(f"scan_chains: {len(members)} cells in x {min(xs):.0f} to {max(xs):.0f} um, "
                  f"y {min(ys):.0f} to {max(ys):.0f} um, no hop within {max_hop:g} um to other cells")
    # the group of the start first, then every other group spliced in where
    # it adds least
    order = tree_path(points, local, start)
    for members in sorted((g for g in groups if group[g[0]] != group[start]), key=len, reverse=True):
        grid = defaultdict(list)
        for node in order:
            grid[(int(points[node][0] // max_hop), int(points[node][1] // max_hop))].append(node)
        root = min(members, key=lambda n: nearest(points, grid, n, max_hop)[0])
        piece = tree_path(points, local, root)
        best = None
        for candidate in (piece, piece[::-1]):
            head, tail = points[candidate[0]], points[candidate[-1]]
            options = [(distance(points[order[-1]], head), len(order))]
            options += [(distance(points[order[i - 1]], head) + distance(tail, points[order[i]])
                         - distance(points[order[i - 1]], points[order[i]]), i) for i in range(1, len(order))]
            for added, i in options:
                if best is None or added < best[0]:
                    best = (added, i, candidate)
        _, i, candidate = best
        order[i:i] = candidate
    return order


def nearest(points, grid, node, size):
    x, y = points[node]
    column, row = int(x // size), int(y // size)
    ring = 0
    best = (float("inf"), None)
    while ring < 100:
        for i in range(column - ring, column + ring + 1):
            for j in range(row - ring, row + ring + 1):
                if max(abs(i - column), abs(j - row)) == ring:
                    for other in grid.get((i, j), ()):
                        d = distance(points[node], points[other])
                        if d < best[0]:
                            best = (d, other)
        if best[1] is not None and best[0] <= ring * size:
            break
        ring += 1
    return best


def neighbour_lists(points, count):
    grid = 30.0
    buckets = defaultdict(list)
    for index, (x, y) in enumerate(points):
        buckets[(int(x // grid), int(y // grid))].append(index)
    result = []
    for index, (x, y) in enumerate(points):
        column, row = int(x // grid), int(y // grid)
        found = []
        ring = 0
        while len(found) < count and ring < 20:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) == ring:
                        found.extend(k for k in buckets.get((i, j), ()) if k != index)
            ring += 1
        found.sort(key=lambda k: distance(points[index], points[k]))
        result.append(found[:count])
    return result


def improve_path(order, link_cost, neighbours, wide, keep_start=False, rounds=30):
    # 2-opt on the open path over near neighbours, with hops over the limit
    # and clock changes priced into the link cost
    count = len(order)
    position = [0] * count
    for i, node in enumerate(order):
        position[node] = i

    def reverse(low, high):
        order[low:high + 1] = order[low:high + 1][::-1]
        for k in range(low, high + 1):
            position[order[k]] = k

    for _ in range(rounds):
        moves = 0
        for i in range(count - 1):
            a, b = order[i], order[i + 1]
            current = link_cost(a, b)
            done = False
            # a link over the hop limit looks further for a way round
            long_link = current >= LONG_LINK
            for c in (wide(a) if long_link else neighbours[a]):
                j = position[c]
                if j > i + 1:
                    d = order[j + 1] if j + 1 < count else None
                    gain = current + (link_cost(c, d) if d is not None else 0.0) \
                        - link_cost(a, c) - (link_cost(b, d) if d is not None else 0.0)
                    if gain > 1e-6:
                        reverse(i + 1, j)
                        moves += 1
                        done = True
                        break
            if done:
                continue
            for c in (wide(b) if long_link else neighbours[b]):
                j = position[c]
                if j < i and (j > 0 or not keep_start):
                    p = order[j - 1] if j > 0 else None
                    gain = current + (link_cost(p, c) if p is not None else 0.0) \
                        - link_cost(c, b) - (link_cost(p, a) if p is not None else 0.0)
                    if gain > 1e-6:
                        reverse(j, i)
                        moves += 1
                        break
        moves += move_segments(order, position, link_cost, neighbours, 1 if keep_start else 0)
        if moves == 0:
            break
    return order


def move_segments(order, position, link_cost, neighbours, first):
    # or-opt: move runs of up to twelve nodes next to a near neighbour
    count = len(order)
    moves = 0

    def cost(a, b):
        return link_cost(a, b) if a is not None and b is not None else 0.0

    i = first
    while i < count:
        for length in range(1, 13):
            if i + length > count:
                break
            run = order[i:i + length]
            before = order[i - 1] if i > 0 else None
            after = order[i + length] if i + length < count else None
            removed = cost(before, run[0]) + cost(run[-1], after) - cost(before, after)
            best = None
            for anchor in set(neighbours[run[0]] + neighbours[run[-1]]):
                j = position[anchor]
                if i - 1 <= j < i + length:
                    continue
                following = order[j + 1] if j + 1 < count else None
                if following in run:
                    continue
                for placed in (run, run[::-1]):
                    added = cost(anchor, placed[0]) + cost(placed[-1], following) - cost(anchor, following)
                    if removed - added > 1e-6 and (best is None or removed - added > best[0]):
                        best = (removed - added, j, placed)
            if best is not None:
                _, j, placed = best
                del order[i:i + length]
                if j > i:
                    j -= length
                order[j + 1:j + 1] = placed
                low, high = min(i, j + 1), max(i + length, j + 1 + length)
                for k in range(low, min(high, count)):
                    position[order[k]] = k
                moves += 1
                break
        i += 1
    return moves


def splice_long_links(order, link_cost, points, max_hop, keep_start=False):
    # 2-opt can leave a hop over the limit near an end of the path, where
    # every reversal makes another. The cells on the shorter side of such a
    # hop are taken out and put back one at a time where each adds least.
    moved = 0
    for _ in range(20):
        longs = [i for i in range(len(order) - 1) if distance(points[order[i]], points[order[i + 1]]) > max_hop]
        if not longs:
            break
        i = longs[0]
        if len(order) - i - 1 <= i + 1 or keep_start:
            piece, order[:] = order[i + 1:], order[:i + 1]
        else:
            piece, order[:] = order[:i + 1], order[i + 1:]
        for node in piece:
            best = (link_cost(order[-1], node), len(order))
            if not keep_start:
                best = min(best, (link_cost(node, order[0]), 0))
            for k in range(1, len(order)):
                added = link_cost(order[k - 1], node) + link_cost(node, order[k]) - link_cost(order[k - 1], order[k])
                if added < best[0]:
                    best = (added, k)
            order.insert(best[1], node)
        moved += 1
    return moved


# chain ordering

def order_chains(args):
    cells = {}
    for row in read_table(args.cells):
        name, register, x, y, clock, edge, group, stage = row
        cells[name] = dict(register=register, x=float(x), y=float(y), clock=clock, edge=edge, group=group, stage=int(stage))
    ports = {row[0]: (float(row[1]), float(row[2])) for row in read_table(args.ports)}
    chains = args.chains
    max_hop = args.max_hop

    # synchronizer stages stay together, first stage ahead of the second
    units = []
    grouped = defaultdict(dict)
    for name, cell in sorted(cells.items()):
        if cell["group"] != "-":
            grouped[cell["group"]][cell["stage"]] = name
        else:
            units.append([name])
    for group, stages in sorted(grouped.items()):
        members = [stages[s] for s in sorted(stages)]
        if len({cells[m]["clock"] for m in members}) == 1:
            units.append(members)
        else:
            units.extend([m] for m in members)
    total = sum(len(u) for u in units)
    points = [(sum(cells[m]["x"] for m in u) / len(u), sum(cells[m]["y"] for m in u) / len(u)) for u in units]

    def lockup_needed(u, v):
        a, b = cells[units[u][-1]], cells[units[v][0]]
        return a["clock"] != b["clock"] and a["edge"] == "rise" and b["edge"] == "rise"

    def link_cost(u, v):
        d = distance(points[u], points[v])
        value = d
        if d > max_hop:
            value += LONG_LINK + 100.0 * (d - max_hop)
        if lockup_needed(u, v):
            value += args.lockup_cost
        return value

    # one path through every unit, then cut into balanced chains
    inputs = [ports[f"{args.scan_in}[{i}]"] for i in range(chains)]
    outputs = [ports[f"{args.scan_out}[{i}]"] for i in range(chains)]
    centre = (sum(p[0] for p in inputs) / chains, sum(p[1] for p in inputs) / chains)

    # Falling-edge cells are spliced in between two rising cells, away from
    # the chain ends: at a chain's head the scan input's half-period delay
    # and the half-period launch to the falling edge leave no time (shift
    # setup -1.4 ns at slow), and at its tail the scan output's delay does
    # the same. In shift the clocks are in phase, so a falling cell between
    # rising cells of either clock has half a period on each side and needs
    # no lockup latch.
    leading = [u for u in range(len(units)) if cells[units[u][0]]["edge"] != "rise"]
    rest = [u for u in range(len(units)) if cells[units[u][0]]["edge"] == "rise"]
    rest_points = [points[u] for u in rest]
    origin = points[leading[0]] if leading else centre
    start = min(range(len(rest)), key=lambda i: distance(rest_points[i], origin))
    path = linked_path(rest_points, spanning_tree(rest_points), start, max_hop)
    grid = defaultdict(list)
    for i, (x, y) in enumerate(rest_points):
        grid[(int(x // max_hop), int(y // max_hop))].append(i)

    def wide(node):
        x, y = rest_points[node]
        column, row = int(x // max_hop), int(y // max_hop)
        return [k for i in (column - 1, column, column + 1) for j in (row - 1, row, row + 1)
                for k in grid.get((i, j), ()) if k != node and distance(rest_points[node], rest_points[k]) <= max_hop]

    rest_cost = lambda a, b: link_cost(rest[a], rest[b])
    near = neighbour_lists(rest_points, 10)
    path = improve_path(path, rest_cost, near, wide, keep_start=bool(leading))
    if splice_long_links(path, rest_cost, rest_points, max_hop, keep_start=bool(leading)):
        path = improve_path(path, rest_cost, near, wide, keep_start=bool(leading))
    path = [rest[i] for i in path]

    size = [len(units[u]) for u in path]
    cumulative = [0]
    for w in size:
        cumulative.append(cumulative[-1] + w)
    link = [link_cost(path[i], path[i + 1]) - distance(points[path[i]], points[path[i + 1]]) for i in range(len(path) - 1)]
    inner = [0.0]
    for value in link:
        inner.append(inner[-1] + value)

    # a chain's cost counts the priced links it keeps, so cuts fall on them
    ideal = (total - len(leading)) / chains
    low = max(1, math.floor(ideal) - (0 if leading else 1))
    widths = (low, low + 1) if leading else (low, low + 1, low + 2)
    by_weight = defaultdict(list)
    for p, w in enumerate(cumulative):
        by_weight[w].append(p)
    infinity = float("inf")
    cost = [dict() for _ in range(chains + 1)]
    back = [dict() for _ in range(chains + 1)]
    cost[0][0] = 0.0
    for k in range(1, chains + 1):
        for q, c in cost[k - 1].items():
            for length in widths:
                for p in by_weight.get(cumulative[q] + length, ()):
                    if p <= q:
                        continue
                    value = c + (length - ideal) ** 2 + inner[p - 1] - inner[q]
                    if value < cost[k].get(p, infinity):
                        cost[k][p] = value
                        back[k][p] = q
    if len(path) not in cost[chains]:
        sys.exit("scan_chains: no balanced cut of the placement order exists")
    cuts = [len(path)]
    for k in range(chains, 0, -1):
        cuts.append(back[k][cuts[-1]])
    cuts.reverse()
    results = [path[cuts[k]:cuts[k + 1]] for k in range(chains)]

    # each falling-edge cell goes where it lengthens a chain least, between
    # two rising cells that need no lockup latch between them; the two-value
    # length window above leaves room for it
    fixed = set()
    for u in leading:
        choices = []
        for k, sequence in enumerate(results):
            if k in fixed:
                continue
            for i in range(len(sequence) - 1):
                a, b = cells[units[sequence[i]][-1]], cells[units[sequence[i + 1]][0]]
                if a["edge"] == "rise" and b["edge"] == "rise" and not lockup_needed(sequence[i], sequence[i + 1]):
                    added = distance(points[sequence[i]], points[u]) + distance(points[u], points[sequence[i + 1]])
                    choices.append((added - distance(points[sequence[i]], points[sequence[i + 1]]), k, i))
        if not choices:
            sys.exit(f"scan_chains: no place between rising cells for {units[u][0]}")
        _, k, i = min(choices)
        results[k] = results[k][:i + 1] + [u] + results[k][i + 1:]
        fixed.add(k)

    # port assignment and direction
    options = []
    for k, sequence in enumerate(results):
        head, tail = points[sequence[0]], points[sequence[-1]]
        for port in range(chains):
            options.append((distance(inputs[port], head) + distance(tail, outputs[port]), k, port, False))
            if k not in fixed:
                options.append((distance(inputs[port], tail) + distance(head, outputs[port]), k, port, True))
    options.sort()
    chain_port = {}
    used = set()
    for _, k, port, reverse in options:
        if k in chain_port or port in used:
            continue
        chain_port[k] = (port, reverse)
        used.add(port)

    hops = []
    latches = 0
    with open(args.out, "w") as handle:
        for k, sequence in enumerate(results):
            port, reverse = chain_port[k]
            if reverse:
                sequence = sequence[::-1]
            names = [m for u in sequence for m in units[u]]
            for position, name in enumerate(names):
                handle.write(f"{port}\t{position}\t{name}\n")
            flat = [(cells[m]["x"], cells[m]["y"]) for m in names]
            hops.extend(distance(a, b) for a, b in zip(flat, flat[1:]))
            latches += sum(1 for u, v in zip(sequence, sequence[1:]) if lockup_needed(u, v))
    lengths = [sum(size_of for size_of in (len(units[u]) for u in s)) for s in results]
    over = sum(1 for h in hops if h > max_hop)
    print(f"scan_chains: {total} cells in {chains} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"longest hop {max(hops):.1f} um, {over} hops over {max_hop:g} um, {latches} lockup latches")


# chain description

def describe(args):
    chains = []
    current = None
    for row in read_table(args.traced):
        if row[0] == "chain":
            current = dict(index=int(row[1]), scan_in=row[2], scan_out=row[3], cells=[])
            chains.append(current)
        else:
            name, register, master, kind, clock, edge, x, y, synchronizer, reset = row
            cell = dict(instance=name, register=register, cell=master, kind=kind, clock=clock, edge=edge,
                        x=round(float(x), 2), y=round(float(y), 2), reset=reset)
            if synchronizer != "-":
                group, stage = synchronizer.rsplit(":", 1)
                cell["synchronizer"] = group
                cell["stage"] = int(stage)
            current["cells"].append(cell)
    excluded = [dict(instance=row[0], register=row[1], cell=row[2], reset=row[3]) for row in read_table(args.excluded)]
    for chain in chains:
        chain["length"] = sum(1 for c in chain["cells"] if c["kind"] == "flop")
        chain["flush_cycles"] = sum(1 for c in chain["cells"] if c["kind"] == "flop" and c["edge"] == "rise")
        chain["lockup_latches"] = [c["instance"] for c in chain["cells"] if c["kind"] == "lockup"]
    chains.sort(key=lambda c: c["index"])
    description = dict(
        design=args.design,
        scan_enable=args.scan_enable,
        shift=dict(clocks=args.clocks.split(","), period_ns=args.period_ns, in_phase=True, scan_enable_level=1),
        hop_limit_um=args.max_hop,
        distance="Manhattan distance between cell centres in micrometres",
        chains=chains,
        excluded=excluded,
    )
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    lengths = [c["length"] for c in chains]
    latches = sum(len(c["lockup_latches"]) for c in chains)
    print(f"scan_chains: wrote {args.out}: {len(chains)} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"{latches} lockup latches, {len(excluded)} registers left out")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    order = commands.add_parser("order")
    order.add_argument("--cells", required=True)
    order.add_argument("--ports", required=True)
    order.add_argument("--out", required=True)
    order.add_argument("--chains", type=int, default=16)
    order.add_argument("--max-hop", type=float, default=150.0)
    order.add_argument("--lockup-cost", type=float, default=300.0)
    order.add_argument("--scan-in", default="scan_in")
    order.add_argument("--scan-out", default="scan_out")
    text = commands.add_parser("describe")
    text.add_argument("--traced", required=True)
    text.add_argument("--excluded", required=True)
    text.add_argument("--out", required=True)
    text.add_argument("--design", default="keitele_tlc")
    text.add_argument("--scan-enable", default="scan_en")
    text.add_argument("--clocks", default="clk_core,tck")
    text.add_argument("--period-ns", type=float, default=20.0)
    text.add_argument("--max-hop", type=float, default=150.0)
    args = parser.parse_args()
    if args.command == "order":
        order_chains(args)
    else:
        describe(args)


if __name__ == "__main__":
    main()
