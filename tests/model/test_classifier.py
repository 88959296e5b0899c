"""Classifier hash and table"""

import random

import classifier_trial
from dpe import classifier
from dpe.classifier import Classifier, TableFull, ROTATIONS, OVERFLOW_ENTRIES, MAX_MOVES


def bit(value, position):
    return (value >> position) & 1


def index_by_bits(key, way):
    """Index bit b as the XOR of key bits, written from the fold's equation."""
    index = 0
    for b in range(8):
        value = bit(key, b)
        for number in range(7):
            position = (b - ROTATIONS[way][number]) % 8
            if number == 5:
                position = 7 - position
            value ^= bit(key, 8 + 8 * number + position)
        if way > 0 and b < 7:
            value ^= bit(key, 8 + 8 * (way - 1) + b + 1)
        index |= value << b
    return index


def gf2_rank(rows):
    rank = 0
    rows = list(rows)
    while rows:
        pivot = rows.pop()
        if pivot == 0:
            continue
        rank += 1
        low = pivot & -pivot
        rows = [row ^ pivot if row & low else row for row in rows]
    return rank


def index_matrix(index_function):
    rows = []
    for way in range(4):
        for b in range(8):
            row = 0
            for position in range(61):
                row |= bit(index_function(1 << position, way), b) << position
            rows.append(row)
    return rows


def test_fold_matches_bit_equation():
    generator = random.Random(1)
    for _ in range(2000):
        key = generator.getrandbits(61)
        for way in range(4):
            assert classifier.way_index(key, way) == index_by_bits(key, way)


def test_known_indices():
    key = 0x1064_001A_2B3C_4D5E
    print(f"key {key:#x} indices {classifier.indices(key)}")
    assert classifier.indices(key) == (0x28, 0x07, 0x24, 0x16)
    assert classifier.indices(0x1F0E_D2C3_B4A5_9687) == (0x7E, 0xE8, 0xE0, 0xCA)
    assert classifier.indices(0) == (0, 0, 0, 0)
    assert classifier.indices(0x5A) == (0x5A,) * 4


def test_indices_are_independent():
    assert gf2_rank(index_matrix(classifier.way_index)) == 32


def test_rotations_alone_share_parity():
    def rotations_only(key, way):
        index = key & 0xFF
        for number in range(7):
            value = classifier.chunk(key, number)
            if number == 5:
                value = classifier.reverse(value)
            index ^= classifier.rotate_left(value, ROTATIONS[way][number])
        return index

    assert gf2_rank(index_matrix(rotations_only)) < 32


def test_every_key_found_after_insertion():
    generator = random.Random(7)
    table = Classifier(OVERFLOW_ENTRIES, MAX_MOVES)
    installed = {}
    for flow in range(1024):
        key = generator.getrandbits(61)
        table.insert(key, flow)
        installed[key] = flow
        if flow % 64 == 63:
            for known, known_flow in installed.items():
                assert table.lookup(known) == known_flow
    assert table.lookup(generator.getrandbits(61)) is None
    print(f"overflow used {len(table.overflow)} of {OVERFLOW_ENTRIES}")


def test_move_order_is_hitless():
    generator = random.Random(11)
    table = Classifier(OVERFLOW_ENTRIES, MAX_MOVES)
    installed = {}
    chains = 0
    for flow in range(1024):
        key = generator.getrandbits(61)
        before = [list(way) for way in table.ways]
        overflow_before = dict(table.overflow)
        table.writes.clear()
        table.insert(key, flow)
        if len(table.writes) > 1:
            chains += 1
            replay = before
            for way, index, entry in table.writes:
                replay[way][index] = entry
                for known, known_flow in installed.items():
                    hits = [replay[w][i] for w, i in enumerate(table.indices(known))]
                    assert (known, known_flow) in hits or overflow_before.get(known) == known_flow
        installed[key] = flow
    print(f"{chains} insertions needed moves")
    assert chains > 0


def test_delete_returns_overflow_keys():
    generator = random.Random(3)
    table = Classifier(OVERFLOW_ENTRIES, MAX_MOVES)
    keys = [generator.getrandbits(61) for _ in range(1024)]
    for flow, key in enumerate(keys):
        table.insert(key, flow)
    parked = len(table.overflow)
    for key in keys[:64]:
        table.delete(key)
    print(f"overflow {parked} before deletes, {len(table.overflow)} after")
    assert parked > 0
    assert len(table.overflow) == 0
    for flow, key in enumerate(keys):
        expected = None if flow < 64 else flow
        assert table.lookup(key) == expected


def test_full_table_refuses():
    generator = random.Random(5)
    table = Classifier(0, MAX_MOVES)
    refused = 0
    for flow in range(1024):
        try:
            table.insert(generator.getrandbits(61), flow)
        except TableFull:
            refused += 1
    assert refused == 1024 - table.used()
    assert refused > 0


def test_short_trial():
    results = [classifier_trial.run_trial((2026, trial, 1024, MAX_MOVES)) for trial in range(20)]
    worst = max(overflow for overflow, _, _ in results)
    print(f"worst overflow in 20 trials: {worst}")
    assert all(lost == 0 for _, _, lost in results)
    assert worst <= OVERFLOW_ENTRIES
