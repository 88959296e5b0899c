"""Token buckets"""

from dpe.shaper import DEPTH_UNIT, Shaper


def test_refill_and_take():
    shaper = Shaper()
    shaper.configure(3, rate=16, depth=1, now=0)
    assert shaper.covers(3, 100, now=100)
    assert not shaper.covers(3, 101, now=100)
    shaper.take(3, 100)
    assert shaper.buckets[3].tokens == 0
    assert shaper.covers(3, 10, now=110)


def test_cap_at_depth():
    shaper = Shaper()
    shaper.configure(5, rate=1024, depth=1, now=0)
    shaper.refill(5, now=200)
    assert shaper.buckets[5].tokens == DEPTH_UNIT
    assert shaper.covers(5, 1024, now=200)
    assert not shaper.covers(5, 1025, now=250)


def test_drop_keeps_refill():
    shaper = Shaper()
    shaper.configure(1, rate=32, depth=4, now=0)
    assert not shaper.covers(1, 500, now=10)
    assert shaper.buckets[1].tokens == 320
    assert shaper.buckets[1].stamp == 10


def test_stamp_wraps():
    shaper = Shaper()
    shaper.configure(2, rate=16, depth=2, now=65530)
    assert shaper.covers(2, 10, now=65540)
    assert not shaper.covers(2, 11, now=65540)


def test_elapsed_clamped():
    shaper = Shaper()
    shaper.configure(4, rate=16, depth=8, now=0)
    shaper.refill(4, now=1000)
    assert shaper.buckets[4].tokens == 255 * 16


def test_ring_write_refills_at_old_rate():
    shaper = Shaper()
    shaper.configure(6, rate=16, depth=8, now=0)
    shaper.configure(6, rate=160, depth=8, now=50)
    assert shaper.buckets[6].tokens == 50 * 16
    shaper.refill(6, now=60)
    assert shaper.buckets[6].tokens == 50 * 16 + 10 * 160
