#!/usr/bin/env python3
"""Where the static drop to one node of a sign-off IR run builds up, layer by layer.

    python3 scripts/ir_path.py build/signoff/hau_top/ir VDD M6 124.494 79.497

Each resistor of the run's current file gets the drop I * R, with R from the sheet resistance
that the run set and the strap widths of the grid; a via array gets its cut resistance over its
cuts. The path of least summed drop from the node to a feed point is the one the current takes,
and its sum comes close to the run's figure for the node when the widths are right.
"""

import collections
import csv
import heapq
import re
import sys

# Supply straps of the top's grid and the partitions' pins, in microns
WIDTHS = {"M1": 0.018, "M2": 0.018, "M5": 0.12, "M6": 0.288, "M7": 0.544, "M8": 2.0, "M9": 2.0}
# Cuts of the via arrays between the straps
CUTS = {("M5", "M6"): 2, ("M6", "M7"): 28, ("M7", "M8"): 182, ("M8", "M9"): 306}
VIAS = {("M5", "M6"): "V5", ("M6", "M7"): "V6", ("M7", "M8"): "V7", ("M8", "M9"): "V8"}
LAYERS = {"M5", "M6", "M7", "M8", "M9"}


def read_run(folder, net):
    script = open(f"{folder}/{net}.tcl").read()
    pairs = re.findall(r'"([^"]+)"', re.search(r"set ::so::ohms \[list (.*?)\]\n", script).group(1))
    ohms = {pairs[i]: float(pairs[i + 1]) for i in range(0, len(pairs), 2)}
    sources = [(layer, [float(value) / 1000 for value in re.findall(r"[\d.]+", box)])
               for layer, box in re.findall(r'\[list "(M\d)" \[list ([^\]]*)\]\]', script)]
    rows = []
    with open(f"{folder}/{net}.current.csv") as table:
        lines = csv.reader(table)
        next(lines)
        for layer0, x0, y0, layer1, x1, y1, amps in lines:
            if layer0 in LAYERS and layer1 in LAYERS:
                rows.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), abs(float(amps))))
    return ohms, sources, rows


def graph(ohms, rows):
    crossings = collections.Counter()
    for layer0, x0, y0, layer1, _, _, _ in rows:
        if layer0 != layer1:
            crossings[(layer0, layer1, round(x0, 1), round(y0, 1))] += 1
    edges = collections.defaultdict(list)
    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        if layer0 == layer1:
            ohm = ohms[layer0] * (abs(x1 - x0) + abs(y1 - y0)) / WIDTHS[layer0]
            kind = layer0
        else:
            share = CUTS[(layer0, layer1)] / crossings[(layer0, layer1, round(x0, 1), round(y0, 1))]
            ohm = ohms[VIAS[(layer0, layer1)]] / max(1.0, share)
            kind = VIAS[(layer0, layer1)]
        node0, node1 = (layer0, x0, y0), (layer1, x1, y1)
        edges[node0].append((node1, amps * ohm, kind))
        edges[node1].append((node0, amps * ohm, kind))
    return edges


def main():
    folder, net, layer, x, y = sys.argv[1:6]
    ohms, sources, rows = read_run(folder, net)
    edges = graph(ohms, rows)
    start = (layer, float(x), float(y))
    if start not in edges:
        sys.exit(f"no node {start} in {folder}/{net}.current.csv")

    def fed(node):
        return any(node[0] == name and box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]
                   for name, box in sources)

    drop = {start: 0.0}
    previous = {}
    queue = [(0.0, start)]
    end = None
    while queue:
        volts, node = heapq.heappop(queue)
        if volts > drop[node]:
            continue
        if fed(node):
            end = node
            break
        for other, step, kind in edges[node]:
            if volts + step < drop.get(other, float("inf")):
                drop[other] = volts + step
                previous[other] = (node, step, kind)
                heapq.heappush(queue, (volts + step, other))
    if end is None:
        sys.exit("no feed point reached")

    layers = collections.defaultdict(float)
    node = end
    while node != start:
        node, step, kind = previous[node]
        layers[kind] += step
    print(f"{net} from {end} to {start}: {1000 * drop[end]:.2f} mV")
    for kind in ("M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5"):
        if kind in layers:
            print(f"  {kind}  {1000 * layers[kind]:6.2f} mV")


if __name__ == "__main__":
    main()
