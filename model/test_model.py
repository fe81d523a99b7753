import os
import pathlib
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import bank_map as bm  # noqa: E402
import make_cases as mc  # noqa: E402
import vdec_model as vm  # noqa: E402

CASES_DIR = pathlib.Path(os.environ.get("VDEC_CASES", mc.CASES_DIR))


# STRAIGHTFORWARD INVERSE
def wrap(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def inverse_lift(low, high):
    n = len(low)
    even = [wrap(low[i] - ((high[max(i - 1, 0)] + high[i] + 2) >> 2)) for i in range(n)]
    samples = []
    for i in range(n):
        following = even[i + 1] if i + 1 < n else even[i]
        samples += [even[i], wrap(high[i] + ((even[i] + following) >> 1))]
    return samples


def reference_inverse(groups):
    """Whole-frame inverse on Python integers, without the precinct schedule."""
    bands = vm.groups_to_bands(groups)
    planes = []
    for component in range(3):
        vertical = []
        for v in range(2):
            lines = []
            for k in range(groups.shape[0]):
                line = bands[v][component][0][k].tolist()
                for b in range(1, 6):
                    line = inverse_lift(line, bands[v][component][b][k].tolist())
                lines.append(line)
            vertical.append(lines)
        width = len(vertical[0][0])
        columns = [inverse_lift([row[x] for row in vertical[0]], [row[x] for row in vertical[1]]) for x in range(width)]
        planes.append(np.clip(np.array(columns).T + 512, vm.SAMPLE_MIN, vm.SAMPLE_MAX))
    return vm.Picture(*planes)


def same_picture(first, second):
    return all(np.array_equal(a, b) for a, b in zip(first, second))


# CASE FILES
def read_hex(path):
    with open(path) as file:
        return [int(line, 16) for line in file if line.strip() and not line.startswith("//")]


def read_info(path):
    info = {}
    for line in path.read_text().splitlines():
        if line and not line.startswith("#"):
            key, value = line.split("=", 1)
            info[key] = value
    return info


def decode_case(name):
    records = read_hex(CASES_DIR / f"{name}.stream.hex")
    frames, errors = vm.decode_stream(records)
    return records, frames, errors


def case_crcs(frames):
    return [crc for frame in frames if frame.good for crc in vm.picture_crcs(frame.picture)]


# ROUND TRIP
def test_lossless_round_trip():
    rng = np.random.default_rng(11)
    picture = vm.Picture(*(np.clip(plane, vm.SAMPLE_MIN, vm.SAMPLE_MAX) for plane in mc.textured_picture(6, rng)))
    for qtype in (vm.DEADZONE, vm.UNIFORM):
        for count_mode in ("raw", "predicted", "auto"):
            frame = vm.decode_codestream(vm.encode_picture(picture, qtype, q=0, count_mode=count_mode))
            assert frame.good, frame.error
            assert same_picture(frame.picture, picture)


def test_round_trip_psnr():
    rng = np.random.default_rng(12)
    pictures = [
        ("noise, 1,920 bytes a precinct", mc.noise_picture(32, rng), 1920, 12.0),
        ("textured, 1,920 bytes a precinct", mc.textured_picture(32, rng), 1920, 30.0),
        ("smooth, 2,400 bytes a precinct", mc.smooth_picture(16, rng, grain=6), 2400, 35.0),
    ]
    for label, picture, budget, floor in pictures:
        for qtype in (vm.DEADZONE, vm.UNIFORM):
            codestream = vm.encode_picture(picture, qtype, bytes_per_precinct=budget)
            frame = vm.decode_codestream(codestream)
            assert frame.good, frame.error
            figures = vm.psnr(picture, frame.picture)
            precincts = picture.y.shape[0] // 2
            print(f"PSNR {label}, qtype {qtype}: Y {figures[0]:.2f} Cb {figures[1]:.2f} Cr {figures[2]:.2f} dB, "
                  f"{len(codestream) / precincts:.0f} bytes a precinct, Q {frame.q}")
            assert min(figures) > floor
            assert len(codestream) <= precincts * budget + 14


def test_decoder_matches_reference():
    rng = np.random.default_rng(13)
    picture = mc.textured_picture(8, rng)
    frame = vm.decode_codestream(vm.encode_picture(picture, vm.UNIFORM, bytes_per_precinct=1200))
    assert same_picture(frame.picture, reference_inverse(frame.coefficients))

    # Full-scale coefficients exercise the 16-bit wrap and the clamp
    groups = rng.integers(-vm.MAX_MAGNITUDE, vm.MAX_MAGNITUDE + 1, (2, vm.GROUPS, 4))
    frame = vm.decode_codestream(vm.encode_groups(groups, vm.DEADZONE, q=0))
    assert np.array_equal(frame.coefficients, groups)
    assert frame.stats["wrap"] > 0
    assert same_picture(frame.picture, reference_inverse(groups))


# BANK MAP
def contract_location(level, index, side):
    """The bank map as tabulated in the specification, for comparison with the bit-level twin."""
    i0 = index % 2
    table = {
        1: ((index // 2, 2 * i0), (index // 2, 2 * i0 + 1)),
        2: ((index, i0), (index, i0 + 2)),
        3: ((2 * index, 2 * i0), (2 * index + 1, 2 * i0 + 1)),
        4: ((4 * index + i0, i0), (4 * index + 2 + i0, i0 + 2)),
        5: ((8 * index + 2 * i0, 2 * i0), (8 * index + 5 + 2 * i0, 2 * i0 + 1)),
    }
    return table[level][side]


def test_bank_map_table():
    for level in range(1, 6):
        for index in range(vm.REGION_WORDS >> level):
            for side in (0, 1):
                assert tuple(bm.level_location(level, index, side)) == contract_location(level, index, side)

    for region in range(4):
        rows = set()
        for packet in range(6 * region, 6 * region + 6):
            rows.update(bm.packet_locations(packet))
        assert len(rows) == vm.REGION_WORDS
        assert all(bm.region_base(region) <= row < bm.region_base(region) + bm.REGION_ROWS for row, _ in rows)


def test_bank_synthesis_without_conflicts():
    rng = np.random.default_rng(14)
    groups = rng.integers(-vm.MAX_MAGNITUDE, vm.MAX_MAGNITUDE + 1, (vm.GROUPS, 4))
    bank = bm.fill_bank(groups)
    report = bm.synthesize_in_bank(bank, delay=3)
    print(f"bank synthesis, delay 3: {report.cycles} cycles, {report.accesses} accesses, {report.conflicts} conflicts")
    assert report.conflicts == 0

    low, high = vm.horizontal_synthesis(groups)
    for region, line in enumerate(bm.read_lines(bank)):
        lines = (low, high)[region // 2]
        if region % 2 == 0:
            expected = lines[0].reshape(-1, 4)
        else:
            expected = np.concatenate((lines[1].reshape(-1, 2), lines[2].reshape(-1, 2)), axis=1)
        assert np.array_equal(line, expected)

    # The check must see the conflicts of an even delay
    for delay in range(1, 9):
        conflicts = bm.synthesize_in_bank(bm.fill_bank(groups), delay).conflicts
        assert (conflicts == 0) == (delay % 2 == 1), (delay, conflicts)


def test_vertical_pass_access_pattern():
    for alternate in (False, True):
        figures = {delay: bm.vertical_pass_conflicts(delay, alternate) for delay in range(1, 9)}
        order = "Y C, C Y" if alternate else "Y C"
        print(f"vertical pass, order {order}: conflicts by write-back distance in slots {figures}")
        if alternate:
            assert all((figures[delay] == 0) == (delay % 2 == 1) for delay in figures)
        else:
            assert all((figures[delay] == 0) == (delay % 4 == 2) for delay in figures)


# GENERATED CASES
def test_cases_decode():
    names = sorted(path.name.split(".")[0] for path in CASES_DIR.glob("*.info"))
    assert set(mc.DEFAULT_CASES) <= set(names), names
    for name in names:
        info = read_info(CASES_DIR / f"{name}.info")
        records, frames, errors = decode_case(name)
        assert len(records) == int(info["bytes"])
        assert len(frames) == int(info["frames"])
        assert errors == int(info["stream_errors"])
        assert records[0] & vm.SOP and records[-1] & vm.EOP
        starts = [position for position, record in enumerate(records) if record & vm.SOP] + [len(records)]
        for index, frame in enumerate(frames):
            assert frame.start == starts[index]
            assert starts[index + 1] - starts[index] == int(info[f"frame{index}_bytes"])
            assert frame.good != bool(int(info[f"frame{index}_dropped"])), (name, index, frame.error)
            if frame.good:
                assert frame.end == starts[index + 1]
                assert frame.height == int(info[f"frame{index}_height"])
        crcs = case_crcs(frames)
        assert len(crcs) == int(info["output_lines"])
        assert crcs == read_hex(CASES_DIR / f"{name}.lines.hex"), name


def test_corrupted_byte_changes_crcs():
    records, frames, _ = decode_case("workload")
    expected = case_crcs(frames)
    corrupted = list(records)
    last = frames[0].packets[-1]
    position = frames[0].end - 3 - last.data_bytes // 2
    corrupted[position] ^= 0xFF
    frames, errors = vm.decode_stream(corrupted)
    assert errors == 0
    assert case_crcs(frames) != expected


def test_directed_coverage():
    _, frames, _ = decode_case("directed")
    packets = [(frame, packet) for frame in frames for packet in frame.packets]
    assert {frame.qtype for frame in frames} == {vm.DEADZONE, vm.UNIFORM}
    assert any(p.predicted for _, p in packets) and any(not p.predicted for _, p in packets)
    assert any(p.predicted and p.precinct == 0 for _, p in packets)
    assert any(p.predicted and p.count_bytes > 32 for _, p in packets)
    assert any(not p.predicted and p.count_bytes > 32 for _, p in packets)
    assert any(p.data_bytes == 0 for _, p in packets)

    def zero_between(counts):
        nonzero = np.flatnonzero(counts)
        return nonzero.size >= 2 and np.any(counts[nonzero[0]:nonzero[-1]] == 0)
    assert any(zero_between(p.counts) for _, p in packets)

    count15_negative = False
    residual15 = False
    for frame in frames:
        counts = {(p.precinct, p.index): p.counts for p in frame.packets}
        for p in frame.packets:
            groups = frame.coefficients[p.precinct, vm.packet_slice(p.index)]
            count15_negative |= bool(np.any((p.counts == 15) & np.any(groups < 0, axis=1)))
            above = counts.get((p.precinct - 1, p.index), np.zeros_like(p.counts))
            residual15 |= p.predicted and bool(np.any(np.abs(p.counts - above) == 15))
    assert count15_negative and residual15

    assert any(np.mean(frame.coefficients == 0) > 0.75 for frame in frames)
    for key in ("saturate", "wrap", "clamp_low", "clamp_high"):
        assert sum(frame.stats[key] for frame in frames) > 0, key


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as directory:
        subprocess.run([sys.executable, str(pathlib.Path(mc.__file__)), "--out", directory],
                       check=True, capture_output=True)
        for path in sorted(pathlib.Path(directory).iterdir()):
            assert path.read_bytes() == (CASES_DIR / path.name).read_bytes(), path.name


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
