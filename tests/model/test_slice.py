"""Slice from dispatch to modulator"""

from dpe.header import crc16_x25
from dpe.slice import Slice


def configured_slice():
    port = Slice(groups=4)
    port.set_bucket(12, rate=16 * 64, depth=4, now=0)
    port.set_flow(12, dsid=0x54321, quantum=2000, sequence=0xFFFE)
    port.set_group(12, 2)
    port.set_channels(2, 1 << 32)
    return port


def test_frame_through_slice():
    port = configured_slice()
    frames = [bytes([n]) * 100 for n in range(3)]
    assert all(port.dispatch(frame, 12, now=100) for frame in frames)
    assert port.admission.held[2] == 12
    assert port.send() is None

    port.credit_return(32, 6)
    sequences = []
    for frame in frames:
        sent = port.send()
        assert sent.channel == 32
        data = b"".join(word.to_bytes(8, "little") for word, _, _, _ in sent.words)
        header = data[:12]
        assert crc16_x25(header) == 0x0F47
        assert header[5:8] == bytes([0x05, 0x43, 0x21])
        assert data[12:112] == frame
        sequences.append(int.from_bytes(header[8:10], "big"))
    print(f"sequence numbers {sequences}")
    assert sequences == [0xFFFE, 0xFFFF, 0x0000]
    assert port.flows[12].sequence == 1
    assert port.admission.free == 256
    assert port.credits.blocks[32] == 0


def test_tokens_decide():
    port = configured_slice()
    assert port.dispatch(bytes(2000), 12, now=40)
    assert not port.dispatch(bytes(600), 12, now=40)
    assert port.dispatch(bytes(600), 12, now=50)
    counters = port.admission.counters
    assert (counters.conforming, counters.token_drops) == (2, 1)


def test_quantum_below_minimum_refused():
    port = Slice()
    try:
        port.set_flow(1, dsid=1, quantum=1999)
    except ValueError:
        return
    raise AssertionError("a quantum of 1,999 bytes was taken")


def test_credit_quiet_after_init():
    port = configured_slice()
    port.credit_return(32, 9, cycle=90)
    port.credit_init(cycle=100)
    assert port.credits.blocks[32] == 0

    # returns in the pulse's cycle and the 16 after it are ignored
    for cycle in range(100, 117):
        port.credit_return(32, 4, cycle=cycle)
    assert port.credits.blocks[32] == 0

    # the free space report from the 17th cycle on counts
    port.credit_return(32, 48, cycle=117)
    assert port.credits.blocks[32] == 48


def test_group_change_under_traffic():
    port = configured_slice()
    port.set_channels(1, 1 << 5)
    early = [bytes([n]) * 300 for n in range(4)]
    late = [bytes([n + 4]) * 300 for n in range(4)]
    port.set_bucket(12, rate=16 * 64, depth=64, now=0)
    assert all(port.dispatch(frame, 12, now=100) for frame in early)
    assert port.admission.held[2] == 40

    # move the flow to group 1 with its frames still queued
    port.set_group(12, 1)
    assert all(port.dispatch(frame, 12, now=100) for frame in late)
    assert port.admission.held[2] == 40
    assert port.admission.held[1] == 40

    port.credit_return(32, 255)
    port.credit_return(5, 255)
    sent = [port.send() for _ in range(8)]
    assert [s.channel for s in sent] == [32] * 4 + [5] * 4
    payloads = [b"".join(word.to_bytes(8, "little") for word, _, _, _ in s.words)[12:312] for s in sent]
    assert payloads == early + late
    assert port.admission.held == [0, 0, 0, 0]
    assert port.admission.free == 256
