import argparse
import fnmatch
import re
import sys

import odb

SETTINGS = "flow/settings.tcl"
MAX_UTILIZATION = 0.70
MIN_CHANNEL_UM = 14.0
GRID_X_UM = 0.054
GRID_Y_UM = 0.270
FORWARD_REACH_UM = 160.0
CROSSBAR_EXTENT_UM = 80.0

# Edge and span of each interface, by port-name prefix
PIN_SIDES = [
    ("core_clk", "notch_corner"),
    ("list_", "notch_west"),
    ("req_", "notch_south"),
    ("res_", "south_east"),
    ("csr_", "south_east"),
    ("cfg_clk", "south_east"),
    ("cfg_rst_n", "south_east"),
    ("core_rst_n", "south_east"),
    ("scan_", "west"),
]


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set (\w+) (\{[^}]*\}|\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def xMin(self):
        return self.x0

    def yMin(self):
        return self.y0

    def xMax(self):
        return self.x1

    def yMax(self):
        return self.y1

    def overlaps(self, other):
        return (self.x0 < other.xMax() and other.xMin() < self.x1 and
                self.y0 < other.yMax() and other.yMin() < self.y1)


def box_of(inst):
    box = inst.getBBox()
    return Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


class Checker:
    def __init__(self, block, settings):
        self.block = block
        self.settings = settings
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []

    def um(self, value):
        return value / self.dbu

    def fail(self, message):
        self.failures.append(message)

    def outline(self):
        die = self.block.getDieArea()
        self.width = self.um(die.xMax())
        self.height = self.um(die.yMax())
        polygon = [(self.um(point.getX()), self.um(point.getY()))
                   for point in self.block.getDieAreaPolygon().getPoints()]
        if polygon and polygon[0] == polygon[-1]:
            polygon.pop()
        inner = [point for point in polygon
                 if 0 < point[0] < self.width and 0 < point[1] < self.height]
        if len(polygon) != 6 or len(inner) != 1:
            self.fail(f"die is not an L with one inner corner: {polygon}")
            self.notch_x, self.notch_y = self.width, self.height
            return
        self.notch_x, self.notch_y = inner[0]
        aspect = float(self.settings["aspect_ratio"][0])
        if abs(self.width / self.height - aspect) > 0.02 * aspect:
            self.fail(f"aspect ratio {self.width / self.height:.3f}, expected {aspect}")
        for name, value, size in (("notch_x_fraction", self.notch_x, self.width),
                                  ("notch_y_fraction", self.notch_y, self.height)):
            expected = float(self.settings[name][0]) * size
            if abs(value - expected) > 2.2:
                self.fail(f"notch corner at {value:.2f} um, expected about {expected:.2f} ({name})")

    def in_notch(self, box, margin=0):
        return (self.um(box.xMax()) > self.notch_x + margin and
                self.um(box.yMax()) > self.notch_y + margin)

    def utilization(self):
        margin = float(self.settings["core_margin"][0])
        core = ((self.width - 2 * margin) * (self.height - 2 * margin)
                - (self.width - self.notch_x) * (self.height - self.notch_y))
        cells = macros = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            area = self.um(master.getWidth()) * self.um(master.getHeight())
            if master.isBlock():
                macros += area
            elif not master.getName().startswith("TAPCELL"):
                cells += area
        value = (cells + macros) / core
        print(f"utilization {value:.3f} over the L core ({core:.0f} um2), "
              f"cells {cells:.0f} um2, macros {macros:.0f} um2")
        if value > MAX_UTILIZATION:
            self.fail(f"utilization {value:.3f} above {MAX_UTILIZATION}")

    def notch(self):
        for row in self.block.getRows():
            if self.in_notch(row.getBBox()):
                self.fail(f"row {row.getName()} reaches into the notch")
        for inst in self.block.getInsts():
            if inst.isPlaced() and self.in_notch(box_of(inst)):
                self.fail(f"instance {inst.getName()} lies in the notch")
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if self.in_notch(box):
                        self.fail(f"{net.getName()} shape on {box.getTechLayer().getName()} in the notch")
                        break
            wire = net.getWire()
            if wire is not None and self.in_notch(wire.getBBox()):
                self.fail(f"wire of {net.getName()} reaches into the notch")
        for bterm in self.block.getBTerms():
            for pin in bterm.getBPins():
                if any(self.in_notch(box, margin=0.001) for box in pin.getBoxes()):
                    self.fail(f"pin {bterm.getName()} in the notch")
        layers = {obstruction.getBBox().getTechLayer().getName()
                  for obstruction in self.block.getObstructions()
                  if self.in_notch(obstruction.getBBox(), margin=0.001)}
        routing = {layer.getName() for layer in self.block.getTech().getLayers()
                   if layer.getType() == "ROUTING"}
        if routing - layers:
            self.fail(f"notch has no routing obstruction on {sorted(routing - layers)}")
        if not any(self.in_notch(blockage.getBBox(), margin=0.001)
                   for blockage in self.block.getBlockages()):
            self.fail("notch has no placement blockage")

    def macros(self, legal):
        halo = float(self.settings["macro_halo"][0])
        macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        boxes = []
        for inst in macros:
            box = box_of(inst)
            name = inst.getName()
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                self.fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
            x, y = self.um(box.xMin()), self.um(box.yMin())
            if abs(x / GRID_X_UM - round(x / GRID_X_UM)) > 1e-3 or \
                    abs(y / GRID_Y_UM - round(y / GRID_Y_UM)) > 1e-3:
                self.fail(f"macro {name} at ({x:.3f}, {y:.3f}) is off the placement grid")
            if self.in_notch(box) or box.xMin() < 0 or box.yMin() < 0 or \
                    self.um(box.xMax()) > self.width or self.um(box.yMax()) > self.height:
                self.fail(f"macro {name} lies outside the L")
            for other_name, other in boxes:
                if box.overlaps(other):
                    self.fail(f"macros {name} and {other_name} overlap")
            boxes.append((name, box))
        self.orientation(macros)
        if legal:
            self.halos(boxes, halo)

    def orientation(self, macros):
        by_master = {}
        for inst in macros:
            by_master.setdefault(inst.getMaster().getName(), []).append(inst)
        banks = by_master.get("fakeram_256x64", [])
        for inst in banks:
            if inst.getOrient() not in ("MY", "R0"):
                self.fail(f"bank {inst.getName()} is {inst.getOrient()}")
                continue
            box = box_of(inst)
            # An MY bank has its pins on the east edge and must face an R0 bank across a channel
            if inst.getOrient() == "MY":
                partners = [other for other in banks if other.getOrient() == "R0" and
                            box_of(other).yMin() == box.yMin() and
                            box_of(other).xMin() > box.xMax()]
                if not partners:
                    self.fail(f"bank {inst.getName()} faces no R0 bank")
                    continue
                gap = self.um(min(box_of(other).xMin() for other in partners) - box.xMax())
                if gap < MIN_CHANNEL_UM:
                    self.fail(f"channel beside bank {inst.getName()} is {gap:.2f} um")
        for master in ("fakeram7_64x256", "fakeregfile_64x64"):
            for inst in by_master.get(master, []):
                if inst.getOrient() != "R0":
                    self.fail(f"{inst.getName()} is {inst.getOrient()}, pins must face west (R0)")
        for inst in by_master.get("fakeram7_64x256", []):
            top = self.um(box_of(inst).yMax())
            if self.height - top > float(self.settings["core_margin"][0]) + 2.2:
                self.fail(f"segment buffer {inst.getName()} is not along the north edge")

    def halos(self, boxes, halo):
        reach = int(round(halo * self.dbu)) - 1
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or not inst.isPlaced():
                continue
            box = box_of(inst)
            for name, macro in boxes:
                grown = Box(macro.xMin() - reach, macro.yMin() - reach,
                            macro.xMax() + reach, macro.yMax() + reach)
                if grown.overlaps(box):
                    self.fail(f"cell {inst.getName()} inside the halo of {name}")
                    break

    def crossbar(self):
        # The forward budget runs from the crossbar unit to every bank address pin
        held = self.settings["crossbar_loop_cells"]
        facing = self.settings["crossbar_window_registers"]
        flops = [inst for inst in self.block.getInsts()
                 if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in held)
                 and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in facing)
                 and inst.isPlaced() and inst.getMaster().getName().startswith(("SDFH", "DFF"))]
        pins = []
        for inst in self.block.getInsts():
            if inst.getMaster().getName() != "fakeram_256x64":
                continue
            for iterm in inst.getITerms():
                if iterm.getMTerm().getName().startswith("addr_in"):
                    box = iterm.getBBox()
                    pins.append((self.um((box.xMin() + box.xMax()) / 2), self.um((box.yMin() + box.yMax()) / 2)))
        if not flops or len(pins) != 16 * 8:
            self.fail(f"crossbar unit: {len(flops)} placed flops, {len(pins)} bank address pins")
            return
        xs = sorted(self.um(inst.getLocation()[0]) for inst in flops)
        ys = sorted(self.um(inst.getLocation()[1]) for inst in flops)
        width, height = xs[-1] - xs[0], ys[-1] - ys[0]
        centre_x, centre_y = sum(xs) / len(xs), sum(ys) / len(ys)
        reach = max(abs(px - centre_x) + abs(py - centre_y) for px, py in pins)
        print(f"crossbar unit: {len(flops)} flops in x {xs[0]:.1f} to {xs[-1]:.1f}, y {ys[0]:.1f} to {ys[-1]:.1f} um, "
              f"centre ({centre_x:.1f}, {centre_y:.1f}), farthest address pin {reach:.1f} um from the centre")
        if max(width, height) > CROSSBAR_EXTENT_UM:
            self.fail(f"crossbar unit spans {width:.1f} x {height:.1f} um, above {CROSSBAR_EXTENT_UM}")
        if reach > FORWARD_REACH_UM:
            self.fail(f"a bank address pin lies {reach:.1f} um from the crossbar unit's flops, above {FORWARD_REACH_UM}")

    def pins(self):
        margin = float(self.settings["core_margin"][0])
        tolerance = 0.25
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            side = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
            pins = bterm.getBPins()
            if side is None or not pins:
                self.fail(f"port {name} has no pin side or no pin")
                continue
            box = pins[0].getBBox()
            x0, y0, x1, y1 = (self.um(box.xMin()), self.um(box.yMin()),
                              self.um(box.xMax()), self.um(box.yMax()))
            layer = pins[0].getBoxes()[0].getTechLayer().getName()
            allowed = self.layer_range(self.settings["signal_layers"])
            if layer not in allowed:
                self.fail(f"port {name} on {layer}, outside the signal layers")
            on_side = {
                "west": x0 <= tolerance,
                "south_east": y0 <= tolerance and x0 >= self.notch_x,
                "notch_west": abs(x1 - self.notch_x) <= tolerance and y0 >= self.notch_y,
                "notch_south": abs(y1 - self.notch_y) <= tolerance and x0 >= self.notch_x,
                "notch_corner": abs(y1 - self.notch_y) <= tolerance and
                                abs(x0 - self.notch_x) <= 2 * margin + tolerance,
            }[side]
            if not on_side:
                self.fail(f"port {name} at ({x0:.2f}, {y0:.2f}) is not on the {side} edge")

    def layer_range(self, bounds):
        names = [layer.getName() for layer in self.block.getTech().getLayers()
                 if layer.getType() == "ROUTING"]
        low, high = names.index(bounds[0]), names.index(bounds[-1])
        return names[low:high + 1]

    def routing_layers(self):
        signal = self.layer_range(self.settings["signal_layers"])
        clock = self.layer_range(self.settings["clock_layers"])
        power = self.settings["power_layers"]
        allowed = self.layer_range(["M1", "M7"])
        for name, layers in (("signal", signal), ("clock", clock)):
            if not set(layers) <= set(allowed):
                self.fail(f"{name} layers {layers} reach beyond M1 to M7")
            if set(layers) & set(power):
                self.fail(f"{name} layers {layers} share the power layers {power}")
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                if not shape.isVia() and shape.getTechLayer().getName() in power:
                    self.fail(f"signal net {net.getName()} routed on {shape.getTechLayer().getName()}")
                    break

    def clock_root(self, net):
        while net is not None:
            for bterm in net.getBTerms():
                return bterm.getName()
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return None
            inst = driver.getInst()
            master = inst.getMaster().getName()
            pin = "CLK" if master.startswith(("ICG", "SDFH", "DFF")) else "A"
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm else None
        return None

    def scan_loads(self, net, depth=0):
        # The next chain element, seen through any port or repair buffers in between
        loads = [iterm for iterm in net.getITerms()
                 if (iterm.getMTerm().getName() == "SI" and
                     iterm.getInst().getMaster().getName().startswith("SDFH")) or
                 (iterm.getMTerm().getName() == "D" and
                  iterm.getInst().getMaster().getName().startswith("DLL"))]
        if loads or depth > 16:
            return loads
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("BUF", "HB", "INV")):
                output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    loads = self.scan_loads(output.getNet(), depth + 1)
                    if loads:
                        return loads
        return []

    def reaches_port(self, net, port, depth=0):
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        if depth > 16:
            return False
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            # The stitching gates each scan output with scan_en
            gate = master.startswith("AND2") and iterm.getInst().getName().startswith("scan_out_gate")
            if iterm.isInputSignal() and (master.startswith(("BUF", "HB", "INV")) or gate):
                output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
                if output.getNet() is not None and self.reaches_port(output.getNet(), port, depth + 1):
                    return True
        return False

    def chains(self):
        count = int(self.settings["scan_chains"][0])
        flops = {inst.getName() for inst in self.block.getInsts()
                 if inst.getMaster().getName().startswith("SDFH")}
        plain = [inst.getName() for inst in self.block.getInsts()
                 if re.match(r"DFF", inst.getMaster().getName())]
        if plain:
            self.fail(f"{len(plain)} flops without scan, such as {plain[0]}")
        seen = set()
        lengths = []
        for index in range(count):
            bterm = self.block.findBTerm(f"scan_in[{index}]")
            net = bterm.getNet() if bterm else None
            length = 0
            last = None
            domain = None
            while net is not None:
                loads = self.scan_loads(net)
                if not loads:
                    break
                inst = loads[0].getInst()
                if inst.getName() in seen:
                    self.fail(f"chain {index} loops at {inst.getName()}")
                    break
                seen.add(inst.getName())
                clock = self.clock_root(inst.findITerm("CLK").getNet())
                if inst.getMaster().getName().startswith("SDFH"):
                    if domain is not None and clock != domain:
                        self.fail(f"chain {index} changes from {domain} to {clock} at "
                                  f"{inst.getName()} without a lockup latch")
                    length += 1
                    last = inst
                    domain = clock
                    net = inst.findITerm("QN").getNet()
                else:
                    domain = None
                    net = inst.findITerm("Q").getNet()
            if last is None:
                self.fail(f"chain {index} is not stitched")
                continue
            if not self.reaches_port(net, f"scan_out[{index}]"):
                self.fail(f"chain {index} does not reach scan_out[{index}]")
            if ".stage1" in last.getName():
                self.fail(f"chain {index} ends on the synchronizer stage {last.getName()}")
            lengths.append(length)
        if lengths:
            print(f"scan chains: {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")
            if max(lengths) - min(lengths) > 1:
                self.fail(f"chains differ by {max(lengths) - min(lengths)} flops")
        if lengths and len(seen & flops) != len(flops):
            self.fail(f"{len(flops - seen)} scan flops on no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--legal", action="store_true", help="cells are legalized: check halos")
    parser.add_argument("--no-chains", action="store_true", help="chains are not stitched yet")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    checker = Checker(db.getChip().getBlock(), read_settings(SETTINGS))
    checker.outline()
    checker.utilization()
    checker.notch()
    checker.macros(arguments.legal)
    checker.pins()
    if arguments.legal:
        checker.crossbar()
    checker.routing_layers()
    if not arguments.no_chains:
        checker.chains()

    for failure in checker.failures[:40]:
        print(f"FAIL {failure}")
    if checker.failures:
        print(f"floorplan check: {len(checker.failures)} failures")
        sys.exit(1)
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
