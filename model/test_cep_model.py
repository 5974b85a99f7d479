"""Reference model checks"""

import os
import sys
import unittest
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cep_model as m

TYPE_A = 0xA1
TYPE_B = 0xB2
TYPE_C = 0xC3
TYPE_D = 0xD4
LANES = (0, 2, 6, 31)
KEY = 0x1122334455667788


def engine(length=2, window=1000, predicates=0, tick=0, seed=0xFFFFFFFF):
    model = m.Engine()
    sel = 0
    for position, type_ in enumerate((TYPE_A, TYPE_B, TYPE_C, TYPE_D)):
        assert model.write(m.FILTER + 4 * position, (1 << 16) | (0xFF << 8) | type_) == m.OKAY
        sel |= position << (4 + 4 * position)
    assert model.write(m.PATTERN, sel | length) == m.OKAY
    assert model.write(m.WINDOW, window) == m.OKAY
    assert model.write(m.PREDICATE, predicates) == m.OKAY
    assert model.write(m.FIELDS, (2 << 8) | (6 << 16) | (31 << 24)) == m.OKAY
    assert model.write(m.HASH_SEED, seed) == m.OKAY
    assert model.write(m.TICK, tick) == m.OKAY
    assert model.write(m.CTRL, m.ENABLE) == m.OKAY
    return model


def send(model, type_, ts, attr=0, key=KEY, gap=None):
    return model.event(m.make_beat(key, ts, attr, type_, LANES), gap)


class HashTest(unittest.TestCase):
    def test_check_value(self):
        # Check the key "12345678" against the usual CRC-32 with its final inversion taken out
        key = int.from_bytes(b"12345678", "little")
        self.assertEqual(m.crc32_key(key, 0xFFFFFFFF), 0x9AE0DAAF ^ m.MASK32)
        self.assertEqual(m.bucket_and_tag(key, 0xFFFFFFFF), (0x50, 0x1F25))

    def test_seed_against_zlib(self):
        for key, seed in ((0, 0), (KEY, 0x12345678), ((1 << 64) - 1, 0xFFFFFFFF)):
            data = key.to_bytes(8, "little")
            expected = zlib.crc32(data, seed ^ m.MASK32) ^ m.MASK32
            self.assertEqual(m.crc32_key(key, seed), expected)


class WindowTest(unittest.TestCase):
    def test_tie(self):
        model = engine()
        self.assertEqual(send(model, TYPE_A, 500), [])
        matches = send(model, TYPE_B, 500)
        self.assertEqual([x.beat for x in matches], [(500 << 96) | (500 << 64) | KEY])

    def test_window_edge_inclusive(self):
        model = engine(window=10)
        send(model, TYPE_A, 100)
        self.assertEqual(len(send(model, TYPE_B, 110)), 1)
        model = engine(window=10)
        send(model, TYPE_A, 100)
        self.assertEqual(len(send(model, TYPE_B, 111)), 0)

    def test_bound_below_zero(self):
        # Window 1000, A at 100 and B at 200, where the bound 200 - 1000 wraps
        model = engine(window=1000)
        send(model, TYPE_A, 100)
        self.assertEqual(len(send(model, TYPE_B, 200)), 1)

    def test_wrap(self):
        model = engine(window=0x40)
        send(model, TYPE_A, 0xFFFFFFF0)
        matches = send(model, TYPE_B, 0x10)
        self.assertEqual(len(matches), 1)
        self.assertEqual((matches[0].start_ts, matches[0].end_ts), (0xFFFFFFF0, 0x10))

    def test_no_alias_after_full_turn(self):
        # Move time on by 2^32 + 5 in three steps: the entry looks 5 units old modulo 2^32
        model = engine(window=100)
        send(model, TYPE_A, 1000)
        send(model, TYPE_C, 1000 + 0x7FFFFFFF)
        send(model, TYPE_C, (1000 + 0xFFFFFFFE) & m.MASK32)
        self.assertEqual(send(model, TYPE_B, 1005), [])
        self.assertEqual(model.counters.late, 0)


class TimeTest(unittest.TestCase):
    def test_late(self):
        model = engine()
        send(model, TYPE_A, 1000)
        send(model, TYPE_A, 999)
        send(model, TYPE_A, 1000 + (1 << 31))
        self.assertEqual(model.counters.late, 2)
        self.assertEqual(model.now, 1000)
        send(model, TYPE_A, 1000 + (1 << 31) - 1)
        self.assertEqual(model.counters.late, 2)
        self.assertEqual(model.counters.event, 4)

    def test_first_event_in_upper_half(self):
        model = engine()
        send(model, TYPE_A, 0x90000000)
        self.assertEqual(model.counters.late, 0)
        self.assertEqual(model.now, 0x90000000)

    def test_enable_clears_time_valid(self):
        model = engine()
        send(model, TYPE_A, 5000)
        model.write(m.CTRL, 0)
        model.write(m.CTRL, m.ENABLE)
        send(model, TYPE_A, 10)
        self.assertEqual(model.counters.late, 0)
        self.assertEqual(model.read(m.STATUS)[0], m.TIME_VALID)

    def test_tick(self):
        # Tick of 64 cycles and a gap of 3.5 ticks: now moves from 1000 to 1003
        model = engine(tick=64)
        send(model, TYPE_A, 1000)
        send(model, TYPE_B, 1000, gap=64 * 3 + 32)
        self.assertEqual(model.counters.late, 1)
        self.assertEqual(model.now_range(), (1003, 1003))
        self.assertEqual(len(send(model, TYPE_B, 1006, gap=40)), 1)
        self.assertEqual(model.now, 1006)

    def test_tick_restarts_when_busy(self):
        # Gaps of 100 and 150 cycles each stay below a tick of 200, because the count restarts
        model = engine(tick=200)
        model.tick_margin = 0
        send(model, TYPE_A, 1000)
        send(model, TYPE_A, 1000, gap=100)
        self.assertEqual(len(send(model, TYPE_B, 1000, gap=150)), 2)
        self.assertEqual(model.counters.late, 0)

    def test_tick_near_boundary_is_refused(self):
        model = engine(tick=64)
        send(model, TYPE_A, 1000)
        with self.assertRaises(m.AmbiguousTime):
            send(model, TYPE_B, 1004, gap=64 * 3 + 32)

    def test_hold_widens_empty_time(self):
        # A jump of 2^30 past the settled time may hold the event, so the first tick may come later
        model = engine(tick=64)
        send(model, TYPE_A, 1000)
        self.assertFalse(model.may_hold)
        self.assertEqual(model.tick_steps(64 * 10), (9, 10))
        send(model, TYPE_A, 1000 + (1 << 30))
        self.assertTrue(model.may_hold)
        self.assertEqual(model.tick_steps(64 * 10), (0, 10))

    def test_hold_ends_after_settling(self):
        # A long idle gap settles the nodes at the latest event, and the next jump counts from there
        model = engine()
        send(model, TYPE_A, 1000 + (1 << 29))
        send(model, TYPE_A, 1000 + (1 << 30), gap=m.SETTLE_CYCLES + m.EMPTY_MAX)
        send(model, TYPE_A, 1000 + (1 << 30) + (1 << 29) - 1, gap=10)
        self.assertFalse(model.may_hold)
        send(model, TYPE_A, 1000 + (1 << 30) + (1 << 29), gap=10)
        self.assertTrue(model.may_hold)


class NodeTest(unittest.TestCase):
    def test_row_keeps_last_four(self):
        model = engine()
        for ts in range(10, 15):
            send(model, TYPE_A, ts)
        matches = send(model, TYPE_B, 20)
        self.assertEqual([x.start_ts for x in matches], [11, 12, 13, 14])
        self.assertEqual((model.counters.overwrite_low, model.counters.overwrite_high), (1, 1))

    def test_overwrite_bounds_after_expiry(self):
        model = engine(window=10)
        for ts in (10, 11, 12, 13):
            send(model, TYPE_A, ts)
        send(model, TYPE_A, 30)
        self.assertEqual((model.counters.overwrite_low, model.counters.overwrite_high), (0, 1))

    def test_probe_before_write(self):
        # Filter 0 takes both positions, so each event probes node 1 and then writes itself
        model = engine()
        model.write(m.CTRL, 0)
        model.write(m.PATTERN, 0x02)
        model.write(m.CTRL, m.ENABLE)
        self.assertEqual(send(model, TYPE_A, 1), [])
        self.assertEqual([x.start_ts for x in send(model, TYPE_A, 2)], [1])
        self.assertEqual([x.start_ts for x in send(model, TYPE_A, 3)], [1, 2])

    def test_four_levels_and_partials(self):
        model = engine(length=4, predicates=0x0)
        send(model, TYPE_A, 1)
        send(model, TYPE_A, 2)
        send(model, TYPE_B, 3)
        send(model, TYPE_C, 4)
        matches = send(model, TYPE_D, 5)
        self.assertEqual([(x.start_ts, x.end_ts) for x in matches], [(1, 5), (2, 5)])
        self.assertEqual(model.counters.partial, 4)
        self.assertEqual(model.counters.match, 2)

    def test_predicates(self):
        # Node 1 greater, node 2 less, node 3 equal
        model = engine(length=4, predicates=0x134)
        send(model, TYPE_A, 1, attr=5)
        send(model, TYPE_A, 2, attr=9)
        send(model, TYPE_B, 3, attr=7)
        send(model, TYPE_C, 4, attr=6)
        self.assertEqual(len(send(model, TYPE_D, 5, attr=5)), 0)
        self.assertEqual([x.start_ts for x in send(model, TYPE_D, 6, attr=6)], [1])

    def test_equal_hash_is_one_key(self):
        seen = {}
        key = 1
        while True:
            key = (key * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
            code = m.crc32_key(key, 0xFFFFFFFF) & 0xFFFFFF
            if code in seen:
                break
            seen[code] = key
        model = engine()
        send(model, TYPE_A, 1, key=seen[code])
        matches = send(model, TYPE_B, 2, key=key)
        self.assertEqual([x.key for x in matches], [key])


class RegisterTest(unittest.TestCase):
    def test_locked_while_enabled(self):
        model = engine()
        self.assertEqual(model.write(m.WINDOW, 5), m.SLVERR)
        self.assertEqual(model.read(m.WINDOW)[0], 1000)
        model.write(m.CTRL, 0)
        self.assertEqual(model.write(m.WINDOW, 5, busy=True), m.SLVERR)
        self.assertEqual(model.write(m.WINDOW, 0xFFFFFFFF), m.OKAY)
        self.assertEqual(model.read(m.WINDOW)[0], 0x7FFFFFFF)

    def test_length_refused(self):
        model = m.Engine()
        for length in (0, 1, 5, 6, 7):
            self.assertEqual(model.write(m.PATTERN, length), m.SLVERR)
        self.assertEqual(model.read(m.PATTERN)[0], 2)

    def test_read_only_write(self):
        model = m.Engine()
        self.assertEqual(model.write(m.ID, 0), m.OKAY)
        self.assertEqual(model.write(m.NOW, 5), m.OKAY)
        self.assertEqual(model.read(m.ID)[0], m.id_value())
        self.assertEqual(model.read(m.NOW)[0], 0)

    def test_id(self):
        model = m.Engine()
        self.assertEqual(model.read(m.ID), (0x43455005, 0x43455005, m.OKAY))

    def test_id_of_revision(self):
        model = m.Engine(revision=0x06)
        self.assertEqual(model.read(m.ID), (0x43455006, 0x43455006, m.OKAY))
        self.assertEqual(m.id_value(0x06), 0x43455006)

    def test_stalled_needs_enable(self):
        model = m.Engine()
        model.refuse()
        self.assertEqual(model.read(m.STATUS)[0], 0)
        model.write(m.CTRL, m.ENABLE)
        model.refuse()
        self.assertEqual(model.read(m.STATUS)[0], m.STALLED)

    def test_stalled_clears(self):
        model = engine()
        model.refuse()
        model.write(m.CTRL, m.ENABLE | m.COUNTER_CLEAR)
        self.assertEqual(model.read(m.STATUS)[0], 0)
        model.refuse()
        model.core_reset()
        self.assertEqual(model.read(m.STATUS)[0], 0)

    def test_stalled_kept_by_config_reset(self):
        model = engine()
        model.refuse()
        model.config_reset()
        self.assertEqual(model.read(m.STATUS)[0], m.STALLED)
        self.assertEqual(model.read(m.CTRL)[0], 0)

    def test_unmapped(self):
        model = m.Engine()
        self.assertEqual(model.read(0x028), (0, 0, m.SLVERR))
        self.assertEqual(model.write(0x098, 1), m.SLVERR)
        self.assertEqual(model.read(0x013)[0], 2)


if __name__ == "__main__":
    unittest.main(verbosity=2)
