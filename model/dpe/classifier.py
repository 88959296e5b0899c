"""Classifier table"""

from collections import deque

KEY_BITS = 61
WAYS = 4
WAY_ENTRIES = 256
CHUNKS = 7
OVERFLOW_ENTRIES = 40
MAX_MOVES = 8


def rotate_left(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def reverse(value):
    return int(f"{value:08b}"[::-1], 2)


def chunk(key, number):
    return (key >> (8 + 8 * number)) & 0xFF


# left rotation of chunk j in way w
ROTATIONS = (
    (0, 0, 0, 0, 0, 0, 0),
    (0, 1, 2, 3, 5, 0, 0),
    (0, 3, 6, 1, 2, 0, 0),
    (0, 5, 2, 7, 7, 0, 0),
)
VLAN_CHUNK = 5


def fold(key, way):
    result = 0
    for number in range(CHUNKS):
        value = chunk(key, number)

        # Reverse the low VLAN byte, so that its low bits land on the index
        # bits that the low bits of the MAC address leave free.
        if number == VLAN_CHUNK:
            value = reverse(value)
        result ^= rotate_left(value, ROTATIONS[way][number])

    # Rotations keep the parity of the fold equal in every way, so the four
    # indices of a key would share one parity. One shifted chunk breaks it.
    if way > 0:
        result ^= chunk(key, way - 1) >> 1
    return result


def way_index(key, way):
    return (key & 0xFF) ^ fold(key, way)


def indices(key):
    return tuple(way_index(key, way) for way in range(WAYS))


class TableFull(Exception):
    pass


class Classifier:
    def __init__(self, overflow_entries, max_moves):
        self.ways = [[None] * WAY_ENTRIES for _ in range(WAYS)]
        self.overflow = {}
        self.overflow_entries = overflow_entries
        self.max_moves = max_moves
        self.writes = []
        self._indices = {}

    def indices(self, key):
        if key not in self._indices:
            self._indices[key] = indices(key)
        return self._indices[key]

    # lookup: ways first, then the overflow table
    def lookup(self, key):
        for way, index in enumerate(self.indices(key)):
            entry = self.ways[way][index]
            if entry is not None and entry[0] == key:
                return entry[1]
        return self.overflow.get(key)

    def _write(self, way, index, entry):
        self.ways[way][index] = entry
        self.writes.append((way, index, entry))

    def _find_path(self, key):
        """Shortest chain of moves that frees one of the key's slots."""
        starts = list(enumerate(self.indices(key)))
        for slot in starts:
            if self.ways[slot[0]][slot[1]] is None:
                return [slot]

        parent = {slot: None for slot in starts}
        queue = deque((slot, 0) for slot in starts)
        while queue:
            slot, moves = queue.popleft()
            if moves == self.max_moves:
                continue
            occupant = self.ways[slot[0]][slot[1]][0]
            for way, index in enumerate(self.indices(occupant)):
                target = (way, index)
                if target in parent:
                    continue
                parent[target] = slot
                if self.ways[way][index] is None:
                    path = [target]
                    while parent[path[-1]] is not None:
                        path.append(parent[path[-1]])
                    return path[::-1]
                queue.append((target, moves + 1))
        return None

    def _place(self, key, flow):
        path = self._find_path(key)
        if path is None:
            return False

        # Move entries from the free end back, writing each copy before its
        # old slot is overwritten, so every key stays visible to lookups.
        for position in range(len(path) - 1, 0, -1):
            source = path[position - 1]
            target = path[position]
            self._write(target[0], target[1], self.ways[source[0]][source[1]])
        self._write(path[0][0], path[0][1], (key, flow))
        return True

    def insert(self, key, flow):
        for way, index in enumerate(self.indices(key)):
            entry = self.ways[way][index]
            if entry is not None and entry[0] == key:
                self._write(way, index, (key, flow))
                return
        if key in self.overflow:
            self.overflow[key] = flow
            return
        if self._place(key, flow):
            return
        if len(self.overflow) < self.overflow_entries:
            self.overflow[key] = flow
            return
        raise TableFull(key)

    def delete(self, key):
        for way, index in enumerate(self.indices(key)):
            entry = self.ways[way][index]
            if entry is not None and entry[0] == key:
                self._write(way, index, None)
                self._retry_overflow()
                return
        self.overflow.pop(key, None)

    def _retry_overflow(self):
        for key, flow in list(self.overflow.items()):
            if self._place(key, flow):
                del self.overflow[key]

    def used(self):
        return sum(entry is not None for way in self.ways for entry in way)
