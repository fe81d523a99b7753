import csv
import math
import os
import struct
import sys
import tomllib
import zlib

signoff_dir = os.environ.get("SIGNOFF_DIR", "build/signoff")
out_dir = os.environ.get("IR_MAP_DIR", "build/ir_maps")
supply = float(os.environ.get("SUPPLY_V", "1.2"))     # core supply at the sign-off power corner
rails = os.environ.get("RAILS", "VDD VSS").split()
bin_um = 20.0
bin_px = 5

# Each mode's drop comes from the run of its own configuration, which writes ir/NET.voltage.csv in its out folder.
configurations = {"func": "rotorua_vdec", "shift": "rotorua_vdec_shift"}
columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

with open("signoff/rotorua_vdec.limits.toml", "rb") as stream:
    limit_pct = tomllib.load(stream)["limits"]["ir_drop_pct"]

# DIGITS FOR THE SCALE
# Glyphs five pixels high, one string per row.
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "m": ["00000", "00000", "11110", "10101", "10101"], "V": ["101", "101", "101", "101", "010"],
}


def colour(fraction):
    """Blue for no drop through green and yellow to red at the top of the scale."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def text(pixels, x, y, string, scale=3):
    for character in string:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            pixels[y + row * scale + dy][x + column * scale + dx] = (0, 0, 0)
        x += (len(GLYPHS[character][0]) + 1) * scale


def write_png(path, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(pixels[0]), len(pixels), 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def read_nodes(voltage_file):
    """Pin nodes of one rail as (x, y, voltage), from a file with exactly the columns above."""
    points = []
    with open(voltage_file, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != columns:
            raise ValueError(f"line 1 is {header}, not the header {columns}")
        for row in rows:
            try:
                if len(row) != len(columns):
                    raise ValueError
                point = tuple(float(value) for value in row[3:])
                if not all(math.isfinite(value) for value in point):
                    raise ValueError
            except ValueError:
                raise ValueError(f"line {rows.line_num} does not parse: {','.join(row)!r}") from None
            points.append(point)
    if not points:
        raise ValueError("it holds no node")
    return points


def ir_map(voltage_file, png_file):
    points = read_nodes(voltage_file)

    # A ground rail rises from 0 V, a power rail falls from the supply.
    ground = max(v for _, _, v in points) < supply / 2
    drops = [(x, y, v if ground else supply - v) for x, y, v in points]
    worst = max(drops, key=lambda point: point[2])
    # Nodes beside the feed points see almost no drop, so a rail whose best node is off by more than the limit was
    # analysed at another supply.
    best = min(d for _, _, d in drops)
    if best < -1e-6 or best > limit_pct / 100 * supply:
        raise ValueError(f"its best node is {best * 1000:.1f} mV from {supply} V: give the analysed supply in SUPPLY_V")

    # Worst drop in each bin; bins without a node (macros, pad ring) stay grey.
    x0 = min(x for x, _, _ in drops)
    y0 = min(y for _, y, _ in drops)
    columns = int((max(x for x, _, _ in drops) - x0) / bin_um) + 1
    rows = int((max(y for _, y, _ in drops) - y0) / bin_um) + 1
    bins = {}
    for x, y, drop in drops:
        key = (int((x - x0) / bin_um), int((y - y0) / bin_um))
        bins[key] = max(bins.get(key, drop), drop)

    top_mv = max(limit_pct / 100 * supply, worst[2]) * 1000
    bar_x = columns * bin_px + 20
    width = bar_x + 130
    height = max(rows * bin_px, 200) + 20
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            drop = bins.get((column, row))
            rgb = (200, 200, 200) if drop is None else colour(drop * 1000 / top_mv)
            top = 10 + (rows - 1 - row) * bin_px
            for y in range(top, top + bin_px):
                pixels[y][10 + column * bin_px:10 + (column + 1) * bin_px] = [rgb] * bin_px

    # Colour bar from 0 mV at the bottom to the top of the scale
    bar_height = height - 40
    for y in range(bar_height):
        rgb = colour(1 - y / (bar_height - 1))
        pixels[20 + y][bar_x:bar_x + 20] = [rgb] * 20
    text(pixels, bar_x + 26, 20, f"{top_mv:.1f} mV")
    text(pixels, bar_x + 26, 20 + bar_height - 15, "0 mV")
    write_png(png_file, pixels)
    return worst


os.makedirs(out_dir, exist_ok=True)
failed = False
for mode, configuration in configurations.items():
    for net in rails:
        voltage_file = os.path.join(signoff_dir, configuration, "ir", f"{net}.voltage.csv")
        png_file = os.path.join(out_dir, f"{mode}_{net}.png")
        if not os.path.isfile(voltage_file):
            print(f"FAIL: {mode} {net}: no {voltage_file}, from a run of signoff/{configuration}.toml that reached ir")
            failed = True
            continue
        try:
            x, y, drop = ir_map(voltage_file, png_file)
        except (OSError, ValueError, csv.Error) as error:
            print(f"FAIL: {mode} {net}: {voltage_file}: {error}")
            failed = True
            continue
        print(f"{png_file}: {mode} {net}, worst drop {drop * 1000:.2f} mV ({100 * drop / supply:.2f}%) "
              f"at ({x:.0f}, {y:.0f}) um")

print("IR MAPS FAIL" if failed else "IR MAPS PASS")
sys.exit(1 if failed else 0)
