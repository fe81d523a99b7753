#!/usr/bin/env python3
import argparse
import pathlib
import sys
import time
from dataclasses import dataclass

import numpy as np

import vdec_model as vm

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = REPOSITORY / "tests" / "cases"
GENERATOR = "model/make_cases.py"


# TEST PICTURES
def triangle(x, period, amplitude):
    """Integer triangle wave from 0 to amplitude."""
    return amplitude * np.abs(2 * (x % period) - period) // period


def sample_grid(height, component):
    rows, columns = np.mgrid[0:height, 0:vm.WIDTH >> (component > 0)]
    return rows, columns << (component > 0)


def make_picture(height, function):
    return vm.Picture(*(np.clip(function(*sample_grid(height, c), c), 0, 1023).astype(np.int64) for c in range(3)))


def noise_picture(height, rng):
    return make_picture(height, lambda rows, columns, c: rng.integers(0, 1024, rows.shape))


def textured_picture(height, rng, phase=0):
    def function(rows, columns, c):
        ramp = triangle(columns + phase + 200 * c, 640, 400)
        stripes = triangle(columns + 3 * rows + 50 * c, 48, 150)
        blocks = 120 * (((columns + phase) // 96 + rows // 4) % 2)
        return 180 + ramp + stripes + blocks + rng.integers(-16, 17, rows.shape)
    return make_picture(height, function)


def smooth_picture(height, rng, grain=0):
    def function(rows, columns, c):
        wide = triangle(columns + 300 * c, 1920, 500)
        slant = triangle(columns + 2 * rows, 760, 150)
        other = triangle(2 * columns + 7 * rows + 100 * c, 1100, 100)
        return 160 + wide + slant + other + rng.integers(-grain, grain + 1, rows.shape)
    return make_picture(height, function)


def sparse_picture(height, rng):
    """Flat grey with a few small spots, so that most code groups are zero between nonzero ones."""
    picture = make_picture(height, lambda rows, columns, c: np.full(rows.shape, 512))
    for plane in picture:
        for _ in range(12):
            row = rng.integers(0, height)
            column = rng.integers(0, plane.shape[1] - 3)
            plane[row, column:column + 3] = rng.integers(0, 1024)
    return picture


def extreme_picture(height, rng):
    """Blocks at the ends of the sample range, which the decoder output clamps to 4 and 1019."""
    levels = np.array([0, 1, 2, 3, 512, 1020, 1021, 1022, 1023])

    def function(rows, columns, c):
        block = levels[rng.integers(0, len(levels), (height // 2, 1920 // 128))]
        return block[rows // 2, columns // 128]
    return make_picture(height, function)


# CORRUPTIONS
def precinct_offset(codestream, precinct):
    offset = len(vm.SOC) + 2 + vm.PIH_LENGTH
    for _ in range(precinct):
        offset += 5 + int.from_bytes(codestream[offset:offset + 3], "big")
    return offset


def wrong_marker(codestream):
    corrupted = bytearray(codestream)
    corrupted[3] = 0x13
    return vm.frame_records(bytes(corrupted))


def wrong_precinct_length(codestream, precinct=1):
    corrupted = bytearray(codestream)
    offset = precinct_offset(codestream, precinct)
    length = int.from_bytes(codestream[offset:offset + 3], "big") + 1
    corrupted[offset:offset + 3] = length.to_bytes(3, "big")
    return vm.frame_records(bytes(corrupted))


def truncated(codestream, precinct=2):
    offset = precinct_offset(codestream, precinct)
    length = int.from_bytes(codestream[offset:offset + 3], "big")
    return vm.frame_records(codestream[:offset + length // 2])


# CASES
@dataclass
class Frame:
    records: list
    height: int
    qtype: int
    dropped: bool = False


def frame(codestream, qtype, corruption=None):
    records = corruption(codestream) if corruption else vm.frame_records(codestream)
    height = int.from_bytes(codestream[8:10], "big")
    return Frame(records, height, qtype, dropped=corruption is not None)


def workload_case(rng, height=32, frames=2):
    """Noise at 4 bits per pixel, frames back to back."""
    return [frame(vm.encode_picture(noise_picture(height, rng), vm.DEADZONE, bytes_per_precinct=1920), vm.DEADZONE)
            for _ in range(frames)]


def extreme_groups(rng):
    """Smooth-picture groups with code groups of count 15, a negative residual of 15, saturation and wrap."""
    groups = vm.forward_groups(smooth_picture(8, rng))
    groups[0, 7] = [-20000, 17000, -32767, 3]       # LY LL5 word 7, count 15 with negatives
    groups[1, 7] = [0, 0, 0, 0]                     # residual -15 in precinct 1
    groups[1, vm.PACKET_OFFSETS[17] + 5] = [-70000, 300000, 5, -5]   # saturates at Q 3
    groups[2, vm.PACKET_OFFSETS[0]] = [-32000, -32000, -32000, -32000]
    groups[2, vm.PACKET_OFFSETS[1]] = [32000, 32000, 32000, 32000]   # lifting result wraps
    return groups


def directed_case(rng, height=8):
    frames = []

    # Rate controlled, counts chosen per packet
    picture = textured_picture(height, rng)
    frames.append(frame(vm.encode_picture(picture, vm.DEADZONE, bytes_per_precinct=1920), vm.DEADZONE))

    # Raw counts everywhere
    picture = textured_picture(height, rng, phase=333)
    frames.append(frame(vm.encode_picture(picture, vm.UNIFORM, bytes_per_precinct=1440, count_mode="raw"),
                        vm.UNIFORM))

    # Predicted counts everywhere, precinct 0 included
    picture = sparse_picture(height, rng)
    frames.append(frame(vm.encode_picture(picture, vm.UNIFORM, q=0, count_mode="predicted"), vm.UNIFORM))

    # Extreme coefficients
    groups = extreme_groups(rng)
    frames.append(frame(vm.encode_groups(groups, vm.DEADZONE, q=[0, 3, 0, 5], count_mode="predicted"), vm.DEADZONE))

    # Smooth picture, most groups zero
    picture = smooth_picture(height, rng)
    frames.append(frame(vm.encode_picture(picture, vm.UNIFORM, q=9), vm.UNIFORM))

    # Samples at the clamp limits, lossless
    picture = extreme_picture(height, rng)
    frames.append(frame(vm.encode_picture(picture, vm.DEADZONE, q=0), vm.DEADZONE))
    return frames


def corrupt_case(rng, height=8):
    frames = []
    for corruption in (wrong_marker, wrong_precinct_length, truncated):
        for bad in (True, False):
            picture = textured_picture(height, rng, phase=int(rng.integers(0, 640)))
            codestream = vm.encode_picture(picture, vm.DEADZONE, bytes_per_precinct=960)
            frames.append(frame(codestream, vm.DEADZONE, corruption if bad else None))
    return frames


def short_case(rng):
    frames = []
    for height, qtype in ((2, vm.DEADZONE), (4, vm.UNIFORM)):
        picture = textured_picture(height, rng, phase=int(rng.integers(0, 640)))
        frames.append(frame(vm.encode_picture(picture, qtype, bytes_per_precinct=1920), qtype))
    return frames


def smooth_case(rng, height=16):
    picture = smooth_picture(height, rng, grain=6)
    return [frame(vm.encode_picture(picture, vm.DEADZONE, bytes_per_precinct=2400), vm.DEADZONE)]


def drop_case(rng, height=10):
    """One frame of five precincts, so that its end pass takes bank B while the next frame's precinct 0 takes bank A."""
    picture = textured_picture(height, rng, phase=int(rng.integers(0, 640)))
    return [frame(vm.encode_picture(picture, vm.DEADZONE, bytes_per_precinct=1920), vm.DEADZONE)]


def full_case(rng):
    return workload_case(rng, height=vm.MAX_HEIGHT, frames=1)


def ones_groups(rng, height):
    """Every code group of count 1: magnitudes of 0 and 1, at least one 1 a group."""
    groups = rng.integers(-1, 2, (height // 2, vm.GROUPS, 4))
    zero = (groups == 0).all(axis=-1)
    groups[..., 0] = np.where(zero, rng.choice([-1, 1], zero.shape), groups[..., 0])
    return groups


def pause_case(rng):
    ones = [frame(vm.encode_groups(ones_groups(rng, height), vm.DEADZONE, q=0), vm.DEADZONE) for height in (10, 32)]
    return [ones[0], workload_case(rng, height=10, frames=1)[0], ones[1]]


CASES = {
    "workload": (workload_case, "noise, 4 bits per pixel, two frames of 32 lines back to back"),
    "directed": (directed_case, "codestream features on 8-line frames"),
    "corrupt": (corrupt_case, "wrong PIH marker, wrong Lprc and early in_eop, each followed by a good frame"),
    "short": (short_case, "frames of 2 and 4 lines"),
    "smooth": (smooth_case, "smooth picture at 2,400 bytes a precinct"),
    "full": (full_case, "one noise frame of 1080 lines at 4 bits per pixel (not committed)"),
    "drop": (drop_case, "one frame of 10 lines, which the dropped frames follow"),
    "pause": (pause_case, "frames of 10 lines (every code group of count 1, then noise at 4 bits per pixel) and "
                          "32 lines (count 1), for scripts/pause_sweep.py (not committed)"),
}
DEFAULT_CASES = ("workload", "directed", "corrupt", "short", "smooth", "drop")


# OUTPUT
def write_case(directory, name, frames, header):
    records = [record for item in frames for record in item.records]
    decoded, errors = vm.decode_stream(records)
    expected_drops = [item.dropped for item in frames]
    if len(decoded) != len(frames) or [not result.good for result in decoded] != expected_drops:
        raise RuntimeError(f"{name}: decoded frames do not match the corruptions")
    if errors != sum(expected_drops):
        raise RuntimeError(f"{name}: {errors} stream errors, expected {sum(expected_drops)}")

    crcs = [crc for result in decoded if result.good for crc in vm.picture_crcs(result.picture)]
    with open(directory / f"{name}.stream.hex", "w") as file:
        file.write(f"// {header}\n")
        file.writelines(f"{record:03x}\n" for record in records)
    with open(directory / f"{name}.lines.hex", "w") as file:
        file.write(f"// {header}\n")
        file.writelines(f"{crc:08x}\n" for crc in crcs)

    precinct_bytes = []
    for result in decoded:
        if result.good:
            sizes = [4] * (result.height // 2)
            for packet in result.packets:
                sizes[packet.precinct] += 5 + packet.count_bytes + packet.data_bytes
            precinct_bytes += sizes
    info = [
        f"# {header}",
        f"frames={len(frames)}",
        f"bytes={len(records)}",
        f"stream_errors={errors}",
        f"output_lines={len(crcs)}",
        f"precinct_bytes_max={max(precinct_bytes)}",
    ]
    for index, (item, result) in enumerate(zip(frames, decoded)):
        info += [
            f"frame{index}_height={item.height}",
            f"frame{index}_precincts={item.height // 2}",
            f"frame{index}_bytes={len(item.records)}",
            f"frame{index}_qtype={item.qtype}",
            f"frame{index}_dropped={int(item.dropped)}",
        ]
        if item.dropped:
            info.append(f"frame{index}_error={result.error.replace(' ', '_')}")
    (directory / f"{name}.info").write_text("\n".join(info) + "\n")
    return len(records), len(crcs), errors, max(precinct_bytes)


def write_readme(directory, summary, header):
    lines = [
        header,
        "",
        "Each case NAME has three files:",
        "",
        "- NAME.stream.hex: one codestream byte a line as {eop, sop, byte}, frames back to back.",
        "- NAME.lines.hex: the CRC-32 of every active output line of the frames that are not dropped.",
        "- NAME.info: frame heights, byte counts, expected stream errors and dropped frames.",
        "",
        "A line CRC is zlib's CRC-32 over the line's 1,920 words {Y, C} (C runs Cb0 Cr0 Cb1 Cr1),",
        "three bytes a word, least significant byte first.",
        "",
        "| case | content | bytes | lines | stream errors | largest precinct |",
        "|---|---|---|---|---|---|",
    ]
    for name, (size, line_count, errors, largest) in summary.items():
        lines.append(f"| {name} | {CASES[name][1]} | {size} | {line_count} | {errors} | {largest} |")
    (directory / "README.md").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the decoder test cases from the reference model.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="case to generate (repeatable)")
    parser.add_argument("--full", action="store_true", help="generate the 1080-line frame only")
    arguments = parser.parse_args()

    names = ["full"] if arguments.full else (arguments.case or list(DEFAULT_CASES))
    if "full" in names and arguments.out.resolve() == CASES_DIR:
        parser.error("the 1080-line case is not kept in tests/cases; give --out")
    arguments.out.mkdir(parents=True, exist_ok=True)

    summary = {}
    for index, name in enumerate(names):
        start = time.time()
        rng = np.random.default_rng([arguments.seed, list(CASES).index(name)])
        header = f"Generated by {GENERATOR} --seed {arguments.seed} --case {name}"
        frames = CASES[name][0](rng)
        summary[name] = write_case(arguments.out, name, frames, header)
        size, line_count, errors, largest = summary[name]
        print(f"{name}: {size} bytes, {line_count} lines, {errors} stream errors, "
              f"largest precinct {largest} bytes, {time.time() - start:.1f} s")
    if sorted(names) == sorted(DEFAULT_CASES):
        write_readme(arguments.out, summary, f"Generated by {GENERATOR} --seed {arguments.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
