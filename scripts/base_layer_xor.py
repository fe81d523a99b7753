import argparse
import sys

import klayout.db as db

# Layer numbers of the metal stack and what lies over it. Every other layer in either GDS is a base layer, marker
# layers included, so a new layer is compared rather than passed over.
METAL_STACK = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
    67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
    36: "MIM", 129: "Vmim", 9: "Passiv", 41: "dfpad", 98: "Polimide",
}
BASE_NAMES = {
    1: "Activ", 3: "BiWind", 5: "GatPoly", 6: "Cont", 7: "nSD", 13: "BasPoly", 14: "pSD", 16: "DigiBnd",
    24: "RES", 25: "SRAM", 26: "TRANS", 28: "SalBlock", 31: "NWell", 32: "nBuLay", 39: "EdgeSeal",
    40: "Substrate", 44: "ThickGateOx", 46: "PWell", 63: "TEXT", 99: "Recog", 111: "EXTBlock", 160: "NoMetFiller",
    189: "prBoundary",
}
TILE = 500.0


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def layer_name(layer, datatype):
    name = METAL_STACK.get(layer) or BASE_NAMES.get(layer) or "?"
    return f"{name} {layer}/{datatype}"


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{path} has no cell {top_name}")
    used = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            used.add((info.layer, info.datatype))
    return layout, top, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", default="rotorua_vdec")
    parser.add_argument("--layers", nargs="+", metavar="LAYER/DATATYPE",
                        help="compare these layers instead of the base layers")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    first, first_top, first_used = read(args.first, args.top)
    second, second_top, second_used = read(args.second, args.top)
    if first.dbu != second.dbu:
        sys.exit(f"database units differ: {first.dbu} and {second.dbu}")
    print(f"read {args.first} and {args.second}", flush=True)

    if args.layers:
        try:
            layers = sorted({tuple(int(part) for part in text.split("/")) for text in args.layers})
        except ValueError:
            sys.exit(f"layers are given as LAYER/DATATYPE: {' '.join(args.layers)}")
        missing = [f"{layer}/{datatype}" for layer, datatype in layers
                   if (layer, datatype) not in first_used | second_used]
        if missing:
            sys.exit(f"no shapes on {' '.join(missing)} in either GDS")
    else:
        layers = sorted(key for key in first_used | second_used if key[0] not in METAL_STACK)
        stack = sorted(key for key in first_used | second_used if key[0] in METAL_STACK)
        print(f"metal stack, not compared: {' '.join(f'{layer}/{datatype}' for layer, datatype in stack)}")
    if not layers:
        sys.exit("no layer to compare")

    # XOR
    # Flat and in tiles over the union of both top cells, as the kit's XOR does it.
    box = first_top.bbox() + second_top.bbox()
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.threads = args.threads
    processor.tile_size(TILE, TILE)
    processor.tile_origin(box.left * first.dbu, box.bottom * first.dbu)
    processor.tiles(int(box.width() * first.dbu / TILE) + 1, int(box.height() * first.dbu / TILE) + 1)
    results = {}
    for index, (layer, datatype) in enumerate(layers):
        processor.input(f"a{index}", first_top.begin_shapes_rec(first.layer(layer, datatype)))
        processor.input(f"b{index}", second_top.begin_shapes_rec(second.layer(layer, datatype)))
        results[layer, datatype] = (Sum(), Sum(), db.Region())
        processor.output(f"area_a{index}", results[layer, datatype][0])
        processor.output(f"area_b{index}", results[layer, datatype][1])
        processor.output(f"xor{index}", results[layer, datatype][2])
        processor.queue(f"""
            var a = a{index} & _tile;
            var b = b{index} & _tile;
            _output(area_a{index}, a.area);
            _output(area_b{index}, b.area);
            _output(xor{index}, a ^ b);
        """)
    processor.execute("XOR")

    # TABLE
    area = 1.0 / first.dbu ** 2
    print(f"{'layer':24s} {'area first um2':>16s} {'area second um2':>16s} {'XOR pieces':>10s} {'XOR um2':>10s}")
    differing = []
    for key in layers:
        first_area, second_area, xor = results[key]
        xor.merge()
        print(f"{layer_name(*key):24s} {first_area.value / area:16.3f} {second_area.value / area:16.3f} "
              f"{xor.count():10d} {xor.area() / area:10.3f}")
        if not xor.is_empty():
            differing.append(layer_name(*key))
            for polygon in list(xor.each())[:3]:
                print(f"  at {polygon.bbox().to_dtype(first.dbu)}")
    if differing:
        print(f"FAIL: {len(differing)} of {len(layers)} layers differ: {', '.join(differing)}")
        sys.exit(1)
    print(f"PASS: {len(layers)} layers identical")


if __name__ == "__main__":
    main()
