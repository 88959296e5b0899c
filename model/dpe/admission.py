"""Admission to the cell buffer"""

from dataclasses import dataclass, field

CELLS = 256
CELL_BYTES = 32


def cells_needed(length):
    return -(-length // CELL_BYTES)


@dataclass
class AdmissionCounters:
    conforming: int = 0
    token_drops: int = 0
    cell_drops: int = 0
    group_drops: int = 0


@dataclass
class Admission:
    """Free cells of the slice and the cells held by each bonding group."""

    groups: int
    free: int = CELLS
    held: list = field(default_factory=list)
    limits: list = field(default_factory=list)
    counters: AdmissionCounters = field(default_factory=AdmissionCounters)

    def __post_init__(self):
        self.held = [0] * self.groups
        self.limits = [CELLS] * self.groups

    def decide(self, tokens_cover, length, group):
        """Count the verdict by the first failed check, and take the cells."""
        cells = cells_needed(length)
        if not tokens_cover:
            self.counters.token_drops += 1
            return False
        if self.free < cells:
            self.counters.cell_drops += 1
            return False
        if self.held[group] + cells > self.limits[group]:
            self.counters.group_drops += 1
            return False
        self.free -= cells
        self.held[group] += cells
        self.counters.conforming += 1
        return True

    def release(self, group, cells):
        self.free += cells
        self.held[group] -= cells
        assert self.free <= CELLS and self.held[group] >= 0
