# Layout picture
# Usage: draw_picture.py placement DUMP PNG
#        draw_picture.py congestion USAGE PNG
#        draw_picture.py ir IR_FOLDER PNG [LIMIT_MV]
import struct
import sys
import zlib

WIDTH = 700

COLOURS = {
    "other": (170, 170, 170),
    "tap": (215, 215, 215),
    "lane": (40, 90, 200),
    "cache": (230, 130, 30),
    "pass": (30, 160, 60),
    "macro": (120, 40, 120),
}


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def read_dump(path):
    items = []
    die = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "die":
                die = [int(value) for value in fields[1:]]
            else:
                items.append((fields[0], *[int(value) for value in fields[1:5]]))
    if die is None:
        sys.exit("draw_picture: no die line in " + path)
    return die, items


def canvas(die):
    x0, y0, x1, y1, _ = die
    height = int(WIDTH * (y1 - y0) / (x1 - x0))
    scale = (WIDTH - 1) / (x1 - x0)
    return height, scale


def fill(pixels, width, height, box, colour):
    xa, ya, xb, yb = box
    for y in range(max(0, ya), min(height, yb + 1)):
        row = (height - 1 - y) * width
        for x in range(max(0, xa), min(width, xb + 1)):
            pixels[(row + x) * 3:(row + x) * 3 + 3] = colour


def placement(dump, png):
    die, items = read_dump(dump)
    height, scale = canvas(die)
    pixels = bytearray([255] * WIDTH * height * 3)

    # Draw cells by unit, macros last
    order = ["tap", "other", "cache", "pass", "lane", "macro"]
    for unit in order:
        for kind, xa, ya, xb, yb in items:
            if kind != unit:
                continue
            box = [int((xa - die[0]) * scale), int((ya - die[1]) * scale), int((xb - die[0]) * scale), int((yb - die[1]) * scale)]
            fill(pixels, WIDTH, height, box, COLOURS[unit])
    write_png(png, pixels, WIDTH, height)
    print(f"draw_picture: {len(items)} instances into {png} ({WIDTH} x {height})")


# Usage colours from 0% to 100% and above
SCALE = [
    (0.0, (255, 255, 255)),
    (25.0, (160, 200, 240)),
    (50.0, (60, 170, 90)),
    (75.0, (240, 200, 40)),
    (90.0, (240, 120, 20)),
    (100.0, (200, 20, 20)),
    (130.0, (90, 0, 90)),
]


def usage_colour(value):
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if value <= high:
            part = max(0.0, (value - low) / (high - low))
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def read_usage(path):
    tiles = []
    with open(path) as source:
        for line in source:
            fields = line.replace(",", " ").split()
            try:
                values = [float(field) for field in fields[:5]]
            except ValueError:
                continue
            if len(values) == 5:
                tiles.append(values)
    if not tiles:
        sys.exit("draw_picture: no tiles in " + path)
    return tiles


def congestion(usage, png):
    tiles = read_usage(usage)
    x0 = min(tile[0] for tile in tiles)
    y0 = min(tile[1] for tile in tiles)
    x1 = max(tile[2] for tile in tiles)
    y1 = max(tile[3] for tile in tiles)
    height = int(WIDTH * (y1 - y0) / (x1 - x0))
    scale = (WIDTH - 1) / (x1 - x0)
    bar = 16
    pixels = bytearray([255] * WIDTH * (height + bar) * 3)

    # Colour each tile by its routing usage
    for xa, ya, xb, yb, value in tiles:
        box = [int((xa - x0) * scale), int((ya - y0) * scale) + bar, int((xb - x0) * scale), int((yb - y0) * scale) + bar]
        fill(pixels, WIDTH, height + bar, box, usage_colour(value))

    # Draw the colour bar along the bottom, 0% to 130%
    for x in range(WIDTH):
        fill(pixels, WIDTH, height + bar, [x, 2, x, bar - 4], usage_colour(130.0 * x / (WIDTH - 1)))
    for mark in (0.0, 50.0, 100.0):
        x = int(mark / 130.0 * (WIDTH - 1))
        fill(pixels, WIDTH, height + bar, [x, 0, x + 1, bar - 2], (0, 0, 0))
    write_png(png, pixels, WIDTH, height + bar)
    values = sorted(tile[4] for tile in tiles)
    over = sum(1 for value in values if value > 100.0)
    print(f"draw_picture: {len(tiles)} tiles into {png}, usage mean {sum(values) / len(values):.1f}%,"
          f" 99th percentile {values[int(0.99 * (len(values) - 1))]:.1f}%, max {values[-1]:.1f}%, {over} over 100%")


# Static drop per rail, from the sign-off run's voltage files: VDD above,
# VSS below, each tile coloured by its worst pin, 0 to the limit and above
def read_drop(path, supply):
    drops = []
    with open(path) as source:
        header = source.readline().strip().split(",")
        try:
            columns = [header.index(name) for name in ("X location", "Y location", "Voltage")]
        except ValueError:
            sys.exit("draw_picture: unexpected header in " + path)
        for line in source:
            fields = line.rstrip("\n").split(",")
            try:
                x, y, volts = (float(fields[column]) for column in columns)
            except (ValueError, IndexError):
                sys.exit("draw_picture: unreadable line in " + path + ": " + line.strip())
            drops.append((x, y, 1000.0 * (supply - volts if supply else volts)))
    if not drops:
        sys.exit("draw_picture: no pins in " + path)
    return drops


def ir(folder, png, limit_mv=16.8, supply=0.7, tile=2.0):
    rails = [("VDD", read_drop(folder + "/VDD.voltage.csv", supply)), ("VSS", read_drop(folder + "/VSS.voltage.csv", 0.0))]
    x1 = max(max(x for x, _, _ in drops) for _, drops in rails)
    y1 = max(max(y for _, y, _ in drops) for _, drops in rails)
    columns = int(x1 / tile) + 1
    rows = int(y1 / tile) + 1
    panel = int(WIDTH * rows / columns)
    gap = 8
    bar = 16
    height = 2 * panel + gap + bar
    pixels = bytearray([255] * WIDTH * height * 3)
    scale = WIDTH / columns
    for index, (name, drops) in enumerate(rails):
        worst = {}
        for x, y, drop in drops:
            key = (int(x / tile), int(y / tile))
            worst[key] = max(drop, worst.get(key, 0.0))
        base = bar + (1 - index) * (panel + gap)
        for (column, row), drop in worst.items():
            box = [int(column * scale), base + int(row * scale), int((column + 1) * scale), base + int((row + 1) * scale)]
            fill(pixels, WIDTH, height, box, usage_colour(100.0 * drop / limit_mv))
        top = max(worst.values())
        print(f"draw_picture: {name} worst drop {top:.1f} mV ({100.0 * top / limit_mv:.0f}% of {limit_mv} mV)")
    for x in range(WIDTH):
        fill(pixels, WIDTH, height, [x, 2, x, bar - 4], usage_colour(130.0 * x / (WIDTH - 1)))
    for mark in (0.0, 50.0, 100.0):
        x = int(mark / 130.0 * (WIDTH - 1))
        fill(pixels, WIDTH, height, [x, 0, x + 1, bar - 2], (0, 0, 0))
    write_png(png, pixels, WIDTH, height)
    print(f"draw_picture: drop map into {png}, VDD above VSS, colour bar 0 to 130% of {limit_mv} mV")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "placement":
        placement(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "congestion":
        congestion(sys.argv[2], sys.argv[3])
    elif len(sys.argv) in (4, 5) and sys.argv[1] == "ir":
        ir(sys.argv[2], sys.argv[3], *[float(value) for value in sys.argv[4:]])
    else:
        sys.exit("usage: draw_picture.py placement DUMP PNG | congestion USAGE PNG | ir IR_FOLDER PNG [LIMIT_MV]")
