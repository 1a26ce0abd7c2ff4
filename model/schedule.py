# Cycle model of the lane's pass sequencer
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmt_transform

PERIOD = 1600
BANKS = 8
TRANSMIT_LEAD = 16
RECEIVE_START = 8

RADIX_ORDER = dmt_transform.ORDERS

WORST_TONE_MAPS = {
    "240+12": [240, 12],
    "120+120+12": [120, 120, 12],
    "21x12": [12] * 21,
}


def butterfly_cycles(radix, multipliers):
    return -(-(radix - 1) // multipliers)


class Plan:
    """Structure of the passes, the windows and the timing assumptions."""

    def __init__(self, name, gain_in_split, equalize_in_split, overlap, shared_bin_unit,
                 transmit_window, receive_window, multipliers=3, loop_cycles=13,
                 command_gap=0, split_extra_latency=3, receive_skew=0, split_groups=None):
        self.name = name
        self.gain_in_split = gain_in_split
        self.equalize_in_split = equalize_in_split
        self.overlap = overlap
        self.shared_bin_unit = shared_bin_unit
        self.transmit_window = transmit_window
        self.receive_window = receive_window
        self.multipliers = multipliers
        self.loop_cycles = loop_cycles
        self.command_gap = command_gap
        self.split_extra_latency = split_extra_latency
        self.receive_skew = receive_skew
        self.split_groups = split_groups

    def split_cycles(self, pairs_a_cycle):
        multipliers = self.multipliers if pairs_a_cycle == 2 else 1
        if multipliers >= 2 and self.split_groups:
            return self.split_groups
        return len(dmt_transform.split_cycles(multipliers))


class Pass:
    def __init__(self, name, unit, work, operands=0, reads=0, writes=0, after=(), latency=0):
        self.name = name
        self.unit = unit
        self.work = work
        self.operands = operands
        self.reads = reads
        self.writes = writes
        self.after = list(after)
        self.latency = latency


def stage_name(prefix, s, j):
    return f"{prefix}{s}.{j}"


def last_stage(prefix, subsets, s):
    return stage_name(prefix, s, len(RADIX_ORDER[subsets[s]]) - 1)


def subset_stages(prefix, subsets, plan, first_dependency):
    """Stages of every subset, subset by subset (overlap) or stage by stage."""
    stages = [RADIX_ORDER[length] for length in subsets]
    if plan.overlap:
        order = [(s, j) for s in range(len(subsets)) for j in range(len(stages[s]))]
    else:
        depth = max(len(radices) for radices in stages)
        order = [(s, j) for j in range(depth) for s in range(len(subsets)) if j < len(stages[s])]
    passes = []
    for s, j in order:
        radix = stages[s][j]
        cycles = butterfly_cycles(radix, plan.multipliers)
        after = [stage_name(prefix, s, j - 1)] if j else first_dependency(s)
        passes.append(Pass(stage_name(prefix, s, j), "butterfly", subsets[s] // radix * cycles,
                           operands=radix / cycles, after=after, latency=plan.loop_cycles))
    return passes


def transmit_passes(subsets, plan):
    passes = []
    for s, length in enumerate(subsets):
        passes.append(Pass(f"map{s}", "mapper", length, writes=1, after=[f"map{s - 1}"] if s else []))
    last_map = f"map{len(subsets) - 1}"
    passes += subset_stages("spread", subsets, plan,
                            lambda s: [f"map{s}"] if plan.overlap else [last_map])
    spread_done = [last_stage("spread", subsets, s) for s in range(len(subsets))]
    if plan.gain_in_split:
        passes.append(Pass("split_tx", "butterfly", plan.split_cycles(2), operands=4, after=spread_done,
                           latency=plan.loop_cycles + plan.split_extra_latency))
    else:
        passes.append(Pass("gain", "multiplier", 255, reads=1, writes=1, after=spread_done))
        passes.append(Pass("split_tx", "butterfly", plan.split_cycles(2), operands=4, after=["gain"],
                           latency=plan.loop_cycles))
    previous = "split_tx"
    for stage in range(4):
        passes.append(Pass(f"ifft{stage}", "butterfly", 64, operands=4, after=[previous],
                           latency=plan.loop_cycles))
        previous = f"ifft{stage}"
    return passes


def receive_passes(subsets, plan):
    passes = []
    previous = None
    for stage in range(4):
        passes.append(Pass(f"fft{stage}", "butterfly", 64, operands=4,
                           after=[previous] if previous else [], latency=plan.loop_cycles))
        previous = f"fft{stage}"
    if plan.equalize_in_split:
        pairs = 2 if plan.equalize_in_split == "two pairs" else 1
        passes.append(Pass("split_rx", "butterfly", plan.split_cycles(pairs), operands=2 * pairs,
                           after=[previous], latency=plan.loop_cycles + plan.split_extra_latency))
        equalized = "split_rx"
    else:
        passes.append(Pass("split_rx", "butterfly", plan.split_cycles(2), operands=4, after=[previous],
                           latency=plan.loop_cycles))
        passes.append(Pass("equalize", "multiplier", 256, reads=1, writes=1, after=["split_rx"]))
        equalized = "equalize"
    passes += subset_stages("despread", subsets, plan, lambda s: [equalized])
    despread_done = [last_stage("despread", subsets, s) for s in range(len(subsets))]
    for s, length in enumerate(subsets):
        after = [last_stage("despread", subsets, s)] if plan.overlap else list(despread_done)
        if s:
            after.append(f"demap{s - 1}")
        passes.append(Pass(f"demap{s}", "demapper", length, reads=1, after=after))
    return passes


class Chain:
    def __init__(self, direction, start, deadline, passes, priority=None):
        self.direction = direction
        self.start = start
        self.deadline = deadline
        self.priority = deadline if priority is None else priority
        self.passes = passes
        self.ready_at = {}
        self.started = set()
        self.end = None

    def ready(self, item, cycle):
        if item.name in self.started or cycle < self.start:
            return False
        for name in item.after:
            done = self.ready_at.get(name)
            if done is None or done > cycle:
                return False
        return True


class BinPass:
    """A bin pass with its own bank read and write queues."""

    def __init__(self, chain, item, rng):
        self.chain = chain
        self.item = item
        self.reads_left = item.work * item.reads
        self.writes_left = item.work * item.writes
        self.queued_writes = 0
        self.next_read_bank = rng.randrange(BANKS)
        self.next_write_bank = rng.randrange(BANKS)


def occupied_banks(rng, operands):
    # A radix-5 butterfly spreads five operands over two cycles.
    count = int(operands) + (1 if rng.random() < operands % 1 else 0)
    return set(rng.sample(range(BANKS), count)) if count else set()


def simulate(subsets, offset, plan, periods=8, seed=1, stalls=True, trace=None):
    """Run `periods` transmit periods with the receive boundary `offset` cycles after
    the start of a transmit symbol. Returns the chains and the busy cycles of each period."""
    rng = random.Random(seed)
    transmit = transmit_passes(subsets, plan)
    receive = receive_passes(subsets, plan)
    chains = []
    for period in range(periods):
        symbol_start = period * PERIOD
        tx_deadline = symbol_start + PERIOD - TRANSMIT_LEAD
        chains.append(Chain("tx", tx_deadline - plan.transmit_window, tx_deadline, transmit))
        rx_boundary = symbol_start + offset
        rx_deadline = rx_boundary + plan.receive_window
        chains.append(Chain("rx", rx_boundary + RECEIVE_START, rx_deadline, receive,
                            rx_deadline - plan.receive_skew))
    chains.sort(key=lambda chain: chain.start)

    end_cycle = (periods + 2) * PERIOD
    butterfly = None
    butterfly_left = 0
    butterfly_free_at = 0
    loop_end = -1
    engines = {}
    operands_issued = [0.0] * end_cycle
    busy = [0] * end_cycle
    live = []
    next_chain = 0

    for cycle in range(end_cycle):
        while next_chain < len(chains) and chains[next_chain].start <= cycle:
            live.append(chains[next_chain])
            next_chain += 1
        live.sort(key=lambda chain: chain.priority)

        # butterfly: the chain with the earliest deadline that has a pass ready
        if butterfly is None and cycle >= butterfly_free_at:
            for chain in live:
                item = next((p for p in chain.passes if p.unit == "butterfly" and chain.ready(p, cycle)), None)
                if item:
                    butterfly = (chain, item)
                    butterfly_left = item.work
                    chain.started.add(item.name)
                    if trace is not None:
                        trace.append((cycle, chain.direction, chain.start, item.name, item.work))
                    break
        if butterfly:
            chain, item = butterfly
            operands_issued[cycle] = item.operands
            loop_end = cycle + plan.loop_cycles
            butterfly_left -= 1
            if butterfly_left == 0:
                chain.ready_at[item.name] = cycle + item.latency
                butterfly = None
                butterfly_free_at = cycle + 1 + plan.command_gap

        # the BUSY register counts cycles with a butterfly command or a butterfly in the loop
        if cycle <= loop_end:
            busy[cycle] = 1

        # bin passes: each engine takes the earliest deadline that is ready
        for chain in live:
            for item in chain.passes:
                if item.unit == "butterfly":
                    continue
                engine = "bin" if plan.shared_bin_unit else item.unit
                if engine in engines or not chain.ready(item, cycle):
                    continue
                engines[engine] = BinPass(chain, item, rng)
                chain.started.add(item.name)
                if trace is not None:
                    trace.append((cycle, chain.direction, chain.start, item.name, item.work))

        # bank ports: butterfly first, then the bin unit's one read and one write a cycle
        read_taken = occupied_banks(rng, operands_issued[cycle]) if stalls else set()
        earlier = cycle - plan.loop_cycles
        write_taken = occupied_banks(rng, operands_issued[earlier] if earlier >= 0 else 0) if stalls else set()
        read_port_free = True
        write_port_free = True
        for engine in sorted(engines, key=lambda name: engines[name].chain.priority):
            state = engines[engine]
            item = state.item
            pending_writes = state.queued_writes if item.reads else state.writes_left
            if item.writes and write_port_free and pending_writes and state.next_write_bank not in write_taken:
                write_port_free = False
                state.next_write_bank = rng.randrange(BANKS)
                state.writes_left -= 1
                if item.reads:
                    state.queued_writes -= 1
            if item.reads and read_port_free and state.reads_left and state.queued_writes < 8 \
                    and state.next_read_bank not in read_taken:
                read_port_free = False
                state.next_read_bank = rng.randrange(BANKS)
                state.reads_left -= 1
                if item.writes:
                    state.queued_writes += 1
            if state.reads_left == 0 and state.writes_left == 0:
                state.chain.ready_at[item.name] = cycle + (6 if item.reads and not item.writes else 2)
                del engines[engine]

        for chain in list(live):
            if len(chain.ready_at) == len(chain.passes):
                chain.end = max(chain.ready_at.values())
                live.remove(chain)

    settled = [chain for chain in chains if 2 * PERIOD <= chain.start < (periods - 1) * PERIOD]
    busy_per_period = [sum(busy[p * PERIOD:(p + 1) * PERIOD]) for p in range(2, periods - 1)]
    return settled, busy_per_period


def sweep(plan, subsets, step, stalls, seed=1):
    """Worst figures over every receive offset of the period in steps of `step` cycles."""
    worst = {"busy": 0, "tx": 0, "rx": 0, "tx_margin": PERIOD, "rx_margin": PERIOD}
    failing = []
    for offset in range(0, PERIOD, step):
        chains, busy = simulate(subsets, offset, plan, seed=seed + offset, stalls=stalls)
        worst["busy"] = max(worst["busy"], max(busy))
        met = True
        for chain in chains:
            end = chain.end if chain.end is not None else 10 ** 9
            worst[chain.direction] = max(worst[chain.direction], end - chain.start)
            margin = chain.deadline - end
            worst[chain.direction + "_margin"] = min(worst[chain.direction + "_margin"], margin)
            met = met and margin >= 0
        if not met:
            failing.append(offset)
    return worst, failing


PLAN_WINDOWS = (PERIOD - TRANSMIT_LEAD, 1690)
CHOSEN_WINDOWS = (PERIOD + 94 - TRANSMIT_LEAD, 1780)


def plans(multipliers=3, loop_cycles=13, command_gap=0, receive_skew=128, split_groups=None):
    common = dict(multipliers=multipliers, loop_cycles=loop_cycles, command_gap=command_gap,
                  receive_skew=receive_skew, split_groups=split_groups)
    return {
        "plain": Plan("plain", False, False, False, True, *PLAN_WINDOWS, **common),
        "review": Plan("review", True, "two pairs", True, False, *PLAN_WINDOWS, **common),
        "chosen": Plan("chosen", True, "one pair", True, False, *CHOSEN_WINDOWS, **common),
        "bin-passes": Plan("bin-passes", False, False, True, False, *CHOSEN_WINDOWS, **common),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", default="chosen")
    parser.add_argument("--step", type=int, default=16)
    parser.add_argument("--no-stalls", action="store_true")
    parser.add_argument("--multipliers", type=int, default=3)
    parser.add_argument("--loop", type=int, default=13)
    parser.add_argument("--gap", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skew", type=int, default=128)
    parser.add_argument("--split-groups", type=int)
    args = parser.parse_args()

    plan = plans(args.multipliers, args.loop, args.gap, args.skew, args.split_groups)[args.plan]
    stalls = not args.no_stalls
    print(f"plan {plan.name}, {plan.multipliers} multipliers, loop {plan.loop_cycles}, "
          f"command gap {plan.command_gap}, receive skew {plan.receive_skew}, "
          f"transmit split {plan.split_cycles(2)} cycles, offsets every {args.step} cycles, "
          f"bank stalls {'estimated' if stalls else 'off'}")
    print(f"{'tone map':12s} {'busy':>5s} {'tx chain':>8s} {'tx margin':>9s} {'rx chain':>8s} "
          f"{'rx margin':>9s}  failing offsets")
    failed = False
    for name, subsets in WORST_TONE_MAPS.items():
        worst, failing = sweep(plan, subsets, args.step, stalls, args.seed)
        listed = " ".join(str(offset) for offset in failing[:10]) + (" ..." if len(failing) > 10 else "")
        print(f"{name:12s} {worst['busy']:5d} {worst['tx']:8d} {worst['tx_margin']:9d} "
              f"{worst['rx']:8d} {worst['rx_margin']:9d}  {len(failing)} of {PERIOD // args.step} {listed}")
        failed = failed or bool(failing)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
