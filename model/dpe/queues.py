"""Flow queues"""

from collections import deque
from dataclasses import dataclass

from .admission import cells_needed

FLOWS = 256


@dataclass
class QueuedFrame:
    data: bytes
    group: int

    @property
    def cells(self):
        return cells_needed(len(self.data))


class Queues:
    """One queue of admitted frames for each flow, in arrival order."""

    def __init__(self):
        self.frames = [deque() for _ in range(FLOWS)]

    def enqueue(self, flow, data, group):
        self.frames[flow].append(QueuedFrame(bytes(data), group))

    def head(self, flow):
        return self.frames[flow][0] if self.frames[flow] else None

    def dequeue(self, flow):
        return self.frames[flow].popleft()

    def backlogged(self, flows):
        return [flow for flow in flows if self.frames[flow]]
