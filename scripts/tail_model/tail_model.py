# usage: python3 scripts/tail_model/tail_model.py [--blocks]

import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import make_cases

# Cycles from a beat to the close of the sequences that end in it, and the sweep between blocks
CLOSE_DELAY = 9
SWEEP = 10

# Cycles from a ring word's readout to the beat that may overwrite it, fitted to the bench's
# 535 cycles for incompressible blocks in a row. Where the queue fills, the model reads about
# 40 cycles below the bench.
RING_DELAY = 12

LIMIT = 528

DESIGNS = [
    ("one lane, 8 B, queue 64, 8 words ahead (today)", 8, 64, 8, 1),
    ("one lane, 8 B, queue 128, 8 words ahead", 8, 128, 8, 1),
    ("one lane, 8 B, queue 256, 8 words ahead", 8, 256, 8, 1),
    ("one lane, 8 B, queue 512, 8 words ahead", 8, 512, 8, 1),
    ("one lane, 8 B, queue 512, 16 words ahead", 8, 512, 16, 1),
    ("one lane, 8 B, queue 512, 24 words ahead", 8, 512, 24, 1),
    ("one lane, 8 B, queue 512, 32 words ahead", 8, 512, 32, 1),
    ("one lane, 16 B, queue 192, 8 words ahead", 16, 192, 8, 1),
    ("one lane, 16 B, queue 192, 16 words ahead", 16, 192, 16, 1),
    ("two lanes, 8 B each, queue 32 a lane, 16 words ahead", 8, 32, 16, 2),
    ("two lanes, 8 B each, queue 32 a lane, 32 words ahead", 8, 32, 32, 2),
]


def sequences(case):
    # (end of the match, bytes written, first literal, literal count) for each sequence
    result = []
    anchor = 0
    for start, _, length in case.emitted:
        literals = start - anchor
        size = 1 + literals + 2
        if literals >= 15:
            size += (literals - 15) // 255 + 1
        if length - 4 >= 15:
            size += (length - 19) // 255 + 1
        result.append((start + length, size, anchor, literals))
        anchor = start + length
    literals = len(case.data) - anchor
    size = 1 + literals
    if literals >= 15:
        size += (literals - 15) // 255 + 1
    result.append((len(case.data), size, anchor, literals))
    return result


def block_spans(cases, rate, depth, ahead, lanes):
    link_free = [0.0] * lanes
    link_starts = [[] for _ in range(lanes)]
    read_positions = []
    read_cycles = []
    first_cycles = []
    done_cycles = []
    stalls = []
    last_beat = 0

    for number, case in enumerate(cases):
        lane = number % lanes
        queue = link_starts[lane]
        first = 0 if number == 0 else last_beat + 1 + SWEEP

        # BEATS
        # Beat k overwrites the previous block's word k, which must have been read into the
        # literal buffer, less the words that the buffer holds ahead.
        beat_cycles = []
        cycle = first
        for beat in range((len(case.data) + 7) // 8):
            needed = min(8 * (beat + 8 - ahead), 4096)
            if needed > 0 and read_positions:
                index = bisect.bisect_left(read_positions, needed)
                if index < len(read_positions):
                    cycle = max(cycle, read_cycles[index] + RING_DELAY)
            beat_cycles.append(cycle)
            cycle += 1

        # SEQUENCES
        # A sequence enters the queue when it closes, and the input holds while the sequence
        # that many entries back has not yet started on the link.
        shift = 0.0
        positions = []
        cycles = []
        for end, size, anchor, literals in sequences(case):
            close = beat_cycles[(end - 1) // 8] + shift + CLOSE_DELAY
            if len(queue) >= depth and queue[-depth] > close:
                shift += queue[-depth] - close
                close = queue[-depth]
            start = max(close, link_free[lane])
            link_free[lane] = start + size / rate
            queue.append(start)
            glue = size - literals
            for position in range(anchor - anchor % 8 + 8, end + 8, 8):
                positions.append(position)
                cycles.append(start + (glue + min(max(position - anchor, 0), literals)) / rate)

        read_positions = positions
        read_cycles = cycles
        last_beat = beat_cycles[-1] + shift
        first_cycles.append(first)
        done_cycles.append(close)
        stalls.append(shift)

    spans = []
    for number in range(len(cases)):
        span = done_cycles[number] - first_cycles[number]
        if number + 1 < len(cases):
            span = max(span, first_cycles[number + 1] - first_cycles[number])
        spans.append((round(span), round(stalls[number])))
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", action="store_true", help="print every block's span")
    arguments = parser.parse_args()

    sets = {"workload": make_cases.workload_set(), "random": make_cases.random_set()}

    print("%-55s %9s %9s" % ("design", "workload", "random"))
    for name, rate, depth, ahead, lanes in DESIGNS:
        spans = {set_name: block_spans(cases, rate, depth, ahead, lanes) for set_name, cases in sets.items()}
        largest = {set_name: max(span for span, stall in spans[set_name]) for set_name in spans}
        print("%-55s %9d %9d" % (name, largest["workload"], largest["random"]))
        if arguments.blocks:
            for set_name in spans:
                for number, (span, stall) in enumerate(spans[set_name]):
                    over = " over" if span > LIMIT else ""
                    print("  %s block %2d: %4d cycles, input held %3d%s" % (set_name, number, span, stall, over))


if __name__ == "__main__":
    main()
