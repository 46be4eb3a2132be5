"""Hand-worked cases for the reference model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import slc_model
from slc_model import Slice, line_address


def lines_of_set(bank, set_index, count, first=0):
    return [line_address(bank, set_index, 0x100 + first + i) for i in range(count)]


class PseudoLru(unittest.TestCase):
    def test_victim_order_after_fill_in_way_order(self):
        cache = Slice()
        lines = lines_of_set(0, 5, 32)
        for addr in lines[:16]:
            cache.read(0, addr)
        self.assertEqual(cache.plru_bits(lines[0]), 0)

        victims = []
        for addr in lines[16:]:
            cache.read(0, addr)
            victims.append(cache.find(addr))
        self.assertEqual(victims, [0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15])

    def test_hit_turns_the_tree_away(self):
        cache = Slice()
        lines = lines_of_set(1, 0, 17)
        for addr in lines[:16]:
            cache.read(0, addr)
        cache.read(0, lines[0])
        cache.read(0, lines[16])
        self.assertEqual(cache.find(lines[16]), 8)
        self.assertIsNone(cache.find(lines[8]))

    def test_pending_way_is_skipped(self):
        cache = Slice()
        lines = lines_of_set(2, 9, 17)
        pending = cache.start_read(3, lines[0])
        self.assertEqual(pending.way, 0)
        for addr in lines[1:16]:
            cache.read(3, addr)
        self.assertEqual(cache.plru_bits(lines[0]), 0)
        cache.read(3, lines[16])
        self.assertEqual(cache.find(lines[16]), 1)
        self.assertEqual(cache.finish_fill(pending), (0, slc_model.default_seed(lines[0])))

    def test_lowest_invalid_way_first(self):
        cache = Slice()
        lines = lines_of_set(0, 1, 3)
        cache.read(0, lines[0])
        cache.read(0, lines[1])
        self.assertEqual([cache.find(addr) for addr in lines[:2]], [0, 1])


class Occupancy(unittest.TestCase):
    def test_over_target_steers_victim(self):
        cache = Slice()
        cache.write_target(5, 1)
        lines = lines_of_set(3, 60, 18)
        for way, addr in enumerate(lines[:16]):
            cache.read(5 if way in (3, 12) else 1, addr)
        self.assertEqual(cache.over(), 1 << 5)

        cache.read(1, lines[16])
        self.assertEqual(cache.find(lines[16]), 3)
        self.assertEqual(cache.counts[5], 1)
        self.assertEqual(cache.over(), 0)

        cache.read(1, lines[17])
        self.assertEqual(cache.find(lines[17]), 8)

    def test_counts_after_ownership_transfer(self):
        cache = Slice()
        a, b, c = (line_address(bank, 7, 0x40) for bank in range(3))
        cache.read(2, a)
        cache.read(2, b)
        cache.read(2, c)
        cache.read(9, a)
        cache.write(9, b, 0x1234)
        cache.read(2, c)
        cache.write(9, line_address(3, 7, 0x40), 0x55)
        self.assertEqual(cache.counts[2], 1)
        self.assertEqual(cache.counts[9], 3)
        self.assertEqual(sum(cache.counts), 4)
        cache.check_counts()

    def test_victim_class_loses_its_count(self):
        cache = Slice()
        lines = lines_of_set(1, 1, 17)
        for addr in lines[:16]:
            cache.read(4, addr)
        cache.read(6, lines[16])
        self.assertEqual(cache.counts[4], 15)
        self.assertEqual(cache.counts[6], 1)


class Data(unittest.TestCase):
    def test_dirty_victim_written_back_and_refetched(self):
        cache = Slice()
        lines = lines_of_set(0, 2, 17)
        cache.write(0, lines[0], 0xBEEF)
        for addr in lines[1:16]:
            cache.read(0, addr)
        cache.read(0, lines[16])
        self.assertEqual(cache.memory_writes, [(lines[0], 0xBEEF)])
        self.assertEqual(cache.read(0, lines[0]), (0, 0xBEEF))
        self.assertEqual(cache.memory_reads[-1], lines[0])

    def test_clean_victim_not_written_back(self):
        cache = Slice()
        lines = lines_of_set(0, 3, 17)
        for addr in lines:
            cache.read(0, addr)
        self.assertEqual(cache.memory_writes, [])

    def test_poisoned_fill(self):
        cache = Slice()
        lines = lines_of_set(2, 4, 17)
        seed = slc_model.default_seed(lines[0])
        self.assertEqual(cache.read(7, lines[0], fill_error=True), (1, seed))
        self.assertEqual(cache.read(7, lines[0]), (1, seed))
        self.assertEqual(cache.error_status, slc_model.ERROR_FILL)
        for addr in lines[1:]:
            cache.read(7, addr)
        self.assertIsNone(cache.find(lines[0]))
        self.assertEqual(cache.memory_writes, [])
        self.assertEqual(cache.read(7, lines[0]), (0, seed))

    def test_write_replaces_poison(self):
        cache = Slice()
        addr = line_address(1, 30, 0x77)
        cache.read(0, addr, fill_error=True)
        cache.write(0, addr, 0x99)
        self.assertEqual(cache.read(0, addr), (0, 0x99))

    def test_fill_error_ignored_on_hit(self):
        cache = Slice()
        addr = line_address(1, 30, 0x78)
        cache.read(0, addr)
        self.assertEqual(cache.read(0, addr, fill_error=True)[0], 0)

    def test_beat_placement(self):
        beats = slc_model.line_beats(0x10)
        word5 = beats[1] >> 64 & (1 << 64) - 1
        self.assertEqual(word5, (0x10 ^ 0xA5A50000 ^ 5) << 32 | 0x15)

    def test_reset_loses_dirty_lines_and_keeps_memory(self):
        cache = Slice()
        addr = line_address(0, 0, 0x1)
        lines = lines_of_set(0, 0, 16, 2)
        cache.write(3, addr, 0xAA)
        for other in lines:
            cache.read(3, other)
        lost = line_address(1, 0, 0x1)
        cache.write(3, lost, 0xBB)
        cache.write_target(3, 9)
        cache.reset()
        self.assertEqual(cache.counts, [0] * 16)
        self.assertEqual(cache.targets, [4096] * 16)
        self.assertEqual(cache.read(3, addr), (0, 0xAA))
        self.assertEqual(cache.read(3, lost), (0, slc_model.default_seed(lost)))


if __name__ == "__main__":
    unittest.main()
