#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass

PORTS = 64
SLICES = 4
SLICE_PORTS = 16
BEAMS = 32
REFINED_BEAMS = 32
PHASES = 64
SLOTS = 256
BEAT_BITS = 512
RECORD_BEATS = 5

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767

ACC_BITS = 36
PART_BITS = 24
PART_SHIFT = 12
POL_SUM_SHIFT = 9
SUM_BITS = 16
POWER_BITS = 31
REPORT_SHIFT = 15


# FIXED POINT

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def drop_low_bits(acc, rounding=False):
    quotient = acc >> PART_SHIFT
    if rounding:
        remainder = acc & ((1 << PART_SHIFT) - 1)
        half = 1 << (PART_SHIFT - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    return quotient


# TWIDDLE TABLE

def _nearest(value):
    return math.floor(value + 0.5)


def twiddle(phi):
    angle = 2.0 * math.pi * (phi % PHASES) / PHASES
    return _nearest(32767.0 * math.cos(angle)), _nearest(-32767.0 * math.sin(angle))


TWIDDLES = [twiddle(phi) for phi in range(PHASES)]


# BEAM GEOMETRY

def port_position(port):
    return (port // 8) % 4, port % 8


def coarse_steps(beam):
    return 8 * (beam % 8), 16 * (beam // 8)


def zoom_start(beam):
    return (8 * (beam % 8) - 3) % PHASES, (16 * (beam // 8) - 6) % PHASES


def refined_steps(peaks, refined_beam):
    h_start, v_start = zoom_start(peaks[refined_beam // 16])
    offset = refined_beam % 16
    return (h_start + 2 * (offset % 4)) % PHASES, (v_start + 4 * (offset // 4)) % PHASES


def phase(port, steps):
    h_step, v_step = steps
    row, col = port_position(port)
    return (row * v_step + col * h_step) % PHASES


def adjacent(first, second):
    v_distance = (first // 8 - second // 8) % 4
    h_distance = (first % 8 - second % 8) % 8
    return v_distance in (0, 1, 3) and h_distance in (0, 1, 7)


# SLICE

def accumulate(snapshot, slice_index, steps):
    acc_re = 0
    acc_im = 0
    for port in range(SLICE_PORTS * slice_index, SLICE_PORTS * (slice_index + 1)):
        xi, xq = snapshot[port]
        tr, ti = TWIDDLES[phase(port, steps)]
        acc_re += xi * tr - xq * ti
        acc_im += xi * ti + xq * tr
    assert fits(acc_re, ACC_BITS) and fits(acc_im, ACC_BITS)
    return acc_re, acc_im


def partial(snapshot, slice_index, steps, rounding=False):
    acc_re, acc_im = accumulate(snapshot, slice_index, steps)
    part_re = drop_low_bits(acc_re, rounding)
    part_im = drop_low_bits(acc_im, rounding)
    assert fits(part_re, PART_BITS) and fits(part_im, PART_BITS)
    return part_re, part_im


def partials(snapshot, slice_index, peaks=None, rounding=False):
    if peaks is None:
        beam_steps = [coarse_steps(beam) for beam in range(BEAMS)]
    else:
        beam_steps = [refined_steps(peaks, beam) for beam in range(REFINED_BEAMS)]
    return [partial(snapshot, slice_index, steps, rounding) for steps in beam_steps]


# BEAM SEARCH

def polarization_sum(first, second):
    sums = []
    for component in range(2):
        total = first[component] + second[component]
        assert fits(total, PART_BITS + 1)
        reduced = total >> POL_SUM_SHIFT
        assert fits(reduced, SUM_BITS)
        sums.append(reduced)
    return tuple(sums)


def power(pol0, pol1):
    value = pol0[0] ** 2 + pol0[1] ** 2 + pol1[0] ** 2 + pol1[1] ** 2
    assert value < 1 << POWER_BITS
    return value


def polarization_sums(slice_partials):
    pol0 = [polarization_sum(a, b) for a, b in zip(slice_partials[0], slice_partials[1])]
    pol1 = [polarization_sum(a, b) for a, b in zip(slice_partials[2], slice_partials[3])]
    return pol0, pol1


def powers(slice_partials):
    pol0, pol1 = polarization_sums(slice_partials)
    return [power(a, b) for a, b in zip(pol0, pol1)]


def top_two(coarse_powers):
    ranking = sorted(range(len(coarse_powers)), key=lambda beam: (-coarse_powers[beam], beam))
    return ranking[0], ranking[1]


def region_dropped(peaks, coarse_powers, peak_margin):
    # Each 3 dB of margin counts as a factor of 2 on the coarse power.
    weaker = (coarse_powers[peaks[1]] << peak_margin) < coarse_powers[peaks[0]]
    return adjacent(peaks[0], peaks[1]) or weaker


# SNAPSHOT RESULT

@dataclass
class Result:
    slot: int
    peaks: tuple
    flag: int
    coarse_powers: list
    refined_powers: list
    coarse_partials: list
    refined_partials: list

    @property
    def zoom_starts(self):
        return [zoom_start(beam) for beam in self.peaks]


def evaluate(snapshot, slot=0, rounding=False, peak_rule=False, peak_margin=0):
    coarse_partials = [partials(snapshot, index, rounding=rounding) for index in range(SLICES)]
    coarse_powers = powers(coarse_partials)
    peaks = top_two(coarse_powers)

    refined_partials = [partials(snapshot, index, peaks, rounding) for index in range(SLICES)]
    refined_powers = [value >> REPORT_SHIFT for value in powers(refined_partials)]

    flag = 0
    if peak_rule and region_dropped(peaks, coarse_powers, peak_margin):
        flag = 1
        refined_powers[16:] = [0] * 16

    return Result(slot % SLOTS, peaks, flag, coarse_powers, refined_powers,
                  coarse_partials, refined_partials)


def record_beats(result):
    header = result.peaks[0] | result.peaks[1] << 8 | result.flag << 16 | result.slot << 24
    beats = [header]
    for beat in range(4):
        word = 0
        for lane in range(8):
            word |= result.refined_powers[8 * beat + lane] << (16 * lane)
        beats.append(word)
    return beats


# SNAPSHOT STREAM

def unpack_beat(data):
    samples = []
    for port in range(SLICE_PORTS):
        word = (data >> (32 * port)) & 0xFFFFFFFF
        samples.append((signed(word, 16), signed(word >> 16, 16)))
    return samples


def pack_beat(samples):
    data = 0
    for port, (xi, xq) in enumerate(samples):
        data |= ((xi & 0xFFFF) | (xq & 0xFFFF) << 16) << (32 * port)
    return data


def snapshot_beats(snapshot):
    return [pack_beat(snapshot[SLICE_PORTS * k:SLICE_PORTS * (k + 1)]) for k in range(SLICES)]


def split_stream(beats):
    snapshots = []
    discards = 0
    pending = []
    dropping = False
    for data, last in beats:
        if dropping:
            dropping = not last
            continue

        pending.append(data)
        if len(pending) == SLICES:
            if last:
                snapshots.append([sample for beat in pending for sample in unpack_beat(beat)])
            else:
                discards += 1
                dropping = True
            pending = []
        elif last:
            discards += 1
            pending = []
    return snapshots, discards


def results(beats, **revision):
    snapshots, _ = split_stream(beats)
    return [evaluate(snapshot, index, **revision) for index, snapshot in enumerate(snapshots)]


def records(beats, **revision):
    return [record_beats(result) for result in results(beats, **revision)]


# HEX FILES

def _data_lines(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                yield line


def read_snap_hex(path):
    return [(int(line[1:], 16), int(line[0], 16) & 1) for line in _data_lines(path)]


def read_res_hex(path):
    return [int(line, 16) for line in _data_lines(path)]


def snap_line(data, last):
    return f"{int(last):x}{data:0128x}"


def res_line(data):
    return f"{data:032x}"


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Salema-BRE reference model")
    parser.add_argument("snap_hex", help="snapshot beats, one per line with the flags digit first")
    parser.add_argument("--rounding", action="store_true", help="rounding revision")
    parser.add_argument("--peak-rule", action="store_true", help="peak-rule revision")
    parser.add_argument("--peak-margin", type=int, default=0, choices=range(8))
    args = parser.parse_args()

    beats = read_snap_hex(args.snap_hex)
    for record in records(beats, rounding=args.rounding, peak_rule=args.peak_rule,
                          peak_margin=args.peak_margin):
        for data in record:
            print(res_line(data))

    _, discards = split_stream(beats)
    print(f"// {len(beats)} beats, {discards} discarded snapshots", file=sys.stderr)


if __name__ == "__main__":
    main()
