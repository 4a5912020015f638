#!/usr/bin/env python3
"""Hold the placed partition and top, and the flow settings, to the floorplan and scan targets."""

import argparse
import re
import sys

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_MAX_UM = 12.0
EDGE_TOLERANCE_UM = 1.0
PIN_ALIGN_UM = 0.05
MACRO_EDGE_GAP_UM = 5.0
PARTITION_MAX_LAYER = 6
TOP_MAX_LAYER = 7
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
TOP_CHAINS = 16
CHECKS = ["partition_utilization", "partition_halos", "partition_pins", "partition_macros", "partition_chains",
          "partition_layers", "top_halos", "top_pins", "top_rows", "top_chains", "top_layers"]


class Lef:
    def __init__(self):
        self.macros = {}

    def read(self, path):
        macro = pin = None
        in_obs = False
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" or (key == "SITE" and words[-1] != ";"):
                    macro = {"size": (0.0, 0.0), "block": False, "pins": {}, "obs": set()}
                    self.macros[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "CLASS" and words[1] == "BLOCK":
                    macro["block"] = True
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"direction": "", "rects": []}
                    macro["pins"][words[1]] = pin
                elif key == "OBS":
                    in_obs = True
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                    if in_obs:
                        macro["obs"].add(layer)
                elif key == "RECT" and pin is not None and not in_obs:
                    box = tuple(float(value) for value in words[1:5])
                    pin["rects"].append((layer, box))
                elif key == "END":
                    if len(words) > 1 and words[1] in macro["pins"]:
                        pin = None
                    elif len(words) == 1 and in_obs:
                        in_obs = False
                    elif len(words) > 1 and self.macros.get(words[1]) is macro:
                        macro = pin = None


class Def:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        corners = re.search(r"DIEAREA([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()
        xs = [int(value) / self.units for value in corners[0::2]]
        ys = [int(value) / self.units for value in corners[1::2]]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.rows = []
        row_pattern = r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)"
        for match in re.finditer(row_pattern, text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count_x), int(count_y),
                              int(step_x) / self.units, int(step_y) / self.units))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4)) if place else None
            self.components[words[1]] = (words[2], location)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None
            self.pins[words[1]] = (location, layer.group(1) if layer else None)
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        wiring = r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)"
        self.net_layers = set(re.findall(wiring, "\n".join(self.section(text, "NETS"))))
        self.special_layers = set(re.findall(wiring, "\n".join(self.section(text, "SPECIALNETS"))))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def transform(box, size, origin, orient):
    width, height = size
    x0, y0, x1, y1 = box
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


def edge_of(point, die):
    distances = {"west": abs(point[0] - die[0]), "south": abs(point[1] - die[1]),
                 "east": abs(point[0] - die[2]), "north": abs(point[1] - die[3])}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else "inside"


def read_config(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self, arguments):
        self.arguments = arguments
        self.misses = []
        self.lef = Lef()
        self.cache = {}

    def miss(self, check, message):
        self.misses.append("%s: %s" % (check, message))

    def design(self, option):
        path = getattr(self.arguments, option)
        if not path:
            raise LookupError("no --%s given" % option.replace("_", "-"))
        if path not in self.cache:
            self.cache[path] = Def(path)
        return self.cache[path]

    def config(self, option):
        path = getattr(self.arguments, option)
        if not path:
            raise LookupError("no --%s given" % option.replace("_", "-"))
        return read_config(path)

    def master(self, name):
        if name not in self.lef.macros:
            raise LookupError("no LEF for %s" % name)
        return self.lef.macros[name]

    def blocks(self, design):
        found = []
        for name, (master, location) in design.components.items():
            if self.master(master)["block"]:
                found.append((name, master, location))
        return found

    def box(self, master, location):
        width, height = self.master(master)["size"]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (location[0], location[1], location[0] + width, location[1] + height)

    # standard cells with scan and macros over the core, at the floorplan
    def check_partition_utilization(self):
        setting = self.config("partition_config").get("PARTITION_UTILIZATION")
        if setting is None or float(setting) != UTILIZATION_PCT:
            self.miss("partition_utilization", "the flow sets PARTITION_UTILIZATION to %s, not %.0f" % (setting, UTILIZATION_PCT))
        design = self.design("partition_floorplan_def")
        if not design.rows:
            self.miss("partition_utilization", "%s has no rows" % design.path)
            return
        utilization, cell_area, macro_area, core = self.utilization(design)
        print("utilization: %.1f%% (cells %.1f um2, macros %.1f um2, core %.3f x %.3f um)"
              % (utilization, cell_area, macro_area, core[2] - core[0], core[3] - core[1]))
        if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
            self.miss("partition_utilization", "partition at %.1f%%, target %.0f%% within %.0f points"
                      % (utilization, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT))

    def utilization(self, design):
        cell_area = macro_area = 0.0
        boxes = [self.row_box(design, row) for row in design.rows]
        for name, (master, location) in design.components.items():
            if PHYSICAL_ONLY.match(master):
                continue
            width, height = self.master(master)["size"]
            if self.master(master)["block"]:
                macro_area += width * height
                if location:
                    boxes.append(self.box(master, location))
            else:
                cell_area += width * height
        core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        return 100.0 * (cell_area + macro_area) / core_area, cell_area, macro_area, core

    def row_box(self, design, row):
        site, x, y, count_x, count_y, step_x, step_y = row
        width, height = self.master(site)["size"]
        return (x, y, x + max(count_x * step_x, width), y + max(count_y * step_y, height))

    # no row within a macro's halo
    def check_partition_halos(self):
        self.halos("partition_halos", self.design("partition_def"), self.config("partition_config"))

    def check_top_halos(self):
        self.halos("top_halos", self.design("top_def"), self.config("top_config"))

    def halos(self, check, design, settings):
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
        for name, master, location in self.blocks(design):
            x0, y0, x1, y1 = self.box(master, location)
            keep_out = (x0 - halo_x + 1e-3, y0 - halo_y + 1e-3, x1 + halo_x - 1e-3, y1 + halo_y - 1e-3)
            for row in design.rows:
                box = self.row_box(design, row)
                if box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]:
                    self.miss(check, "a row at (%.3f, %.3f) lies within %s's halo of %.2f x %.2f um"
                              % (box[0], box[1], name, halo_x, halo_y))
                    break

    # pin sides of the partition, and of the top over its partitions
    def check_partition_pins(self):
        design = self.design("partition_def")
        for name, (location, layer) in sorted(design.pins.items()):
            if name in ("VDD", "VSS") or location is None:
                if location is None:
                    self.miss("partition_pins", "partition pin %s is not placed" % name)
                continue
            side = edge_of(location, design.die)
            wanted = "north" if name.startswith("fetch_") else "south"
            if side != wanted:
                self.miss("partition_pins", "partition pin %s is on the %s edge, not the %s" % (name, side, wanted))

    def check_top_pins(self):
        design = self.design("top_def")
        partitions = self.partitions(design)
        spine = self.spine(design, partitions)
        for name, (location, layer) in sorted(design.pins.items()):
            if name in ("VDD", "VSS"):
                continue
            if location is None:
                self.miss("top_pins", "top pin %s is not placed" % name)
                continue
            side = edge_of(location, design.die)
            match = re.match(r"fetch(\d+)_(.*)$", name)
            if match:
                core = int(match.group(1))
                if core not in partitions:
                    self.miss("top_pins", "top pin %s has no partition %d" % (name, core))
                    continue
                instance, master, box, orient = partitions[core]
                wanted = "north" if orient == "N" else "south"
                if side != wanted:
                    self.miss("top_pins", "top pin %s is on the %s edge, not the %s" % (name, side, wanted))
                inner = self.master(master)["pins"].get("fetch_" + match.group(2))
                if inner is None:
                    self.miss("top_pins", "partition has no pin fetch_%s for top pin %s" % (match.group(2), name))
                    continue
                pin_box = transform(inner["rects"][0][1], self.master(master)["size"], box[:2], orient)
                centre = (pin_box[0] + pin_box[2]) / 2
                if abs(centre - location[0]) > PIN_ALIGN_UM:
                    self.miss("top_pins", "top pin %s at x %.3f is not over %s/fetch_%s at x %.3f"
                              % (name, location[0], instance, match.group(2), centre))
            elif side != "west" or not spine[0] <= location[1] <= spine[1]:
                self.miss("top_pins", "top pin %s is on the %s edge at y %.3f, not the west edge between %.3f and %.3f"
                          % (name, side, location[1], spine[0], spine[1]))

    def partitions(self, design):
        found = {}
        for name, master, location in self.blocks(design):
            match = re.search(r"(\d+)$", name)
            if match and location:
                found[int(match.group(1))] = (name, master, self.box(master, location), location[2])
        return found

    def spine(self, design, partitions):
        low = max([box[3] for name, master, box, orient in partitions.values() if orient != "N"] or [design.die[1]])
        high = min([box[1] for name, master, box, orient in partitions.values() if orient == "N"] or [design.die[3]])
        return low, high

    # partition macros upright at the side edges, pins inward, read data toward the spine edge
    def check_partition_macros(self):
        design = self.design("partition_def")
        middle_x = (design.die[0] + design.die[2]) / 2
        macros = self.blocks(design)
        if len(macros) != 2:
            self.miss("partition_macros", "the partition holds %d macros, not 2" % len(macros))
        for name, master, location in macros:
            if location is None:
                self.miss("partition_macros", "%s is not placed" % name)
                continue
            orient = location[2]
            if orient not in ("N", "S", "FN", "FS"):
                self.miss("partition_macros", "%s is turned (%s), not upright" % (name, orient))
                continue
            view = self.master(master)
            box = self.box(master, location)
            pins = [transform(rect, view["size"], box[:2], orient) for pin in view["pins"].values() for layer, rect in pin["rects"]]
            pins_x = sum((p[0] + p[2]) / 2 for p in pins) / len(pins)
            facing = "east" if pins_x > (box[0] + box[2]) / 2 else "west"
            west = (box[0] + box[2]) / 2 < middle_x
            if facing != ("east" if west else "west"):
                self.miss("partition_macros", "%s (%s) has its pins facing %s, away from the partition's middle" % (name, orient, facing))
            gap = box[0] - design.die[0] if west else design.die[2] - box[2]
            if gap > MACRO_EDGE_GAP_UM:
                self.miss("partition_macros", "%s stands %.2f um from the %s edge" % (name, gap, "west" if west else "east"))
            reads = [transform(rect, view["size"], box[:2], orient) for pin_name, pin in view["pins"].items()
                     if pin_name.startswith("rd_out") for layer, rect in pin["rects"]]
            if reads:
                reads_y = sum((r[1] + r[3]) / 2 for r in reads) / len(reads)
                if reads_y > (box[1] + box[3]) / 2:
                    self.miss("partition_macros", "%s (%s) has its read data away from the spine edge" % (name, orient))

    # partitions of the top: rows, orientation, order and channels
    def check_top_rows(self):
        setting = self.config("top_config").get("TOP_CHANNEL_WIDTH")
        if setting is None or float(setting) > CHANNEL_MAX_UM:
            self.miss("top_rows", "the flow sets TOP_CHANNEL_WIDTH to %s, over %.0f um" % (setting, CHANNEL_MAX_UM))
        design = self.design("top_def")
        partitions = self.partitions(design)
        if sorted(partitions) != list(range(8)):
            self.miss("top_rows", "the top holds partitions %s, not 0 to 7" % sorted(partitions))
            return
        for row, cores, orient in (("north", range(0, 4), "N"), ("south", range(4, 8), "FS")):
            for core in cores:
                name, master, box, placed = partitions[core]
                if placed != orient:
                    self.miss("top_rows", "%s is %s, not %s" % (name, placed, {"N": "R0", "FS": "MX"}[orient]))
        for west_name, east_name, channel in self.channels(partitions):
            print("channel %s to %s: %.3f um" % (west_name, east_name, channel))
            if channel <= 0:
                self.miss("top_rows", "%s is not east of %s" % (east_name, west_name))
            elif channel > CHANNEL_MAX_UM:
                self.miss("top_rows", "channel between %s and %s is %.3f um, over %.0f" % (west_name, east_name, channel, CHANNEL_MAX_UM))
        north = min(partitions[core][2][1] for core in range(4))
        south = max(partitions[core][2][3] for core in range(4, 8))
        print("die %.3f x %.3f um, spine %.3f um" % (design.die[2] - design.die[0], design.die[3] - design.die[1], north - south))
        if north <= south:
            self.miss("top_rows", "the north row does not lie above the south row")

    # gaps between neighbours in each row, west to east
    def channels(self, partitions):
        found = []
        for cores in (range(0, 4), range(4, 8)):
            boxes = [(partitions[core][0], partitions[core][2]) for core in cores]
            for (west_name, west), (east_name, east) in zip(boxes, boxes[1:]):
                found.append((west_name, east_name, east[0] - west[2]))
        return found

    # two chains, each from scan_in[j] to scan_out[j] through every scan flop once
    def check_partition_chains(self):
        design = self.design("partition_def")
        pin_net = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                pin_net[(component, pin)] = net
        flops = {name for name, (master, location) in design.components.items() if SCAN_FLOP.match(master)}
        plain = sorted(name for name, (master, location) in design.components.items() if FLOP.match(master) and name not in flops)
        if plain:
            self.miss("partition_chains", "%d flops are not scan flops, such as %s" % (len(plain), plain[0]))
        visited = set()
        for chain in (0, 1):
            start = "scan_in[%d]" % chain
            end = "scan_out[%d]" % chain
            net = pin_net.get(("PIN", start))
            count = 0
            while net is not None:
                next_flops, reaches_end = self.chain_sinks(design, net, pin_net, end)
                if reaches_end and not next_flops:
                    break
                if len(next_flops) != 1:
                    self.miss("partition_chains", "chain %d forks or stops at net %s (%d scan inputs)" % (chain, net, len(next_flops)))
                    break
                flop = next_flops[0]
                if flop in visited:
                    self.miss("partition_chains", "chain %d passes %s twice" % (chain, flop))
                    break
                visited.add(flop)
                count += 1
                net = pin_net.get((flop, "QN")) or pin_net.get((flop, "Q"))
            else:
                self.miss("partition_chains", "chain %d does not run from %s to %s" % (chain, start, end))
            print("chain %d: %d scan flops" % (chain, count))
        missing = flops - visited
        if missing:
            self.miss("partition_chains", "%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    def chain_sinks(self, design, net, pin_net, end):
        found, reaches_end, seen, pending = [], False, set(), [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in design.nets.get(current, []):
                if component == "PIN":
                    reaches_end = reaches_end or pin == end
                    continue
                master = design.components[component][0]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(component)
                elif PASS_THROUGH.match(master) and self.master(master)["pins"].get(pin, {}).get("direction") == "INPUT":
                    for out_pin, view in self.master(master)["pins"].items():
                        if view["direction"] == "OUTPUT" and (component, out_pin) in pin_net:
                            pending.append(pin_net[(component, out_pin)])
        return found, reaches_end

    # chain 2k+j: scan_in[2k+j], partition k's chain j, then the top's own segment to scan_out[2k+j]
    def check_top_chains(self):
        design = self.design("top_def")
        pin_net = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                pin_net[(component, pin)] = net
        partitions = {core: entry[0] for core, entry in self.partitions(design).items()}
        flops = {name for name, (master, location) in design.components.items() if SCAN_FLOP.match(master)}
        plain = sorted(name for name, (master, location) in design.components.items() if FLOP.match(master) and name not in flops)
        if plain:
            self.miss("top_chains", "%d top flops are not scan flops, such as %s" % (len(plain), plain[0]))
        visited = set()
        for chain in range(TOP_CHAINS):
            core, j = divmod(chain, 2)
            start = "scan_in[%d]" % chain
            end = "scan_out[%d]" % chain
            if core not in partitions:
                self.miss("top_chains", "chain %d has no partition %d" % (chain, core))
                continue
            instance = partitions[core]
            entered = self.block_pins(design, pin_net.get(("PIN", start)), pin_net)
            if entered != {(instance, "scan_in[%d]" % j)}:
                self.miss("top_chains", "%s reaches %s, not %s/scan_in[%d]"
                          % (start, ", ".join("%s/%s" % pin for pin in sorted(entered)) or "nothing", instance, j))
            net = pin_net.get((instance, "scan_out[%d]" % j))
            count = 0
            while net is not None:
                next_flops, reaches_end = self.chain_sinks(design, net, pin_net, end)
                if reaches_end and not next_flops:
                    break
                if len(next_flops) != 1:
                    self.miss("top_chains", "chain %d forks or stops at net %s (%d scan inputs)" % (chain, net, len(next_flops)))
                    break
                flop = next_flops[0]
                if flop in visited:
                    self.miss("top_chains", "chain %d passes %s twice" % (chain, flop))
                    break
                visited.add(flop)
                count += 1
                net = pin_net.get((flop, "QN")) or pin_net.get((flop, "Q"))
            else:
                self.miss("top_chains", "chain %d does not run from %s/scan_out[%d] to %s" % (chain, instance, j, end))
            print("top chain %d: %s, then %d scan flops" % (chain, instance, count))
        missing = flops - visited
        if missing:
            self.miss("top_chains", "%d top scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    def block_pins(self, design, net, pin_net):
        found, seen, pending = set(), set(), [net] if net else []
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in design.nets.get(current, []):
                if component == "PIN":
                    continue
                master = design.components[component][0]
                view = self.master(master)
                if view["block"]:
                    found.add((component, pin))
                elif PASS_THROUGH.match(master) and view["pins"].get(pin, {}).get("direction") == "INPUT":
                    for out_pin, out_view in view["pins"].items():
                        if out_view["direction"] == "OUTPUT" and (component, out_pin) in pin_net:
                            pending.append(pin_net[(component, out_pin)])
        return found

    # partition M1 to M6, top up to M7, M8 and M9 for supplies alone
    def check_partition_layers(self):
        settings = self.config("partition_config")
        if layer_number(settings.get("MAX_ROUTING_LAYER")) > PARTITION_MAX_LAYER:
            self.miss("partition_layers", "partition routes up to %s, above M%d" % (settings.get("MAX_ROUTING_LAYER"), PARTITION_MAX_LAYER))
        design = self.design("partition_def")
        used = design.special_layers | design.net_layers | {layer for location, layer in design.pins.values() if layer}
        high = sorted(layer for layer in used if layer_number(layer) > PARTITION_MAX_LAYER)
        if high:
            self.miss("partition_layers", "partition draws on %s" % ", ".join(high))

    def check_top_layers(self):
        settings = self.config("top_config")
        if layer_number(settings.get("MAX_ROUTING_LAYER")) != TOP_MAX_LAYER:
            self.miss("top_layers", "top routes up to %s, not M%d" % (settings.get("MAX_ROUTING_LAYER"), TOP_MAX_LAYER))
        design = self.design("top_def")
        used = design.net_layers | {layer for name, (location, layer) in design.pins.items() if layer and name not in ("VDD", "VSS")}
        high = sorted(layer for layer in used if layer_number(layer) > TOP_MAX_LAYER)
        if high:
            self.miss("top_layers", "top signals use %s" % ", ".join(high))
        masters = {master for name, master, location in self.blocks(design)}
        for master in sorted(masters):
            obstructed = self.master(master)["obs"]
            missing = ["M%d" % number for number in range(1, PARTITION_MAX_LAYER + 1) if "M%d" % number not in obstructed]
            above = sorted(layer for layer in obstructed if layer_number(layer) > PARTITION_MAX_LAYER)
            if missing:
                self.miss("top_layers", "%s's LEF leaves %s unobstructed" % (master, ", ".join(missing)))
            if above:
                self.miss("top_layers", "%s's LEF obstructs %s, which belongs to the top" % (master, ", ".join(above)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--partition-def", help="placed partition")
    parser.add_argument("--partition-floorplan-def", help="partition at the floorplan")
    parser.add_argument("--partition-config", help="the partition's flow settings")
    parser.add_argument("--top-def", help="placed top")
    parser.add_argument("--top-config", help="the top's flow settings")
    parser.add_argument("--only", help="checks to run, with commas: " + ", ".join(CHECKS))
    arguments = parser.parse_args()

    checker = Checker(arguments)
    checks = arguments.only.split(",") if arguments.only else CHECKS
    for path in arguments.lef:
        try:
            checker.lef.read(path)
        except OSError as error:
            checker.miss("lef", str(error))
    for check in checks:
        if check not in CHECKS:
            checker.miss(check, "no such check")
            continue
        try:
            getattr(checker, "check_" + check)()
        except (LookupError, OSError, AttributeError, ValueError) as error:
            checker.miss(check, "could not run: %s" % error)

    for miss in checker.misses:
        print("MISS " + miss)
    print("floorplan check: %d misses in %s" % (len(checker.misses), ", ".join(checks)))
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
