#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets against the layout
# ============================================================================

import argparse
import glob
import os
import re
import sys

from targets import layout as exported

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

UTILIZATION = {"shp_bank": 0.62, "shp_selector": 0.68}
UTILIZATION_TOLERANCE = 0.02
DIE_ASPECT = 1.3
DIE_ASPECT_TOLERANCE = 0.02
CHANNEL_MAX = 12.0
KEEPOUT = (30.0, 30.0, 0.0, 35.0)
KEEPOUT_LAYERS = ["M%d" % n for n in range(1, 8)]
TABLE_CHANNEL = (8.0, 12.0)
MAX_CHAIN = 1024
SCAN_CHAINS = {
    "shp_bank": {"clk": list(range(0, 12))},
    "shp_selector": {"clk": list(range(0, 8))},
    "shp_top": {"clk": list(range(56, 60)), "reg_clk": [60]},
}
ROUTING = {
    "shp_bank": ("M2", "M6", ["M6"]),
    "shp_selector": ("M2", "M6", ["M6"]),
    "shp_top": ("M2", "M7", ["M8", "M9"]),
}
BANK_PLACES = {"u_bank0": ("NW", "N"), "u_bank1": ("NE", "FN"),
               "u_bank2": ("SW", "FS"), "u_bank3": ("SE", "S")}
NON_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Share of an edge, from the interface corner, that a bank's pins may use
BANK_PIN_REACH = 0.4
# Pitch of the pins that face between bank and selector, and the largest
# distance of a south bank's row at the selector from the top of the edge
PIN_PITCH = 0.192
SELECTOR_PIN_TOP = 2.0
# Selector ports that carry one bank's field, and the field's width
BANK_PORT_WIDTHS = {"cand_valid": 1, "cand_seq": 1, "cand_last": 1, "cand_more": 1, "elig": 1, "pending": 1,
                    "rq_done": 1, "shape_valid": 1, "shape_below": 1, "scrub_wrap": 1, "init_done": 1,
                    "grant_valid": 1, "release_valid": 1, "cand_tunnel": 10, "rq_done_tunnel": 10,
                    "release_tunnel": 10, "cand_finish": 40, "shape_start": 40, "cand_length": 16}
# Ports that the top passes straight to the partitions: bank b chain i at
# 12 b + i, selector chain i at 48 + i
PASSED_CHAINS = [("u_bank%d" % (port // 12), port % 12) for port in range(48)] + \
                [("u_selector", chain) for chain in range(8)]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_make_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(lines):
    """Join DEF statements that end with a semicolon."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    if current and " ".join(current).strip():
        raise CheckError("unterminated DEF statement: %s" % " ".join(current)[:80])


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "obstructions": [], "special": []}
    with open(path) as handle:
        text = handle.read().splitlines()

    section = None
    body = []
    for line in text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line.strip())
                if not match:
                    raise CheckError("unparsed ROW line: %s" % line.strip())
                design["rows"].append(match.groups())
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    if "die" not in design or "dbu" not in design:
        raise CheckError("%s has no DIEAREA or UNITS" % path)
    return design


def parse_section(design, section, body):
    dbu = design["dbu"]
    for statement in statements(body):
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", statement)
            if not match:
                raise CheckError("unparsed component: %s" % statement[:80])
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            design["components"][unescape(name)] = {
                "master": master,
                "placed": place is not None,
                "x": float(place.group(2)) / dbu if place else None,
                "y": float(place.group(3)) / dbu if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*);", statement)
            if not match:
                raise CheckError("unparsed pin: %s" % statement[:80])
            name, net, rest = match.groups()
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            design["pins"][unescape(name)] = {
                "net": unescape(net),
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(2)) / dbu if place else None,
                "y": float(place.group(3)) / dbu if place else None,
                "box": [float(v) / dbu for v in layer.groups()[1:]] if layer else None,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)(.*);", statement)
            if not match:
                raise CheckError("unparsed net: %s" % statement[:80])
            name, rest = match.groups()
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
            design["nets"][unescape(name)] = [(unescape(a), unescape(b)) for a, b in connections]
        elif section == "SPECIALNETS":
            match = re.match(r"-\s+(\S+)(.*);", statement)
            if not match:
                raise CheckError("unparsed special net: %s" % statement[:80])
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)",
                    match.group(2)):
                coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
                design["special"].append((layer, float(width) / dbu, coords))
        elif section == "BLOCKAGES":
            box = [float(n) / dbu for n in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)[0]] \
                if "RECT" in statement else None
            if box is None:
                raise CheckError("unparsed blockage: %s" % statement[:80])
            layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
            if layer:
                design["obstructions"].append((layer.group(1), box))
            elif re.search(r"-\s+PLACEMENT", statement):
                design["blockages"].append(("SOFT" in statement, box))
            else:
                raise CheckError("unparsed blockage: %s" % statement[:80])


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def die_size(design):
    x0, y0, x1, y1 = design["die"]
    dbu = design["dbu"]
    return (x1 - x0) / dbu, (y1 - y0) / dbu


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def pin_side(pin, width, height):
    """Die edge that the pin shape touches, and its center along that edge."""
    if pin["x"] is None or pin["box"] is None:
        return None, None
    x0, y0, x1, y1 = (pin["x"] + pin["box"][0], pin["y"] + pin["box"][1],
                      pin["x"] + pin["box"][2], pin["y"] + pin["box"][3])
    if abs(x0) < 0.01:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < 0.01:
        return "east", (y0 + y1) / 2
    if abs(y0) < 0.01:
        return "south", (x0 + x1) / 2
    if abs(y1 - height) < 0.01:
        return "north", (x0 + x1) / 2
    return "inside", None


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    if not match:
        raise CheckError("not a metal layer: %s" % name)
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(level, floorplan, masters, failures, report):
    if level not in UTILIZATION:
        return
    cell_area = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError("no LEF for master %s" % component["master"])
        if NON_CELLS.match(component["master"]) or master_is_macro(component["master"], masters):
            continue
        cell_area += master["size"][0] * master["size"][1]
    row_area = 0.0
    dbu = floorplan["dbu"]
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in floorplan["rows"]:
        site_size = masters_site(site)
        row_area += int(count_x) * int(step_x) / dbu * site_size
    if row_area <= 0:
        raise CheckError("floorplan has no rows")
    utilization = cell_area / row_area
    target = UTILIZATION[level]
    report.append("utilization at start %.3f (cells %.0f um2 over rows %.0f um2), target %.2f"
                  % (utilization, cell_area, row_area, target))
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append("utilization %.3f is not within %.2f of %.2f" % (utilization, UTILIZATION_TOLERANCE, target))


def masters_site(site):
    if site != "asap7sc7p5t":
        raise CheckError("unknown site %s" % site)
    return 0.27


def master_is_macro(name, masters):
    return name.startswith("fakeram") or name.startswith("fakeregfile") or name in ("shp_bank", "shp_selector")


def check_keepout(level, placed, masters, failures, report):
    if level != "shp_top":
        return
    width, height = die_size(placed)
    keep_w, keep_h, dx, dy = KEEPOUT
    box = (width / 2 + dx - keep_w / 2, height / 2 + dy - keep_h / 2,
           width / 2 + dx + keep_w / 2, height / 2 + dy + keep_h / 2)
    report.append("keep-out %.2f %.2f %.2f %.2f" % box)
    if not any(not soft and covers(area, box) for soft, area in placed["blockages"]):
        failures.append("no hard placement blockage covers the keep-out")
    for layer in KEEPOUT_LAYERS:
        if not any(name == layer and covers(area, box) for name, area in placed["obstructions"]):
            failures.append("no %s obstruction covers the keep-out" % layer)
    inside = [name for name, c in placed["components"].items()
              if c["placed"] and overlaps(footprint(c, masters), box)]
    if inside:
        failures.append("%d instances overlap the keep-out, such as %s" % (len(inside), inside[0]))
    dbu = placed["dbu"]
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in placed["rows"]:
        row = (float(x) / dbu, float(y) / dbu, float(x) / dbu + int(count_x) * int(step_x) / dbu, float(y) / dbu + 0.27)
        if overlaps(row, box):
            failures.append("row %s crosses the keep-out" % name)
    for layer, wire_width, coords in placed["special"]:
        if layer not in KEEPOUT_LAYERS or len(coords) < 2:
            continue
        (x0, y0), (x1, y1) = coords[0], coords[1]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = (float(v) / dbu for v in (x0, y0, x1, y1))
        half = wire_width / 2
        shape = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        if overlaps(shape, box):
            failures.append("supply wire on %s crosses the keep-out" % layer)
            break


def expected_side(level, name, width, height, pin, settings):
    """Side and span (low, high along the edge) where a port must stand."""
    port = base(name)
    if level == "shp_top":
        spine = float(settings["SHP_SPINE_WIDTH"])
        channel = float(settings["SHP_CHANNEL_HEIGHT"])
        spine_span = ((width - spine) / 2, (width + spine) / 2)
        channel_span = ((height - channel) / 2, (height + channel) / 2)
        if re.match(r"(act|rq|dep)_", port):
            return "west", channel_span
        if port.startswith("egr_"):
            return "east", channel_span
        if port.startswith("reg_"):
            return "north", spine_span
        if port in ("clk", "rst_n") or port.startswith("scan_"):
            return "south", spine_span
    elif level == "shp_bank":
        east_reach = (0.0, BANK_PIN_REACH * height)
        south_reach = ((1 - BANK_PIN_REACH) * width, width)
        if port in BANK_PORT_WIDTHS:
            return "east", east_reach
        if re.match(r"(ev|rsp|stat|scan)_", port) or port in ("clk", "rst_n", "vt"):
            return "south", south_reach
    elif level == "shp_selector":
        widths = BANK_PORT_WIDTHS
        if port in widths:
            bank = bit(name) // widths[port]
            return [("north", (0, width / 2)), ("north", (width / 2, width)),
                    ("west", (height / 2, height)), ("east", (height / 2, height))][bank]
        if port == "vt" or port.startswith("dep_") or port == "credit_in" or port.startswith("stat_"):
            return "north", (width / 4, 3 * width / 4)
        if port in ("clk", "rst_n") or port.startswith("scan_"):
            return "south", (0, width)
    return None, None


def check_pins(level, placed, settings, failures, report):
    width, height = die_size(placed)
    counted = 0
    for name, pin in sorted(placed["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, span = expected_side(level, name, width, height, pin, settings)
        if side is None:
            failures.append("port %s has no rule for its side" % name)
            continue
        actual, along = pin_side(pin, width, height)
        if actual != side:
            failures.append("port %s is on the %s side, not %s" % (name, actual, side))
            continue
        if not span[0] - 0.01 <= along <= span[1] + 0.01:
            failures.append("port %s at %.2f um lies outside %.2f to %.2f on the %s edge"
                            % (name, along, span[0], span[1], side))
        counted += 1
    report.append("pin sides: %d signal ports checked" % counted)

    # South banks' candidates run down from the top of the west and east
    # edges at the bank's pin pitch, so each meets its bank pin straight
    if level == "shp_selector":
        for bank, side in ((2, "west"), (3, "east")):
            places = []
            for name, pin in placed["pins"].items():
                port = base(name)
                if (port in BANK_PORT_WIDTHS and bit(name) // BANK_PORT_WIDTHS[port] == bank
                        and pin_side(pin, width, height)[0] == side):
                    places.append(pin_side(pin, width, height)[1])
            if len(places) < 2:
                failures.append("no candidate pins of bank %d on the %s edge" % (bank, side))
                continue
            places.sort()
            steps = {round(b - a, 3) for a, b in zip(places, places[1:])}
            report.append("bank %d candidate pins from %.2f to %.2f um on the %s edge, steps %s"
                          % (bank, places[0], places[-1], side, sorted(steps)))
            if height - places[-1] > SELECTOR_PIN_TOP:
                failures.append("bank %d candidate pins end %.2f um below the top of the %s edge"
                                % (bank, height - places[-1], side))
            if any(abs(step - PIN_PITCH) > 0.01 for step in steps):
                failures.append("bank %d candidate pins on the %s edge are not at the %.3f um pitch"
                                % (bank, side, PIN_PITCH))


def check_macros(level, placed, masters, settings, failures, report):
    width, height = die_size(placed)
    if level == "shp_bank":
        tables = {n: c for n, c in placed["components"].items() if c["master"] == "fakeram_256x128"}
        heads = {n: c for n, c in placed["components"].items() if c["master"] == "fakeregfile_128x64"}
        if len(tables) != 4 or len(heads) != 8:
            failures.append("bank holds %d table and %d head macros, not 4 and 8" % (len(tables), len(heads)))
        for name, component in list(tables.items()) + list(heads.items()):
            if component["orient"] not in ("N", "FN"):
                failures.append("macro %s is placed %s, not R0 or MY" % (name, component["orient"]))
        # Each mirrored macro faces an R0 partner across a pin channel
        pairs = 0
        for name, west in tables.items():
            if west["orient"] != "FN":
                continue
            west_box = footprint(west, masters)
            for other, east in tables.items():
                east_box = footprint(east, masters)
                if east["orient"] == "N" and abs(east_box[1] - west_box[1]) < 0.1:
                    gap = east_box[0] - west_box[2]
                    if TABLE_CHANNEL[0] <= gap <= TABLE_CHANNEL[1]:
                        pairs += 1
        report.append("table pairs facing across a pin channel: %d" % pairs)
        if pairs != 2:
            failures.append("%d table pairs face across a %.0f to %.0f um channel, not 2" % (pairs, *TABLE_CHANNEL))
        core_top = height - 2 * 0.27
        for name, component in tables.items():
            if abs(footprint(component, masters)[3] - core_top) > 0.1:
                failures.append("table macro %s is not along the north edge" % name)
    if level == "shp_top":
        if abs(width / height - DIE_ASPECT) > DIE_ASPECT_TOLERANCE:
            failures.append("die aspect %.3f is not %.2f" % (width / height, DIE_ASPECT))
        report.append("die %.2f x %.2f um, aspect %.3f" % (width, height, width / height))
        boxes = {}
        for name, (quadrant, orient) in BANK_PLACES.items():
            component = placed["components"].get(name)
            if component is None:
                failures.append("no bank instance %s" % name)
                continue
            box = footprint(component, masters)
            boxes[quadrant] = box
            center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            actual = ("N" if center[1] > height / 2 else "S") + ("W" if center[0] < width / 2 else "E")
            if actual != quadrant or component["orient"] != orient:
                failures.append("bank %s is %s %s, not %s %s" % (name, actual, component["orient"], quadrant, orient))
        if "NW" in boxes and "SW" in boxes:
            channel = boxes["NW"][1] - boxes["SW"][3]
            report.append("channel between north and south banks %.2f um" % channel)
            if channel > CHANNEL_MAX + 0.01:
                failures.append("channel of %.2f um is over %.0f um" % (channel, CHANNEL_MAX))
        selector = placed["components"].get("u_selector")
        if selector is None:
            failures.append("no selector instance u_selector")
        else:
            box = footprint(selector, masters)
            if selector["orient"] != "N" or box[3] > height / 2:
                failures.append("selector is not R0 south of the die center")


def clock_domain(design, masters, instance, pin, drivers):
    for _ in range(32):
        net = drivers["net_of"].get((instance, pin))
        if net is None:
            return None
        driver = drivers["driver"].get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        instance = driver[0]
        master = design["components"][instance]["master"]
        if master.startswith("ICG"):
            pin = "CLK"
        elif re.match(r"(BUF|INV|HB)", master):
            pin = "A"
        else:
            return None
    return None


def scan_loads(net, loads, components, net_of, flops):
    """Scan inputs that a net reaches, through the buffers that repair added."""
    found = []
    pending = [net]
    for _ in range(64):
        if not pending:
            break
        current = pending.pop()
        for instance, pin in loads.get(current, []):
            if instance in flops and pin == "SI":
                found.append((instance, pin))
            elif instance != "PIN" and re.match(r"(BUF|HB|INV)", components[instance]["master"]):
                output = net_of.get((instance, "Y"))
                if output is not None:
                    pending.append(output)
    return found


def port_net(net, loads, components, net_of):
    """Nets that a net reaches through buffers, itself included."""
    reached = [net]
    pending = [net]
    while pending:
        current = pending.pop()
        for instance, pin in loads.get(current, []):
            if instance != "PIN" and re.match(r"(BUF|HB|INV)", components[instance]["master"]):
                output = net_of.get((instance, "Y"))
                if output is not None and output not in reached:
                    reached.append(output)
                    pending.append(output)
    return reached


def source_port(net, driver, components, net_of):
    """Input port that drives a net through buffers and pairs of inverters,
    which repair puts in as buffers, or None."""
    inverted = False
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return None
        if source[0] == "PIN":
            return None if inverted else source[1]
        master = components[source[0]]["master"]
        if master.startswith("INV"):
            inverted = not inverted
        elif not re.match(r"(BUF|HB)", master):
            return None
        net = net_of.get((source[0], "A"))
    return None


def scan_gate(net, loads, components, net_of, driver):
    """AND gate that a chain end reaches through buffers, with scan_en on its
    other input."""
    for current in port_net(net, loads, components, net_of):
        for instance, pin in loads.get(current, []):
            if instance == "PIN" or not components[instance]["master"].startswith("AND2"):
                continue
            other = {"A": "B", "B": "A"}.get(pin)
            if other and source_port(net_of.get((instance, other)), driver, components, net_of) == "scan_en":
                return instance
    return None


def check_port_names(placed, failures):
    """A net that carries a port's name must hold that port, or a netlist
    written from the layout joins the two."""
    for name in placed["pins"]:
        connections = placed["nets"].get(name)
        if connections is not None and ("PIN", name) not in connections:
            failures.append("net %s does not hold the port of that name" % name)


def check_scan(level, placed, masters, failures, report):
    components = placed["components"]
    net_of = {}
    driver = {}
    loads = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if placed["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = components.get(instance, {}).get("master")
            if master is None or master not in masters:
                raise CheckError("net %s names unknown instance %s" % (net, instance))
            direction = masters[master]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    drivers = {"net_of": net_of, "driver": driver}

    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    if plain:
        failures.append("%d registers are not scan flops, such as %s" % (len(plain), plain[0]))

    seen = set()
    for domain, ports in SCAN_CHAINS[level].items():
        for port in ports:
            net = net_of.get(("PIN", "scan_in[%d]" % port))
            chain = []
            while net is not None:
                next_flops = scan_loads(net, loads, components, net_of, flops)
                if len(next_flops) != 1:
                    break
                instance = next_flops[0][0]
                if instance in seen or instance in chain:
                    failures.append("chain %d loops at %s" % (port, instance))
                    break
                chain.append(instance)
                net = net_of.get((instance, "QN"))
            out_net = net_of.get(("PIN", "scan_out[%d]" % port))
            if not chain:
                failures.append("chain %d has no flops" % port)
                continue
            gate = scan_gate(net, loads, components, net_of, driver) if net is not None else None
            if gate is None:
                failures.append("chain %d does not end on an AND of its last flop and scan_en" % port)
            elif out_net is None or out_net not in port_net(net_of.get((gate, "Y")), loads, components, net_of):
                failures.append("chain %d gate %s does not drive scan_out[%d]" % (port, gate, port))
            if len(chain) > MAX_CHAIN:
                failures.append("chain %d holds %d flops, over %d" % (port, len(chain), MAX_CHAIN))
            domains = {clock_domain(placed, masters, flop, "CLK", drivers) for flop in chain}
            if domains != {domain}:
                failures.append("chain %d mixes clocks %s, not %s alone" % (port, sorted(map(str, domains)), domain))
            for position, flop in enumerate(chain):
                match = re.search(r"\.stage0(\$_DFF_\w+)?$", flop)
                if match:
                    partner = flop[:match.start()] + ".stage1" + (match.group(1) or "")
                    if position + 1 >= len(chain) or chain[position + 1] != partner:
                        failures.append("synchronizer stage %s is not followed by its second stage" % flop)
            report.append("chain %d on %s: %d flops" % (port, domain, len(chain)))
            seen.update(chain)
    missing = flops - seen
    if missing:
        failures.append("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))

    check_port_names(placed, failures)

    # The top passes its other scan ports straight to the partitions
    if level == "shp_top":
        for port, (block, index) in enumerate(PASSED_CHAINS):
            inward = net_of.get(("PIN", "scan_in[%d]" % port))
            reached = port_net(inward, loads, components, net_of) if inward else []
            if not any((block, "scan_in[%d]" % index) in placed["nets"].get(net, []) for net in reached):
                failures.append("scan_in[%d] does not reach %s/scan_in[%d]" % (port, block, index))
            outward = net_of.get((block, "scan_out[%d]" % index))
            reached = port_net(outward, loads, components, net_of) if outward else []
            if net_of.get(("PIN", "scan_out[%d]" % port)) not in reached:
                failures.append("%s/scan_out[%d] does not reach scan_out[%d]" % (block, index, port))


def check_layers(level, placed, settings, failures, report):
    low, high, supply = ROUTING[level]
    if settings.get("MIN_ROUTING_LAYER") != low or settings.get("MAX_ROUTING_LAYER") != high:
        failures.append("routing layers %s to %s, not %s to %s"
                        % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"), low, high))
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] not in supply:
                failures.append("supply pin %s on %s, not %s" % (name, pin["layer"], " or ".join(supply)))
        elif pin["layer"] is None or layer_number(pin["layer"]) > layer_number(high):
            failures.append("port %s on %s, above %s" % (name, pin["layer"], high))
    supply_layers = {layer for layer, width, coords in placed["special"]}
    for layer in supply:
        if layer not in supply_layers:
            failures.append("no supply wires on %s" % layer)
    top_supply = max(layer_number(layer) for layer in supply_layers) if supply_layers else 0
    if top_supply > layer_number(supply[-1]):
        failures.append("supply wires on M%d, above %s" % (top_supply, supply[-1]))
    report.append("routing %s to %s, supply up to M%d" % (low, high, top_supply))


def check_settings(level, settings, failures, report):
    def number(name):
        if name not in settings:
            raise CheckError("setting %s is missing" % name)
        return [float(v) for v in settings[name].split()]

    if level in UTILIZATION and number("SHP_UTILIZATION") != [UTILIZATION[level]]:
        failures.append("SHP_UTILIZATION is %s, not %.2f" % (settings["SHP_UTILIZATION"], UTILIZATION[level]))
    if number("SHP_DIE_ASPECT") != [DIE_ASPECT]:
        failures.append("SHP_DIE_ASPECT is %s, not %.1f" % (settings["SHP_DIE_ASPECT"], DIE_ASPECT))
    if number("SHP_CHANNEL_HEIGHT")[0] > CHANNEL_MAX:
        failures.append("SHP_CHANNEL_HEIGHT is over %.0f um" % CHANNEL_MAX)
    if tuple(number("SHP_KEEPOUT")) != KEEPOUT:
        failures.append("SHP_KEEPOUT is %s, not %s" % (settings["SHP_KEEPOUT"], KEEPOUT))
    chains = {}
    for spec in settings.get("SHP_SCAN_CHAINS", "").split():
        domain, span = spec.split(":")
        first, _, last = span.partition("-")
        chains[domain] = list(range(int(first), int(last or first) + 1))
    if chains != SCAN_CHAINS[level]:
        failures.append("SHP_SCAN_CHAINS is '%s', not the specified chains" % settings.get("SHP_SCAN_CHAINS"))
    report.append("settings: utilization, aspect, channel, keep-out and chains read")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets against the layout")
    parser.add_argument("--level", required=True, choices=sorted(SCAN_CHAINS))
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder")
    args = parser.parse_args()

    failures = []
    report = []
    try:
        for path in [args.config, args.flow, args.floorplan, args.placed]:
            if not os.path.isfile(path):
                raise CheckError("cannot read %s" % path)
        settings = read_make_settings([args.flow, args.config])
        lefs = []
        for entry in args.lef:
            lefs.extend(sorted(glob.glob(os.path.join(entry, "*.lef"))) if os.path.isdir(entry) else [entry])
        for path in lefs:
            if not os.path.isfile(path):
                raise CheckError("cannot read %s" % path)
        masters = read_lef_masters(lefs)
        for path in [args.floorplan, args.placed]:
            exported.fresh(path)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        for name, component in placed["components"].items():
            if component["master"] not in masters:
                raise CheckError("no LEF for master %s" % component["master"])

        check_settings(args.level, settings, failures, report)
        check_utilization(args.level, floorplan, masters, failures, report)
        check_keepout(args.level, placed, masters, failures, report)
        check_pins(args.level, placed, settings, failures, report)
        check_macros(args.level, placed, masters, settings, failures, report)
        check_scan(args.level, placed, masters, failures, report)
        check_layers(args.level, placed, settings, failures, report)
    except (CheckError, exported.LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        print("floorplan check %s: cannot run: %s" % (args.level, error))
        return 2

    for line in report:
        print("  " + line)
    for line in failures:
        print("  FAIL " + line)
    print("floorplan check %s: %s" % (args.level, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
