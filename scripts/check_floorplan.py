# ============================================================================
# check_floorplan.py    Placed design against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT_MIN = 1.3
ASPECT_MAX = 1.5

UTILIZATION_PCT = 46.0
UTILIZATION_BELOW = 3.0
# The outline is sized at 46% from the synthesized cells. Scan flops, port
# buffers and repair then add about 8 points, and 60% is the most that the
# macro channels are expected to route, so the placed figure may reach 60%.
UTILIZATION_ABOVE = 14.0

KEEP_OUT_WIDTH = 0.25
KEEP_OUT_HEIGHT = 1.0 / 3.0

LARGE_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
SMALL_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_COUNT = {LARGE_MACRO: 7, SMALL_MACRO: 3}
TURNED_LARGE = 4
TURNED_SMALL = 3
TURNED = {"R90", "R270", "MXR90", "MYR90"}

CHANNEL_UM = 60.0
CAPTURE_UM = 100.0
CORE_CLK_SPAN = 1.0 / 3.0

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"

CHAINS = 9
SAMPLE_CHAIN = 8

TOLERANCE_UM = 1.0

PIN_SIDES = [
    (re.compile(r"cb_"), "west"),
    (re.compile(r"(ctl_|sts_|scan_)|(core_clk|core_rst_n|test_mode)$"), "north"),
    (re.compile(r"(tx_)|(sample_clk|sample_rst_n)$"), "east"),
]

FIRST_STAGE = re.compile(r"(^|[./])stage1(\[\d+\])?(\$|$)")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box_um(shape, dbu):
    return (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    if box[2] <= box[0] or box[3] <= box[1]:
        return None
    return box


def subtract(box, cut):
    common = intersection(box, cut)
    if common is None:
        return [box]
    pieces = [
        (box[0], box[1], box[2], common[1]),
        (box[0], common[3], box[2], box[3]),
        (box[0], common[1], common[0], common[3]),
        (common[2], common[1], box[2], common[3]),
    ]
    return [piece for piece in pieces if area(piece) > 0]


def uncovered(target, covers):
    remaining = [target]
    for cover in covers:
        remaining = [piece for part in remaining for piece in subtract(part, cover)]
    return [piece for piece in remaining
            if piece[2] - piece[0] > TOLERANCE_UM and piece[3] - piece[1] > TOLERANCE_UM]


def overlap_length(low, high, other_low, other_high):
    return min(high, other_high) - max(low, other_low)


# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def terminal_names(master):
    return {terminal.getName() for terminal in master.getMTerms()}


def is_flop(master):
    names = terminal_names(master)
    return not master.isBlock() and "CLK" in names and "D" in names


def is_scan_flop(master):
    return is_flop(master) and "SCD" in terminal_names(master)


def is_tie(instance):
    return "__conb_" in instance.getMaster().getName()


def signal_terminals(instance, direction):
    return [terminal for terminal in instance.getITerms()
            if terminal.getSigType() in ("SIGNAL", "CLOCK") and terminal.getIoType() == direction]


def is_repeater(instance):
    master = instance.getMaster()
    if master.isBlock() or is_flop(master):
        return False
    return len(signal_terminals(instance, "INPUT")) == 1 and len(signal_terminals(instance, "OUTPUT")) == 1


def driver_of(net):
    for terminal in net.getITerms():
        if terminal.getIoType() == "OUTPUT":
            return terminal
    return None


def loads_through_repeaters(net, start_point, dbu, depth=0):
    """Input pins and output ports behind net, with the wire estimate to each."""
    found = []
    if net is None or depth > 32:
        return found
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT":
            found.append((port, 0.0))
    for terminal in net.getITerms():
        if terminal.getIoType() != "INPUT" or terminal.getInst().getMaster().getType() == "CORE_ANTENNACELL":
            continue
        centre = centre_of(terminal.getBBox(), dbu)
        distance = abs(centre[0] - start_point[0]) + abs(centre[1] - start_point[1])
        instance = terminal.getInst()
        if is_repeater(instance):
            output = signal_terminals(instance, "OUTPUT")[0]
            for load, further in loads_through_repeaters(output.getNet(), centre, dbu, depth + 1):
                found.append((load, distance + further))
        else:
            found.append((terminal, distance))
    return found


def centre_of(shape, dbu):
    return ((shape.xMin() + shape.xMax()) / 2 / dbu, (shape.yMin() + shape.yMax()) / 2 / dbu)


def clock_source(instance):
    terminal = instance.findITerm("CLK")
    for _ in range(64):
        net = terminal.getNet() if terminal is not None else None
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return plain(ports[0].getName())
        driver = driver_of(net)
        if driver is None:
            return None
        source = driver.getInst()
        if source.findITerm("GCLK") is not None:
            terminal = source.findITerm("CLK")
        elif is_repeater(source):
            terminal = signal_terminals(source, "INPUT")[0]
        else:
            return None
    return None


# ----------------------------------------------------------------------------
# Design context
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, path, settings):
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, path)
        chip = self.database.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{path} holds no design")
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.settings = dict(settings)
        self.refresh()

    def refresh(self):
        self.die = box_um(self.block.getDieArea(), self.dbu)
        self.core = box_um(self.block.getCoreArea(), self.dbu)
        width = self.die[2] - self.die[0]
        height = self.die[3] - self.die[1]
        self.keep_out = (self.die[2] - KEEP_OUT_WIDTH * width, self.die[1],
                         self.die[2], self.die[1] + KEEP_OUT_HEIGHT * height)
        self.macros = [instance for instance in self.block.getInsts() if instance.getMaster().isBlock()]

    def box(self, instance):
        return box_um(instance.getBBox(), self.dbu)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(design):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    aspect = max(width, height) / min(width, height)
    message = f"die {width:.1f} x {height:.1f} um, aspect {aspect:.2f}"
    return ASPECT_MIN <= aspect <= ASPECT_MAX and width > height, message, []


def check_utilization(design):
    cell_area = 0.0
    for instance in design.block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") \
                or master.getType().startswith("ENDCAP") or master.getName().startswith("sky130_fd_sc_hd__decap_"):
            continue
        cell_area += master.getWidth() * master.getHeight() / design.dbu ** 2
    free = area(design.core)
    for macro in design.macros:
        common = intersection(design.box(macro), design.core)
        free -= area(common) if common else 0.0
    common = intersection(design.keep_out, design.core)
    free -= area(common) if common else 0.0
    if free <= 0:
        return False, "no free core area", []
    percent = 100.0 * cell_area / free
    low = UTILIZATION_PCT - UTILIZATION_BELOW
    high = UTILIZATION_PCT + UTILIZATION_ABOVE
    message = f"{percent:.1f}% ({cell_area:.0f} um2 of cells in {free:.0f} um2), allowed {low:.0f} to {high:.0f}%"
    return low <= percent <= high, message, []


def check_keep_out(design):
    problems = []
    for instance in design.block.getInsts():
        if intersection(design.box(instance), design.keep_out):
            problems.append(f"{plain(instance.getName())} ({instance.getMaster().getName()}) lies in the keep-out")
    for row in design.block.getRows():
        if intersection(box_um(row.getBBox(), design.dbu), design.keep_out):
            problems.append(f"row {row.getName()} reaches into the keep-out")
    hard = [box_um(blockage.getBBox(), design.dbu) for blockage in design.block.getBlockages() if not blockage.isSoft()]
    placement_target = intersection(design.keep_out, design.core)
    if placement_target and uncovered(placement_target, hard):
        problems.append("no hard placement blockage covers the keep-out")
    for layer in SIGNAL_LAYERS:
        covers = [box_um(obstruction.getBBox(), design.dbu) for obstruction in design.block.getObstructions()
                  if obstruction.getBBox().getTechLayer() is not None
                  and obstruction.getBBox().getTechLayer().getName() == layer]
        if uncovered(design.keep_out, covers):
            problems.append(f"no {layer} routing blockage covers the keep-out")
    box = design.keep_out
    message = f"box {box[0]:.1f},{box[1]:.1f} to {box[2]:.1f},{box[3]:.1f} um"
    return not problems, message, problems


def pin_side(design, box):
    if abs(box[0] - design.die[0]) <= TOLERANCE_UM:
        return "west"
    if abs(box[2] - design.die[2]) <= TOLERANCE_UM:
        return "east"
    if abs(box[3] - design.die[3]) <= TOLERANCE_UM:
        return "north"
    if abs(box[1] - design.die[1]) <= TOLERANCE_UM:
        return "south"
    return "inside"


def check_pins(design):
    problems = []
    checked = 0
    for port in design.block.getBTerms():
        name = plain(port.getName())
        shapes = [shape for pin in port.getBPins() for shape in pin.getBoxes()]
        if not shapes:
            problems.append(f"{name} has no pin shape")
            continue
        supply = port.getSigType() in ("POWER", "GROUND")
        for shape in shapes:
            box = box_um(shape, design.dbu)
            side = pin_side(design, box)
            layer = shape.getTechLayer().getName()
            checked += 1
            if supply:
                if side not in ("west", "east") or layer != SUPPLY_LAYER:
                    problems.append(f"{name} has a pin on {layer} at the {side} edge, not at a {SUPPLY_LAYER} strap end west or east")
                continue
            wanted = next((edge for pattern, edge in PIN_SIDES if pattern.match(name)), None)
            if wanted is None:
                problems.append(f"{name} has no planned edge")
            elif side != wanted:
                problems.append(f"{name} is on the {side} edge, planned {wanted}")
            elif side == "east" and box[1] < design.keep_out[3]:
                problems.append(f"{name} lies beside the keep-out at y {box[1]:.1f} um")
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{name} is on {layer}")
            if name == "core_clk":
                middle = (design.die[0] + design.die[2]) / 2
                half_span = CORE_CLK_SPAN * (design.die[2] - design.die[0]) / 2
                if abs((box[0] + box[2]) / 2 - middle) > half_span:
                    problems.append(f"core_clk at x {box[0]:.1f} um is outside the middle of the north edge")
    return not problems, f"{checked} pin shapes", problems


def check_macros(design):
    problems = []
    counts = {}
    turned = {LARGE_MACRO: 0, SMALL_MACRO: 0}
    for macro in design.macros:
        name = macro.getMaster().getName()
        counts[name] = counts.get(name, 0) + 1
        orient = macro.getOrient()
        if not macro.isPlaced():
            problems.append(f"{plain(macro.getName())} is not placed")
        if orient in TURNED and name in turned:
            turned[name] += 1
    for name, wanted in MACRO_COUNT.items():
        if counts.get(name, 0) != wanted:
            problems.append(f"{counts.get(name, 0)} of {name}, planned {wanted}")
    for name in counts:
        if name not in MACRO_COUNT:
            problems.append(f"unplanned macro {name}")
    for name, wanted in ((LARGE_MACRO, TURNED_LARGE), (SMALL_MACRO, TURNED_SMALL)):
        if turned[name] != wanted:
            problems.append(f"{turned[name]} of the {name} are turned by 90 degrees, planned {wanted}")
    total = sum(turned.values())
    return not problems, f"{len(design.macros)} macros, {total} turned", problems


def data_edges(design, macro):
    box = design.box(macro)
    edges = set()
    for terminal in macro.getITerms():
        if not terminal.getMTerm().getName().startswith(("din", "dout")):
            continue
        net = terminal.getNet()
        if net is None:
            continue
        others = [other for other in net.getITerms()
                  if other.getInst().getId() != macro.getId() and not is_tie(other.getInst())]
        if not others and not net.getBTerms():
            continue
        x, y = centre_of(terminal.getBBox(), design.dbu)
        distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
        edges.add(min(distances, key=distances.get))
    return edges


def channel_width(design, macro, edge):
    box = design.box(macro)
    obstacles = [design.box(other) for other in design.macros if other.getId() != macro.getId()]
    obstacles.append(design.keep_out)
    core = design.core
    if edge == "south":
        width = box[1] - core[1]
        for other in obstacles:
            if other[3] <= box[1] + TOLERANCE_UM and overlap_length(box[0], box[2], other[0], other[2]) > TOLERANCE_UM:
                width = min(width, box[1] - other[3])
    elif edge == "north":
        width = core[3] - box[3]
        for other in obstacles:
            if other[1] >= box[3] - TOLERANCE_UM and overlap_length(box[0], box[2], other[0], other[2]) > TOLERANCE_UM:
                width = min(width, other[1] - box[3])
    elif edge == "west":
        width = box[0] - core[0]
        for other in obstacles:
            if other[2] <= box[0] + TOLERANCE_UM and overlap_length(box[1], box[3], other[1], other[3]) > TOLERANCE_UM:
                width = min(width, box[0] - other[2])
    else:
        width = core[2] - box[2]
        for other in obstacles:
            if other[0] >= box[2] - TOLERANCE_UM and overlap_length(box[1], box[3], other[1], other[3]) > TOLERANCE_UM:
                width = min(width, other[0] - box[2])
    return width


def check_channels(design):
    problems = []
    narrowest = None
    for macro in design.macros:
        for edge in sorted(data_edges(design, macro)):
            width = channel_width(design, macro, edge)
            narrowest = width if narrowest is None else min(narrowest, width)
            if width < CHANNEL_UM:
                problems.append(f"{plain(macro.getName())} {edge} edge faces {width:.1f} um")
    if narrowest is None:
        return False, "no macro edge with data pins in use", problems
    return not problems, f"narrowest data channel {narrowest:.1f} um", problems


def check_capture(design):
    problems = []
    farthest = 0.0
    registers = 0
    for macro in design.macros:
        for terminal in macro.getITerms():
            if not terminal.getMTerm().getName().startswith("dout") or terminal.getNet() is None:
                continue
            start = centre_of(terminal.getBBox(), design.dbu)
            pin = f"{plain(macro.getName())}/{terminal.getMTerm().getName()}"
            for load, distance in loads_through_repeaters(terminal.getNet(), start, design.dbu):
                if isinstance(load, odb.dbBTerm):
                    problems.append(f"{pin} drives port {plain(load.getName())}")
                    continue
                instance = load.getInst()
                if not is_flop(instance.getMaster()) or load.getMTerm().getName() != "D":
                    problems.append(f"{pin} reaches {instance.getMaster().getName()} before a register")
                    continue
                registers += 1
                farthest = max(farthest, distance)
                if distance > CAPTURE_UM:
                    problems.append(f"{pin} to {plain(instance.getName())} is {distance:.1f} um")
    if registers == 0:
        return False, "no capture register found", problems
    return not problems, f"{registers} capture registers, farthest {farthest:.1f} um", problems


def wire_layers(wire):
    # Layers with a wire segment or patch. A path that starts at a cell pin
    # on li1 and leaves it by a via at once is pin access, not a route there.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    layer = None
    last = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if last is not None and point != last:
                layers.add(layer.getName())
            last = point
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if operation == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
        elif operation == odb.dbWireDecoder.RECT:
            layers.add(layer.getName())
        operation = decoder.next()
    return layers


def check_layers(design):
    problems = []
    low = design.settings.get("MIN_ROUTING_LAYER", "")
    high = design.settings.get("MAX_ROUTING_LAYER", "")
    if low != SIGNAL_LAYERS[0]:
        problems.append(f"flow MIN_ROUTING_LAYER is '{low}', planned {SIGNAL_LAYERS[0]}")
    if high != SIGNAL_LAYERS[-1]:
        problems.append(f"flow MAX_ROUTING_LAYER is '{high}', planned {SIGNAL_LAYERS[-1]}")
    routed = 0
    for net in design.block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        routed += 1
        stray = wire_layers(net.getWire()) - set(SIGNAL_LAYERS)
        if stray:
            problems.append(f"net {plain(net.getName())} is routed on {', '.join(sorted(stray))}")
    return not problems, f"flow {low} to {high}, {routed} routed nets", problems


def trace_chain(design, index):
    port = design.block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return None, None, f"scan_in[{index}] is missing or unconnected"
    chain = []
    seen = set()
    net = port.getNet()
    origin = centre_of(port.getBBox(), design.dbu)
    while True:
        loads = loads_through_repeaters(net, origin, design.dbu)
        following = [load for load, _ in loads
                     if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SCD"]
        ends = [plain(load.getName()) for load, _ in loads
                if isinstance(load, odb.dbBTerm) and plain(load.getName()).startswith("scan_out")]
        gates = [load for load, _ in loads
                 if isinstance(load, odb.dbITerm) and load.getInst().getName().startswith("scan_out_gate_")]
        if not ends and not following and len(gates) == 1:
            # The chain end reaches its port through the test_mode gate
            gate_output = gates[0].getInst().findITerm("X")
            gate_loads = loads_through_repeaters(gate_output.getNet(), origin, design.dbu)
            ends = [plain(load.getName()) for load, _ in gate_loads
                    if isinstance(load, odb.dbBTerm) and plain(load.getName()).startswith("scan_out")]
        if ends and not following:
            return chain, ends[0], None
        if len(following) != 1:
            return chain, None, f"chain {index} branches or stops after {len(chain)} flops"
        instance = following[0].getInst()
        if instance.getId() in seen:
            return chain, None, f"chain {index} loops at {plain(instance.getName())}"
        seen.add(instance.getId())
        chain.append(instance)
        output = instance.findITerm("Q") or instance.findITerm("Q_N")
        net = output.getNet() if output is not None else None
        origin = centre_of(instance.getBBox(), design.dbu)


def check_scan(design):
    scan_flops = [instance for instance in design.block.getInsts() if is_scan_flop(instance.getMaster())]
    plain_flops = [instance for instance in design.block.getInsts()
                   if is_flop(instance.getMaster()) and not is_scan_flop(instance.getMaster())]
    if not scan_flops:
        return None, f"no scan flops yet ({len(plain_flops)} plain flops)", []
    problems = [f"{plain(instance.getName())} is not a scan flop" for instance in plain_flops]
    on_chain = set()
    lengths = []
    for index in range(CHAINS):
        chain, end, failure = trace_chain(design, index)
        if failure:
            problems.append(failure)
            continue
        lengths.append(len(chain))
        on_chain.update(instance.getId() for instance in chain)
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        if not chain:
            problems.append(f"chain {index} is empty")
            continue
        wanted = "sample_clk" if index == SAMPLE_CHAIN else "core_clk"
        for instance in chain:
            source = clock_source(instance)
            if source != wanted:
                problems.append(f"chain {index} holds {plain(instance.getName())} clocked from {source}")
        last = chain[-1]
        output = last.findITerm("Q") or last.findITerm("Q_N")
        names = [plain(last.getName())]
        if output is not None and output.getNet() is not None:
            names.append(plain(output.getNet().getName()))
        if any(FIRST_STAGE.search(name) for name in names):
            problems.append(f"chain {index} ends on synchronizer first stage {names[0]}")
    left_out = [instance for instance in scan_flops if instance.getId() not in on_chain]
    problems += [f"{plain(instance.getName())} is on no chain" for instance in left_out[:20]]
    if len(left_out) > 20:
        problems.append(f"and {len(left_out) - 20} more scan flops on no chain")
    message = f"{len(lengths)} chains of {', '.join(str(length) for length in lengths)} flops"
    return not problems, message, problems


CHECKS = [
    ("outline", check_outline),
    ("utilization", check_utilization),
    ("keep-out", check_keep_out),
    ("pins", check_pins),
    ("macros", check_macros),
    ("channels", check_channels),
    ("capture", check_capture),
    ("layers", check_layers),
    ("scan", check_scan),
]


def run_checks(design, quiet=False):
    verdicts = {}
    for name, check in CHECKS:
        try:
            passed, message, problems = check(design)
        except Exception as error:
            passed, message, problems = False, f"could not run: {error}", []
        verdicts[name] = passed
        if quiet:
            continue
        label = "SKIP" if passed is None else "PASS" if passed else "FAIL"
        print(f"{label:5} {name:12} {message}")
        for problem in problems[:40]:
            print(f"        {problem}")
        if len(problems) > 40:
            print(f"        and {len(problems) - 40} more")
    return verdicts


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(config, names):
    if not os.path.isfile(config):
        raise RuntimeError(f"{config} is missing")
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as printer:
        printer.write("print-%:\n\t@echo '$($*)'\n")
    try:
        settings = {}
        for name in names:
            result = subprocess.run(["make", "--no-print-directory", "-s", "-f", config, "-f", printer.name,
                                     f"print-{name}"], capture_output=True, text=True)
            if result.returncode != 0:
                raise RuntimeError(f"make could not read {config}: {result.stderr.strip()}")
            settings[name] = result.stdout.strip()
        return settings
    finally:
        os.unlink(printer.name)


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------

def move_to(instance, x, y, dbu):
    instance.setLocation(int(x * dbu), int(y * dbu))


def spoil_outline(design):
    die = design.block.getDieArea()
    side = die.xMax() - die.xMin()
    design.block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + side))
    return "outline", "die made square"


def spoil_utilization(design):
    cells = [instance for instance in design.block.getInsts()
             if not instance.getMaster().isBlock() and instance.getMaster().getType() == "CORE"]
    for instance in cells[::2]:
        odb.dbInst_destroy(instance)
    return "utilization", f"{len(cells[::2])} cells removed"


def spoil_keep_out_cell(design):
    cell = next(instance for instance in design.block.getInsts()
                if not instance.getMaster().isBlock() and instance.getMaster().getType() == "CORE")
    box = design.keep_out
    move_to(cell, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, design.dbu)
    return "keep-out", f"{plain(cell.getName())} moved into the keep-out"


def spoil_keep_out_blockage(design):
    for blockage in list(design.block.getBlockages()):
        odb.dbBlockage_destroy(blockage)
    return "keep-out", "placement blockages removed"


def spoil_pins(design):
    port = design.block.findBTerm("cb_valid")
    pin = port.getBPins()[0]
    shape = pin.getBoxes()[0]
    layer = shape.getTechLayer()
    width = shape.xMax() - shape.xMin()
    height = shape.yMax() - shape.yMin()
    die = design.block.getDieArea()
    odb.dbBPin_destroy(pin)
    moved = odb.dbBPin_create(port)
    y = die.yMax() - (die.yMax() - die.yMin()) // 10
    odb.dbBox_create(moved, layer, die.xMax() - width, y, die.xMax(), y + height)
    moved.setPlacementStatus("PLACED")
    return "pins", "cb_valid moved to the east edge"


def spoil_orientation(design):
    macro = next(instance for instance in design.macros if instance.getOrient() in TURNED)
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R0")
    return "macros", f"{plain(macro.getName())} turned back to R0"


def spoil_channel(design):
    for macro in design.macros:
        for edge in sorted(data_edges(design, macro)):
            width = channel_width(design, macro, edge)
            step = width - CHANNEL_UM / 2
            x, y = [value / design.dbu for value in macro.getLocation()]
            offsets = {"west": (-step, 0), "east": (step, 0), "south": (0, -step), "north": (0, step)}
            macro.setPlacementStatus("PLACED")
            move_to(macro, x + offsets[edge][0], y + offsets[edge][1], design.dbu)
            return "channels", f"{plain(macro.getName())} moved to {CHANNEL_UM / 2:.0f} um on its {edge} edge"
    raise RuntimeError("no macro edge with data pins in use")


def spoil_capture(design):
    for macro in design.macros:
        for terminal in macro.getITerms():
            if not terminal.getMTerm().getName().startswith("dout") or terminal.getNet() is None:
                continue
            for load, _ in loads_through_repeaters(terminal.getNet(), (0.0, 0.0), design.dbu):
                if isinstance(load, odb.dbITerm) and is_flop(load.getInst().getMaster()):
                    register = load.getInst()
                    x, y = [value / design.dbu for value in register.getLocation()]
                    step = 3 * CAPTURE_UM
                    x = x + step if x + step < design.core[2] else x - step
                    move_to(register, x, y, design.dbu)
                    return "capture", f"{plain(register.getName())} moved {step:.0f} um"
    raise RuntimeError("no capture register")


def spoil_wire(design):
    net = next(net for net in design.block.getNets()
               if net.getSigType() == "SIGNAL" and net.getITerms())
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(design.database.getTech().findLayer(SUPPLY_LAYER), "ROUTED")
    x, y = design.block.getCoreArea().xMin(), design.block.getCoreArea().yMin()
    encoder.addPoint(x, y)
    encoder.addPoint(x + 10 * design.dbu, y)
    encoder.end()
    return "layers", f"net {plain(net.getName())} given a {SUPPLY_LAYER} wire"


def spoil_routing_setting(design):
    design.settings["MAX_ROUTING_LAYER"] = SUPPLY_LAYER
    return "layers", f"MAX_ROUTING_LAYER set to {SUPPLY_LAYER}"


def spoil_chain(design):
    chain, _, failure = trace_chain(design, 0)
    if failure or len(chain) < 2:
        raise RuntimeError("chain 0 is not stitched")
    middle = chain[len(chain) // 2]
    middle.findITerm("SCD").disconnect()
    return "scan", f"{plain(middle.getName())} cut from chain 0"


SPOILERS = [
    spoil_outline, spoil_utilization, spoil_keep_out_cell, spoil_keep_out_blockage, spoil_pins,
    spoil_orientation, spoil_channel, spoil_capture, spoil_wire, spoil_routing_setting, spoil_chain,
]


def selftest(path, settings):
    base = run_checks(Design(path, settings), quiet=True)
    missed = 0
    for spoiler in SPOILERS:
        design = Design(path, settings)
        try:
            target, change = spoiler(design)
            design.refresh()
        except Exception as error:
            print(f"MISSED {spoiler.__name__}: could not be applied ({error})")
            missed += 1
            continue
        if not base.get(target):
            print(f"MISSED {target:12} {change}: the check does not pass on the clean database")
            missed += 1
            continue
        verdict = run_checks(design, quiet=True)
        if verdict.get(target) is False:
            print(f"CAUGHT {target:12} {change}")
        else:
            print(f"MISSED {target:12} {change}")
            missed += 1
    print(f"selftest: {len(SPOILERS) - missed} of {len(SPOILERS)} faults caught")
    return missed == 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--db", default="build/flow/place.odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.db):
            raise RuntimeError(f"{arguments.db} is missing")
        settings = read_settings(arguments.config, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])
        if arguments.selftest:
            return 0 if selftest(arguments.db, settings) else 1
        verdicts = run_checks(Design(arguments.db, settings))
    except Exception as error:
        print(f"FAIL  floorplan check could not run: {error}")
        return 1

    failed = [name for name, passed in verdicts.items() if passed is False]
    if failed:
        print(f"floorplan check FAILED: {', '.join(failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
