# Layout picture by unit
import argparse
import re
import struct
import sys
import time
import zlib
from array import array
from collections import Counter

# Units, in legend order, with the instance name prefixes that they own.
# The longest matching prefix wins. Lanes share their colours.
UNITS = [
    ("queue", "Request queue", (214, 39, 40),
     ["u_cluster_cache.u_request_queue", "u_cluster_cache.queue_count", "u_cluster_cache.req_ready_q"]),
    ("slots", "Slot table", (255, 140, 0),
     ["u_cluster_cache.u_slot_table", "u_cluster_cache.lookup_", "u_cluster_cache.hit_",
      "u_cluster_cache.miss_", "u_cluster_cache.valid_slots"]),
    ("fill", "Fill engine", (140, 86, 60), ["u_cluster_cache.u_fill_engine"]),
    ("port", "Arbiter, read register", (240, 200, 20), ["u_cluster_cache."]),
    ("aligner", "Bit aligner", (31, 100, 190), ["g_lane.u_lane.u_aligner"]),
    ("decoder", "Topology decoder", (0, 185, 205), ["g_lane.u_lane.u_decoder"]),
    ("store", "Vertex store logic", (230, 100, 200), ["g_lane.u_lane.u_vertex_store"]),
    ("dequant", "Dequantizers", (40, 160, 50), ["g_lane.u_lane.g_corner"]),
    ("fifo", "Output FIFO", (120, 60, 170), ["g_lane.u_lane.u_output_fifo"]),
    ("lane", "Lane registers", (170, 200, 60), ["g_lane."]),
    ("pass", "Passing bus", (200, 0, 90), ["u_pass_pipe."]),
    ("regs", "AXI slave, counters", (0, 120, 120), ["u_axi_regs.", "u_event_counters."]),
    ("top", "Clocks, resets, scan", (40, 40, 40), ["u_clock_mux", "u_gate_", "g_lane.u_gate_", "u_reset_", "scan_"]),
]

# Cells added by the flow, drawn muted, and the rest of the legend
EXTRA = {
    "clock": ("Clock tree", (118, 110, 100)),
    "hold": ("Hold buffers", (192, 182, 150)),
    "repair": ("Repair buffers, ties", (160, 178, 200)),
    "tap": ("Tap cells", (222, 222, 222)),
    "unknown": ("Not assigned", (130, 130, 130)),
}
MACRO_FILL = (236, 233, 222)
MACRO_EDGE = (70, 70, 70)
PIN_EDGE = (0, 0, 0)
FENCE = (120, 0, 60)
STRAP = (70, 90, 140)
STRAP_ALPHA = 0.08
BIT_ALPHA = 0.15
TIED_OFF = (175, 175, 175)

# Ports by group, coloured as the unit behind them
PORTS = [
    ("pass_", "pass"), ("req_", "queue"), ("l1_", "fill"), ("tst0_", "fifo"), ("tst1_", "tied"),
    ("s_axi_", "regs"), ("", "top"),
]

# Flow-inserted cells by name prefix
INSERTED = [
    ("clkbuf_", "clock"), ("clkload", "clock"), ("aclk_delay", "clock"), ("hold", "hold"),
]

# Cells are counted in bins of BIN x BIN pixels, and each bin takes the
# colour of the unit with the most area in it. The rows are about half full
# once fill is left out, so a bin shows full colour at half cover, in
# LEVELS steps to keep the file small.
BIN = 2
COVER_GAIN = 2.0
LEVELS = 8

# Nets with more loads than this (resets, scan enable) are left out of the vote
VOTE_FANOUT = 64

# 5 x 7 font with one descender row: eight rows of five bits, bit 4 leftmost
FONT = {
    " ": "0000000000000000", ",": "00000000000C0408", ".": "00000000000C0C00",
    "/": "0001020408100000", "(": "0204080808040200", ")": "0804020202040800",
    "-": "0000001F00000000", ":": "000C0C000C0C0000", "+": "0004041F04040000",
    "0": "0E11131519110E00", "1": "040C040404040E00", "2": "0E11010204081F00",
    "3": "1F02040201110E00", "4": "02060A121F020200", "5": "1F101E0101110E00",
    "6": "0608101E11110E00", "7": "1F01020408080800", "8": "0E11110E11110E00",
    "9": "0E11110F01020C00",
    "A": "0E11111F11111100", "B": "1E11111E11111E00", "C": "0E11101010110E00",
    "D": "1E11111111111E00", "E": "1F10101E10101F00", "F": "1F10101E10101000",
    "G": "0E11101711110F00", "H": "1111111F11111100", "I": "0E04040404040E00",
    "J": "0702020202120C00", "K": "1112141814121100", "L": "1010101010101F00",
    "M": "111B151511111100", "N": "1111191513111100", "O": "0E11111111110E00",
    "P": "1E11111E10101000", "Q": "0E11111115120D00", "R": "1E11111E14121100",
    "S": "0F10100E01011E00", "T": "1F04040404040400", "U": "1111111111110E00",
    "V": "11111111110A0400", "W": "1111111515150A00", "X": "11110A040A111100",
    "Y": "1111110A04040400", "Z": "1F01020408101F00",
    "a": "00000E010F110F00", "b": "1010161911111E00", "c": "00000E1010110E00",
    "d": "01010D1311110F00", "e": "00000E111F100E00", "f": "0609081C08080800",
    "g": "00000F11110F010E", "h": "1010161911111100", "i": "04000C0404040E00",
    "j": "020006020202120C", "k": "1010121418141200", "l": "0C04040404040E00",
    "m": "00001A1515111100", "n": "0000161911111100", "o": "00000E1111110E00",
    "p": "00001E11111E1010", "q": "00000F11110F0101", "r": "0000161910101000",
    "s": "00000E100E011E00", "t": "08081C0808090600", "u": "0000111111130D00",
    "v": "00001111110A0400", "w": "0000111115150A00", "x": "0000110A040A1100",
    "y": "00001111110F010E", "z": "00001F0204081F00",
}


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Fields of each line of the dump after its keyword, None for any number
FIELDS = {"die": 5, "core": 4, "fence": 5, "inst": 8, "pin": 5, "port": 5, "net": None, "strap": 6, "end": 1}


def read_dump(path):
    layout = {"die": None, "core": None, "fences": [], "insts": {}, "pins": {}, "ports": [], "nets": [], "straps": [], "end": None}
    try:
        source = open(path)
    except OSError as error:
        sys.exit(f"unit_picture: {error}")
    with source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            try:
                kind = fields[0]
                if kind not in FIELDS or FIELDS[kind] not in (None, len(fields) - 1) or layout["end"] is not None:
                    raise ValueError(kind)
                if kind == "die":
                    layout["die"] = [int(value) for value in fields[1:6]]
                elif kind == "core":
                    layout["core"] = [int(value) for value in fields[1:5]]
                elif kind == "fence":
                    layout["fences"].append([int(value) for value in fields[2:6]])
                elif kind == "inst":
                    box = tuple(int(value) for value in fields[5:9])
                    layout["insts"][int(fields[1])] = (fields[2].replace("\\", ""), fields[3], fields[4], box)
                elif kind == "pin":
                    layout["pins"].setdefault(int(fields[1]), []).append([int(value) for value in fields[2:6]])
                elif kind == "port":
                    layout["ports"].append((fields[1].replace("\\", ""), [int(value) for value in fields[2:6]]))
                elif kind == "net":
                    drivers = [] if fields[1] == "-" else [int(value) for value in fields[1].split(",")]
                    layout["nets"].append((drivers, [int(value) for value in fields[2:]]))
                elif kind == "strap":
                    layout["straps"].append((fields[1], fields[2], [int(value) for value in fields[3:7]]))
                else:
                    layout["end"] = int(fields[1])
            except (ValueError, IndexError):
                sys.exit(f"unit_picture: unreadable line {number} of {path}: {line.strip()[:80]}")
    if layout["die"] is None or layout["core"] is None or layout["end"] != len(layout["insts"]) or not layout["insts"]:
        sys.exit(f"unit_picture: {path} is incomplete (die, core, instances or end line missing)")
    return layout


def unit_of(name):
    name = re.sub(r"^g_lane\[\d+\]", "g_lane", name)
    matches = [(len(prefix), key) for key, _, _, prefixes in UNITS for prefix in prefixes if name.startswith(prefix)]
    return max(matches)[1] if matches else None


# Give each instance a unit. Named instances take it from their prefix. A
# cell without a module name (flattened logic, repair and hold buffers)
# takes the unit of most of the cells that it drives, nearest first, or of
# its drivers where it drives no cell with a unit.
def assign_units(layout):
    insts = layout["insts"]
    owner = {}
    kind = {}
    for index, (name, master, source, _) in insts.items():
        if index in layout["pins"]:
            kind[index] = "macro"
            owner[index] = unit_of(name)
        elif master.startswith("TAPCELL"):
            kind[index] = "tap"
        elif source == "TIMING":
            kind[index] = next((group for prefix, group in INSERTED if name.startswith(prefix)), "repair")
        else:
            unit = unit_of(name)
            if unit:
                owner[index] = kind[index] = unit
    named = len(owner) - len(layout["pins"])

    # Collect the loads and drivers of each instance over the voting nets
    loads = {}
    drivers = {}
    for sources, sinks in layout["nets"]:
        if len(sinks) > VOTE_FANOUT:
            continue
        for driver in sources:
            loads.setdefault(driver, []).extend(sinks)
            for sink in sinks:
                drivers.setdefault(sink, []).append(driver)

    # Vote in rounds, loads before drivers, so that the nearest named cells decide
    pending = [index for index in insts if index not in owner and kind.get(index) != "tap"]
    rounds = 0
    while pending:
        found = {}
        for neighbours in (loads, drivers):
            for index in pending:
                votes = Counter(owner[other] for other in neighbours.get(index, ()) if other in owner)
                if votes:
                    found[index] = votes.most_common(1)[0][0]
            if found:
                break
        if not found:
            break
        owner.update(found)
        pending = [index for index in pending if index not in found]
        rounds += 1
    voted = 0
    for index in insts:
        if index not in kind:
            kind[index] = owner.get(index, "unknown")
            voted += kind[index] != "unknown"
    unknown = sum(1 for value in kind.values() if value == "unknown")
    print(f"unit_picture: {named} cells named by unit, {voted} by {rounds} rounds of votes, {unknown} without a unit")
    return kind


# Box filter of a flat layer, rows then columns
def smooth(layer, width, radius):
    height = len(layer) // width
    span = 2 * radius + 1
    rows = array("f", bytes(4 * len(layer)))
    for y in range(height):
        base = y * width
        total = sum(layer[base:base + radius])
        for x in range(width):
            if x + radius < width:
                total += layer[base + x + radius]
            if x > radius:
                total -= layer[base + x - radius - 1]
            rows[base + x] = total / span
    result = array("f", bytes(4 * len(layer)))
    for x in range(width):
        total = sum(rows[x + y * width] for y in range(radius))
        for y in range(height):
            if y + radius < height:
                total += rows[x + (y + radius) * width]
            if y > radius:
                total -= rows[x + (y - radius - 1) * width]
            result[x + y * width] = total / span
    return result


def tint(colour, alpha):
    return tuple(round(255 + (value - 255) * alpha) for value in colour)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([255] * width * height * 3)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        if x1 <= x0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(max(0, int(y0)), min(self.height, int(y1))):
            at = (y * self.width + x0) * 3
            self.pixels[at:at + len(run)] = run

    def blend(self, x0, y0, x1, y1, colour, alpha):
        for y in range(max(0, int(y0)), min(self.height, int(y1))):
            for x in range(max(0, int(x0)), min(self.width, int(x1))):
                at = (y * self.width + x) * 3
                for channel in range(3):
                    old = self.pixels[at + channel]
                    self.pixels[at + channel] = int(old + (colour[channel] - old) * alpha + 0.5)

    def lines(self, segments, colour, alpha):
        points = set()
        for x0, y0, x1, y1 in segments:
            steps = max(1, round(max(abs(x1 - x0), abs(y1 - y0))))
            points.update((round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps)) for step in range(steps + 1))
        for x, y in points:
            self.blend(x, y, x + 1, y + 1, colour, alpha)

    def outline(self, x0, y0, x1, y1, colour, thickness):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, words, colour, scale):
        for character in words:
            glyph = FONT[character]
            for row in range(8):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale


def draw(layout, kind, png, width):
    colours = {key: colour for key, _, colour, _ in UNITS}
    colours.update({key: colour for key, (_, colour) in EXTRA.items()})
    colours["tied"] = TIED_OFF
    x_min, y_min, x_max, y_max, dbu = layout["die"]
    text_scale = max(1, round(width / 450))
    line = max(1, round(width / 900))
    margin = 5 * text_scale
    scale = (width - 2 * margin) / (x_max - x_min)
    plot_height = round((y_max - y_min) * scale)
    plot_bottom = 2 * margin + plot_height

    def to_x(value):
        return margin + (value - x_min) * scale

    def to_y(value):
        return margin + (y_max - value) * scale

    # Size the legend, three columns under the layout
    present = Counter(kind.values())
    entries = [(label, colour, "cell") for _, label, colour, _ in UNITS]
    entries += [(label, colour, "cell") for key, (label, colour) in EXTRA.items() if key != "unknown" or present[key]]
    entries += [("SRAM macro", MACRO_FILL, "macro"), ("Macro pin edge", PIN_EDGE, "pins"),
                ("Passing-bus bits", tint(colours["pass"], BIT_ALPHA), "cell"),
                ("Rank fence, band edge", FENCE, "fence"), ("M8, M9 straps", STRAP, "strap"),
                ("tst1 ports, tied off", TIED_OFF, "cell"), ("50 um", (0, 0, 0), "scale")]
    column_width = (width - 2 * margin) // 3
    row_height = 11 * text_scale
    legend_rows = (len(entries) + 2) // 3
    legend_top = plot_bottom + 2 * text_scale
    canvas = Canvas(width, legend_top + legend_rows * row_height + margin)

    # Count the area of each unit in every bin
    bins_x = width // BIN + 1
    bins_y = plot_bottom // BIN + 1
    keys = sorted({value for value in kind.values() if value != "macro"})
    layers = {key: array("f", bytes(4 * bins_x * bins_y)) for key in keys}
    for index, (_, _, _, box) in layout["insts"].items():
        if kind[index] == "macro":
            continue
        layer = layers[kind[index]]
        left, right = to_x(box[0]) / BIN, to_x(box[2]) / BIN
        top, bottom = to_y(box[3]) / BIN, to_y(box[1]) / BIN
        for y in range(int(top), int(bottom) + 1):
            share_y = min(bottom, y + 1) - max(top, y)
            for x in range(int(left), int(right) + 1):
                share = (min(right, x + 1) - max(left, x)) * share_y
                if share > 0:
                    layer[y * bins_x + x] += share

    # Give each bin the unit with the most area, and smooth the cover so
    # that a unit reads as one region
    best = array("f", bytes(4 * bins_x * bins_y))
    cover = array("f", bytes(4 * bins_x * bins_y))
    winner = bytearray(bins_x * bins_y)
    for number, key in enumerate(keys):
        for at, value in enumerate(layers[key]):
            if value > 0.0:
                cover[at] += value
                if value > best[at]:
                    best[at] = value
                    winner[at] = number
    cover = smooth(cover, bins_x, 1)
    shades = {}
    for at in range(bins_x * bins_y):
        if best[at] <= 0.0:
            continue
        level = round(min(1.0, COVER_GAIN * cover[at]) * LEVELS)
        shade = shades.get((winner[at], level))
        if shade is None:
            shade = shades[(winner[at], level)] = tint(colours[keys[winner[at]]], level / LEVELS)
        x, y = (at % bins_x) * BIN, (at // bins_x) * BIN
        canvas.fill(x, y, x + BIN, min(y + BIN, plot_bottom), shade)
    print(f"unit_picture: {len(layout['insts'])} instances in {bins_x} x {bins_y} bins")

    # Lay the straps over the cells, faint
    for _, _, box in layout["straps"]:
        canvas.blend(to_x(box[0]), to_y(box[3]), max(to_x(box[2]), to_x(box[0]) + 1), max(to_y(box[1]), to_y(box[3]) + 1), STRAP, STRAP_ALPHA)

    # Draw each passing-bus bit faintly from its west pin through its two
    # ranks to its east pin
    stops = {}
    for name, box in layout["ports"]:
        match = re.fullmatch(r"pass_(in|out)\[(\d+)\]", name)
        if match:
            stops.setdefault(int(match[2]), {})[match[1] + "_pin"] = (to_x((box[0] + box[2]) / 2), to_y((box[1] + box[3]) / 2))
    for name, _, _, box in layout["insts"].values():
        match = re.fullmatch(r"u_pass_pipe\.pass_(middle|out)\[(\d+)\]_reg", name)
        if match:
            stops.setdefault(int(match[2]), {})[match[1]] = (to_x((box[0] + box[2]) / 2), to_y((box[1] + box[3]) / 2))
    segments = []
    for bit in stops.values():
        path = [bit[stop] for stop in ("in_pin", "middle", "out", "out_pin") if stop in bit]
        segments += [(*start, *end) for start, end in zip(path, path[1:])]
    canvas.lines(segments, colours["pass"], BIT_ALPHA)

    # Draw the macros and mark the edge that holds their signal pins
    for index, pins in layout["pins"].items():
        box = layout["insts"][index][3]
        left, top, right, bottom = round(to_x(box[0])), round(to_y(box[3])), round(to_x(box[2])), round(to_y(box[1]))
        canvas.fill(left, top, right, bottom, MACRO_FILL)
        canvas.outline(left, top, right, bottom, MACRO_EDGE, line)
        span = [min(pin[0] for pin in pins), min(pin[1] for pin in pins), max(pin[2] for pin in pins), max(pin[3] for pin in pins)]
        centre_x, centre_y = (span[0] + span[2]) / 2, (span[1] + span[3]) / 2
        edge = min((centre_x - box[0], "west"), (box[2] - centre_x, "east"), (centre_y - box[1], "south"), (box[3] - centre_y, "north"))[1]
        mark = 3 * line
        if edge == "west":
            canvas.fill(left, to_y(span[3]), left + mark, to_y(span[1]), PIN_EDGE)
        elif edge == "east":
            canvas.fill(right - mark, to_y(span[3]), right, to_y(span[1]), PIN_EDGE)
        elif edge == "south":
            canvas.fill(to_x(span[0]), bottom - mark, to_x(span[2]), bottom, PIN_EDGE)
        else:
            canvas.fill(to_x(span[0]), top, to_x(span[2]), top + mark, PIN_EDGE)

    # Outline the passing-bus rank fences, and dash the lower edge of the
    # band across the core at the foot of the fences
    for box in layout["fences"]:
        canvas.outline(round(to_x(box[0])), round(to_y(box[3])), round(to_x(box[2])), round(to_y(box[1])), FENCE, 2 * line)
    if layout["fences"]:
        band = round(to_y(min(box[1] for box in layout["fences"])))
        core_left, core_right = round(to_x(layout["core"][0])), round(to_x(layout["core"][2]))
        for x in range(core_left, core_right, 8 * line):
            canvas.fill(x, band, min(x + 4 * line, core_right), band + 2 * line, FENCE)
    canvas.outline(margin - line, margin - line, round(to_x(x_max)) + line, round(to_y(y_min)) + line, MACRO_EDGE, line)

    # Mark each port outside its die edge in the colour of its unit
    for name, box in layout["ports"]:
        colour = colours[next(group for prefix, group in PORTS if name.startswith(prefix))]
        x, y = int(to_x((box[0] + box[2]) / 2)), int(to_y((box[1] + box[3]) / 2))
        if box[0] <= x_min:
            canvas.fill(0, y, margin - 2 * line, y + 1, colour)
        elif box[2] >= x_max:
            canvas.fill(width - margin + 2 * line, y, width, y + 1, colour)
        elif box[3] >= y_max:
            canvas.fill(x, 0, x + 1, margin - 2 * line, colour)
        else:
            canvas.fill(x, plot_bottom - margin + 2 * line, x + 1, plot_bottom, colour)

    # Write the legend, then a 50 um scale bar
    swatch = 8 * text_scale
    for number, (label, colour, style) in enumerate(entries):
        x = margin + (number // legend_rows) * column_width
        y = legend_top + (number % legend_rows) * row_height
        if style == "cell":
            canvas.fill(x, y, x + swatch, y + swatch, colour)
        elif style in ("macro", "pins"):
            canvas.fill(x, y, x + swatch, y + swatch, MACRO_FILL)
            canvas.outline(x, y, x + swatch, y + swatch, MACRO_EDGE, line)
            if style == "pins":
                canvas.fill(x, y, x + 3 * line, y + swatch, colour)
        elif style == "fence":
            canvas.outline(x, y, x + swatch, y + swatch, colour, 2 * line)
        elif style == "strap":
            for offset in range(0, swatch, 3 * line):
                canvas.fill(x, y + offset, x + swatch, y + offset + line, tint(colour, 3 * STRAP_ALPHA))
        else:
            length = round(50 * dbu * scale)
            canvas.fill(x, y + 4 * text_scale - line, x + length, y + 4 * text_scale + line, colour)
            canvas.fill(x, y, x + line, y + 8 * text_scale, colour)
            canvas.fill(x + length - line, y, x + length, y + 8 * text_scale, colour)
            x += length - swatch
        canvas.text(x + swatch + 3 * text_scale, y, label, (0, 0, 0), text_scale)
    write_png(png, canvas.pixels, width, canvas.height)
    return canvas.height


def colour_table(layout, kind):
    cells = Counter(kind.values())
    area = Counter()
    dbu = layout["die"][4]
    for index, (_, _, _, box) in layout["insts"].items():
        area[kind[index]] += (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu
    rows = [(key, label, colour) for key, label, colour, _ in UNITS]
    rows += [(key, label, colour) for key, (label, colour) in EXTRA.items() if key != "unknown" or cells[key]]
    rows += [("macro", "SRAM macro", MACRO_FILL)]
    print("| Colour | Unit | Cells | Area (um2) |")
    print("|---|---|---|---|")
    for key, label, colour in rows:
        print(f"| #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x} | {label} | {cells[key]} | {area[key]:.0f} |")


def main():
    parser = argparse.ArgumentParser(description="Draw the cells of a unit dump coloured by unit.")
    parser.add_argument("dump", help="dump written by scripts/dump_units.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=900, help="width in pixels, 900 for the README and 1800 for runs/")
    parser.add_argument("--table", action="store_true", help="print the colour table with cell counts and areas")
    arguments = parser.parse_args()
    if arguments.width < 600:
        parser.error("the legend needs a width of at least 600 pixels")
    start = time.time()
    layout = read_dump(arguments.dump)
    print(f"unit_picture: {arguments.dump}, {len(layout['insts'])} instances, {len(layout['nets'])} nets")
    kind = assign_units(layout)
    height = draw(layout, kind, arguments.png, arguments.width)
    print(f"unit_picture: {arguments.png} ({arguments.width} x {height}) in {time.time() - start:.1f} s")
    if arguments.table:
        colour_table(layout, kind)


if __name__ == "__main__":
    main()
