# -----------------------------------------------------------------------------
# bank_schedule.py : slice collector and bank arbiter cycle model
# -----------------------------------------------------------------------------

import argparse
import random
import sys
from dataclasses import dataclass, field

from gen_cases import independent_registers, conflict_free_registers

# -----------------------------------------------------------------------------
# Pipeline figures
# -----------------------------------------------------------------------------

FMA_STAGES     = 6
READ_TO_ISSUE  = 2
ISSUE_TO_WRITE = FMA_STAGES + 1
SLICES         = 4
CORES_USED     = 4


@dataclass
class Group:
    sequence: int
    reads:    list
    write:    tuple
    pending:  list = field(default_factory=list)
    ready_at: int  = 0


# -----------------------------------------------------------------------------
# Instruction stream
# -----------------------------------------------------------------------------

def workload_groups(instructions, lanes, seed, conflict_free=False):
    """Element groups of independent vfmacc.vv from four cores in round robin."""
    rng = random.Random(seed)
    banks = 8 // lanes
    recent = [[] for _ in range(CORES_USED)]
    sequence = 0
    for n in range(instructions):
        core = n % CORES_USED
        pick = conflict_free_registers if conflict_free else independent_registers
        vd, vs1, vs2 = pick(rng, recent[core])
        recent[core] = (recent[core] + [vd])[-3:]
        for g in range(banks):
            words = {((r + g) % banks, core * 32 + r) for r in (vs1, vs2, vd)}
            yield Group(sequence, sorted(words), ((vd + g) % banks, core * 32 + vd))
            sequence += 1


# -----------------------------------------------------------------------------
# Slice model
# -----------------------------------------------------------------------------

def simulate(depth, instructions=4000, lanes=2, write_buffer=4, in_order=False, seed=7, conflict_free=False):
    banks = 8 // lanes
    stream = workload_groups(instructions, lanes, seed, conflict_free)
    total_groups = instructions * banks

    collector = []
    buffered_writes = []
    in_flight = []
    write_credits = ISSUE_TO_WRITE + write_buffer
    next_group = next(stream, None)

    # Words with an access still to be granted, oldest first
    pending_reads = {}
    pending_writes = {}

    cycle = 0
    written = 0
    bank_busy = 0
    deepest_buffer = 0
    issue_cycles = []

    while written < total_groups:

        # FMA results reach the write buffer
        while in_flight and in_flight[0][0] <= cycle:
            buffered_writes.append(in_flight.pop(0)[1])
        deepest_buffer = max(deepest_buffer, len(buffered_writes))

        # Bank arbiter, oldest first per bank
        requests = {}
        for group in collector:
            for bank, word in group.pending:
                older_writes = [s for s in pending_writes.get((bank, word), []) if s < group.sequence]
                if not older_writes:
                    requests.setdefault(bank, []).append((group.sequence, "read", group, word))
        for group in buffered_writes:
            bank, word = group.write
            older_reads = [s for s in pending_reads.get((bank, word), []) if s < group.sequence]
            older_writes = [s for s in pending_writes.get((bank, word), []) if s < group.sequence]
            if not older_reads and not older_writes:
                requests.setdefault(bank, []).append((group.sequence, "write", group, word))

        for bank, candidates in requests.items():
            sequence, kind, group, word = min(candidates, key=lambda c: c[0])
            bank_busy += 1
            if kind == "read":
                group.pending.remove((bank, word))
                group.ready_at = max(group.ready_at, cycle + READ_TO_ISSUE)
                pending_reads[(bank, word)].remove(sequence)
            else:
                buffered_writes.remove(group)
                pending_writes[(bank, word)].remove(sequence)
                write_credits += 1
                written += 1

        # Collector issue to the lanes
        occupied = len(collector)
        complete = [g for g in collector if not g.pending and g.ready_at <= cycle]
        if in_order:
            complete = [g for g in complete if g is collector[0]]
        if complete and write_credits > 0:
            group = min(complete, key=lambda g: g.sequence)
            collector.remove(group)
            in_flight.append((cycle + ISSUE_TO_WRITE, group))
            write_credits -= 1
            issue_cycles.append(cycle)

        # Sequencer, one group per cycle in order, into entries free at the start of the cycle
        if next_group is not None and occupied < depth:
            group = next_group
            group.pending = list(group.reads)
            group.ready_at = cycle + 1
            for access in group.reads:
                pending_reads.setdefault(access, []).append(group.sequence)
            pending_writes.setdefault(group.write, []).append(group.sequence)
            collector.append(group)
            next_group = next(stream, None)

        cycle += 1

    # Steady state between 10 % and 90 % of the issued groups
    first = issue_cycles[total_groups // 10]
    last = issue_cycles[total_groups * 9 // 10]
    groups_per_cycle = (total_groups * 9 // 10 - total_groups // 10) / (last - first)
    return {
        "groups_per_cycle": groups_per_cycle,
        "fma_per_cycle":    groups_per_cycle * SLICES * lanes,
        "bank_use":         bank_busy / (cycle * banks),
        "deepest_buffer":   deepest_buffer,
        "cycles":           cycle,
    }


# -----------------------------------------------------------------------------
# Collector depth study
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instructions", type=int, default=4000)
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2))
    parser.add_argument("--target", type=float, default=6.5)
    arguments = parser.parse_args()

    depths = (2, 4, 6, 8, 12)
    print(f"sustained vfmacc.vv, 4 cores, LANES={arguments.lanes}, {arguments.instructions} instructions")
    print(f"{'depth':>5}  {'groups/cycle':>12}  {'FMA/cycle':>9}  {'in order':>8}  {'bank use':>8}  {'write buffer':>12}")
    recommended = None
    for depth in depths:
        result = simulate(depth, arguments.instructions, arguments.lanes)
        ordered = simulate(depth, arguments.instructions, arguments.lanes, in_order=True)
        print(f"{depth:>5}  {result['groups_per_cycle']:>12.3f}  {result['fma_per_cycle']:>9.2f}  "
              f"{ordered['fma_per_cycle']:>8.2f}  {result['bank_use']:>8.2f}  {result['deepest_buffer']:>12}")
        if recommended is None and result["fma_per_cycle"] >= arguments.target:
            recommended = depth

    peak = simulate(12, arguments.instructions, arguments.lanes, conflict_free=True)
    print(f"conflict-free stream at depth 12: {peak['fma_per_cycle']:.2f} FMA/cycle")
    if recommended is None:
        print(f"no depth reaches {arguments.target} FMA/cycle")
        return 1
    print(f"smallest depth with at least {arguments.target} FMA/cycle: {recommended}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
