import os
import subprocess
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lz4_model as model

MODEL = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(MODEL), "tests", "cases")
SETS = ["smoke", "workload", "tags", "deep", "random", "margin", "margin_base", "margin_top", "zeros"]

FAST = 0x10
NORMAL = 0x11
DEEP = 0x12


class HashTest(unittest.TestCase):

    def test_worked_hashes(self):
        # w = 0x62616261: x[9:0] = 0x261 ^ 0x058 ^ 0x226 ^ 0x1 = 0x01e
        self.assertEqual(model.hash_position(b"abab", 0), (6, 3))
        # w = 0x61626162: x[9:0] = 0x162 ^ 0x098 ^ 0x216 ^ 0x1 = 0x3ed
        self.assertEqual(model.hash_position(b"baba", 0), (5, 125))


class WorkedBlockTest(unittest.TestCase):
    """Sixteen-byte blocks worked through the rules by hand."""

    def test_run_fast_drops_late_match(self):
        # only position 8 finds an entry (position 0); its match starts after N - 12
        data = b"a" * 16
        compressed, selections, emitted = model.compress_block(data, FAST)
        self.assertEqual(selections, [(8, 8, 6)])
        self.assertEqual(emitted, [])
        self.assertEqual(compressed, bytes([0xF0, 0x01]) + data)

    def test_run_deep_second_round(self):
        # position 1 wins the second round and reads position 0, offset 1
        data = b"a" * 16
        compressed, selections, emitted = model.compress_block(data, DEEP)
        self.assertEqual(selections, [(1, 1, 6), (8, 7, 6)])
        self.assertEqual(emitted, [(1, 1, 10)])
        self.assertEqual(compressed, bytes.fromhex("16 61 0100 50 6161616161"))
        self.assertEqual(model.decompress(compressed), data)

    def test_two_banks_deep(self):
        # even positions hash to bank 6, odd ones to bank 5; positions 2 and 3 win round two
        data = b"ab" * 8
        compressed, selections, emitted = model.compress_block(data, DEEP)
        self.assertEqual(selections, [(2, 2, 6), (8, 6, 6)])
        self.assertEqual(emitted, [(2, 2, 9)])
        self.assertEqual(compressed, bytes.fromhex("25 6162 0200 50 6261626162"))

    def test_two_banks_normal(self):
        data = b"ab" * 8
        compressed, selections, emitted = model.compress_block(data, NORMAL)
        self.assertEqual(selections, [(8, 8, 6)])
        self.assertEqual(compressed, bytes([0xF0, 0x01]) + data)


class SelectionTest(unittest.TestCase):

    def test_greedy(self):
        lengths = [4, 6, 0, 0, 5, 0, 0, 0, 0, 0]
        offsets = [9, 8, 0, 0, 7, 0, 0, 0, 0, 0]
        self.assertEqual(model.select_matches(lengths, offsets, 0, 1), [(0, 9, 4), (4, 7, 5)])

    def test_lazy_defers_by_margin(self):
        lengths = [4, 6, 0, 0, 0, 0, 0, 0, 0, 0]
        offsets = [9, 8, 0, 0, 0, 0, 0, 0, 0, 0]
        self.assertEqual(model.select_matches(lengths, offsets, 1, 1), [(1, 8, 6)])
        self.assertEqual(model.select_matches(lengths, offsets, 1, 2), [(1, 8, 6)])
        self.assertEqual(model.select_matches(lengths, offsets, 1, 3), [(0, 9, 4)])

    def test_lazy_equal_length_selects(self):
        lengths = [5, 5, 0, 0, 0, 0, 0, 0]
        offsets = [3, 4, 0, 0, 0, 0, 0, 0]
        self.assertEqual(model.select_matches(lengths, offsets, 1, 1), [(0, 3, 5)])

    def test_lane_seven_never_defers(self):
        lengths = [0] * 7 + [4, 6, 0, 0, 0, 0, 0, 0, 0]
        offsets = [0] * 7 + [5, 6, 0, 0, 0, 0, 0, 0, 0]
        self.assertEqual(model.select_matches(lengths, offsets, 1, 1), [(7, 5, 4)])

    def test_margin_zero_counts_as_one(self):
        data = bytearray(b"0123456789abcdef" * 8)
        data[40:50] = b"bcdefXYZWV"
        for level_field in (0x01, 0x05, 0x02):
            self.assertEqual(model.compress_block(bytes(data), level_field, 0),
                             model.compress_block(bytes(data), level_field, 1))


class ReconcileTest(unittest.TestCase):

    def test_extension_and_skip(self):
        # a six-byte match at 24 runs on to 38; the selections at 28 and 36 fall inside it
        data = bytearray(range(64))
        data[24:38] = data[8:22]
        emitted = model.reconcile(bytes(data), [(24, 16, 6), (28, 16, 6), (36, 16, 4)])
        self.assertEqual(emitted, [(24, 16, 14)])

    def test_shortened_start(self):
        # the match at 36 starts inside the extended one and is cut to start at 38
        data = bytearray(range(64))
        data[6:8] = bytes([20, 21])
        data[24:38] = data[8:22]
        data[38:42] = data[8:12]
        emitted = model.reconcile(bytes(data), [(24, 16, 6), (36, 30, 6)])
        self.assertEqual(emitted, [(24, 16, 14), (38, 30, 4)])

    def test_no_extension_in_end_beat(self):
        # the first extension ends at 48, in beat 6; a six-byte match from 48 would extend from beat 6
        data = bytearray(range(100, 164))
        data[40:48] = data[8:16]
        data[48:58] = data[18:28]
        emitted = model.reconcile(bytes(data), [(40, 32, 6), (48, 30, 6)])
        self.assertEqual(emitted, [(40, 32, 8), (48, 30, 6)])

    def test_extension_in_next_beat(self):
        data = bytearray(range(100, 164))
        data[40:48] = data[8:16]
        data[50:60] = data[20:30]
        emitted = model.reconcile(bytes(data), [(40, 32, 6), (50, 30, 6)])
        self.assertEqual(emitted, [(40, 32, 8), (50, 30, 9)])

    def test_end_of_block_rules(self):
        data = bytes(range(40)) + bytes(range(40))
        size = len(data)
        self.assertEqual(model.reconcile(data, [(size - 12, 40, 6)]), [(size - 12, 40, 7)])
        self.assertEqual(model.reconcile(data, [(size - 11, 40, 6)]), [])
        self.assertEqual(model.reconcile(data, [(size - 20, 40, 4)]), [(size - 20, 40, 4)])
        self.assertEqual(model.reconcile(data, [(size - 8, 40, 4)]), [])


class SequenceTest(unittest.TestCase):

    def test_literal_lengths(self):
        self.assertEqual(model.write_sequences(b"x" * 14, []), bytes([0xE0]) + b"x" * 14)
        self.assertEqual(model.write_sequences(b"x" * 15, []), bytes([0xF0, 0x00]) + b"x" * 15)
        self.assertEqual(model.write_sequences(b"x" * 270, [])[:3], bytes([0xF0, 0xFF, 0x00]))

    def test_incompressible_size(self):
        data = bytes((i * 7 + i // 256) & 0xFF for i in range(4096))
        compressed = model.write_sequences(data, [])
        self.assertEqual(len(compressed), 4114)
        self.assertEqual(compressed[:18], bytes([0xF0]) + bytes([0xFF]) * 16 + bytes([0x01]))

    def test_long_match_length(self):
        data = b"abcd" * 20
        compressed = model.write_sequences(data, [(4, 4, 71)])
        self.assertEqual(compressed[:8], bytes.fromhex("4f 61626364 0400 34"))
        self.assertEqual(model.decompress(compressed), data)


class DecoderTest(unittest.TestCase):

    def test_rejects_bad_blocks(self):
        bad = {
            "empty": b"",
            "offset zero": bytes.fromhex("10 61 0000 00"),
            "offset beyond output": bytes.fromhex("10 61 0200 00"),
            "truncated literals": bytes.fromhex("30 6162"),
            "truncated offset": bytes.fromhex("10 61 01"),
            "truncated length": bytes.fromhex("f0 ff"),
            "ends after a match": bytes.fromhex("10 61 0100"),
            "last token with match length": bytes.fromhex("11 61"),
        }
        for name, block in bad.items():
            with self.subTest(name):
                with self.assertRaises(model.DecodeError):
                    model.decompress(block)

    def test_accepts_overlapping_copy(self):
        self.assertEqual(model.decompress(bytes.fromhex("16 61 0100 50 6161616161")), b"a" * 16)


class LevelDecisionTest(unittest.TestCase):
    DEFAULTS = dict(depth_fast=0x800, depth_deep=0x40, size_poor=0xF00, size_good=0x800, windows=0x3C)

    def decide(self, queue_depth, last_size, force=0, forced_level=0, **changes):
        settings = dict(self.DEFAULTS)
        settings.update(changes)
        return model.level_decision(force, forced_level, queue_depth=queue_depth,
                                    last_size=last_size, **settings)

    def test_table(self):
        table = [
            # depth, last size, expected field
            (0, 0, 0x1E),
            (0x40, 0x800, 0x1E),
            (0x41, 0, 0x1D),
            (0, 0x801, 0x1D),
            (0x7FF, 0xEFF, 0x1D),
            (0x800, 0, 0x10),
            (0, 0xF00, 0x10),
            (0xFFFF, 0x1FFF, 0x10),
        ]
        for depth, size, expected in table:
            with self.subTest(depth=depth, size=size):
                self.assertEqual(self.decide(depth, size), expected)

    def test_force(self):
        for forced, expected in ((0, 0x10), (1, 0x1D), (2, 0x1E), (3, 0x1E)):
            with self.subTest(forced=forced):
                self.assertEqual(self.decide(0xFFFF, 0x1FFF, 1, forced), expected)

    def test_windows_per_level(self):
        windows = 0b10_01_11
        self.assertEqual(self.decide(0x900, 0, windows=windows), 0x1C)
        self.assertEqual(self.decide(0x100, 0, windows=windows), 0x15)
        self.assertEqual(self.decide(0x10, 0, windows=windows), 0x1A)

    def test_fast_before_deep(self):
        self.assertEqual(self.decide(0x100, 0, depth_fast=0x80, depth_deep=0x200), 0x10)


class VectorFileTest(unittest.TestCase):

    @staticmethod
    def load(path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("// generated by model/make_cases.py"):
            raise AssertionError("%s lacks the generated-file comment" % path)
        return [int(line, 16) for line in lines[1:]]

    @staticmethod
    def unpack(words, size):
        return b"".join(word.to_bytes(8, "little") for word in words)[:size]

    def test_sets_read_back(self):
        for name in SETS:
            with self.subTest(name):
                blocks = self.load(os.path.join(CASES, name + "_blocks.hex"))
                inputs = self.load(os.path.join(CASES, name + "_in.hex"))
                outputs = self.load(os.path.join(CASES, name + "_out.hex"))
                records = self.load(os.path.join(CASES, name + "_select.hex"))
                input_word = output_word = record_word = 0
                for line in blocks:
                    level_field = line & 0xFF
                    size = (line >> 8) & 0xFFFF
                    out_size = (line >> 24) & 0xFFFF
                    words = (line >> 40) & 0xFFFF
                    self.assertEqual(line >> 56, 0)
                    self.assertEqual(words, (size + 7) // 8)
                    data = self.unpack(inputs[input_word:input_word + words], size)
                    input_word += words
                    out_words = (out_size + 7) // 8
                    compressed = self.unpack(outputs[output_word:output_word + out_words], out_size)
                    output_word += out_words
                    self.assertEqual(model.decompress(compressed), data)
                    margin = model.field_margin(level_field) if name in ("margin", "margin_top") else None
                    expected, selections, _ = model.compress_block(data, level_field, margin)
                    self.assertEqual(compressed, expected)
                    found = []
                    for beat in range(words):
                        record = records[record_word + beat]
                        self.assertEqual(record & 0xF, min(8, size - 8 * beat))
                        self.assertEqual((record >> 4) & 1, int(beat == 0))
                        self.assertEqual((record >> 5) & 1, int(beat == words - 1))
                        for slot in range(2):
                            if (record >> (6 + slot)) & 1:
                                found.append((8 * beat + ((record >> (8 + 3 * slot)) & 7),
                                              (record >> (14 + 12 * slot)) & 0xFFF,
                                              (record >> (38 + 3 * slot)) & 7))
                    record_word += words
                    self.assertEqual(found, selections)
                self.assertEqual(input_word, len(inputs))
                self.assertEqual(output_word, len(outputs))
                self.assertEqual(record_word, len(records))

    def test_files_up_to_date(self):
        result = subprocess.run([sys.executable, os.path.join(MODEL, "make_cases.py"), "--check"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
