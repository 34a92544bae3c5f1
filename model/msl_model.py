# ----------------------------------------------------------------------------
# msl_model.py
# Reference model of the lookup lanes and update engine
# ----------------------------------------------------------------------------

from collections import namedtuple
from dataclasses import dataclass, field

# Sizes ----------------------------------------------------------------------

FOLD_POLYS     = (0x07, 0x1D)
CUCKOO_POLYS   = (0x233, 0x3D9, 0x175, 0x2B9)
ADDRESS_BITS   = 128
KEY_BITS       = 34
FOLD_SLOTS     = 1024
FOLD_ROWS      = 256
STASH_BASE     = 1024
CUCKOO_WAYS    = 4
CUCKOO_ENTRIES = 1024
MAX_MOVES      = 4
COUNT_LIMIT    = 8191
ID_SPACE       = 2048
DEFAULT_S      = 20

# Opcodes and result codes ---------------------------------------------------

OP_INSERT = 1
OP_DELETE = 2

INSERTED       = 0
UPDATED        = 1
DELETED        = 2
NOT_FOUND      = 3
ZERO_ADDRESS   = 4
FOLD_FULL      = 5
CUCKOO_FULL    = 6
BAD_OPCODE     = 7
COUNT_OVERFLOW = 8

# Lookup status bits ---------------------------------------------------------

STATUS_SOURCE_MISS = 0x1
STATUS_GROUP_MISS  = 0x2
STATUS_SLOT        = 0x4

# Hashes ---------------------------------------------------------------------

def crc(value, size, width, poly):
    """Remainder of value * x^width divided by the polynomial, MSB first."""
    mask = (1 << width) - 1
    remainder = 0
    for position in range(size - 1, -1, -1):
        feedback = ((remainder >> (width - 1)) ^ (value >> position)) & 1
        remainder = (remainder << 1) & mask
        if feedback:
            remainder ^= poly
    return remainder


class LinearCrc:
    """Byte-table form of crc(), exact because the CRC is linear with init 0."""

    def __init__(self, size, width, poly):
        self.size = size
        self.width = width
        self.poly = poly
        units = [crc(1 << bit, size, width, poly) for bit in range(size)]
        self.tables = []
        for shift in range(0, size, 8):
            table = [0] * 256
            for byte in range(1, 256):
                low = (byte & -byte).bit_length() - 1
                bit = shift + low
                table[byte] = table[byte & (byte - 1)] ^ (units[bit] if bit < size else 0)
            self.tables.append(table)

    def __call__(self, value):
        result = 0
        for table in self.tables:
            result ^= table[value & 0xFF]
            value >>= 8
        return result


FOLD_HASHES   = tuple(LinearCrc(ADDRESS_BITS, 8, poly) for poly in FOLD_POLYS)
CUCKOO_HASHES = tuple(LinearCrc(KEY_BITS, 10, poly) for poly in CUCKOO_POLYS)


def fold_row(address, way):
    return FOLD_HASHES[way](address)


def cuckoo_index(key, way):
    return CUCKOO_HASHES[way](key)


def fold_candidates(address):
    """Candidate IDs {way, bank, row} in allocation order."""
    row0 = FOLD_HASHES[0](address)
    row1 = FOLD_HASHES[1](address)
    return (row0, 0x100 | row0, 0x200 | row1, 0x300 | row1)

# Cuckoo words ---------------------------------------------------------------

def cuckoo_key(vlan, source_id, group_id):
    return (vlan & 0xFFF) << 22 | (source_id & 0x7FF) << 11 | (group_id & 0x7FF)


def split_key(key):
    return key >> 22 & 0xFFF, key >> 11 & 0x7FF, key & 0x7FF


def parity(value):
    return bin(value).count("1") & 1


def cuckoo_word(key, index, flags):
    word = 1 << 62 | key << 28 | (index & 0xFFFF) << 12 | (flags & 0xFFF)
    return parity(word) << 63 | word


def word_valid(word):
    return word >> 62 & 1


def word_key(word):
    return word >> 28 & ((1 << KEY_BITS) - 1)


def word_index(word):
    return word >> 12 & 0xFFFF


def word_flags(word):
    return word & 0xFFF

# Tables ---------------------------------------------------------------------

Place = namedtuple("Place", "stash way index")


def table_place(way, index):
    return Place(False, way, index)


def stash_place(entry):
    return Place(True, 0, entry)


def location_word(place):
    """RESULT_LOC value: entry index, way, in-stash bit."""
    return int(place.stash) << 12 | place.way << 10 | place.index


class FoldTable:
    """Slots by ID (zero is empty) and a stash of S addresses."""

    def __init__(self, stash_size):
        self.slots = [0] * FOLD_SLOTS
        self.stash = [0] * stash_size

    def read(self, fold_id):
        if fold_id >= STASH_BASE:
            return self.stash[fold_id - STASH_BASE]
        return self.slots[fold_id]

    def write(self, fold_id, address):
        if fold_id >= STASH_BASE:
            self.stash[fold_id - STASH_BASE] = address
        else:
            self.slots[fold_id] = address

    def find(self, address):
        if address == 0:
            return None
        for fold_id in fold_candidates(address):
            if self.slots[fold_id] == address:
                return fold_id
        for entry, stored in enumerate(self.stash):
            if stored == address:
                return STASH_BASE + entry
        return None

    def free_id(self, address):
        """First free candidate slot, else the lowest free stash entry."""
        for fold_id in fold_candidates(address):
            if self.slots[fold_id] == 0:
                return fold_id
        for entry, stored in enumerate(self.stash):
            if stored == 0:
                return STASH_BASE + entry
        return None


class CuckooTable:
    """Four ways of 1024 words and a stash of 2S words."""

    def __init__(self, stash_size):
        self.ways = [[0] * CUCKOO_ENTRIES for _ in range(CUCKOO_WAYS)]
        self.stash = [0] * stash_size

    def read(self, place):
        if place.stash:
            return self.stash[place.index]
        return self.ways[place.way][place.index]

    def write(self, place, word):
        if place.stash:
            self.stash[place.index] = word
        else:
            self.ways[place.way][place.index] = word

    def occupied(self, place):
        return word_valid(self.read(place)) == 1

    def find(self, key):
        for way in range(CUCKOO_WAYS):
            index = CUCKOO_HASHES[way](key)
            word = self.ways[way][index]
            if word_valid(word) and word_key(word) == key:
                return table_place(way, index)
        for entry, word in enumerate(self.stash):
            if word_valid(word) and word_key(word) == key:
                return stash_place(entry)
        return None

    def plan(self, key):
        """Places for a new key, or None when the table and stash are full.

        A table placement is the path [p0, p1, ... pk]: the key goes to p0, and
        the entry at p(i-1) moves to pi. pk is free. A stash placement is a
        single stash place.
        """
        candidates = [table_place(way, CUCKOO_HASHES[way](key)) for way in range(CUCKOO_WAYS)]

        # Level 0
        for place in candidates:
            if not self.occupied(place):
                return [place]

        # Bounded path search
        for place in candidates:
            path = self._extend([place])
            if path is not None:
                return path

        # Stash
        for entry, word in enumerate(self.stash):
            if not word_valid(word):
                return [stash_place(entry)]
        return None

    def _extend(self, path):
        # path[-1] holds the entry displaced last. It may move to a free
        # alternative, or, while fewer than MAX_MOVES entries are displaced,
        # push the occupant of an alternative further on.
        last = path[-1]
        entry_key = word_key(self.ways[last.way][last.index])
        alternatives = []
        for way in range(CUCKOO_WAYS):
            if way == last.way:
                continue
            place = table_place(way, CUCKOO_HASHES[way](entry_key))
            if place not in path:
                alternatives.append(place)

        for place in alternatives:
            if not self.occupied(place):
                return path + [place]

        if len(path) < MAX_MOVES:
            for place in alternatives:
                found = self._extend(path + [place])
                if found is not None:
                    return found
        return None

# Write bus ------------------------------------------------------------------

@dataclass
class LaneWrite:
    """One write bus transfer, committed in one update slot."""
    fold_en:       int = 0
    fold_table:    int = 0
    fold_id:       int = 0
    fold_data:     int = 0
    cuckoo_en:     int = 0
    cuckoo_stash:  int = 0
    cuckoo_way:    int = 0
    cuckoo_index:  int = 0
    cuckoo_data:   int = 0


def fold_write(table, fold_id, address):
    return LaneWrite(fold_en=1, fold_table=table, fold_id=fold_id, fold_data=address)


def cuckoo_write(place, word):
    return LaneWrite(cuckoo_en=1, cuckoo_stash=int(place.stash), cuckoo_way=place.way,
                     cuckoo_index=place.index, cuckoo_data=word)


class Tables:
    """Source, group and cuckoo tables as held by a lane or by the shadows."""

    def __init__(self, stash_size=DEFAULT_S):
        self.stash_size = stash_size
        self.fold = (FoldTable(stash_size), FoldTable(stash_size))
        self.cuckoo = CuckooTable(2 * stash_size)

    def apply(self, write):
        if write.fold_en:
            self.fold[write.fold_table].write(write.fold_id, write.fold_data)
        if write.cuckoo_en:
            if write.cuckoo_stash:
                place = stash_place(write.cuckoo_index)
            else:
                place = table_place(write.cuckoo_way, write.cuckoo_index)
            self.cuckoo.write(place, write.cuckoo_data)

    def same_as(self, other):
        return (self.fold[0].__dict__ == other.fold[0].__dict__
                and self.fold[1].__dict__ == other.fold[1].__dict__
                and self.cuckoo.__dict__ == other.cuckoo.__dict__)

# Lane lookup ----------------------------------------------------------------

LookupResult = namedtuple("LookupResult", "hit index status")


class Lane(Tables):

    def lookup(self, vlan, source, group, slot=False, clearing=False):
        if slot:
            return LookupResult(0, 0, STATUS_SLOT)
        if clearing:
            return LookupResult(0, 0, STATUS_SOURCE_MISS | STATUS_GROUP_MISS)

        source_id = self.fold[0].find(source)
        group_id = self.fold[1].find(group)
        status = 0
        if source_id is None:
            status |= STATUS_SOURCE_MISS
        if group_id is None:
            status |= STATUS_GROUP_MISS
        if status:
            return LookupResult(0, 0, status)

        place = self.cuckoo.find(cuckoo_key(vlan, source_id, group_id))
        if place is None:
            return LookupResult(0, 0, 0)
        return LookupResult(1, word_index(self.cuckoo.read(place)), 0)

# Update engine --------------------------------------------------------------

@dataclass
class CommandResult:
    code:      int
    source_id: int = None
    group_id:  int = None
    location:  Place = None
    writes:    list = field(default_factory=list)

    def result_word(self):
        """RESULT value; IDs read 0 where the command has none."""
        return (self.code | (self.source_id or 0) << 4 | (self.group_id or 0) << 15)


class Engine:
    """Plans commands on the shadows and counts, and lists the lane writes."""

    def __init__(self, stash_size=DEFAULT_S):
        self.shadows = Tables(stash_size)
        self.source_counts = [0] * ID_SPACE
        self.group_counts = [0] * ID_SPACE

    def command(self, opcode, vlan, source, group, index=0, flags=0):
        vlan &= 0xFFF
        index &= 0xFFFF
        flags &= 0xFFF
        if opcode == OP_INSERT:
            handler = self._insert
        elif opcode == OP_DELETE:
            handler = self._delete
        else:
            return CommandResult(BAD_OPCODE)
        if source == 0 or group == 0:
            return CommandResult(ZERO_ADDRESS)

        result = handler(vlan, source, group, index, flags)
        for write in result.writes:
            self.shadows.apply(write)
        return result

    def _insert(self, vlan, source, group, index, flags):
        source_table, group_table = self.shadows.fold
        cuckoo = self.shadows.cuckoo
        source_id = source_table.find(source)
        group_id = group_table.find(group)

        # Key already stored
        if source_id is not None and group_id is not None:
            key = cuckoo_key(vlan, source_id, group_id)
            place = cuckoo.find(key)
            if place is not None:
                write = cuckoo_write(place, cuckoo_word(key, index, flags))
                return CommandResult(UPDATED, source_id, group_id, place, [write])

        # New IDs
        writes = []
        if source_id is None:
            source_id = source_table.free_id(source)
            if source_id is None:
                return CommandResult(FOLD_FULL)
            writes.append(fold_write(0, source_id, source))
        if group_id is None:
            group_id = group_table.free_id(group)
            if group_id is None:
                return CommandResult(FOLD_FULL)
            writes.append(fold_write(1, group_id, group))

        # Cuckoo placement
        key = cuckoo_key(vlan, source_id, group_id)
        path = cuckoo.plan(key)
        if path is None:
            return CommandResult(CUCKOO_FULL)

        # Counts
        if (self.source_counts[source_id] >= COUNT_LIMIT
                or self.group_counts[group_id] >= COUNT_LIMIT):
            return CommandResult(COUNT_OVERFLOW)
        self.source_counts[source_id] += 1
        self.group_counts[group_id] += 1

        # Moves from the free end, then the key
        for step in range(len(path) - 1, 0, -1):
            writes.append(cuckoo_write(path[step], cuckoo.read(path[step - 1])))
        writes.append(cuckoo_write(path[0], cuckoo_word(key, index, flags)))
        return CommandResult(INSERTED, source_id, group_id, path[0], writes)

    def _delete(self, vlan, source, group, index, flags):
        source_id = self.shadows.fold[0].find(source)
        group_id = self.shadows.fold[1].find(group)
        if source_id is None or group_id is None:
            return CommandResult(NOT_FOUND)
        place = self.shadows.cuckoo.find(cuckoo_key(vlan, source_id, group_id))
        if place is None:
            return CommandResult(NOT_FOUND)

        writes = [cuckoo_write(place, 0)]
        self.source_counts[source_id] -= 1
        self.group_counts[group_id] -= 1
        if self.source_counts[source_id] == 0:
            writes.append(fold_write(0, source_id, 0))
        if self.group_counts[group_id] == 0:
            writes.append(fold_write(1, group_id, 0))
        return CommandResult(DELETED, source_id, group_id, place, writes)

# Block ----------------------------------------------------------------------

class Model:
    """Engine and one lane; all four lanes receive the same writes."""

    def __init__(self, stash_size=DEFAULT_S):
        self.engine = Engine(stash_size)
        self.lane = Lane(stash_size)

    def command(self, opcode, vlan, source, group, index=0, flags=0):
        result = self.engine.command(opcode, vlan, source, group, index, flags)
        for write in result.writes:
            self.lane.apply(write)
        return result

    def insert(self, vlan, source, group, index=0, flags=0):
        return self.command(OP_INSERT, vlan, source, group, index, flags)

    def delete(self, vlan, source, group):
        return self.command(OP_DELETE, vlan, source, group)

    def lookup(self, vlan, source, group, slot=False, clearing=False):
        return self.lane.lookup(vlan, source, group, slot, clearing)
