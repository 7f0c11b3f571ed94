#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

BEAM = "u_engine.u_loop.beam_s13[{}]$_DFF_P_"
CONTEXT = "u_engine.u_loop.context_s12[{}]$_DFF_P_"

# inputs of the patch: the frozen cone's output and the sign bits of angle and rate, which the registers give
# inverted on QN. context_s12 holds the angle in bits 23:0 and the rate in bits 47:24
INPUTS = {"angle_sign_n": (CONTEXT.format(23), "QN"), "angle_bit22_n": (CONTEXT.format(22), "QN"),
          "rate_sign_n": (CONTEXT.format(47), "QN")}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
FILLERS = re.compile(r"^(FILLER|DECAP)")
PREFIX = "eco_beam_edge"


def cell_class(master):
    return re.sub(r"(x\d+p?\d*f?|xp\d+)?(_ASAP7_75t_(R|L|SL))$", "", master)


def plain(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"cone: {message}")


class Netlist:
    def __init__(self, masters):
        self.masters = masters
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def add_cell(self, name, master, pins):
        if master not in self.masters:
            fail(f"cell {name} of unknown master {master}")
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = self.masters[master]["pins"].get(pin)
            if direction is None:
                fail(f"pin {pin} of {master} unknown, on cell {name}")
            if direction == "OUTPUT":
                if net in self.driver:
                    fail(f"net {net} has two drivers")
                self.driver[net] = (name, pin)
            elif direction == "INPUT":
                self.loads[net].append((name, pin))

    def is_boundary(self, cell):
        master = self.cells[cell][0]
        return self.masters[master]["sequential"] or self.masters[master]["type"] == "BLOCK"

    def inputs(self, cell):
        master, pins = self.cells[cell]
        return {pin: net for pin, net in pins.items() if self.masters[master]["pins"][pin] == "INPUT"}

    def outputs(self, cell):
        master, pins = self.cells[cell]
        return {pin: net for pin, net in pins.items() if self.masters[master]["pins"][pin] == "OUTPUT"}

    # a net seen through the buffers that drive it
    def root(self, net):
        while net in self.driver and self.driver[net][0] != "PORT":
            cell, _ = self.driver[net]
            if cell_class(self.cells[cell][0]) not in BUFFERS:
                break
            net = self.inputs(cell)["A"]
        return net

    # combinational fan-in of a net, up to registers, macros and ports
    def cone(self, nets):
        cells = set()
        boundary = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net not in self.driver:
                fail(f"net {net} in the cone has no driver")
            cell, _ = self.driver[net]
            if cell == "PORT" or self.is_boundary(cell):
                boundary.add(net)
                continue
            if cell in cells:
                continue
            cells.add(cell)
            pending.extend(self.inputs(cell).values())
        return cells, boundary


def read_dump(path):
    masters = {}
    rows = []
    placement = {}
    cells = {}
    ports = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            kind = fields[0]
            if kind == "master":
                masters[fields[1]] = {"width": int(fields[2]), "height": int(fields[3]),
                                      "sequential": fields[4] == "1", "type": fields[5], "pins": {}}
            elif kind == "mterm":
                if fields[4] in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG"):
                    masters[fields[1]]["pins"][fields[2]] = fields[3]
            elif kind == "row":
                rows.append({"name": fields[1], "x": int(fields[2]), "y": int(fields[3]), "orient": fields[4],
                             "sites": int(fields[5]), "step": int(fields[6])})
            elif kind == "inst":
                cells[fields[1]] = [fields[2], {}]
                placement[fields[1]] = (int(fields[3]), int(fields[4]), fields[5], fields[6])
            elif kind == "iterm":
                if fields[2] in masters[cells[fields[1]][0]]["pins"]:
                    cells[fields[1]][1][fields[2]] = fields[3]
            elif kind == "bterm":
                ports[fields[1]] = (fields[2], fields[3])
    database = Netlist(masters)
    for name, (master, pins) in cells.items():
        database.add_cell(name, master, pins)
    for name, (direction, net) in ports.items():
        if direction == "INPUT":
            database.driver[net] = ("PORT", name)
        else:
            database.loads[net].append(("PORT", name))
    return database, rows, placement


def read_verilog(path, masters):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?)"
    netlist = Netlist(masters)
    aliases = {}
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(wire|input|output|inout)\b", statement):
            continue
        match = re.match(rf"^assign\s+({identifier})\s*=\s*({identifier})$", statement)
        if match:
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = re.match(rf"^(\S+)\s+({identifier})\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            fail(f"statement not read: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({identifier}|\d+'[bh][01])?\s*\)", match.group(3)):
            if net:
                if "'" in net:
                    fail(f"constant {net} on {clean(match.group(2))}/{pin}")
                pins[pin] = clean(net)
        netlist.add_cell(clean(match.group(2)), match.group(1), pins)
    for high, low, port in re.findall(rf"\binput\s+(?:\[(\d+):(\d+)\]\s*)?({identifier})", text):
        bits = [f"{clean(port)}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [clean(port)]
        for bit in bits:
            netlist.driver.setdefault(bit, ("PORT", bit))
    for net, source in aliases.items():
        if net in netlist.driver:
            fail(f"alias {net} is driven too")
        netlist.driver[net] = netlist.driver.get(source, ("PORT", source))
    return netlist


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def centre(database, placement, cell):
    x, y, orient, status = placement[cell]
    master = database.masters[database.cells[cell][0]]
    return x + master["width"] / 2, y + master["height"] / 2


# each new cell goes where its wires are shortest, into a run of fillers, preferring runs that it fills whole
def place(database, rows, placement, masters, connections, moved):
    fixed = defaultdict(list)
    for net in {net for _, _, net, _ in connections}:
        if net in database.driver and database.driver[net][0] != "PORT":
            fixed[net].append(centre(database, placement, database.driver[net][0]))
    for (cell, pin), net, target in moved:
        fixed[target].append(centre(database, placement, cell))
    nets_of = defaultdict(set)
    cells_on = defaultdict(set)
    for cell, pin, net, is_input in connections:
        nets_of[cell].add(net)
        cells_on[net].add(cell)
    anchors = [point for points in fixed.values() for point in points]
    start = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    target = {cell: start for cell in masters}
    for _ in range(50):
        for cell in target:
            points = []
            for net in nets_of[cell]:
                points += fixed[net]
                points += [target[other] for other in cells_on[net] if other != cell]
            target[cell] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # free pieces of each row: fillers and empty sites
    pieces_of = {}
    by_row = defaultdict(list)
    for row in rows:
        by_row[row["y"]].append(row)
    for cell, (x, y, orient, status) in placement.items():
        master = database.masters[database.cells[cell][0]]
        if master["type"] == "BLOCK" or y not in by_row:
            continue
        for row in by_row[y]:
            if row["x"] <= x < row["x"] + row["sites"] * row["step"]:
                kind = "filler" if FILLERS.match(database.cells[cell][0]) else "cell"
                pieces_of.setdefault(row["name"], []).append([x, x + master["width"], kind, cell])
    for row in rows:
        pieces = sorted(pieces_of.get(row["name"], []))
        end = row["x"] + row["sites"] * row["step"]
        gaps = []
        position = row["x"]
        for left, right, kind, cell in pieces:
            if left > position:
                gaps.append([position, left, "free", None])
            position = max(position, right)
        if position < end:
            gaps.append([position, end, "free", None])
        pieces_of[row["name"]] = sorted(pieces + gaps)

    places = {}
    displaced = []
    for cell in sorted(target, key=lambda cell: (-database.masters[masters[cell]]["width"], natural(cell))):
        width = database.masters[masters[cell]]["width"]
        target_x, target_y = target[cell]
        best = None
        for row in rows:
            if abs(row["y"] + 135 - target_y) > 20000:
                continue
            pieces = pieces_of[row["name"]]
            index = 0
            while index < len(pieces):
                if pieces[index][2] == "cell":
                    index += 1
                    continue
                last = index
                while last + 1 < len(pieces) and pieces[last + 1][2] != "cell":
                    last += 1
                run = pieces[index:last + 1]
                left_edges = [piece[0] for piece in run]
                right_edges = [piece[1] for piece in run]
                for left in left_edges + [right - width for right in right_edges] + \
                        [run[0][0] + round((target_x - width / 2 - run[0][0]) / row["step"]) * row["step"]]:
                    if left < run[0][0] or left + width > run[-1][1] or (left - row["x"]) % row["step"]:
                        continue
                    fragments = (left not in left_edges) + (left + width not in right_edges)
                    cost = abs(left + width / 2 - target_x) + abs(row["y"] + 135 - target_y) + 2000 * fragments
                    if best is None or cost < best[0]:
                        best = (cost, row, left)
                index = last + 1
        if best is None:
            fail(f"no free sites for {cell}")
        _, row, left = best
        places[cell] = (left, row["y"], row["orient"])
        updated = []
        for piece in pieces_of[row["name"]]:
            piece_left, piece_right, kind, name = piece
            if piece_right <= left or piece_left >= left + width:
                updated.append(piece)
                continue
            if kind == "filler":
                displaced.append(name)
            if piece_left < left:
                updated.append([piece_left, left, "free", None])
            if piece_right > left + width:
                updated.append([left + width, piece_right, "free", None])
        updated.append([left, left + width, "cell", cell])
        pieces_of[row["name"]] = sorted(updated)
    return places, sorted(displaced)


def main():
    dump, verilog, patch_path = sys.argv[1:4]
    database, rows, placement = read_dump(dump)
    patch = read_verilog(verilog, database.masters)
    by_plain = {plain(cell): cell for cell in database.cells}

    # database nets at the patch's inputs
    mapping = {}
    for bit in range(8):
        register = by_plain.get(BEAM.format(bit))
        if register is None:
            fail(f"register {BEAM.format(bit)} not in the database")
        mapping[f"beam_modulo[{bit}]"] = database.root(database.cells[register][1]["D"])
    for port, (register, pin) in INPUTS.items():
        if register not in by_plain:
            fail(f"register {register} not in the database")
        mapping[port] = database.cells[by_plain[register]][1][pin]
    for net, (cell, pin) in patch.driver.items():
        if cell == "PORT" and net not in mapping:
            fail(f"patch input {net} has no net in the database")

    # new cells and nets, named afresh
    names = {cell: f"{PREFIX}_{index}" for index, cell in enumerate(sorted(patch.cells, key=natural))}
    for cell in sorted(patch.cells, key=natural):
        for pin, net in patch.outputs(cell).items():
            mapping[net] = f"{names[cell]}_{pin}"
    new_nets = sorted(mapping[net] for cell in patch.cells for net in patch.outputs(cell).values())
    connections = []
    for cell in sorted(patch.cells, key=natural):
        inputs = patch.inputs(cell)
        for pin, net in sorted(patch.cells[cell][1].items()):
            connections.append((names[cell], pin, mapping[net], pin in inputs))

    # register inputs, taken at the head of any chain of hold buffers in front of the register
    moved = []
    for bit in range(8):
        net = f"beam[{bit}]"
        if net not in patch.driver or patch.driver[net][0] == "PORT":
            fail(f"patch output {net} is not driven by a cell")
        pin = (by_plain[BEAM.format(bit)], "D")
        old = database.cells[pin[0]][1]["D"]
        while old in database.driver:
            cell, _ = database.driver[old]
            if cell == "PORT" or cell_class(database.cells[cell][0]) not in BUFFERS or len(database.loads[old]) != 1:
                break
            pin = (cell, "A")
            old = database.inputs(cell)["A"]
        moved.append((pin, old, mapping[net]))

    # every cell that drove a moved pin must still drive the patch
    for pin, old, target in moved:
        if not any(net == old for _, _, net, is_input in connections if is_input):
            fail(f"net {old} loses its last reader")
    touched = sorted({net for _, _, net, _ in connections} | {old for _, old, _ in moved})

    places, fillers = place(database, rows, placement, {names[cell]: patch.cells[cell][0] for cell in names},
                            connections, moved)

    with open(patch_path, "w") as output:
        output.write("# written by eco/beam_edge/patch.py\n")
        output.write("set block [ord::get_db_block]\n")
        for filler in fillers:
            output.write(f"odb::dbInst_destroy [$block findInst {{{filler}}}]\n")
        for net in new_nets:
            output.write(f"odb::dbNet_create $block {{{net}}}\n")
        for cell in sorted(patch.cells, key=natural):
            name = names[cell]
            x, y, orient = places[name]
            output.write(f"set inst [odb::dbInst_create $block [[ord::get_db] findMaster {patch.cells[cell][0]}] "
                         f"{name}]\n")
            output.write(f"$inst setOrient {orient}\n$inst setLocation {x} {y}\n$inst setPlacementStatus PLACED\n")
        for (cell, pin), old, target in moved:
            output.write(f"[[$block findInst {{{cell}}}] findITerm {pin}] disconnect\n")
            output.write(f"[[$block findInst {{{cell}}}] findITerm {pin}] connect [$block findNet {{{target}}}]\n")
        for cell, pin, net, is_input in connections:
            output.write(f"[[$block findInst {cell}] findITerm {pin}] connect [$block findNet {{{net}}}]\n")
        output.write("set eco_touched_nets [list " + " ".join(f"{{{net}}}" for net in touched) + "]\n")
        output.write("set eco_added_cells [list " + " ".join(names[cell] for cell in names) + "]\n")
        output.write("set eco_removed_cells [list " + " ".join(f"{{{cell}}}" for cell in fillers) + "]\n")

    old_cells, old_boundary = database.cone([database.cells[by_plain[BEAM.format(bit)]][1]["D"] for bit in range(8)])
    print(f"patch: frozen cone of {len(old_cells)} cells on {len(old_boundary)} register outputs")
    print(f"patch: {len(names)} cells added, {len(moved)} register inputs moved, {len(fillers)} fillers displaced")
    print(f"patch: {len(new_nets)} new nets, {len(touched) - len(new_nets)} changed")
    for cell in sorted(names, key=natural):
        x, y, orient = places[names[cell]]
        print(f"patch: {names[cell]} {patch.cells[cell][0]} at {x / 1000:.3f} {y / 1000:.3f}")
    for filler in fillers:
        print(f"patch: displaced {filler} {database.cells[filler][0]}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    main()
