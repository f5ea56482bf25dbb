#!/usr/bin/env python3
"""Static IR drop and supply current density of a supply grid, analysed flat
across hardened blocks, with only the top's supply pins as sources."""

import argparse
import math
import os
import sys
import time

# One thread: the vectors are too short for threaded BLAS to pay, and runs share the machine.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lefdef import ParseError, Placement, Tech, read_def, read_lef  # noqa: E402

BUCKET_UM = 20.0
SPLIT_UM = 10.0
PIECE_UM = 5.0
MERGE_UM = 0.01


class GridError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF")
    parser.add_argument("--def", dest="design", required=True, help="layout of the level fed at its pins")
    parser.add_argument("--power", help="instance power table of that level")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF,POWER",
                        help="a hardened block's layout and instance power, analysed inside each instance")
    parser.add_argument("--instance-power", action="append", default=[], metavar="INSTANCE=POWER",
                        help="a block instance's own power table, in place of its block's")
    parser.add_argument("--add-power", action="append", default=[], metavar="TABLE=PREFIX",
                        help="adds the power of the instances under PREFIX from another table")
    parser.add_argument("--uniform-mw-per-mm2", type=float,
                        help="estimate: standard cells without a power table draw this density")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="estimate: power of a macro without a power table")
    parser.add_argument("--supply", default="VDD=1.2", help="power net and its voltage")
    parser.add_argument("--ground", default="VSS", help="ground net")
    parser.add_argument("--scale", type=float, required=True, help="factor on every instance's power")
    parser.add_argument("--drop-pct", type=float, required=True, help="limit on each net's static drop")
    parser.add_argument("--density-fraction", type=float, required=True,
                        help="share of the technology LEF's DC current limits allowed")
    parser.add_argument("--tolerance", type=float, default=1e-10, help="relative residual of the solve")
    parser.add_argument("--max-iterations", type=int, default=50000)
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", type=int, default=10, help="rows in each worst-case table")
    return parser.parse_args()


class Log:
    def __init__(self, path):
        self.lines = []
        self.path = path
        self.failures = []
        self.notes = []

    def __call__(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self("FAIL  " + text)

    def write(self):
        os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


def read_power(path):
    table = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise GridError(f"{path}: not an instance power table (header {header})")
        column = header.index("total_w")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise GridError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                table[fields[0]] = (fields[1], float(fields[column]))
            except ValueError:
                raise GridError(f"{path}:{number}: unreadable power '{fields[column]}'")
    if not table:
        raise GridError(f"{path}: no instances")
    return table


class Grid:
    """Nodes, resistors and loads of the supply nets in the top's coordinates."""

    def __init__(self, tech, nets, dbu):
        self.tech = tech
        self.nets = nets
        self.dbu = dbu
        self.keys = {}
        self.node_net = []
        self.node_layer = []
        self.node_xy = []
        self.node_region = []
        self.wires = []
        self.via_list = []
        self.regions = ["top"]
        self.load = {}
        self.taps = set()
        self.links = []
        self.merges = []

    def region(self, name):
        if name not in self.regions:
            self.regions.append(name)
        return self.regions.index(name)

    def node(self, net, layer, x, y, region):
        key = (net, layer, x, y)
        index = self.keys.get(key)
        if index is None:
            index = len(self.node_net)
            self.keys[key] = index
            self.node_net.append(net)
            self.node_layer.append(layer)
            self.node_xy.append((x, y))
            self.node_region.append(region)
        return index

    def add_wire(self, net, layer, box, horizontal, width, region, kind, where):
        if net not in self.nets:
            return None
        self.wires.append({"net": net, "layer": layer, "box": box, "horizontal": horizontal,
                           "width": width, "region": region, "kind": kind, "where": where, "points": []})
        return len(self.wires) - 1

    def add_via(self, net, via, x, y, box, region, where):
        """Places a via; an array longer than SPLIT_UM becomes pieces along its length."""
        if net not in self.nets:
            return
        length_x, length_y = box[2] - box[0], box[3] - box[1]
        longest = max(length_x, length_y)
        pieces = 1
        if longest > SPLIT_UM * self.dbu:
            pieces = math.ceil(longest / (PIECE_UM * self.dbu))
        for piece in range(pieces):
            offset = (piece + 0.5) / pieces
            px = round(box[0] + offset * length_x) if length_x >= length_y else x
            py = round(box[1] + offset * length_y) if length_y > length_x else y
            if pieces == 1:
                px, py = x, y
            self.via_list.append({"net": net, "via": via, "x": px, "y": py, "cuts": via.cuts / pieces,
                                  "region": region, "where": where})

    def sink(self, node, amps):
        self.load[node] = self.load.get(node, 0.0) + amps


def index_wires(grid):
    """Buckets each wire by (net, layer) over a coarse grid."""
    size = int(BUCKET_UM * grid.dbu)
    buckets = {}
    for number, wire in enumerate(grid.wires):
        x0, y0, x1, y1 = wire["box"]
        for bx in range(x0 // size, x1 // size + 1):
            for by in range(y0 // size, y1 // size + 1):
                buckets.setdefault((wire["net"], wire["layer"], bx, by), []).append(number)
    return buckets, size


def wires_at(grid, buckets, size, net, layer, x0, y0, x1, y1):
    found = set()
    for bx in range(x0 // size, x1 // size + 1):
        for by in range(y0 // size, y1 // size + 1):
            for number in buckets.get((net, layer, bx, by), ()):
                if number in found:
                    continue
                box = grid.wires[number]["box"]
                if box[0] <= x1 and x0 <= box[2] and box[1] <= y1 and y0 <= box[3]:
                    found.add(number)
    return sorted(found)


def project(wire, x, y):
    """The point of the wire's centre line nearest to (x, y)."""
    x0, y0, x1, y1 = wire["box"]
    if wire["horizontal"]:
        return min(max(x, x0), x1), (y0 + y1) // 2
    return (x0 + x1) // 2, min(max(y, y0), y1)


def attach(grid, number, x, y, node):
    """Puts a node on a wire's centre line, linked to the given node if apart."""
    wire = grid.wires[number]
    px, py = project(wire, x, y)
    if node is not None and (px, py) == (x, y) and grid.node_layer[node] == wire["layer"]:
        point = node
    else:
        point = grid.node(wire["net"], wire["layer"], px, py, wire["region"])
        if node is not None and node != point:
            distance = math.hypot(px - x, py - y)
            grid.links.append((node, point, wire["layer"], max(distance, 1.0), wire["width"]))
    wire["points"].append(((px if wire["horizontal"] else py), point))
    return point


def place_design(grid, design, placement, region, blocks, masters):
    """Adds the supply wires, vias and macro supply pins of one layout."""
    def box_of(box):
        return placement.rect(box) if placement else box

    def point_of(x, y):
        return placement.point(x, y) if placement else (x, y)

    swaps = placement is not None and placement.a == 0
    for wire in design.wires:
        horizontal = wire.horizontal != swaps
        grid.add_wire(wire.net, wire.layer, tuple(int(v) for v in box_of((wire.x0, wire.y0, wire.x1, wire.y1))),
                      horizontal, wire.width, region, wire.shape, f"{design.name} line {wire.line}")
    for place in design.via_places:
        x, y = (int(v) for v in point_of(place.x, place.y))
        scale = design.dbu if place.via.microns else 1
        vb = [round(value * scale) for value in place.via.box]
        box = box_of((place.x + vb[0], place.y + vb[1], place.x + vb[2], place.y + vb[3]))
        grid.add_via(place.net, place.via, x, y, tuple(int(v) for v in box), region,
                     f"{design.name} line {place.line}")
    for component in design.components:
        master = masters.get(component.master)
        if master is None or component.master in blocks or not master.kind or not master.kind.startswith("BLOCK"):
            continue
        inner = Placement(component.x, component.y, component.orient,
                          round(master.size[0] * design.dbu), round(master.size[1] * design.dbu))
        for pin, (use, shapes) in master.supply_pins.items():
            net = design.instance_pins.get((component.name, pin), design.global_pins.get(pin))
            if net is None:
                raise GridError(f"{design.name}: supply pin {component.name}/{pin} is on no supply net")
            for layer, rect in shapes:
                own = inner.rect(tuple(round(v * design.dbu) for v in rect))
                number = grid.add_wire(net, layer, tuple(int(v) for v in box_of(own)), None, None, region,
                                       "PIN", f"{component.name}/{pin}")
                if number is None:
                    continue
                wire = grid.wires[number]
                x0, y0, x1, y1 = wire["box"]
                wire["horizontal"] = (x1 - x0) >= (y1 - y0)
                wire["width"] = min(x1 - x0, y1 - y0)
                wire["owner"] = (region, component.name, use)


def cell_rails(grid):
    """Follow-pin rails by (net, centre y), for the cells' loads."""
    rails = {}
    for number, wire in enumerate(grid.wires):
        if wire["kind"] == "FOLLOWPIN" and wire["horizontal"]:
            y = (wire["box"][1] + wire["box"][3]) // 2
            rails.setdefault((wire["net"], y), []).append(number)
    return rails


def load_cells(grid, design, placement, region, masters, power, scale, volts, uniform, macro_mw, blocks, rails):
    """Sinks each instance's current; returns the power placed, in watts."""
    total = 0.0
    missing = []
    for component in design.components:
        if component.master in blocks:
            continue
        master = masters.get(component.master)
        if master is None:
            raise GridError(f"{design.name}: no LEF for {component.master} ({component.name})")
        kind = master.kind or ""
        watts = None
        if power is not None:
            entry = power.get(component.name)
            if entry is None:
                if "SPACER" not in kind:
                    missing.append(component.name)
                continue
            if entry[0] != component.master:
                raise GridError(f"{component.name} is {component.master} in the layout and {entry[0]} in the power table")
            watts = entry[1]
        elif kind.startswith("BLOCK"):
            if component.master not in macro_mw:
                raise GridError(f"no power for macro {component.name} ({component.master})")
            watts = macro_mw[component.master] / 1000.0
        elif uniform is not None and kind == "CORE":
            watts = uniform * master.size[0] * master.size[1] * 1e-9
        else:
            continue
        if watts <= 0.0:
            continue
        if component.status not in ("PLACED", "FIXED", "COVER"):
            raise GridError(f"{component.name} draws power but is not placed")
        amps = watts * scale / volts
        total += watts
        if kind.startswith("BLOCK"):
            load_macro(grid, component, region, amps)
        else:
            load_cell(grid, design, component, master, placement, amps, rails)
    if missing:
        raise GridError(f"{design.name}: {len(missing)} instances are missing from the power table "
                        f"(first {missing[0]}); the table is not of this layout")
    if power is not None:
        placed = {component.name for component in design.components}
        extra = [name for name, (_, watts) in power.items() if watts > 0.0 and name not in placed]
        if extra:
            raise GridError(f"{design.name}: {len(extra)} instances with power are not in the layout "
                            f"(first {extra[0]}); the table is not of this layout")
    return total


def load_cell(grid, design, component, master, placement, amps, rails):
    width = round(master.size[0] * design.dbu)
    height = round(master.size[1] * design.dbu)
    own = Placement(component.x, component.y, component.orient, width, height).box
    box = placement.rect(own) if placement else own
    x0, y0, x1, y1 = (int(v) for v in box)
    if placement is not None and placement.a == 0:
        raise GridError(f"{component.name}: cells of a block turned by 90 degrees are not read")
    for net in grid.nets:
        found = None
        for y in (y0, y1):
            for number in rails.get((net, y), ()):
                wire = grid.wires[number]
                if wire["box"][0] <= (x0 + x1) // 2 <= wire["box"][2]:
                    found = number
                    break
            if found is not None:
                break
        if found is None:
            raise GridError(f"{component.name} ({component.master}) has no {net} rail along its edges")
        node = attach(grid, found, (x0 + x1) // 2, (grid.wires[found]["box"][1] + grid.wires[found]["box"][3]) // 2, None)
        grid.sink(node, amps)


def load_macro(grid, component, region, amps):
    """Shares a macro's current over its supply pins by pin area."""
    for use in ("POWER", "GROUND"):
        pins = [w for w in grid.wires
                if w.get("owner") == (region, component.name, use)]
        if not pins:
            raise GridError(f"{component.name} has no {use.lower()} pins on the analysed nets")
        area = sum((w["box"][2] - w["box"][0]) * (w["box"][3] - w["box"][1]) for w in pins)
        for wire in pins:
            share = amps * (wire["box"][2] - wire["box"][0]) * (wire["box"][3] - wire["box"][1]) / area
            wire["load"] = wire.get("load", 0.0) + share


def connect(grid, buckets, size, log):
    """Lands vias on wires, joins touching wires, and cuts the wires into resistors."""
    tech = grid.tech
    edges = []
    for number, item in enumerate(grid.via_list):
        via = item["via"]
        ends = []
        for layer in (via.bottom, via.top):
            node = grid.node(item["net"], layer, item["x"], item["y"], item["region"])
            for wire in wires_at(grid, buckets, size, item["net"], layer, item["x"], item["y"], item["x"], item["y"]):
                attach(grid, wire, item["x"], item["y"], node)
            ends.append(node)
        cut = tech.layers[via.cut]
        if cut.cut_ohms is None:
            raise GridError(f"cut layer {via.cut} has no resistance in the technology LEF")
        edges.append((ends[0], ends[1], item["cuts"] / cut.cut_ohms, "via", number))

    # same-layer wires that touch or overlap
    pairs = 0
    for number, wire in enumerate(grid.wires):
        x0, y0, x1, y1 = wire["box"]
        for other in wires_at(grid, buckets, size, wire["net"], wire["layer"], x0, y0, x1, y1):
            if other <= number:
                continue
            box = grid.wires[other]["box"]
            cx = (max(x0, box[0]) + min(x1, box[2])) // 2
            cy = (max(y0, box[1]) + min(y1, box[3])) // 2
            first = attach(grid, number, cx, cy, None)
            attach(grid, other, cx, cy, first)
            pairs += 1

    # wires into resistors between neighbouring points
    merge = int(MERGE_UM * grid.dbu)
    for number, wire in enumerate(grid.wires):
        layer = tech.routing(wire["layer"])
        if layer.rpersq is None:
            raise GridError(f"layer {wire['layer']} has no sheet resistance in the technology LEF")
        points = sorted(set(wire["points"]))
        if wire.get("load") and not points:
            raise GridError(f"supply pin {wire['where']} carries current but reaches no via")
        if wire.get("load"):
            for _, node in points:
                grid.sink(node, wire["load"] / len(points))
        for (a, node_a), (b, node_b) in zip(points, points[1:]):
            if node_a == node_b:
                continue
            if b - a <= merge:
                grid.merges.append((node_a, node_b))
                continue
            conductance = wire["width"] / (layer.rpersq * (b - a))
            edges.append((node_a, node_b, conductance, "wire", number))
    for node_a, node_b, layer_name, distance, width in grid.links:
        conductance = width / (tech.routing(layer_name).rpersq * distance)
        edges.append((node_a, node_b, conductance, "link", -1))
    log(f"wires {len(grid.wires)}, via placements {len(grid.via_list)}, touching wire pairs {pairs}, "
        f"nodes {len(grid.node_net)}, resistors {len(edges)}")

    # via ends that meet neither a wire nor another via
    on_wire = {node for wire in grid.wires for _, node in wire["points"]}
    on_wire.update(link[0] for link in grid.links)
    ends = np.bincount(np.array([e[i] for e in edges if e[3] == "via" for i in (0, 1)], dtype=np.int64),
                       minlength=len(grid.node_net))
    loose = [n for n in np.flatnonzero(ends == 1).tolist() if n not in on_wire]
    log(f"via ends on no other shape: {len(loose)}" + (f", for example {where(grid, loose[0])}" if loose else ""))
    return edges


def find(parent, node):
    root = node
    while parent[root] != root:
        root = parent[root]
    while parent[node] != root:
        parent[node], node = root, parent[node]
    return root


def pcg(diagonal, rows, cols, values, rhs, tolerance, limit):
    """Conjugate gradient with a Jacobi preconditioner on a symmetric Laplacian."""
    size = len(rhs)

    def apply(x):
        return diagonal * x - np.bincount(rows, values * x[cols], size) - np.bincount(cols, values * x[rows], size)

    inverse = 1.0 / diagonal
    x = rhs * inverse
    residual = rhs - apply(x)
    z = residual * inverse
    direction = z.copy()
    rz = residual @ z
    goal = tolerance * np.linalg.norm(rhs)
    for iteration in range(1, limit + 1):
        product = apply(direction)
        step = rz / (direction @ product)
        x += step * direction
        residual -= step * product
        if np.linalg.norm(residual) <= goal:
            true_residual = np.linalg.norm(rhs - apply(x))
            if true_residual <= 10 * goal:
                return x, iteration, true_residual / np.linalg.norm(rhs)
            residual = rhs - apply(x)
        z = residual * inverse
        rz_next = residual @ z
        direction = z + (rz_next / rz) * direction
        rz = rz_next
    return x, None, np.linalg.norm(rhs - apply(x)) / np.linalg.norm(rhs)


def solve_free(free, ends_a, ends_b, conductance, load, args):
    """Folds chains of nodes with at most two free neighbours into their ends,
    which is exact Gaussian elimination, solves the rest by PCG, and recovers
    the folded nodes. Long rails of single cells otherwise stall the solve."""
    count = free.size
    neighbours = [dict() for _ in range(count)]
    grounded = [0.0] * count
    current = load.tolist()
    for a, b, g in zip(ends_a.tolist(), ends_b.tolist(), conductance.tolist()):
        if free[a] and free[b]:
            neighbours[a][b] = neighbours[a].get(b, 0.0) + g
            neighbours[b][a] = neighbours[b].get(a, 0.0) + g
        elif free[a]:
            grounded[a] += g
        elif free[b]:
            grounded[b] += g
    alive = free.tolist()
    folded = []
    queue = [k for k in range(count) if alive[k] and len(neighbours[k]) <= 2]
    while queue:
        k = queue.pop()
        if not alive[k] or len(neighbours[k]) > 2:
            continue
        links = list(neighbours[k].items())
        total = grounded[k] + sum(g for _, g in links)
        if total <= 0.0:
            raise GridError("a node with no conductance is left in the grid")
        folded.append((k, links, current[k], total))
        alive[k] = False
        for i, g in links:
            del neighbours[i][k]
            current[i] += current[k] * g / total
            grounded[i] += g * grounded[k] / total
        if len(links) == 2:
            (i, gi), (j, gj) = links
            bridge = gi * gj / total
            neighbours[i][j] = neighbours[i].get(j, 0.0) + bridge
            neighbours[j][i] = neighbours[j].get(i, 0.0) + bridge
        for i, _ in links:
            if len(neighbours[i]) <= 2:
                queue.append(i)

    kept = np.flatnonzero(np.array(alive, dtype=bool))
    drop = np.zeros(count)
    iterations = 0
    if kept.size:
        index = -np.ones(count, dtype=np.int64)
        index[kept] = np.arange(kept.size)
        rows, cols, values = [], [], []
        diagonal = np.array([grounded[k] for k in kept])
        for k in kept.tolist():
            for i, g in neighbours[k].items():
                diagonal[index[k]] += g
                if i > k:
                    rows.append(index[k])
                    cols.append(index[i])
                    values.append(g)
        rhs = np.array([current[k] for k in kept])
        solution, iterations, reduced_residual = pcg(diagonal, np.array(rows, dtype=np.int64),
                                                     np.array(cols, dtype=np.int64), np.array(values), rhs,
                                                     args.tolerance, args.max_iterations)
        if iterations is None:
            return drop, None, reduced_residual, kept.size
        drop[kept] = solution
    for k, links, amps, total in reversed(folded):
        drop[k] = (amps + sum(g * drop[i] for i, g in links)) / total

    # residual of the whole, unfolded system
    residual = load * free
    flow = (drop[ends_a] - drop[ends_b]) * conductance
    residual = residual - np.bincount(ends_a, flow, count) + np.bincount(ends_b, flow, count)
    relative = np.linalg.norm(residual[free]) / np.linalg.norm(load[free])
    if relative > 1e3 * args.tolerance:
        return drop, None, relative, kept.size
    return drop, iterations, relative, kept.size


def where(grid, node):
    x, y = grid.node_xy[node]
    return (f"{grid.node_layer[node]} ({x / grid.dbu:.2f}, {y / grid.dbu:.2f}) um "
            f"in {grid.regions[grid.node_region[node]]}")


def solve_net(grid, net, edges, parent, args, log):
    """Solves one net's drops; returns the per-node drop and each resistor's current."""
    nodes = np.array([n for n in range(len(grid.node_net)) if grid.node_net[n] == net and find(parent, n) == n])
    if nodes.size == 0:
        raise GridError(f"net {net} has no nodes")
    position = -np.ones(len(grid.node_net), dtype=np.int64)
    position[nodes] = np.arange(nodes.size)
    mine = [(position[find(parent, a)], position[find(parent, b)], g, kind, ref)
            for a, b, g, kind, ref in edges if grid.node_net[a] == net]
    mine = [edge for edge in mine if edge[0] != edge[1]]
    ends_a = np.array([edge[0] for edge in mine], dtype=np.int64)
    ends_b = np.array([edge[1] for edge in mine], dtype=np.int64)
    conductance = np.array([edge[2] for edge in mine])
    load = np.zeros(nodes.size)
    for node, amps in grid.load.items():
        if grid.node_net[node] == net:
            load[position[find(parent, node)]] += amps
    fixed = np.zeros(nodes.size, dtype=bool)
    for node in grid.taps:
        if grid.node_net[node] == net:
            fixed[position[find(parent, node)]] = True
    if not fixed.any():
        raise GridError(f"net {net} has no tap on the analysed wires")

    # components without a tap
    label = np.arange(nodes.size)
    owner = list(range(nodes.size))
    for a, b in zip(ends_a.tolist(), ends_b.tolist()):
        ra, rb = find(owner, a), find(owner, b)
        if ra != rb:
            owner[ra] = rb
    label = np.array([find(owner, n) for n in range(nodes.size)])
    fed = set(label[fixed].tolist())
    floating = ~np.isin(label, list(fed))
    if floating.any():
        groups = np.unique(label[floating])
        loaded = [g for g in groups if load[label == g].sum() > 0]
        sample = nodes[np.flatnonzero(floating)[0]]
        log.fail(f"{net}: pieces with no path to a tap: {len(groups)} ({floating.sum()} nodes, "
                 f"{len(loaded)} drawing current, {load[floating].sum() * 1e3:.4f} mA), for example at "
                 f"{where(grid, sample)}")
        if loaded:
            raise GridError(f"{net}: current drawn where no tap can supply it")

    free = ~fixed & ~floating
    start = time.time()
    solution, iterations, relative, reduced = solve_free(free, ends_a, ends_b, conductance, load, args)
    if iterations is None:
        raise GridError(f"{net}: the solve did not converge in {args.max_iterations} iterations "
                        f"(relative residual {relative:.2e})")
    drop = solution
    current = (drop[ends_a] - drop[ends_b]) * conductance
    fed_current = np.abs(current[fixed[ends_a] != fixed[ends_b]]).sum()
    drawn = load.sum()
    log(f"{net}: {free.sum()} free nodes ({reduced} after chains are folded), {fixed.sum()} tap nodes, "
        f"{len(mine)} resistors, {iterations} iterations in {time.time() - start:.1f} s, "
        f"relative residual {relative:.1e}")
    log(f"{net}: drawn {drawn * 1e3:.4f} mA, supplied by the taps {fed_current * 1e3:.4f} mA")
    if abs(fed_current - drawn) > 1e-6 * max(drawn, 1e-12):
        raise GridError(f"{net}: tap current {fed_current:.6e} A differs from the load {drawn:.6e} A")
    return nodes, drop, mine, current, fixed


def tap_name(design, pin):
    net, layer, rect = design.pins[pin]
    return f"{design.pin_names[pin]} ({net}, {layer} at {(rect[0] + rect[2]) / 2 / design.dbu:.2f}, " \
           f"{(rect[1] + rect[3]) / 2 / design.dbu:.2f} um)"


def tap_currents(grid, net, nodes, drop, edges, fixed):
    """Current out of each supply pin of the net, in amps, from the resistors that leave its tap nodes."""
    currents = {pin: 0.0 for pin, (pin_net, _, _) in enumerate(grid.pins) if pin_net == net}
    for a, b, g, kind, ref in edges:
        if fixed[a] == fixed[b]:
            continue
        tap, free = (a, b) if fixed[a] else (b, a)
        pin = grid.tap_pins.get(int(nodes[tap]))
        if pin is None:
            raise GridError(f"{net}: tap node {where(grid, nodes[tap])} belongs to no supply pin")
        currents[pin] += (drop[free] - drop[tap]) * g
    return currents


def main():
    args = parse_args()
    log = Log(args.report)
    try:
        status = run(args, log)
    except (GridError, ParseError, OSError, ValueError, IndexError, KeyError) as error:
        log.fail(f"analysis stopped: {error}")
        status = 1
    log("GRID FAIL" if status == 1 else "GRID ESTIMATE (no verdict)" if status == 2 else "GRID PASS")
    log.write()
    return status


def run(args, log):
    started = time.time()
    supply, volts = args.supply.split("=")
    volts = float(volts)
    nets = (supply, args.ground)
    estimate = args.uniform_mw_per_mm2 is not None or bool(args.macro_mw)
    tech = Tech()
    for path in [args.tech] + args.lef:
        read_lef(path, tech)
    masters = tech.macros
    top = read_def(args.design, tech, nets)
    log(f"layout {args.design}: {top.name}, {len(top.components)} instances")
    grid = Grid(tech, nets, top.dbu)
    grid.regions[0] = top.name

    blocks = {}
    for entry in args.block:
        master, files = entry.split("=", 1)
        layout, _, table = files.partition(",")
        block = read_def(layout, tech, nets)
        if block.name != master:
            raise GridError(f"{layout} holds {block.name}, not {master}")
        if block.dbu != top.dbu:
            raise GridError(f"{layout} has {block.dbu} units a micron, the top {top.dbu}")
        if block.die[:2] != (0, 0):
            raise GridError(f"{layout}: die area does not start at the origin")
        blocks[master] = (block, read_power(table) if table else None)
        log(f"block {master}: {layout}, {len(block.components)} instances, power {table or 'none'}")

    power = read_power(args.power) if args.power else None
    for entry in args.add_power:
        table, prefix = entry.rsplit("=", 1)
        extra = read_power(table)
        added = 0.0
        for name, (cell, watts) in extra.items():
            if name.startswith(prefix):
                if power is None or name not in power:
                    raise GridError(f"{name} from {table} is not in the level's power table")
                power[name] = (power[name][0], power[name][1] + watts)
                added += watts
        if added == 0.0:
            raise GridError(f"no power under {prefix} in {table}")
        log(f"added {added * 1e3:.4f} mW under {prefix} from {table}")
    macro_mw = {}
    for entry in args.macro_mw:
        name, value = entry.split("=")
        macro_mw[name] = float(value)
    if power is None and args.uniform_mw_per_mm2 is None:
        raise GridError("no power table and no estimate density")

    # geometry of the level, then of each block instance
    place_design(grid, top, None, 0, blocks, masters)
    instances = []
    for component in top.components:
        if component.master not in blocks:
            continue
        block, table = blocks[component.master]
        placement = Placement(component.x, component.y, component.orient, block.die[2], block.die[3])
        region = grid.region(component.name)
        place_design(grid, block, placement, region, blocks, masters)
        instances.append((component, placement, region))
    log(f"block instances: {', '.join(c.name for c, _, _ in instances) or 'none'}")
    buckets, size = index_wires(grid)
    rails = cell_rails(grid)

    # loads
    level_watts = load_cells(grid, top, None, 0, masters, power, args.scale, volts,
                             args.uniform_mw_per_mm2, macro_mw, blocks, rails)
    block_watts = 0.0
    own_tables = {}
    for entry in args.instance_power:
        name, table = entry.split("=", 1)
        own_tables[name] = (table, read_power(table))
    unknown = set(own_tables) - {component.name for component, _, _ in instances}
    if unknown:
        raise GridError(f"power tables for instances that are not blocks of the level: {sorted(unknown)}")
    for component, placement, region in instances:
        block, table = blocks[component.master]
        source = "block table"
        if component.name in own_tables:
            source, table = own_tables[component.name]
        if table is None:
            raise GridError(f"no power table for block {component.master}")
        own = sum(w for _, w in table.values())
        factor = 1.0
        # The level's table holds a block's power only where its timing view
        # or a stated figure gives one; a zero there leaves the block's own.
        if power is not None:
            entry = power.get(component.name)
            if entry is None:
                raise GridError(f"block instance {component.name} is not in the level's power table")
            if entry[1] > 0.0:
                factor = entry[1] / own
        scaled = {name: (cell, watts * factor) for name, (cell, watts) in table.items()}
        watts = load_cells(grid, block, placement, region, masters, scaled, args.scale, volts, None, {},
                           blocks, rails)
        block_watts += watts
        log(f"{component.name}: {watts * 1e3:.4f} mW from {source} ({own * 1e3:.4f} mW), factor {factor:.4f}")
    log(f"power: level's own instances {level_watts * 1e3:.4f} mW, blocks {block_watts * 1e3:.4f} mW, "
        f"total {(level_watts + block_watts) * 1e3:.4f} mW, analysed at {args.scale} times, "
        f"{(level_watts + block_watts) * args.scale / volts * 1e3:.4f} mA a net at {volts} V")

    # taps: the level's own supply pins
    owners = {}
    for pin, (net, layer, rect) in enumerate(top.pins):
        found = wires_at(grid, buckets, size, net, layer, *rect)
        if not found:
            raise GridError(f"supply pin of {net} on {layer} at {rect} touches no wire")
        for number in found:
            box = grid.wires[number]["box"]
            overlap = (max(box[0], rect[0]), max(box[1], rect[1]), min(box[2], rect[2]), min(box[3], rect[3]))
            cx, cy = (overlap[0] + overlap[2]) // 2, (overlap[1] + overlap[3]) // 2
            for x, y in ((overlap[0], cy), (cx, cy), (overlap[2], cy)) if grid.wires[number]["horizontal"] \
                    else ((cx, overlap[1]), (cx, cy), (cx, overlap[3])):
                node = attach(grid, number, x, y, None)
                grid.taps.add(node)
                owners.setdefault(node, pin)
            grid.wires[number]["tap"] = overlap
            grid.wires[number]["tap_pin"] = pin
    edges = connect(grid, buckets, size, log)

    # nodes on a tapped stretch of wire are taps too
    for wire in grid.wires:
        if "tap" in wire:
            x0, y0, x1, y1 = wire["tap"]
            low, high = (x0, x1) if wire["horizontal"] else (y0, y1)
            for coordinate, node in wire["points"]:
                if low <= coordinate <= high:
                    grid.taps.add(node)
                    owners.setdefault(node, wire["tap_pin"])
    parent = list(range(len(grid.node_net)))
    for a, b in grid.merges:
        ra, rb = find(parent, a), find(parent, b)
        if ra != rb:
            parent[ra] = rb
    grid.taps = {find(parent, n) for n in grid.taps}

    # Each tap node feeds the pin that reached it first. Two pins that share
    # a node are one tap electrically, so their current is reported together.
    grid.tap_pins = {}
    shared = set()
    for node, pin in owners.items():
        root = find(parent, node)
        if grid.tap_pins.setdefault(root, pin) != pin:
            shared.add(tuple(sorted((grid.tap_pins[root], pin))))
    for first, second in sorted(shared):
        log(f"taps {tap_name(top, first)} and {tap_name(top, second)} share a node; "
            f"their current is counted at {tap_name(top, min(first, second))}")
    grid.pins = top.pins
    grid.pin_names = top.pin_names
    log(f"taps: {len(top.pins)} pin shapes, {len(grid.taps)} tap nodes; built in {time.time() - started:.1f} s")
    log()

    limit_mv = args.drop_pct / 100.0 * volts * 1000.0
    results = {}
    for net in nets:
        results[net] = solve_net(grid, net, edges, parent, args, log)
    log()
    report(grid, results, args, limit_mv, log)
    log(f"run time {time.time() - started:.1f} s")
    if log.failures:
        return 1
    return 2 if estimate else 0


def report(grid, results, args, limit_mv, log):
    tech = grid.tech
    log(f"Static drop, limit {limit_mv:.2f} mV ({args.drop_pct}% of the supply) on each net; "
        f"on the ground net it is the rise above the taps")
    log(f"{'net':6} {'worst mV':>9} {'% supply':>9}  where")
    volts = float(args.supply.split("=")[1])
    for net, (nodes, drop, edges, current, fixed) in results.items():
        worst = int(np.argmax(drop))
        value = drop[worst] * 1000.0
        log(f"{net:6} {value:9.3f} {value / volts / 10:9.3f}  {where(grid, nodes[worst])}")
        if value > limit_mv:
            log.fail(f"{net}: static drop {value:.3f} mV over the limit {limit_mv:.2f} mV")
    log()
    log("Worst drop in each region, anywhere and on the region's highest supply layer")
    log(f"{'region':10} {'net':5} {'worst mV':>9} {'highest layer mV':>16}")
    for region, name in enumerate(grid.regions):
        for net, (nodes, drop, edges, current, fixed) in results.items():
            regions = np.array([grid.node_region[n] for n in nodes])
            layers = np.array([tech.routing(grid.node_layer[n]).index for n in nodes])
            mine = regions == region
            if not mine.any():
                continue
            highest = layers[mine].max()
            log(f"{name:10} {net:5} {drop[mine].max() * 1000:9.3f} {drop[mine & (layers == highest)].max() * 1000:16.3f}")
    log()

    fraction = args.density_fraction
    log(f"Wire current density, limit {fraction:.0%} of the technology LEF's DC limit (mA/um)")
    log(f"{'layer':10} {'worst':>8} {'limit':>8} {'use':>6}  where")
    worst_wires = {}
    worst_vias = {}
    over = {}
    for net, (nodes, drop, edges, current, fixed) in results.items():
        for (a, b, g, kind, ref), amps in zip(edges, current):
            if kind == "wire":
                wire = grid.wires[ref]
                if wire["kind"] == "PIN":
                    continue
                layer = wire["layer"]
                density = abs(amps) * 1e3 / (wire["width"] / grid.dbu)
                if density > worst_wires.get(layer, (-1,))[0]:
                    worst_wires[layer] = (density, net, nodes[a], nodes[b], wire)
            elif kind == "via":
                item = grid.via_list[ref]
                layer = item["via"].cut
                density = abs(amps) * 1e3 / item["cuts"]
                if density > worst_vias.get(layer, (-1,))[0]:
                    worst_vias[layer] = (density, net, item)
            else:
                continue
            limit = tech.layers[layer].dc_limit
            if limit is not None and density > fraction * limit:
                over[layer] = over.get(layer, 0) + 1
    for name in tech.order:
        if name not in worst_wires:
            continue
        density, net, a, b, wire = worst_wires[name]
        limit = tech.layers[name].dc_limit
        if limit is None:
            log.fail(f"layer {name} carries supply current but has no DC limit in the technology LEF")
            continue
        allowed = fraction * limit
        x, y = grid.node_xy[b]
        log(f"{name:10} {density:8.4f} {allowed:8.3f} {density / allowed:6.1%}  {net}, {wire['kind'].lower()} "
            f"{wire['width'] / grid.dbu:g} um wide, {where(grid, a)}, to ({x / grid.dbu:.2f}, {y / grid.dbu:.2f})")
        if density > allowed:
            log.fail(f"{net}: {name} carries {density:.4f} mA/um, over {allowed:.3f}, "
                     f"in {over[name]} resistors of the layer")
    log()
    log(f"Via current, limit {fraction:.0%} of the technology LEF's DC limit (mA per cut)")
    log(f"{'cut layer':10} {'worst':>8} {'limit':>8} {'use':>6}  where")
    for name in tech.order:
        if name not in worst_vias:
            continue
        per_cut, net, item = worst_vias[name]
        limit = tech.layers[name].dc_limit
        if limit is None:
            log.fail(f"cut layer {name} carries supply current but has no DC limit in the technology LEF")
            continue
        allowed = fraction * limit
        log(f"{name:10} {per_cut:8.4f} {allowed:8.3f} {per_cut / allowed:6.1%}  {net}, {item['via'].name} "
            f"({item['cuts']:g} cuts) at ({item['x'] / grid.dbu:.2f}, {item['y'] / grid.dbu:.2f}) um "
            f"in {grid.regions[item['region']]}")
        if per_cut > allowed:
            log.fail(f"{net}: {name} carries {per_cut:.4f} mA a cut, over {allowed:.3f}, "
                     f"in {over[name]} vias of the layer")
    log()
    # The kit states its via limits as a current a via. Read as a density
    # over the cut's area instead, the same LEF figure would allow far less.
    log(f"Via current read as a density over the cut area (no verdict), {fraction:.0%} of the LEF figure in mA/um2")
    log(f"{'cut layer':10} {'cut um2':>8} {'worst':>8} {'limit':>8} {'use':>8}")
    for name in tech.order:
        if name not in worst_vias or tech.layers[name].dc_limit is None:
            continue
        per_cut, net, item = worst_vias[name]
        area = item["via"].cut_area
        if not area:
            log.fail(f"via {item['via'].name} on {name} has no cut area")
            continue
        allowed = fraction * tech.layers[name].dc_limit
        log(f"{name:10} {area:8.4f} {per_cut / area:8.3f} {allowed:8.3f} {per_cut / area / allowed:8.1%}")
    log()

    log(f"Current at each tap, at {args.scale} times the power")
    log(f"{'pin':8} {'net':5} {'layer':10} {'x um':>9} {'y um':>9} {'w um':>7} {'h um':>7} {'mA':>9} {'share':>7}")
    for net, (nodes, drop, edges, current, fixed) in results.items():
        currents = tap_currents(grid, net, nodes, drop, edges, fixed)
        drawn = sum(amps for node, amps in grid.load.items() if grid.node_net[node] == net)
        for pin, amps in currents.items():
            _, layer, rect = grid.pins[pin]
            log(f"{grid.pin_names[pin]:8} {net:5} {layer:10} {(rect[0] + rect[2]) / 2 / grid.dbu:9.2f} "
                f"{(rect[1] + rect[3]) / 2 / grid.dbu:9.2f} {(rect[2] - rect[0]) / grid.dbu:7.2f} "
                f"{(rect[3] - rect[1]) / grid.dbu:7.2f} {amps * 1e3:9.4f} {amps / drawn if drawn else 0:7.1%}")
        total = sum(currents.values())
        log(f"{net}: taps {total * 1e3:.4f} mA, load {drawn * 1e3:.4f} mA")
        if abs(total - drawn) > 1e-6 * max(drawn, 1e-12):
            log.fail(f"{net}: the taps' currents add up to {total * 1e3:.6f} mA, not the load {drawn * 1e3:.6f} mA")
        if any(amps < -1e-9 * max(drawn, 1e-12) for amps in currents.values()):
            log.fail(f"{net}: current flows into a tap, which a static load cannot cause")
    log()
    for net, (nodes, drop, edges, current, fixed) in results.items():
        order = np.argsort(-drop)[:args.worst]
        log(f"{net}: {args.worst} worst nodes")
        for n in order:
            log(f"  {drop[n] * 1000:9.4f} mV  {where(grid, nodes[n])}")
    log()


if __name__ == "__main__":
    sys.exit(main())
