#!/usr/bin/env python3
"""Classifier capacity trial"""

import argparse
import random
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dpe.classifier import Classifier  # noqa: E402

OVERFLOW_SIZES = (0, 8, 16, 24, 32, 36, 40, 48)


def random_keys(seed, trial, count):
    generator = random.Random(seed * 1_000_003 + trial)
    seen = set()
    while len(seen) < count:
        key = generator.getrandbits(61)
        if key not in seen:
            seen.add(key)
            yield key


def run_trial(arguments):
    seed, trial, keys, max_moves = arguments
    table = Classifier(overflow_entries=keys, max_moves=max_moves)

    # Record how many keys were in when the overflow first grew past each size.
    installed_below = {size: keys for size in OVERFLOW_SIZES}
    for flow, key in enumerate(random_keys(seed, trial, keys)):
        table.insert(key, flow)
        for size in OVERFLOW_SIZES:
            if len(table.overflow) > size and installed_below[size] == keys:
                installed_below[size] = flow

    # Look every key up once more, so that a lost entry fails the trial.
    lost = 0
    for flow, key in enumerate(random_keys(seed, trial, keys)):
        if table.lookup(key) != flow:
            lost += 1
    return len(table.overflow), installed_below, lost


def tagged(vlan):
    return (1 << 60) | (vlan << 48)


def patterns(seed):
    generator = random.Random(seed)
    base = 0x001A_2B3C_0000
    return {
        "sequential MACs": [base + number for number in range(1024)],
        "MACs 16 apart": [base + 16 * number for number in range(1024)],
        "one MAC, VLANs 1 to 1024": [tagged(vlan) | base for vlan in range(1, 1025)],
        "4 MACs x 256 VLANs": [tagged(vlan) | (base + mac) for vlan in range(1, 257) for mac in range(4)],
        "16 MACs x 64 VLANs": [tagged(vlan) | (base + mac) for vlan in range(1, 65) for mac in range(16)],
        "32 MACs x 32 VLANs": [tagged(vlan) | (base + mac) for vlan in range(1, 33) for mac in range(32)],
        "64 MACs x 16 VLANs": [tagged(vlan) | (base + mac) for vlan in range(1, 17) for mac in range(64)],
        "128 MACs x 8 VLANs": [tagged(vlan) | (base + mac) for vlan in range(1, 9) for mac in range(128)],
        "one OUI, random device part": [(0x001A2B << 24) | generator.getrandbits(24) for _ in range(1024)],
    }


def run_patterns(seed, max_moves):
    print("key pattern                    overflow entries used")
    for name, keys in patterns(seed).items():
        table = Classifier(overflow_entries=len(keys), max_moves=max_moves)
        for flow, key in enumerate(keys):
            table.insert(key, flow)
        print(f"{name:<30} {len(table.overflow):>5}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=10000)
    parser.add_argument("--keys", type=int, default=1024)
    parser.add_argument("--moves", type=int, default=8)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--patterns", action="store_true", help="install structured key sets instead")
    options = parser.parse_args()

    if options.patterns:
        run_patterns(options.seed, options.moves)
        return 0

    work = [(options.seed, trial, options.keys, options.moves) for trial in range(options.trials)]
    overflow_counts = []
    installed = {size: [] for size in OVERFLOW_SIZES}
    lost_total = 0
    with Pool(options.jobs) as pool:
        for done, (overflow, installed_below, lost) in enumerate(pool.imap(run_trial, work, chunksize=4), 1):
            overflow_counts.append(overflow)
            lost_total += lost
            for size in OVERFLOW_SIZES:
                installed[size].append(installed_below[size])
            if done % 100 == 0 or done == options.trials:
                print(f"trial {done}/{options.trials}: overflow worst {max(overflow_counts)}", flush=True)

    # Report the overflow needed and the flows every trial installed
    print(f"keys {options.keys}, trials {options.trials}, moves at most {options.moves}, seed {options.seed}")
    print(f"overflow entries used: worst {max(overflow_counts)}, "
          f"mean {sum(overflow_counts) / len(overflow_counts):.1f}, best {min(overflow_counts)}")
    print("overflow entries  flows installed in every trial  trials that needed more")
    for size in OVERFLOW_SIZES:
        short = sum(count > size for count in overflow_counts)
        print(f"{size:>16}  {min(installed[size]):>30}  {short:>23}")
    print(f"keys lost: {lost_total}")
    return 1 if lost_total else 0


if __name__ == "__main__":
    sys.exit(main())
