"""Channel credits"""

CHANNELS = 34
CREDIT_LIMIT = 4095
QUIET_CYCLES = 16


class Credits:
    """Credit of each downstream channel in 64-byte blocks."""

    def __init__(self):
        self.blocks = [0] * CHANNELS
        self.quiet_until = None

    def initialize(self, cycle=0):
        """The pulse of mod_credit_init in this cycle: every channel starts
        from zero, and returns up to QUIET_CYCLES cycles later are ignored."""
        self.blocks = [0] * CHANNELS
        self.quiet_until = cycle + QUIET_CYCLES

    def give_back(self, channel, blocks, cycle=None):
        if channel >= CHANNELS:
            return
        if cycle is not None and self.quiet_until is not None and cycle <= self.quiet_until:
            return
        self.blocks[channel] = min(CREDIT_LIMIT, self.blocks[channel] + blocks)

    def covers(self, channel, blocks):
        return self.blocks[channel] >= blocks

    def take(self, channel, blocks):
        assert self.blocks[channel] >= blocks
        self.blocks[channel] -= blocks
