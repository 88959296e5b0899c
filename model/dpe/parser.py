"""Frame parser"""

from dataclasses import dataclass, field

MIN_FRAME_BYTES = 32
MAX_FRAME_BYTES = 2000
VLAN_TYPE = (0x81, 0x00)


def frame_key(frame):
    """The 61-bit classification key of a frame's bytes."""
    key = int.from_bytes(frame[0:6], "big")
    if tuple(frame[12:14]) == VLAN_TYPE:
        vlan = int.from_bytes(frame[14:16], "big") & 0xFFF
        key |= (vlan << 48) | (1 << 60)
    return key


@dataclass
class ParserCounters:
    length_drops: int = 0
    malformed: int = 0
    stray_words: int = 0


@dataclass
class Parser:
    """Takes ingress words and gives whole, well-formed frames."""

    counters: ParserCounters = field(default_factory=ParserCounters)
    words: list = field(default_factory=list)
    claimed: int = 0
    mode: str = "idle"

    def word(self, data, start, end, length=0):
        """One accepted word; returns the frame's bytes when a good frame ends."""
        if start:
            if self.mode == "write":
                self.counters.malformed += 1
            self.mode = "write"
            self.claimed = length
            self.words = []
            if not MIN_FRAME_BYTES <= length <= MAX_FRAME_BYTES:
                self.counters.length_drops += 1
                self.mode = "skip"
        elif self.mode == "idle":
            self.counters.stray_words += 1
            return None

        # Skip the rest of a dropped frame up to its end
        if self.mode == "skip":
            if end:
                self.mode = "idle"
            return None

        self.words.append(data)
        expected = -(-self.claimed // 8)
        if end != (len(self.words) == expected):
            self.counters.malformed += 1
            self.mode = "idle" if end else "skip"
            return None
        if not end:
            return None

        self.mode = "idle"
        raw = b"".join(word.to_bytes(8, "little") for word in self.words)
        return raw[:self.claimed]
