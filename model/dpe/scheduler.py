"""Deficit round robin and channel choice"""

from dataclasses import dataclass, field

from .credit import CHANNELS
from .header import blocks_needed

FLOWS = 256
MIN_QUANTUM = 2000
DEFICIT_LIMIT = 1999


@dataclass
class Group:
    channels: int = 0
    last_channel: int = CHANNELS - 1
    last_flow: int = FLOWS - 1
    flow: int = None
    deficit: int = 0
    fresh: bool = False


@dataclass
class Decision:
    flow: int
    group: int
    channel: int
    blocks: int


@dataclass
class Scheduler:
    """Picks the next frame of a slice: groups in turn, DRR within each."""

    groups: int
    quantum: list = field(default_factory=lambda: [0] * FLOWS)
    deficit: list = field(default_factory=lambda: [0] * FLOWS)
    state: list = field(default_factory=list)
    last_group: int = -1

    def __post_init__(self):
        self.state = [Group() for _ in range(self.groups)]
        self.last_group = self.groups - 1

    def _next_flow(self, group, waiting):
        """The waiting flow after the one visited last, wrapping at 255."""
        state = self.state[group]
        ordered = sorted(waiting)
        for flow in ordered:
            if flow > state.last_flow:
                return flow
        return ordered[0]

    def _end_visit(self, state, kept):
        """Keep the deficit only when the next head is longer than it."""
        self.deficit[state.flow] = min(state.deficit, DEFICIT_LIMIT) if kept else 0
        state.flow = None

    def _candidate(self, group, queues, members):
        """Settle the group's visit and give its flow and head, if any."""
        state = self.state[group]
        waiting = [flow for flow in members if queues.head(flow) is not None]
        ended = None
        if state.flow is not None:
            head = queues.head(state.flow)
            # A head admitted under another group belongs to that group's visits.
            if head is not None and head.group != group:
                head = None
            if head is not None and (state.fresh or state.deficit >= len(head.data)):
                return state.flow, head
            ended = state.flow
            self._end_visit(state, kept=head is not None)
        if not waiting:
            return None

        # Start a visit with a new quantum, in place and from no deficit if
        # the flow is alone
        flow = self._next_flow(group, waiting)
        if flow == ended:
            self.deficit[flow] = 0
        state.flow = flow
        state.last_flow = flow
        state.deficit = self.deficit[flow] + self.quantum[flow]
        state.fresh = True
        return flow, queues.head(flow)

    def _channel(self, group, blocks, credits):
        state = self.state[group]
        for step in range(1, CHANNELS + 1):
            channel = (state.last_channel + step) % CHANNELS
            if state.channels >> channel & 1 and credits.covers(channel, blocks):
                return channel
        return None

    def decide(self, queues, members, credits):
        """One decision. members[g] lists the flows whose frames are in group g."""
        for step in range(1, self.groups + 1):
            group = (self.last_group + step) % self.groups
            found = self._candidate(group, queues, members[group])
            if found is None:
                continue
            flow, head = found
            blocks = blocks_needed(len(head.data))
            channel = self._channel(group, blocks, credits)
            if channel is None:
                continue

            # Commit the frame: credit, deficit and round-robin pointers
            state = self.state[group]
            credits.take(channel, blocks)
            state.deficit = max(0, state.deficit - len(head.data))
            state.fresh = False
            state.last_channel = channel
            self.last_group = group
            return Decision(flow, group, channel, blocks)
        return None
