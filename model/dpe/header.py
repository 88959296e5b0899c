"""DOCSIS header insertion"""

HEADER_BYTES = 12
EXTENDED_HEADER_BYTES = 6
FC_PACKET_WITH_EHDR = 0x01
EH_DS_SERVICE = 0x95
BLOCK_BYTES = 64


def crc16_x25(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc ^ 0xFFFF


def mac_header(length, dsid, sequence):
    """The 12 bytes put in front of an Ethernet frame of length bytes."""
    body = bytes([
        FC_PACKET_WITH_EHDR,
        EXTENDED_HEADER_BYTES,
        (length + EXTENDED_HEADER_BYTES) >> 8,
        (length + EXTENDED_HEADER_BYTES) & 0xFF,
        EH_DS_SERVICE,
        (dsid >> 16) & 0x0F,
        (dsid >> 8) & 0xFF,
        dsid & 0xFF,
        (sequence >> 8) & 0xFF,
        sequence & 0xFF,
    ])

    # The HCS goes low byte first, as the CRC is sent reflected.
    hcs = crc16_x25(body)
    return body + bytes([hcs & 0xFF, hcs >> 8])


def blocks_needed(length):
    return -(-(length + HEADER_BYTES) // BLOCK_BYTES)


def to_words(data):
    """Cut bytes into 64-bit words, byte k in bits 8k+7 to 8k."""
    words = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        words.append(int.from_bytes(chunk.ljust(8, b"\0"), "little"))
    return words


def modulator_words(frame, dsid, sequence):
    """Words on the modulator port as (data, start, end, last_bytes)."""
    data = mac_header(len(frame), dsid, sequence) + bytes(frame)
    words = to_words(data)
    last_bytes = len(data) % 8
    result = []
    for number, word in enumerate(words):
        end = number == len(words) - 1
        result.append((word, number == 0, end, last_bytes if end else 0))
    return result
