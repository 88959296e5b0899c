"""Token-bucket shaper"""

from dataclasses import dataclass

FLOWS = 256
STAMP_MODULUS = 1 << 16
ELAPSED_LIMIT = 255
TOKEN_SCALE = 16
DEPTH_UNIT = 1024 * TOKEN_SCALE
TOKEN_BITS = 24


@dataclass
class Bucket:
    tokens: int = 0
    stamp: int = 0
    rate: int = 0
    depth: int = 0


class Shaper:
    """Token buckets of one slice, in sixteenths of a byte and time units."""

    def __init__(self):
        self.buckets = [Bucket() for _ in range(FLOWS)]

    def refill(self, flow, now):
        bucket = self.buckets[flow]
        elapsed = (now - bucket.stamp) % STAMP_MODULUS

        # The hardware multiplies at most 255 units, which the refresh
        # keeps it within.
        elapsed = min(elapsed, ELAPSED_LIMIT)
        bucket.tokens = min(bucket.depth * DEPTH_UNIT, bucket.tokens + bucket.rate * elapsed)
        bucket.stamp = now % STAMP_MODULUS
        assert -(1 << (TOKEN_BITS - 1)) <= bucket.tokens < (1 << (TOKEN_BITS - 1))
        return bucket.tokens

    def covers(self, flow, length, now):
        """Refill, then tell whether the bucket holds length bytes."""
        return self.refill(flow, now) >= TOKEN_SCALE * length

    def take(self, flow, length):
        self.buckets[flow].tokens -= TOKEN_SCALE * length

    def configure(self, flow, rate, depth, now):
        """A ring write: refill at the old rate, then replace rate and depth."""
        self.refill(flow, now)
        self.buckets[flow].rate = rate
        self.buckets[flow].depth = depth

    def refresh(self, flow, now):
        self.refill(flow, now)
