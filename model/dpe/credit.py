"""Channel credits"""

CHANNELS = 34
CREDIT_LIMIT = 4095


class Credits:
    """Credit of each downstream channel in 64-byte blocks."""

    def __init__(self):
        self.blocks = [0] * CHANNELS

    def initialize(self):
        """The pulse of mod_credit_init: every channel starts from zero."""
        self.blocks = [0] * CHANNELS

    def give_back(self, channel, blocks):
        if channel >= CHANNELS:
            return
        self.blocks[channel] = min(CREDIT_LIMIT, self.blocks[channel] + blocks)

    def covers(self, channel, blocks):
        return self.blocks[channel] >= blocks

    def take(self, channel, blocks):
        assert self.blocks[channel] >= blocks
        self.blocks[channel] -= blocks
