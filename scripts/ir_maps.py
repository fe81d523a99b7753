import csv
import glob
import math
import os
import re
import struct
import sys
import tomllib
import zlib

signoff_dir = os.environ.get("SIGNOFF_DIR", "build/signoff")
out_dir = os.environ.get("IR_MAP_DIR", "build/ir_maps")
report_file = os.environ.get("IR_REPORT", "runs/ir/ir_drop.rst")
run = os.environ.get("RUN", signoff_dir)
supply = float(os.environ.get("SUPPLY_V", "1.2"))     # core supply at the sign-off power corner
rails = os.environ.get("RAILS", "VDD VSS").split()
bin_um = 20.0
bin_px = 5
macro_reach_um = 40.0     # cells this close to a macro outline stand for the drop over it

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
    """Pin nodes of one rail as (x, y, voltage, cell), from a file with exactly the columns above."""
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
            points.append(point + (row[0],))
    if not points:
        raise ValueError("it holds no node")
    return points


def read_macros(def_file):
    """SRAM outlines (name, x0, y0, x1, y1) in um, from the placed components of the analysed layout."""
    sizes = {}
    macros = []
    units = 1000.0
    component = re.compile(r"^\s*- (\S+) (RM_IHPSG13\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            if master not in sizes:
                lefs = glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2",
                                              "lef", f"{master}.lef"))
                lefs += glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                                               "sg13g2_sram", "lef", f"{master}.lef"))
                if not lefs:
                    raise ValueError(f"no LEF of {master}")
                with open(lefs[0]) as lef:
                    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
                sizes[master] = (float(size.group(1)), float(size.group(2)))
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            macros.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))
    if not macros:
        raise ValueError(f"{def_file} places no SRAM")
    return sorted(macros)


def distance(x, y, macro):
    _, x0, y0, x1, y1 = macro
    return math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))


def ir_map(voltage_file, png_file, macros):
    points = read_nodes(voltage_file)

    # A ground rail rises from 0 V, a power rail falls from the supply.
    ground = max(v for _, _, v, _ in points) < supply / 2
    drops = [(x, y, v if ground else supply - v, cell) for x, y, v, cell in points]
    worst = max(drops, key=lambda point: point[2])
    # Nodes beside the feed points see almost no drop, so a rail whose best node is off by more than the limit was
    # analysed at another supply.
    best = min(d for _, _, d, _ in drops)
    if best < -1e-6 or best > limit_pct / 100 * supply:
        raise ValueError(f"its best node is {best * 1000:.1f} mV from {supply} V: give the analysed supply in SUPPLY_V")

    # The analysis has nodes at the standard-cell pins only, so the drop over a macro is that of the cells around it.
    macro_drops = []
    for macro in macros:
        near = [drop for x, y, drop, _ in drops if distance(x, y, macro) <= macro_reach_um]
        macro_drops.append(max(near) if near else None)

    # Worst drop in each bin; bins without a node (macros, pad ring) stay grey.
    x0 = min(x for x, _, _, _ in drops)
    y0 = min(y for _, y, _, _ in drops)
    columns = int((max(x for x, _, _, _ in drops) - x0) / bin_um) + 1
    rows = int((max(y for _, y, _, _ in drops) - y0) / bin_um) + 1
    bins = {}
    for x, y, drop, _ in drops:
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

    # Macros in the colour of the drop around them, outlined and numbered as in the report
    def to_pixel(x, y):
        column = 10 + (x - x0) / bin_um * bin_px
        row = 10 + rows * bin_px - (y - y0) / bin_um * bin_px
        return int(round(column)), int(round(row))

    for number, (macro, drop) in enumerate(zip(macros, macro_drops), 1):
        left, bottom = to_pixel(macro[1], macro[2])
        right, top = to_pixel(macro[3], macro[4])
        left, right = max(left, 0), min(right, width - 1)
        top, bottom = max(top, 0), min(bottom, height - 1)
        fill = (200, 200, 200) if drop is None else colour(drop * 1000 / top_mv)
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                edge = y in (top, bottom) or x in (left, right)
                pixels[y][x] = (0, 0, 0) if edge else fill
        text(pixels, left + 4, top + 4, str(number), scale=2)

    # Worst node, ringed in black
    column, row = to_pixel(worst[0], worst[1])
    for angle in range(72):
        for radius in (6, 7):
            x = column + int(round(radius * math.cos(angle * math.pi / 36)))
            y = row + int(round(radius * math.sin(angle * math.pi / 36)))
            if 0 <= x < width and 0 <= y < height:
                pixels[y][x] = (0, 0, 0)

    # Colour bar from 0 mV at the bottom to the top of the scale
    bar_height = height - 40
    for y in range(bar_height):
        rgb = colour(1 - y / (bar_height - 1))
        pixels[20 + y][bar_x:bar_x + 20] = [rgb] * 20
    text(pixels, bar_x + 26, 20, f"{top_mv:.1f} mV")
    text(pixels, bar_x + 26, 20 + bar_height - 15, "0 mV")
    write_png(png_file, pixels)
    return worst, macro_drops


os.makedirs(out_dir, exist_ok=True)
failed = False
results = []
macros = None
for mode, configuration in configurations.items():
    def_file = os.path.join(signoff_dir, configuration, "layout", "final.def")
    try:
        mode_macros = read_macros(def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {mode}: macro outlines from {def_file}: {error}")
        failed = True
        continue
    if macros is not None and [m[0] for m in mode_macros] != [m[0] for m in macros]:
        print(f"FAIL: {mode}: {def_file} places other SRAMs than the func layout")
        failed = True
        continue
    macros = mode_macros
    for net in rails:
        voltage_file = os.path.join(signoff_dir, configuration, "ir", f"{net}.voltage.csv")
        png_file = os.path.join(out_dir, f"{mode}_{net}.png")
        if not os.path.isfile(voltage_file):
            print(f"FAIL: {mode} {net}: no {voltage_file}, from a run of signoff/{configuration}.toml that reached ir")
            failed = True
            continue
        try:
            (x, y, drop, cell), macro_drops = ir_map(voltage_file, png_file, macros)
        except (OSError, ValueError, csv.Error) as error:
            print(f"FAIL: {mode} {net}: {voltage_file}: {error}")
            failed = True
            continue
        nearest = min(macros, key=lambda macro: distance(x, y, macro))
        where = f"{distance(x, y, nearest):.0f} um from {nearest[0]}"
        print(f"{png_file}: {mode} {net}, worst drop {drop * 1000:.2f} mV ({100 * drop / supply:.2f}%) "
              f"at ({x:.0f}, {y:.0f}) um, cell {cell}, {where}")
        for macro, macro_drop in zip(macros, macro_drops):
            shown = "no cell near" if macro_drop is None else f"{macro_drop * 1000:.2f} mV"
            print(f"  {mode} {net} {macro[0]}: {shown}")
        results.append((mode, net, drop, x, y, cell, where, macro_drops))

# REPORT
# Written only when every map was made, so that a partial run leaves the last complete report in place.
if not failed:
    lines = [
        ".. Generated by scripts/ir_maps.py from the sign-off drop files. Do not edit.",
        "",
        "IR drop per mode",
        "================",
        "",
        f"Worst static drop on each core rail in func and shift mode, from the sign-off runs in {run}. The limit is"
        f" {limit_pct}% of {supply} V ({limit_pct / 100 * supply * 1000:.1f} mV). The drop files hold a node at every"
        f" standard-cell supply pin and none on the macros, so the drop given for a macro is the worst of the cells"
        f" within {macro_reach_um:.0f} um of its outline. The maps beside this file number the macros as the second"
        f" table does and ring the worst node.",
        "",
        ".. list-table:: Worst drop",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Rail",
        "     - Drop (mV)",
        "     - Share of the supply",
        "     - Location (um)",
        "     - Cell",
        "     - Nearest macro",
    ]
    for mode, net, drop, x, y, cell, where, _ in results:
        lines += [f"   * - {mode}", f"     - {net}", f"     - {drop * 1000:.2f}", f"     - {100 * drop / supply:.3f}%",
                  f"     - ({x:.0f}, {y:.0f})", f"     - ``{cell}``", f"     - {where}"]
    lines += ["", ".. list-table:: Drop at the SRAMs (mV)", "   :header-rows: 1", "", "   * - Number", "     - Macro"]
    lines += [f"     - {mode} {net}" for mode, net, *_ in results]
    for number, macro in enumerate(macros, 1):
        lines += [f"   * - {number}", f"     - ``{macro[0]}``"]
        for *_, macro_drops in results:
            value = macro_drops[number - 1]
            lines.append("     - none near" if value is None else f"     - {value * 1000:.2f}")
    os.makedirs(os.path.dirname(report_file) or ".", exist_ok=True)
    with open(report_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"written {report_file}")

print("IR MAPS FAIL" if failed else "IR MAPS PASS")
sys.exit(1 if failed else 0)
