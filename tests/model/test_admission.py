"""Admission"""

from dpe.admission import Admission, cells_needed


def test_cells():
    assert cells_needed(32) == 1
    assert cells_needed(33) == 2
    assert cells_needed(2000) == 63


def test_free_cells_stop_frames():
    admission = Admission(groups=4)
    verdicts = [admission.decide(True, 2000, 0) for _ in range(5)]
    assert verdicts == [True, True, True, True, False]
    assert admission.free == 256 - 4 * 63
    assert admission.counters.cell_drops == 1

    # The last four cells fit a frame of exactly four cells.
    assert admission.decide(True, 128, 0)
    assert not admission.decide(True, 1, 0)
    admission.release(0, 63)
    assert admission.decide(True, 2000, 0)


def test_group_limit():
    admission = Admission(groups=4)
    admission.limits[1] = 100
    assert admission.decide(True, 2000, 1)
    assert not admission.decide(True, 2000, 1)
    assert admission.decide(True, 2000, 2)
    assert admission.counters.group_drops == 1
    assert admission.held == [0, 63, 63, 0]


def test_first_failed_check_counts():
    admission = Admission(groups=2)
    admission.limits[0] = 0
    assert not admission.decide(False, 64, 0)
    assert not admission.decide(True, 64, 0)
    assert admission.counters.token_drops == 1
    assert admission.counters.group_drops == 1
    assert admission.free == 256
