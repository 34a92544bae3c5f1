#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py
# Self-checks of the reference model and case files
# ----------------------------------------------------------------------------

import copy
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import msl_model as msl

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ASCII "123456789", the usual CRC check message
CHECK_MESSAGE = int.from_bytes(b"123456789", "big")


def reflected_crc(value, size, width, poly):
    """LSB-first variant, a plausible mistake that the hash checks must catch."""
    mirrored = int(format(value, "0%db" % size)[::-1], 2)
    return msl.crc(mirrored, size, width, poly)


def key_with_index(rng, way, index, taken=()):
    """Random key whose candidate in the way is the given index."""
    while True:
        key = rng.getrandbits(msl.KEY_BITS)
        if msl.cuckoo_index(key, way) == index and key not in taken:
            return key


def place_key(table, way, key):
    place = msl.table_place(way, msl.cuckoo_index(key, way))
    assert not table.occupied(place)
    table.write(place, msl.cuckoo_word(key, 0, 0))
    return place


def apply_plan(table, key, path, index=0):
    for step in range(len(path) - 1, 0, -1):
        table.write(path[step], table.read(path[step - 1]))
    table.write(path[0], msl.cuckoo_word(key, index, 0))


def stored_keys(table):
    keys = {msl.word_key(word) for way in table.ways for word in way if msl.word_valid(word)}
    keys |= {msl.word_key(word) for word in table.stash if msl.word_valid(word)}
    return keys


def path_exists(table, key, moves):
    """Exhaustive search for any path of at most the given number of moves."""
    def extend(path):
        last = path[-1]
        entry = msl.word_key(table.read(last))
        for way in range(msl.CUCKOO_WAYS):
            place = msl.table_place(way, msl.cuckoo_index(entry, way))
            if way == last.way or place in path:
                continue
            if not table.occupied(place):
                return True
            if len(path) < moves and extend(path + [place]):
                return True
        return False

    candidates = [msl.table_place(way, msl.cuckoo_index(key, way)) for way in range(4)]
    if any(not table.occupied(place) for place in candidates):
        return True
    return any(extend([place]) for place in candidates)

# Hashes ---------------------------------------------------------------------

class HashTest(unittest.TestCase):

    def test_catalogue_check_values(self):
        # CRC-8/SMBUS, CRC-8/GSM-A and CRC-10/ATM share init 0, no reflection
        self.assertEqual(msl.crc(CHECK_MESSAGE, 72, 8, 0x07), 0xF4)
        self.assertEqual(msl.crc(CHECK_MESSAGE, 72, 8, 0x1D), 0x37)
        self.assertEqual(msl.crc(CHECK_MESSAGE, 72, 10, 0x233), 0x199)

    def test_hand_computed_fold_rows(self):
        # x^8 and x^14 reduced by hand
        self.assertEqual(msl.fold_row(1, 0), 0x07)
        self.assertEqual(msl.fold_row(1 << 6, 0), 0xC7)
        self.assertEqual(msl.fold_row(1, 1), 0x1D)
        self.assertEqual(msl.fold_row(1 << 6, 1), 0x13)
        self.assertEqual(msl.fold_row(0, 0), 0)

    def test_hand_computed_cuckoo_indices(self):
        expected = {0: (0x233, 0x255), 1: (0x3D9, 0x06B), 2: (0x175, 0x2EA), 3: (0x2B9, 0x3CB)}
        for way, (one, two) in expected.items():
            self.assertEqual(msl.cuckoo_index(1, way), one)
            self.assertEqual(msl.cuckoo_index(2, way), two)

    def test_hash_checks_reject_a_reflected_crc(self):
        self.assertNotEqual(reflected_crc(CHECK_MESSAGE, 72, 8, 0x07), 0xF4)
        self.assertNotEqual(reflected_crc(1 << 6, 128, 8, 0x07), 0xC7)
        self.assertNotEqual(reflected_crc(2, 34, 10, 0x233), 0x255)

    def test_table_form_matches_bitwise(self):
        rng = random.Random(1)
        for _ in range(300):
            address = rng.getrandbits(128)
            key = rng.getrandbits(34)
            for way, poly in enumerate(msl.FOLD_POLYS):
                self.assertEqual(msl.fold_row(address, way), msl.crc(address, 128, 8, poly))
            for way, poly in enumerate(msl.CUCKOO_POLYS):
                self.assertEqual(msl.cuckoo_index(key, way), msl.crc(key, 34, 10, poly))

    def test_fold_candidates(self):
        address = 0x20010DB8000000000000000000000001
        row0 = msl.crc(address, 128, 8, 0x07)
        row1 = msl.crc(address, 128, 8, 0x1D)
        self.assertEqual(msl.fold_candidates(address), (row0, 256 + row0, 512 + row1, 768 + row1))

# Entries and lookups --------------------------------------------------------

class EntryTest(unittest.TestCase):

    def test_word_fields_and_parity(self):
        key = msl.cuckoo_key(0xABC, 0x5A5, 0x2C3)
        word = msl.cuckoo_word(key, 0xBEEF, 0x123)
        self.assertEqual(msl.parity(word), 0)
        self.assertEqual(word >> 63, msl.parity(word & ((1 << 63) - 1)))
        self.assertEqual(word >> 62 & 1, 1)
        self.assertEqual(word >> 50 & 0xFFF, 0xABC)
        self.assertEqual(word >> 39 & 0x7FF, 0x5A5)
        self.assertEqual(word >> 28 & 0x7FF, 0x2C3)
        self.assertEqual(word >> 12 & 0xFFFF, 0xBEEF)
        self.assertEqual(word & 0xFFF, 0x123)

    def test_all_zero_key_word(self):
        self.assertEqual(msl.cuckoo_word(0, 0, 0), 3 << 62)

    def test_result_and_location_words(self):
        result = msl.CommandResult(msl.INSERTED, 0x7FF, 0x401)
        self.assertEqual(result.result_word(), 0x401 << 15 | 0x7FF << 4)
        self.assertEqual(msl.location_word(msl.table_place(3, 0x3FF)), 0xFFF)
        self.assertEqual(msl.location_word(msl.stash_place(31)), 0x101F)


class LookupTest(unittest.TestCase):

    def setUp(self):
        self.model = msl.Model(4)
        self.source = 0x20010DB8000000000000000000000001
        self.group = 0xFF3E0000000000000000000080000001
        self.model.insert(5, self.source, self.group, 0x1234, 0x56)

    def test_hit(self):
        self.assertEqual(self.model.lookup(5, self.source, self.group), (1, 0x1234, 0))

    def test_slot_comes_first(self):
        self.assertEqual(self.model.lookup(5, self.source, self.group, slot=True, clearing=True),
                         (0, 0, msl.STATUS_SLOT))

    def test_clearing(self):
        self.assertEqual(self.model.lookup(5, self.source, self.group, clearing=True), (0, 0, 3))

    def test_fold_misses(self):
        self.assertEqual(self.model.lookup(5, 0, self.group), (0, 0, 1))
        self.assertEqual(self.model.lookup(5, self.source, 0), (0, 0, 2))
        self.assertEqual(self.model.lookup(5, self.source + 1, self.group + 1), (0, 0, 3))

    def test_cuckoo_miss(self):
        self.assertEqual(self.model.lookup(6, self.source, self.group), (0, 0, 0))

    def test_empty_words_never_hit(self):
        # IDs 0 and VLAN 0 give the all-zero key, which equals an empty word but for valid
        source = gen_cases.address_with_row(self.source, 0)
        group = gen_cases.address_with_row(self.group, 0)
        lane = msl.Lane(4)
        lane.fold[0].write(0, source)
        lane.fold[1].write(0, group)
        self.assertEqual(lane.lookup(0, source, group), (0, 0, 0))

# Engine ---------------------------------------------------------------------

class EngineTest(unittest.TestCase):

    source = 0x20010DB8000000000000000000000100
    group = 0xFF3E0000000000000000000080000100

    def test_insert_writes(self):
        model = msl.Model(4)
        result = model.insert(9, self.source, self.group, 0x42, 0x7)
        self.assertEqual(result.code, msl.INSERTED)
        source_id = msl.fold_candidates(self.source)[0]
        group_id = msl.fold_candidates(self.group)[0]
        key = msl.cuckoo_key(9, source_id, group_id)
        self.assertEqual(result.writes, [
            msl.fold_write(0, source_id, self.source),
            msl.fold_write(1, group_id, self.group),
            msl.cuckoo_write(msl.table_place(0, msl.cuckoo_index(key, 0)),
                             msl.cuckoo_word(key, 0x42, 0x7))])
        self.assertEqual(result.location, msl.table_place(0, msl.cuckoo_index(key, 0)))
        self.assertEqual(model.engine.source_counts[source_id], 1)
        self.assertEqual(model.engine.group_counts[group_id], 1)

    def test_update_in_place(self):
        model = msl.Model(4)
        first = model.insert(9, self.source, self.group, 0x42, 0x7)
        again = model.insert(9, self.source, self.group, 0x43, 0x8)
        self.assertEqual(again.code, msl.UPDATED)
        self.assertEqual(len(again.writes), 1)
        self.assertEqual(again.location, first.location)
        self.assertEqual(model.engine.source_counts[first.source_id], 1)
        self.assertEqual(model.lookup(9, self.source, self.group), (1, 0x43, 0))

    def test_delete(self):
        model = msl.Model(4)
        first = model.insert(9, self.source, self.group, 0x42)
        model.insert(10, self.source, self.group + 1, 0x44)
        result = model.delete(9, self.source, self.group)
        self.assertEqual(result.code, msl.DELETED)
        self.assertEqual(result.writes, [msl.cuckoo_write(first.location, 0),
                                         msl.fold_write(1, first.group_id, 0)])
        self.assertEqual(model.engine.source_counts[first.source_id], 1)
        self.assertEqual(model.lookup(9, self.source, self.group), (0, 0, 2))

    def test_delete_absent_changes_nothing(self):
        model = msl.Model(4)
        model.insert(9, self.source, self.group, 0x42)
        model.insert(9, self.source + 1, self.group + 1, 0x43)
        before = copy.deepcopy(model.engine)
        for vlan, source, group in [(8, self.source, self.group),
                                    (9, self.source, self.group + 1),
                                    (9, self.source + 2, self.group)]:
            result = model.delete(vlan, source, group)
            self.assertEqual((result.code, result.writes), (msl.NOT_FOUND, []))
        self.assertEqual(model.engine.source_counts, before.source_counts)
        self.assertEqual(model.engine.group_counts, before.group_counts)
        self.assertTrue(model.engine.shadows.same_as(before.shadows))

    def test_zero_address_and_bad_opcode(self):
        model = msl.Model(4)
        for opcode in (msl.OP_INSERT, msl.OP_DELETE):
            self.assertEqual(model.command(opcode, 1, 0, self.group).code, msl.ZERO_ADDRESS)
            self.assertEqual(model.command(opcode, 1, self.source, 0).code, msl.ZERO_ADDRESS)
        for opcode in (0, 3):
            self.assertEqual(model.command(opcode, 1, self.source, self.group).code,
                             msl.BAD_OPCODE)
        self.assertTrue(model.engine.shadows.same_as(msl.Tables(4)))

    def test_fold_allocation_order(self):
        stash_size = 4
        model = msl.Model(stash_size)
        sources = gen_cases.same_rows_addresses(self.source, 4 + stash_size + 1)
        row0 = msl.crc(sources[0], 128, 8, 0x07)
        row1 = msl.crc(sources[0], 128, 8, 0x1D)
        candidates = [row0, 256 + row0, 512 + row1, 768 + row1]
        ids = []
        for number, source in enumerate(sources[:-1]):
            result = model.insert(1, source, self.group, number)
            self.assertEqual(result.code, msl.INSERTED)
            ids.append(result.source_id)
        self.assertEqual(ids, candidates + [1024, 1025, 1026, 1027])

        # Full, and nothing is left behind
        before = copy.deepcopy(model.engine)
        result = model.insert(1, sources[-1], self.group + 1, 0)
        self.assertEqual((result.code, result.writes), (msl.FOLD_FULL, []))
        self.assertTrue(model.engine.shadows.same_as(before.shadows))
        self.assertEqual(model.engine.group_counts, before.group_counts)

        # Lowest free stash entry, and slots before the stash
        model.delete(1, sources[6], self.group)
        model.delete(1, sources[5], self.group)
        self.assertEqual(model.insert(1, sources[-1], self.group, 0).source_id, 1025)
        model.delete(1, sources[2], self.group)
        self.assertEqual(model.insert(1, sources[5], self.group, 0).source_id, candidates[2])

    def test_freed_id_is_reused(self):
        model = msl.Model(4)
        other = gen_cases.address_with_row(self.source, msl.fold_row(self.source, 0))
        first = model.insert(1, self.source, self.group, 1)
        model.delete(1, self.source, self.group)
        self.assertEqual(model.insert(1, other, self.group, 2).source_id, first.source_id)
        self.assertEqual(model.lookup(1, self.source, self.group), (0, 0, 1))

    def test_counts_track_stored_keys(self):
        rng = random.Random(5)
        model = msl.Model(8)
        sources = [rng.getrandbits(128) | 1 for _ in range(12)]
        groups = [rng.getrandbits(128) | 1 for _ in range(9)]
        stored = set()
        for _ in range(600):
            key = (rng.randrange(4), rng.choice(sources), rng.choice(groups))
            if rng.random() < 0.6:
                model.insert(*key, rng.getrandbits(16))
                stored.add(key)
            else:
                code = model.delete(*key).code
                self.assertEqual(code, msl.DELETED if key in stored else msl.NOT_FOUND)
                stored.discard(key)
            self.assertTrue(model.lane.same_as(model.engine.shadows))

        engine = model.engine
        for table, addresses, counts, position in [(0, sources, engine.source_counts, 1),
                                                   (1, groups, engine.group_counts, 2)]:
            for address in addresses:
                fold_id = engine.shadows.fold[table].find(address)
                users = sum(1 for key in stored if key[position] == address)
                self.assertEqual(fold_id is not None, users > 0)
                if fold_id is not None:
                    self.assertEqual(counts[fold_id], users)
            self.assertEqual(sum(counts), len(stored))

# Cuckoo placement -----------------------------------------------------------

class CuckooTest(unittest.TestCase):

    def test_level0_first_free_way(self):
        rng = random.Random(2)
        table = msl.CuckooTable(8)
        key = rng.getrandbits(34)
        for way in range(3):
            blocker = key_with_index(rng, way, msl.cuckoo_index(key, way), {key})
            place_key(table, way, blocker)
            self.assertEqual(table.plan(key), [msl.table_place(way + 1, msl.cuckoo_index(key, way + 1))])

    def test_depth_first_order(self):
        # The key's four candidates are taken. E1 (way 0) has all three
        # alternatives taken by G1..G3, whose own alternatives are free. F1
        # (way 1) could move at once, but the way-0 branch is searched first,
        # so the path is key -> E1's slot, E1 -> G1's slot, G1 -> its way-0 slot.
        rng = random.Random(3)
        table = msl.CuckooTable(8)
        key = rng.getrandbits(34)
        taken = {key}
        entry = key_with_index(rng, 0, msl.cuckoo_index(key, 0), taken)
        taken.add(entry)
        first_slot = place_key(table, 0, entry)
        for way in (1, 2, 3):
            filler = key_with_index(rng, way, msl.cuckoo_index(key, way), taken)
            taken.add(filler)
            place_key(table, way, filler)
        second = []
        for way in (1, 2, 3):
            blocker = key_with_index(rng, way, msl.cuckoo_index(entry, way), taken)
            taken.add(blocker)
            second.append(place_key(table, way, blocker))
        blocker = msl.word_key(table.read(second[0]))
        third = msl.table_place(0, msl.cuckoo_index(blocker, 0))
        self.assertFalse(table.occupied(third))
        self.assertEqual(table.plan(key), [first_slot, second[0], third])

    def test_alternatives_checked_before_descent(self):
        # E1 has one free alternative in way 3 and occupied ones in ways 1 and 2,
        # so E1 moves to way 3 although the way-1 occupant could move as well.
        rng = random.Random(4)
        table = msl.CuckooTable(8)
        key = rng.getrandbits(34)
        taken = {key}
        entry = key_with_index(rng, 0, msl.cuckoo_index(key, 0), taken)
        taken.add(entry)
        first_slot = place_key(table, 0, entry)
        for way in (1, 2, 3):
            filler = key_with_index(rng, way, msl.cuckoo_index(key, way), taken)
            taken.add(filler)
            place_key(table, way, filler)
        for way in (1, 2):
            blocker = key_with_index(rng, way, msl.cuckoo_index(entry, way), taken)
            taken.add(blocker)
            place_key(table, way, blocker)
        free = msl.table_place(3, msl.cuckoo_index(entry, 3))
        self.assertFalse(table.occupied(free))
        self.assertEqual(table.plan(key), [first_slot, free])

    def test_random_fill_paths(self):
        # Dense random fills: every plan is a legal path of at most four moves,
        # the stash is used only when no such path exists, and after every
        # single write each stored key can still be found.
        rng = random.Random(6)
        table = msl.CuckooTable(2 * msl.DEFAULT_S)
        lengths = set()
        for number in range(4200):
            key = rng.getrandbits(34)
            if table.find(key) is not None:
                continue
            path = table.plan(key)
            if path is None:
                self.assertFalse(path_exists(table, key, msl.MAX_MOVES))
                break
            if path[0].stash:
                self.assertFalse(path_exists(table, key, msl.MAX_MOVES))
            else:
                lengths.add(len(path) - 1)
                self.assertLessEqual(len(path) - 1, msl.MAX_MOVES)
                self.assertEqual(len(set(path)), len(path))
                self.assertEqual(path[0].index, msl.cuckoo_index(key, path[0].way))
                for step in range(1, len(path)):
                    moved = msl.word_key(table.read(path[step - 1]))
                    self.assertNotEqual(path[step].way, path[step - 1].way)
                    self.assertEqual(path[step].index, msl.cuckoo_index(moved, path[step].way))
                self.assertFalse(table.occupied(path[-1]))
            if len(path) > 2:
                before = stored_keys(table)
                for step in range(len(path) - 1, 0, -1):
                    table.write(path[step], table.read(path[step - 1]))
                    self.assertEqual(stored_keys(table), before)
                table.write(path[0], msl.cuckoo_word(key, number, 0))
            else:
                apply_plan(table, key, path, number)
        else:
            self.fail("table never reported full")
        self.assertEqual(lengths, {0, 1, 2, 3, 4})

    def test_full_table_fails_cleanly(self):
        case = gen_cases.Case("full")
        keys = gen_cases.colliding_keys(msl.cuckoo_key(0x160, 0x21, 0x42))
        addresses = gen_cases.KeyAddresses(0x20010DB8006000000000000000000000,
                                           0xFF3E0000000000000000000080006000)
        codes = []
        for number, key in enumerate(keys):
            before = copy.deepcopy(case.model.engine)
            result = case.insert(*addresses.of(key), number)
            codes.append(result.code)
            if result.code == msl.CUCKOO_FULL:
                self.assertEqual(result.writes, [])
                self.assertTrue(case.model.engine.shadows.same_as(before.shadows))
                self.assertEqual(case.model.engine.source_counts, before.source_counts)
                break
        self.assertEqual(codes[-1], msl.CUCKOO_FULL)
        self.assertEqual(codes.count(msl.INSERTED),
                         len(gen_cases.candidate_slots(keys)) + 2 * case.stash_size)

# Case files -----------------------------------------------------------------

class CaseFileTest(unittest.TestCase):

    def test_committed_cases_are_current(self):
        for name, build in gen_cases.CASES.items():
            path = os.path.join(CASE_DIR, name + ".mem")
            with self.subTest(case=name):
                with open(path) as handle:
                    self.assertEqual(handle.read(), build().text())

    def test_committed_cases_replay(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                with open(os.path.join(CASE_DIR, name + ".mem")) as handle:
                    lines = handle.read().splitlines()
                self.assertTrue(lines[0].startswith("// generated by model/gen_cases.py"))
                self.assertEqual(lines[-1], "ff" + "0" * 94)
                self.assertEqual(gen_cases.replay(lines), [])

    def test_replay_rejects_a_wrong_record(self):
        lines = gen_cases.case_basic().text().splitlines()
        wrong_code = "%096x" % (int(lines[1], 16) ^ 1 << 368)
        wrong_place = "%096x" % (int(lines[1], 16) ^ 1 << 256)
        unplaced = "%096x" % (int(lines[1], 16) & ~(0xFFFFFFFF << 256))
        self.assertTrue(gen_cases.unpack(lines[1])["placed"] & gen_cases.LOCATED)
        self.assertEqual(gen_cases.replay(lines), [])
        self.assertEqual(len(gen_cases.replay([lines[0], wrong_code] + lines[2:])), 1)
        self.assertEqual(len(gen_cases.replay([lines[0], wrong_place] + lines[2:])), 1)
        self.assertEqual(len(gen_cases.replay([lines[0], unplaced] + lines[2:])), 1)
        self.assertNotEqual(gen_cases.replay(lines[:-1]), [])

if __name__ == "__main__":
    unittest.main()
