#!/usr/bin/env python3
"""Cells of each unit in the synthesized and final netlists of both levels, as an .rst table."""

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

# Cells that the layout adds keep their own rows. The prefixes are the
# instance names that the flow's steps give them.
LAYOUT_ROWS = [
    ("clock tree", ("clkbuf_", "clkload", "clock_delay", "clk_ctl_delay", "sram_clock_delay", "trunk_clock_delay")),
    ("reset tree", ("reset_tree_",)),
    ("port buffers", ("input", "output", "scan_out_buffer_")),
    ("timing repair", ("rebuffer", "load_slew", "fanout", "max_cap", "max_length", "remap", "split", "wire")),
    ("hold repair", ("hold",)),
    ("tie cells", ("tie_shared_", "tie_port_")),
    ("antenna diodes", ("partition_antenna_", "partition_output_antenna_", "antenna_margin_", "ANTENNA_")),
    ("fill", ("FILLER_",)),
]
# Spare clusters and their ties, counted apart from the design's cells
SPARE_ROW = "spare cells"
SPARE = re.compile(r"^spare_\d+_[a-z]+_\d+$")
SYNTHESIZED = re.compile(r"^(_\d+_|clockgate\$_\d+)$")
UNASSIGNED = "not attributed"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[(){},;.=:]")


class NetlistError(Exception):
    pass


def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state."""
    directions = {}
    registers = set()
    cell = pin = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")
        for line in text.splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            if cell and re.match(r"\s*(ff|ff_bank)\s*\(", line):
                registers.add(cell)
    if not directions:
        raise NetlistError("no cells in the Liberty files")
    return directions, registers


def tokens_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    return TOKEN.findall(text)


def split_statements(tokens, path):
    statements = []
    current = []
    for token in tokens:
        if token == "endmodule":
            if current:
                raise NetlistError(f"{path}: unterminated statement before endmodule: {' '.join(current[:8])}")
            continue
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError(f"{path}: text after the last statement: {' '.join(current[:8])}")
    return statements


def bits(expression, buses, path):
    """Net names of one connection, bit by bit."""
    result = []
    position = 0
    if expression and expression[0] == "{":
        if expression[-1] != "}":
            raise NetlistError(f"{path}: unparsed concatenation {' '.join(expression[:6])}")
        expression = expression[1:-1]
    while position < len(expression):
        token = expression[position]
        position += 1
        if token == ",":
            continue
        if re.match(r"\d+'", token):
            result.append(None)
            continue
        if token.startswith("\\"):
            result.append(token[1:])
            continue
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"{path}: unparsed connection token '{token}'")
        if position < len(expression) and expression[position].startswith("["):
            select = expression[position][1:-1]
            position += 1
            if ":" in select:
                high, low = (int(value) for value in select.split(":"))
                step = -1 if high >= low else 1
                result += [f"{token}[{index}]" for index in range(high, low + step, step)]
            else:
                result.append(f"{token}[{int(select)}]")
        elif token in buses:
            high, low = buses[token]
            step = -1 if high >= low else 1
            result += [f"{token}[{index}]" for index in range(high, low + step, step)]
        else:
            result.append(token)
    return result


def read_netlist(path, design):
    """Instances of the design's module: name, cell and each pin's nets."""
    statements = split_statements(tokens_of(path), path)
    inside = False
    buses = {}
    instances = []
    aliases = []
    for words in statements:
        if not words:
            continue
        if words[0] == "module":
            inside = words[1] == design
            continue
        if not inside:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            if len(words) >= 2 and words[1].startswith("["):
                high, low = (int(value) for value in words[1][1:-1].split(":"))
                for name in words[2:]:
                    if name != ",":
                        buses[name.lstrip("\\")] = (high, low)
            continue
        if words[0] == "assign":
            if "=" not in words:
                raise NetlistError(f"{path}: unparsed assign {' '.join(words[:8])}")
            split = words.index("=")
            left, right = bits(words[1:split], buses, path), bits(words[split + 1:], buses, path)
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
            aliases += [(a, b) for a, b in zip(left, right) if a and b]
            continue
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"{path}: unparsed statement {' '.join(words[:8])}")
        cell, name = words[0], words[1].lstrip("\\")
        pins = {}
        body = words[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError(f"{path}: unparsed pin of {name} near {' '.join(body[position:position + 4])}")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = bits(body[position + 3:end], buses, path)
            position = end + 1
        instances.append((name, cell, pins))
    if not instances:
        raise NetlistError(f"{path}: no instances of module {design}")
    return instances, aliases


def seed_label(name, design, detail=()):
    """The unit or layout row that an instance name gives, or None to infer."""
    if SPARE.match(name):
        return SPARE_ROW
    for row, prefixes in LAYOUT_ROWS:
        if name.startswith(prefixes) and "." not in name:
            return row
    if SYNTHESIZED.match(name):
        return None
    if "." in name:
        parts = [re.sub(r"(\[\d+\])+", "", re.sub(r"\$.*", "", part)) for part in name.split(".")]
        if parts[0] in detail:
            return f"{parts[0]}.{parts[1]}"
        return parts[0]
    if "$_" in name or re.match(r"^u_\w+$", name):
        return f"{design}, own level" if "$_" in name else name
    raise NetlistError(f"instance {name}: its name fits no unit and no layout step")


def count_units(path, design, directions, registers, blocks, macro_cells, detail=()):
    """Standard cells and registers of each unit, with cone inference for unnamed cells."""
    instances, aliases = read_netlist(path, design)
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for a, b in aliases:
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb

    drivers = defaultdict(list)
    loads = defaultdict(list)
    missing = set()
    for number, (name, cell, pins) in enumerate(instances):
        pin_directions = directions.get(cell)
        if pin_directions is None:
            if pins:
                missing.add(cell)
            continue
        for pin, nets in pins.items():
            direction = pin_directions.get(pin)
            if direction is None:
                raise NetlistError(f"{path}: {name} ({cell}) has pin {pin}, which its Liberty lacks")
            for net in nets:
                if net is None:
                    continue
                (drivers if direction == "output" else loads)[root(net)].append(number)
    if missing:
        raise NetlistError(f"{path}: no Liberty for {', '.join(sorted(missing))}")

    try:
        labels = [seed_label(name, design, detail) for name, _, _ in instances]
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}")
    layout = {row for row, _ in LAYOUT_ROWS} | {SPARE_ROW}
    outputs = []
    for name, cell, pins in instances:
        outputs.append([root(net) for pin, nets in pins.items()
                        if directions.get(cell, {}).get(pin) == "output" for net in nets if net])

    # Share of each unnamed cell's fan-out cone that ends at each unit's
    # registers or macros. Layout cells are looked through, and a partition's
    # pins end a cone without a unit, so top logic never counts as partition.
    shares = {}

    def cone(start):
        stack = [(start, False)]
        visiting = set()
        while stack:
            number, done = stack.pop()
            if number in shares:
                continue
            if not done:
                if number in visiting:
                    continue
                visiting.add(number)
                stack.append((number, True))
                for net in outputs[number]:
                    for load in loads[net]:
                        if load not in shares and load not in visiting and not ends_cone(load):
                            stack.append((load, False))
                continue
            total = Counter()
            for net in outputs[number]:
                for load in loads[net]:
                    if ends_cone(load):
                        if labels[load] not in layout and instances[load][1] not in blocks:
                            total[labels[load]] += 1
                    elif load in shares:
                        total.update(shares[load])
            visiting.discard(number)
            size = sum(total.values())
            shares[number] = Counter({unit: value / size for unit, value in total.items()}) if size else Counter()

    def ends_cone(number):
        return labels[number] is not None and labels[number] not in layout

    for number in range(len(instances)):
        if not ends_cone(number):
            cone(number)

    # a cell whose cone reaches no unit takes the unit of its inputs
    for number, label in enumerate(labels):
        if label is None and shares[number]:
            labels[number] = max(sorted(shares[number]), key=shares[number].get)
    for _ in range(10):
        changed = False
        for number, (name, cell, pins) in enumerate(instances):
            if labels[number] is not None:
                continue
            votes = Counter()
            for pin, nets in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    continue
                for net in nets:
                    for driver in drivers.get(root(net), ()) if net else ():
                        if labels[driver] is not None and labels[driver] not in layout:
                            votes[labels[driver]] += 1
            if votes:
                labels[number] = max(sorted(votes), key=votes.get)
                changed = True
        if not changed:
            break

    cells = Counter()
    flops = Counter()
    macros = Counter()
    for number, (name, cell, pins) in enumerate(instances):
        label = labels[number] or UNASSIGNED
        if cell in macro_cells:
            macros[cell] += 1
            continue
        cells[label] += 1
        if cell in registers:
            flops[label] += 1
    return cells, flops, macros


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:8]


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def level_table(design, synthesized, final):
    s_cells, s_flops, s_macros = synthesized
    f_cells, f_flops, f_macros = final
    layout = [row for row, _ in LAYOUT_ROWS]
    apart = set(layout) | {SPARE_ROW}
    units = sorted((set(s_cells) | set(f_cells)) - apart - {UNASSIGNED},
                   key=lambda unit: (-f_cells.get(unit, s_cells.get(unit, 0)), unit))
    rows = []
    for unit in units + [UNASSIGNED] + layout:
        if unit not in s_cells and unit not in f_cells:
            continue
        rows.append([f"``{unit}``" if unit.startswith("u_") else unit, f"{f_flops.get(unit, 0):,}",
                     f"{s_cells.get(unit, 0):,}", f"{f_cells.get(unit, 0):,}"])
    placed = sum(value for unit, value in f_cells.items() if unit not in ("fill", SPARE_ROW))
    logic = sum(value for unit, value in f_cells.items() if unit not in apart)
    rows.append(["units together", f"{sum(v for u, v in f_flops.items() if u != SPARE_ROW):,}",
                 f"{sum(v for u, v in s_cells.items() if u not in apart):,}", f"{logic:,}"])
    rows.append(["all but fill and spares", "",
                 f"{sum(v for u, v in s_cells.items() if u not in ('fill', SPARE_ROW)):,}", f"{placed:,}"])
    spares = f_cells.get(SPARE_ROW, 0)
    rows.append([SPARE_ROW, f"{f_flops.get(SPARE_ROW, 0):,}", f"{s_cells.get(SPARE_ROW, 0):,}", f"{spares:,}"])
    for cell, count in sorted(f_macros.items()):
        rows.append([f"macro {cell}", "", f"{s_macros.get(cell, 0)}", f"{count}"])
    return table(["unit", "registers", "synthesized", "final"], rows), placed, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="DESIGN=SYNTH.v,FINAL.v",
                        help="a level's synthesized and final netlists")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell and macro used")
    parser.add_argument("--block", action="append", default=[], help="a hardened block's cell name")
    parser.add_argument("--macro", action="append", default=[], help="a macro's cell name, counted apart")
    parser.add_argument("--build", required=True, help="the build, as the table's first line names it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--detail", action="append", default=[],
                        help="also print the cells of this unit by its next level, to the terminal only")
    args = parser.parse_args()

    try:
        directions, registers = read_liberty(args.liberty)
        sections = []
        for entry in args.level:
            design, _, files = entry.partition("=")
            synth_path, _, final_path = files.partition(",")
            if not final_path:
                raise NetlistError(f"--level {entry}: two netlists expected")
            macro_cells = set(args.block) | set(args.macro)
            synthesized = count_units(synth_path, design, directions, registers, set(args.block), macro_cells)
            final = count_units(final_path, design, directions, registers, set(args.block), macro_cells)
            lines, placed, spares = level_table(design, synthesized, final)
            sections.append((design, lines, placed, spares, digest(synth_path), digest(final_path)))
            if args.detail:
                detailed = [count_units(path, design, directions, registers, set(args.block), macro_cells,
                                        set(args.detail)) for path in (synth_path, final_path)]
                print("\n".join(level_table(design, *detailed)[0]))
    except NetlistError as error:
        print(f"unit cells: {error}", file=sys.stderr)
        return 1

    sources = "; ".join(f"{design} synthesized {s} and final {f}" for design, _, _, _, s, f in sections)
    out = [f".. Generated by scripts/unit_cells.py from the {args.build} (netlist SHA-256 prefixes: {sources}).",
           "",
           "Ketch-MWD cells by unit",
           "=======================",
           "",
           "Each table counts the standard cells of one level by the unit that holds them,",
           "in the netlist after synthesis and in the final netlist after routing. A cell",
           "whose name keeps its place in the hierarchy counts in that unit. Synthesis",
           "flattens the logic, so a cell that lost its name counts in the unit whose",
           "registers and macros its fan-out reaches most, or else the unit that drives",
           "it. Cells that the layout adds (clock and reset trees, port buffers, repair,",
           "ties, antenna diodes and fill) have rows of their own. Registers are those",
           "of the final netlist. The spare cells that wait for a metal-only change",
           "(``spare_<cluster>_<kind>_<index>``, with their own tie cells) are",
           "counted apart on the row below the totals, and neither total holds them.",
           ""]
    for design, lines, placed, _, _, _ in sections:
        out += [f"``{design}``", "-" * (len(design) + 4), ""] + lines + [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    for design, _, placed, spares, _, _ in sections:
        print(f"unit cells: {design}: {placed} cells without fill and {spares} spare cells in the final netlist")
    print(f"unit cells: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
