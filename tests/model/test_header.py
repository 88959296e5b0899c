"""DOCSIS header"""

from dpe.header import blocks_needed, crc16_x25, mac_header, modulator_words


def test_hcs_check_value():
    assert crc16_x25(b"123456789") == 0x906E


def test_header_layout():
    header = mac_header(100, dsid=0xABCDE, sequence=0x1234)
    print(f"header {header.hex()}")
    assert header[:10] == bytes([0x01, 0x06, 0x00, 0x6A, 0x95, 0x0A, 0xBC, 0xDE, 0x12, 0x34])
    hcs = crc16_x25(header[:10])
    assert header[10] == hcs & 0xFF
    assert header[11] == hcs >> 8


def test_hcs_residue():
    # A header whose HCS is right leaves the CRC's fixed residue.
    for length in (32, 68, 2000):
        assert crc16_x25(mac_header(length, 0x12345, length)) == 0x0F47


def test_words_realigned():
    frame = bytes(range(68))
    words = modulator_words(frame, dsid=7, sequence=9)
    assert len(words) == 10
    assert [start for _, start, _, _ in words] == [True] + [False] * 9
    assert [end for _, _, end, _ in words] == [False] * 9 + [True]

    # Frame byte 0 lands in byte 4 of the second word.
    second = words[1][0].to_bytes(8, "little")
    assert second[4:] == bytes([0, 1, 2, 3])
    third = words[2][0].to_bytes(8, "little")
    assert third == bytes(range(4, 12))

    # 80 bytes end on a full word, which the port gives as 0.
    assert words[-1][3] == 0
    assert modulator_words(bytes(33), 0, 0)[-1][3] == 5


def test_blocks():
    assert blocks_needed(52) == 1
    assert blocks_needed(53) == 2
    assert blocks_needed(2000) == 32
