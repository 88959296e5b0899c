"""Top from ingress to dispatch"""

from dpe.header import to_words
from dpe.parser import frame_key
from dpe.top import Top

MAC = bytes([0x00, 0x1A, 0x2B, 0x3C, 0x4D, 0x5E])


def frame(length, vlan=None, mac=MAC):
    body = mac + bytes(6)
    if vlan is not None:
        body += bytes([0x81, 0x00, vlan >> 8, vlan & 0xFF])
    return (body + bytes(length))[:length]


def send(top, data, length=None, now=0, cut=0):
    words = to_words(data)[:len(to_words(data)) - cut]
    result = None
    for number, word in enumerate(words):
        start = number == 0
        end = number == len(words) - 1 and cut == 0
        result = top.ingress(word, start, end, length if length is not None else len(data), now) or result
    return result


def test_key():
    assert frame_key(frame(64)) == 0x001A_2B3C_4D5E
    assert frame_key(frame(64, vlan=0x2064)) == 0x1064_001A_2B3C_4D5E


def test_classified_frames_reach_their_slice():
    top = Top()
    top.classifier.insert(frame_key(frame(64, vlan=100)), 0x2C5)
    port = top.slices[2]
    port.set_bucket(0xC5, rate=1024, depth=8, now=0)
    assert send(top, frame(64, vlan=100), now=100) == (2, True)
    assert send(top, frame(64, vlan=101), now=100) is None
    assert top.misses == 1
    assert top.ports[2].dispatched == 1
    assert top.ports[2].conforming == 1
    assert len(port.queues.frames[0xC5]) == 1


def test_parser_drops():
    top = Top()
    top.classifier.insert(frame_key(frame(64)), 1)
    top.slices[0].set_bucket(1, rate=1024, depth=8, now=0)
    assert send(top, frame(31)) is None
    assert send(top, frame(2001)) is None
    assert top.parser.counters.length_drops == 2

    # A word count that disagrees with the length, cut short or too long
    assert send(top, frame(64), length=72) is None
    assert send(top, frame(64), cut=1) is None
    assert send(top, frame(64), now=5) == (0, True)
    assert top.parser.counters.malformed == 2

    # A word with no frame open
    top.ingress(0, False, True, 0, 0)
    assert top.parser.counters.stray_words == 1


def test_missing_end_counts_at_last_word():
    top = Top()
    words = to_words(frame(72))
    for number, word in enumerate(words[:8]):
        top.ingress(word, number == 0, False, 64, 0)
    assert top.parser.counters.malformed == 1

    # The rest of the frame up to its end is skipped, not counted as stray.
    top.ingress(words[8], False, True, 0, 0)
    assert top.parser.counters.malformed == 1
    assert top.parser.counters.stray_words == 0
