from collections import namedtuple

import numpy as np

from vdec_model import PACKETS, REGION_WORDS, packet_fields, packet_slice, wrap16

# BANK GEOMETRY
MACROS = 4
ROWS = 512
REGION_ROWS = 120
LEVELS = 5

Location = namedtuple("Location", "row macro")


# ADDRESS MAP
def region_base(region):
    return REGION_ROWS * region


def band_level(band):
    return 5 if band == 0 else 6 - band


def level_location(level, index, side):
    """Lower (side 0) or higher (side 1) location of index i at a level, before the region's rotation."""
    i0 = index & 1
    if level == 1:
        return Location(index >> 1, i0 << 1 | side)
    if level == 2:
        return Location(index, side << 1 | i0)
    if level == 3:
        return Location(index << 1 | side, i0 << 1 | side)
    if level == 4:
        return Location((index << 2) + (side << 1 | i0), side << 1 | i0)
    return Location((index << 3) + 5 * side + (i0 << 1), i0 << 1 | side)


def band_location(region, level, high, index):
    """Physical location of word i of the low band (LL5) or of the high band of a level."""
    side = ((index >> 1) & 1) ^ high
    location = level_location(level, index, side)
    return Location(location.row + region_base(region), location.macro ^ region)


def line_location(region, word):
    return Location(region_base(region) + (word >> 2), (word & 3) ^ region)


def packet_locations(packet):
    """Bank locations of the words of a packet, in group order."""
    _, _, band = packet_fields(packet)
    region = packet // 6
    words = packet_slice(packet).stop - packet_slice(packet).start
    return [band_location(region, band_level(band), int(band != 0), index) for index in range(words)]


# BANK FILL
def fill_bank(groups):
    """Bank contents (macro, row, lane) after the unpacker has written one precinct's groups."""
    bank = np.zeros((MACROS, ROWS, 4), dtype=np.int64)
    written = np.zeros((MACROS, ROWS), dtype=bool)
    for packet in range(PACKETS):
        locations = packet_locations(packet)
        for index, location in enumerate(locations):
            if written[location.macro, location.row]:
                raise AssertionError(f"packet {packet} word {index} overwrites {location}")
            written[location.macro, location.row] = True
            bank[location.macro, location.row] = groups[packet_slice(packet).start + index]

        # Four aligned words of a band are written in one cycle
        for first in range(0, len(locations), 4):
            macros = [location.macro for location in locations[first:first + 4]]
            if len(set(macros)) != len(macros):
                raise AssertionError(f"packet {packet} words {first}.. share a macro: {macros}")
    return bank


# IN-PLACE HORIZONTAL SYNTHESIS
def output_words(low, high, word, words, lanes):
    """Output words 2w and 2w+1 of one level from the band coefficients read so far.

    low and high hold one list per sequence (Y, or Cb and Cr); each word carries lanes coefficients
    of every sequence.
    """
    size = words * lanes
    first = word * lanes
    outputs = ([], [])
    for sequence_low, sequence_high in zip(low, high):
        def even(n):
            previous = sequence_high[n - 1] if n > 0 else sequence_high[0]
            return int(wrap16(sequence_low[n] - ((previous + sequence_high[n] + 2) >> 2)))

        samples = []
        for n in range(first, first + lanes):
            following = even(n + 1) if n + 1 < size else even(n)
            samples.append(even(n))
            samples.append(int(wrap16(sequence_high[n] + ((even(n) + following) >> 1))))
        outputs[0].extend(samples[:lanes])
        outputs[1].extend(samples[lanes:])
    return outputs


SynthesisReport = namedtuple("SynthesisReport", "cycles conflicts accesses")


def synthesize_in_bank(bank, delay=3):
    """Run the horizontal synthesis of the four regions in place, one index per cycle.

    The reads of index i and the writes of index i - delay share a cycle. A cycle whose accesses
    fall on fewer macros than accesses is counted as a conflict.
    """
    cycles = 0
    conflicts = 0
    accesses = 0
    for region in range(4):
        lanes = 4 if region % 2 == 0 else 2
        sequences = 4 // lanes
        for level in range(LEVELS, 0, -1):
            words = REGION_WORDS >> level
            low = [[] for _ in range(sequences)]
            high = [[] for _ in range(sequences)]
            for cycle in range(words + delay):
                macros = []
                index = cycle
                if index < words:
                    for high_side in (0, 1):
                        location = band_location(region, level, high_side, index)
                        macros.append(location.macro)
                        target = high if high_side else low
                        word = bank[location.macro, location.row]
                        for sequence in range(sequences):
                            target[sequence].extend(word[sequence * lanes:(sequence + 1) * lanes].tolist())

                index = cycle - delay
                if 0 <= index < words:
                    needed = min(index + 1, words - 1) + 1
                    if len(low[0]) < needed * lanes:
                        raise AssertionError(f"level {level} index {index} written before its inputs were read")
                    results = output_words(low, high, index, words, lanes)
                    for side in (0, 1):
                        location = level_location(level, index, side)
                        macro = location.macro ^ region
                        macros.append(macro)
                        word = [results[side][sequence * lanes + lane] for sequence in range(sequences)
                                for lane in range(lanes)]
                        bank[macro, location.row + region_base(region)] = word

                accesses += len(macros)
                conflicts += len(set(macros)) != len(macros)
                cycles += 1
    return SynthesisReport(cycles, conflicts, accesses)


def read_lines(bank):
    """Synthesized words of the regions LY, LC, HY, HC in final-line order."""
    lines = []
    for region in range(4):
        words = [bank[location.macro, location.row] for location in
                 (line_location(region, word) for word in range(REGION_WORDS))]
        lines.append(np.array(words))
    return lines


# VERTICAL PASS ACCESS PATTERN
def vertical_pass_conflicts(delay, alternate=False):
    """Slots of the vertical pass whose two reads and two writes share a macro.

    Slot s handles word s/2 of Y or C: Y first in every pair, or, with alternate, Y first in even
    pairs and C first in odd pairs. It reads the L and H regions of that word and writes the
    results of slot s - delay back over them.
    """
    slots = 2 * REGION_WORDS
    conflicts = 0
    for slot in range(slots + delay):
        macros = []
        for handled in (slot, slot - delay):
            if 0 <= handled < slots:
                word = handled >> 1
                component = (handled ^ (handled >> 1)) & 1 if alternate else handled & 1
                macros.append(line_location(component, word).macro)
                macros.append(line_location(2 + component, word).macro)
        conflicts += len(set(macros)) != len(macros)
    return conflicts
