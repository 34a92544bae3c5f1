#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_run.py
# Random fills up to the first table-full result
# ----------------------------------------------------------------------------

import argparse
import os
import random
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import msl_model as msl

STASH_SIZES = (4, 16, 20)


def fold_fill(stash_size, rng):
    """Random addresses into one fold table; returns how many were stored and
    how many were stored before the first one went to the stash."""
    table = msl.FoldTable(stash_size)
    stored = 0
    first_stash = None
    while True:
        address = rng.getrandbits(msl.ADDRESS_BITS)
        if address == 0 or table.find(address) is not None:
            continue
        fold_id = table.free_id(address)
        if fold_id is None:
            return stored, first_stash
        if fold_id >= msl.STASH_BASE and first_stash is None:
            first_stash = stored
        table.write(fold_id, address)
        stored += 1


def cuckoo_fill(stash_size, rng):
    """Random keys into the cuckoo table; returns how many were stored and
    how many were stored before the first one went to the stash."""
    table = msl.CuckooTable(2 * stash_size)
    stored = 0
    first_stash = None
    while True:
        key = rng.getrandbits(msl.KEY_BITS)
        if table.find(key) is not None:
            continue
        path = table.plan(key)
        if path is None:
            return stored, first_stash
        if path[0].stash and first_stash is None:
            first_stash = stored
        for step in range(len(path) - 1, 0, -1):
            table.write(path[step], table.read(path[step - 1]))
        table.write(path[0], msl.cuckoo_word(key, 0, 0))
        stored += 1


def main():
    parser = argparse.ArgumentParser(description="Fill tables with random entries until full.")
    parser.add_argument("--fold-trials", type=int, default=200)
    parser.add_argument("--cuckoo-trials", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print("%-7s %3s %9s %7s %8s %6s %6s %8s %12s"
          % ("table", "S", "capacity", "trials", "median", "min", "max", "load", "first stash"))
    for name, fill, trials, capacity in [
            ("fold", fold_fill, arguments.fold_trials, lambda s: msl.FOLD_SLOTS + s),
            ("cuckoo", cuckoo_fill, arguments.cuckoo_trials,
             lambda s: msl.CUCKOO_WAYS * msl.CUCKOO_ENTRIES + 2 * s)]:
        for stash_size in STASH_SIZES:
            rng = random.Random(arguments.seed * 1000 + stash_size)
            runs = [fill(stash_size, rng) for _ in range(trials)]
            counts = [stored for stored, _ in runs]
            median = statistics.median(counts)
            stash_starts = [start for _, start in runs if start is not None]
            first_stash = "%d" % statistics.median(stash_starts) if stash_starts else "-"
            print("%-7s %3d %9d %7d %8.1f %6d %6d %7.1f%% %12s"
                  % (name, stash_size, capacity(stash_size), trials, median, min(counts),
                     max(counts), 100.0 * median / capacity(stash_size), first_stash))


if __name__ == "__main__":
    main()
