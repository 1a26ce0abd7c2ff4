#!/usr/bin/env python3
"""Exhaustive proof of the transform bank map."""

import argparse
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import dmt_transform as transform  # noqa: E402


def cyclic_table(offsets):
    return tuple(tuple((x + offsets[b]) % 8 for x in range(8)) for b in range(32))


MAPPINGS = {
    "table": transform.BANK_MAP,
    "zero": cyclic_table([0] * 32),
}


def every_butterfly():
    """Every butterfly of every pass, as (description, positions)."""
    for code, length in transform.LENGTHS.items():
        stages = transform.stage_count(transform.KIND_SUBSET, code)
        for inverse in (0, 1):
            for stage in range(stages):
                for first_bin in range(1, 256 - length + 1):
                    issue = transform.butterflies(transform.KIND_SUBSET, inverse,
                                                  code, first_bin, stage)
                    for positions, _, _ in issue:
                        yield (length, inverse, stage, first_bin), positions
    for inverse in (0, 1):
        for stage in range(4):
            for positions, _, _ in transform.butterflies(transform.KIND_256, inverse,
                                                         0, 0, stage):
                yield (256, inverse, stage, 0), positions


def butterfly_conflicts(table):
    checked = 0
    failures = []
    for where, positions in every_butterfly():
        checked += 1
        banks = {transform.bank(p, table) for p in positions}
        if len(banks) != len(positions):
            failures.append((where, positions))
    return checked, failures


def split_figures(table):
    pair_conflicts = [k for k in range(1, 128)
                      if transform.bank(k, table) == transform.bank(256 - k, table)]
    one = transform.split_cycles(1, table)
    two = transform.split_cycles(2, table)
    groups = len(transform.split_groups())
    serialized = sum(1 for cycle in two if len(cycle) == 1 and cycle[0] != 0) // 2
    return pair_conflicts, serialized, groups, len(one), len(two)


def block_permutations_ok(table):
    return all(sorted(row) == list(range(8)) for row in table)


def core_butterflies():
    """The 240-point passes on digits 1 to 3 and the 256-point pass on digit 2."""
    for where, positions in every_butterfly():
        length, inverse, stage, _ = where
        if inverse:
            continue
        if (length == 240 and stage in (1, 2, 3)) or (length == 256 and stage == 2):
            yield where, positions


def search_cyclic_offsets(butterfly_list=None):
    """Complete search for g with bank(i) = (i + g(i >> 3)) mod 8.

    Returns a solution or None. g(0) is fixed at 0 because adding a constant
    to every g(b) keeps every butterfly conflict-free.
    """
    forbidden = {}
    seen = set()
    if butterfly_list is None:
        butterfly_list = every_butterfly()
    for _, positions in butterfly_list:
        if positions in seen:
            continue
        seen.add(positions)
        for x in range(len(positions)):
            for y in range(x + 1, len(positions)):
                a, b = positions[x], positions[y]
                block_a, block_b = a >> 3, b >> 3
                if block_a == block_b:
                    continue
                if block_a > block_b:
                    a, b, block_a, block_b = b, a, block_b, block_a
                forbidden.setdefault((block_a, block_b), set()).add((b - a) % 8)

    neighbours = {block: [] for block in range(32)}
    for (block_a, block_b), values in forbidden.items():
        neighbours[block_a].append((block_b, values, 1))
        neighbours[block_b].append((block_a, values, -1))

    # depth-first search with forward checking, smallest domain first
    def extend(offsets, domains):
        open_blocks = [block for block in range(32) if block not in offsets]
        if not open_blocks:
            return dict(offsets)
        block = min(open_blocks, key=lambda candidate: len(domains[candidate]))
        for value in sorted(domains[block]):
            pruned = dict(domains)
            feasible = True
            for other, values, sign in neighbours[block]:
                if other in offsets:
                    continue
                kept = {v for v in pruned[other] if (value - v) * sign % 8 not in values}
                if not kept:
                    feasible = False
                    break
                pruned[other] = kept
            if feasible:
                offsets[block] = value
                found = extend(offsets, pruned)
                if found:
                    return found
                del offsets[block]
        return None

    domains = {block: set(range(8)) for block in range(32)}
    domains[0] = {0}
    found = extend({}, domains)
    return [found[block] for block in range(32)] if found else None


class BankMapTest(unittest.TestCase):

    def test_table_is_permutation_per_block(self):
        self.assertTrue(block_permutations_ok(transform.BANK_MAP))

    def test_every_butterfly_conflict_free(self):
        checked, failures = butterfly_conflicts(transform.BANK_MAP)
        self.assertGreater(checked, 0)
        self.assertEqual(failures[:5], [])

    def test_split_pairs_in_different_banks(self):
        pair_conflicts, _, _, _, _ = split_figures(transform.BANK_MAP)
        self.assertEqual(pair_conflicts, [])

    def test_split_groups_conflict_free(self):
        _, serialized, groups, _, cycles = split_figures(transform.BANK_MAP)
        self.assertEqual(groups, 64)
        self.assertEqual(serialized, 0)
        self.assertEqual(cycles, 65)

    def test_split_issue_covers_every_entry_once(self):
        written = []
        for positions, _, _ in transform.split_issue_list():
            written.extend(positions)
        self.assertEqual(sorted(written), list(range(256)))

    def test_zero_offsets_fail(self):
        _, failures = butterfly_conflicts(MAPPINGS["zero"])
        self.assertGreater(len(failures), 0)

    def test_simple_form_has_no_solution(self):
        self.assertIsNone(search_cyclic_offsets())
        self.assertIsNone(search_cyclic_offsets(core_butterflies()))

    def test_search_finds_a_solution_when_one_exists(self):
        only_twelve = [(where, positions) for where, positions in every_butterfly()
                       if where[0] == 12]
        offsets = search_cyclic_offsets(only_twelve)
        self.assertIsNotNone(offsets)
        table = cyclic_table(offsets)
        for _, positions in only_twelve:
            self.assertEqual(len({transform.bank(p, table) for p in positions}),
                             len(positions))


def report(name):
    table = MAPPINGS[name]
    checked, failures = butterfly_conflicts(table)
    pair_conflicts, serialized, groups, one, two = split_figures(table)
    print(f"mapping {name}")
    print(f"butterflies checked       {checked}")
    print(f"butterflies in conflict   {len(failures)}")
    for where, positions in failures[:5]:
        print(f"  length {where[0]} inverse {where[1]} stage {where[2]} "
              f"first bin {where[3]} positions {positions}")
    print(f"split pairs sharing a bank {len(pair_conflicts)} of 127")
    print(f"split groups serialized   {serialized} of {groups}")
    print(f"split issue cycles        {one} (one multiplier), {two} (two or three)")
    ok = block_permutations_ok(table) and not failures and not pair_conflicts
    ok = ok and serialized == 0
    print("PASS" if ok else "FAIL")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapping", choices=sorted(MAPPINGS), default="table")
    arguments = parser.parse_args()
    if arguments.mapping != "table":
        return 0 if report(arguments.mapping) else 1
    result = unittest.main(argv=[sys.argv[0]], exit=False, verbosity=2).result
    ok = report(arguments.mapping)
    return 0 if ok and result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
