"""Top level"""

from dataclasses import dataclass, field

from .classifier import MAX_MOVES, OVERFLOW_ENTRIES, Classifier
from .parser import Parser, frame_key
from .slice import Slice

PORTS = 4


@dataclass
class PortCounters:
    dispatched: int = 0
    conforming: int = 0
    dropped: int = 0


@dataclass
class Top:
    """Parser, classifier and dispatch to four slices."""

    groups: int = 8
    parser: Parser = field(default_factory=Parser)
    classifier: Classifier = field(default_factory=lambda: Classifier(OVERFLOW_ENTRIES, MAX_MOVES))
    misses: int = 0

    def __post_init__(self):
        self.slices = [Slice(self.groups) for _ in range(PORTS)]
        self.ports = [PortCounters() for _ in range(PORTS)]

    def ingress(self, data, start, end, length, now):
        """One accepted ingress word; returns (port, verdict) when a frame is dispatched."""
        frame = self.parser.word(data, start, end, length)
        if frame is None:
            return None
        flow = self.classifier.lookup(frame_key(frame))
        if flow is None:
            self.misses += 1
            return None

        # Slice from the flow's top bits, flow within the slice from the rest
        port = flow >> 8
        verdict = self.slices[port].dispatch(frame, flow & 0xFF, now)
        counters = self.ports[port]
        counters.dispatched += 1
        if verdict:
            counters.conforming += 1
        else:
            counters.dropped += 1
        return port, verdict
