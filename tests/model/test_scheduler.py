"""Deficit round robin and credits"""

from dpe.credit import CREDIT_LIMIT, Credits
from dpe.queues import Queues
from dpe.scheduler import Scheduler


def backlog(queues, flow, length, count, group=0):
    for _ in range(count):
        queues.enqueue(flow, bytes(length), group)


def members_of(queues, groups):
    members = [[] for _ in range(groups)]
    for flow in range(256):
        head = queues.head(flow)
        if head is not None:
            members[head.group].append(flow)
    return members


def one_group(quanta, channels=1):
    scheduler = Scheduler(groups=1)
    scheduler.state[0].channels = channels
    for flow, quantum in quanta.items():
        scheduler.quantum[flow] = quantum
    return Queues(), scheduler


def run(scheduler, queues, credits, decisions, refill=True):
    sent = {}
    for _ in range(decisions):
        if refill:
            for channel in range(34):
                credits.give_back(channel, 64)
        decision = scheduler.decide(queues, members_of(queues, scheduler.groups), credits)
        if decision is None:
            break
        frame = queues.dequeue(decision.flow)
        sent[decision.flow] = sent.get(decision.flow, 0) + len(frame.data)
    return sent


def test_drr_fair_between_lengths():
    queues, scheduler = one_group({10: 2000, 20: 2000})
    backlog(queues, 10, 1500, 400)
    backlog(queues, 20, 100, 6000)
    sent = run(scheduler, queues, Credits(), 2000)
    print(f"bytes sent {sent}")
    assert abs(sent[10] - sent[20]) <= 2000 + 1500


def test_drr_weighted():
    queues, scheduler = one_group({1: 2000, 2: 4000})
    backlog(queues, 1, 500, 2000)
    backlog(queues, 2, 500, 2000)
    sent = run(scheduler, queues, Credits(), 900)
    ratio = sent[2] / sent[1]
    print(f"bytes sent {sent}, ratio {ratio:.3f}")
    assert 1.95 <= ratio <= 2.05


def test_emptied_flow_keeps_no_deficit():
    queues, scheduler = one_group({10: 2000, 20: 2000})
    backlog(queues, 10, 32, 1)
    backlog(queues, 20, 1990, 1)
    run(scheduler, queues, Credits(), 2)
    print(f"deficit of flow 10 {scheduler.deficit[10]}")
    assert scheduler.deficit[10] == 0

    # the next visit of flow 10 has its quantum alone
    backlog(queues, 10, 100, 40)
    backlog(queues, 20, 32, 10)
    order = []
    credits = Credits()
    while len(order) < 30:
        credits.give_back(0, 64)
        decision = scheduler.decide(queues, members_of(queues, 1), credits)
        order.append(decision.flow)
        queues.dequeue(decision.flow)
    first = order.index(20)
    print(f"frames of flow 10 before flow 20 {first}")
    assert order[:first] == [10] * 20


def test_flow_drained_alone_keeps_no_deficit():
    queues, scheduler = one_group({10: 2000})
    backlog(queues, 10, 100, 3)
    run(scheduler, queues, Credits(), 4)
    print(f"deficit of flow 10 {scheduler.deficit[10]}")
    assert scheduler.deficit[10] == 0

    # a later frame starts a new visit from the quantum alone
    backlog(queues, 10, 100, 1)
    run(scheduler, queues, Credits(), 1)
    state = scheduler.state[0]
    print(f"visit deficit after one frame {state.deficit}")
    assert state.deficit == 1900


def test_kept_deficit_below_next_frame():
    queues, scheduler = one_group({5: 16000, 6: 2000})
    backlog(queues, 5, 1000, 15)
    backlog(queues, 5, 2000, 1)
    backlog(queues, 6, 64, 3)
    run(scheduler, queues, Credits(), 16)
    print(f"deficit of flow 5 {scheduler.deficit[5]}")
    assert scheduler.deficit[5] == 1000


def test_restart_in_place_clears_deficit():
    queues, scheduler = one_group({3: 2000})
    backlog(queues, 3, 1500, 1)
    backlog(queues, 3, 1000, 3)
    credits = Credits()
    for _ in range(2):
        credits.give_back(0, 64)
        decision = scheduler.decide(queues, members_of(queues, 1), credits)
        queues.dequeue(decision.flow)
    state = scheduler.state[0]
    print(f"stored {scheduler.deficit[3]}, visit {state.deficit}")
    assert scheduler.deficit[3] == 0
    assert state.deficit == 1000


def test_zero_quantum_sends_one_frame_a_visit():
    queues, scheduler = one_group({7: 2000})
    backlog(queues, 0, 1000, 4)
    backlog(queues, 7, 1000, 4)
    order = []
    credits = Credits()
    for _ in range(6):
        credits.give_back(0, 64)
        decision = scheduler.decide(queues, members_of(queues, 1), credits)
        order.append(decision.flow)
        queues.dequeue(decision.flow)
    assert order == [0, 7, 7, 0, 7, 7]
    assert scheduler.deficit[0] == 0


def test_credit_gates_and_counts_blocks():
    queues, scheduler = one_group({3: 2000}, channels=1 << 4)
    backlog(queues, 3, 2000, 2)
    credits = Credits()
    credits.give_back(4, 31)
    assert scheduler.decide(queues, members_of(queues, 1), credits) is None
    credits.give_back(4, 1)
    decision = scheduler.decide(queues, members_of(queues, 1), credits)
    assert (decision.channel, decision.blocks) == (4, 32)
    assert credits.blocks[4] == 0


def test_credit_saturates_and_ignores_channels_above_33():
    credits = Credits()
    credits.give_back(2, 255)
    for _ in range(20):
        credits.give_back(2, 255)
    assert credits.blocks[2] == CREDIT_LIMIT
    credits.give_back(40, 10)
    assert sum(credits.blocks) == CREDIT_LIMIT
    credits.initialize()
    assert sum(credits.blocks) == 0


def test_channels_taken_in_turn():
    queues, scheduler = one_group({9: 2000}, channels=(1 << 3) | (1 << 5) | (1 << 33))
    backlog(queues, 9, 100, 6)
    credits = Credits()
    for channel in (3, 5, 33):
        credits.give_back(channel, 100)
    channels = []
    for _ in range(6):
        decision = scheduler.decide(queues, members_of(queues, 1), credits)
        channels.append(decision.channel)
        queues.dequeue(decision.flow)
    assert channels == [3, 5, 33, 3, 5, 33]


def test_groups_served_in_turn():
    queues = Queues()
    scheduler = Scheduler(groups=3)
    for group in range(3):
        scheduler.state[group].channels = 1 << group
        scheduler.quantum[group] = 2000
        backlog(queues, group, 64, 5, group)
    credits = Credits()
    groups = []
    for _ in range(6):
        for channel in range(3):
            credits.give_back(channel, 2)
        decision = scheduler.decide(queues, members_of(queues, 3), credits)
        groups.append(decision.group)
        queues.dequeue(decision.flow)
    assert groups == [0, 1, 2, 0, 1, 2]
