"""Slice"""

from dataclasses import dataclass

from .admission import Admission
from .credit import Credits
from .header import modulator_words
from .queues import Queues
from .scheduler import MIN_QUANTUM, Scheduler
from .shaper import Shaper

FLOWS = 256
SEQUENCE_MODULUS = 1 << 16


@dataclass
class FlowEntry:
    dsid: int = 0
    sequence: int = 0


@dataclass
class Sent:
    flow: int
    channel: int
    words: list


class Slice:
    """One RF port: shaper, admission, queues, scheduler and header insertion."""

    def __init__(self, groups=8):
        self.groups = groups
        self.shaper = Shaper()
        self.admission = Admission(groups)
        self.queues = Queues()
        self.scheduler = Scheduler(groups)
        self.credits = Credits()
        self.flow_group = [0] * FLOWS
        self.flows = [FlowEntry() for _ in range(FLOWS)]

    # configuration from the ring
    def set_bucket(self, flow, rate, depth, now):
        self.shaper.configure(flow, rate, depth, now)

    def set_flow(self, flow, dsid, quantum, sequence=None):
        if quantum < MIN_QUANTUM:
            raise ValueError("quantum below 2,000 bytes")
        self.flows[flow].dsid = dsid
        self.scheduler.quantum[flow] = quantum
        if sequence is not None:
            self.flows[flow].sequence = sequence

    def set_group(self, flow, group):
        self.flow_group[flow] = group

    def set_channels(self, group, channels):
        self.scheduler.state[group].channels = channels

    def set_group_limit(self, group, cells):
        self.admission.limits[group] = cells

    # dispatch port
    def dispatch(self, frame, flow, now):
        """A frame at the dispatch pins; returns the verdict."""
        group = self.flow_group[flow]
        covered = self.shaper.covers(flow, len(frame), now)
        admitted = self.admission.decide(covered, len(frame), group)
        if admitted:
            self.shaper.take(flow, len(frame))
            self.queues.enqueue(flow, frame, group)
        return admitted

    # modulator port
    def send(self):
        """The next frame on the modulator port, or None."""
        members = [[] for _ in range(self.groups)]
        for flow in range(FLOWS):
            head = self.queues.head(flow)
            if head is not None:
                members[head.group].append(flow)
        decision = self.scheduler.decide(self.queues, members, self.credits)
        if decision is None:
            return None

        frame = self.queues.dequeue(decision.flow)
        self.admission.release(frame.group, frame.cells)
        entry = self.flows[decision.flow]
        words = modulator_words(frame.data, entry.dsid, entry.sequence)
        entry.sequence = (entry.sequence + 1) % SEQUENCE_MODULUS
        return Sent(decision.flow, decision.channel, words)

    def credit_init(self, cycle):
        """The slice's pulse of mod_credit_init after its sweep."""
        self.credits.initialize(cycle)

    def credit_return(self, channel, blocks, cycle=None):
        self.credits.give_back(channel, blocks, cycle)
