#!/usr/bin/env python3

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nse_model as model  # noqa: E402

# FIXED LATENCIES
#
# Cycle numbers are core_clk cycles. A bank request presented in cycle c has
# its data in cycle c + READ_LATENCY. The feeder then holds it for
# FEEDER_LATENCY cycles before the tile's input port, so an element pair read
# in cycle c is presented to the tile in cycle c + 5.

READ_LATENCY = 3
FEEDER_LATENCY = 2
PASS_CYCLES = 32
EIGEN_CYCLES = 64

# Assumed, not given by the specification:
# - a tile output is assembled into a bank write request in the next cycle;
# - a pivot is presented to its tile in the cycle after its last element
#   leaves pass 2 (a register in the top), and the same for the step-0 pivots
#   after their feeder registers;
# - a read of a word may be requested in the cycle after its write request.
WRITE_ASSEMBLY = 1
PIVOT_REGISTER = 1

# Start, end and projection, all assumed:
# - START reaches the scheduler two cycles after the command is accepted in
#   the core domain, and the configuration is taken in that time;
# - the sort ranks one entry a cycle against all sixteen, after the last
#   diagonal element has left pass 2, then one cycle forms the rank;
# - the projection MAC has three stages (operands, product, accumulate) and
#   rounds in a fourth, so alpha is ready four cycles after its last MAC
#   (ALPHA_TURNAROUND), and the next beam's alpha MACs wait four more cycles
#   for the output rounding and for the write of the last word to clear the
#   weight bank that the next beam's read needs (BEAM_TURNAROUND);
# - the selected columns of V are read from the eigenvector banks one element
#   a MAC, pipelined ahead of the MACs, so they add no cycles;
# - the first beam's eight words are read before its first MAC, and the swap
#   takes one cycle after the last weight word is written.
START_CYCLES = 2
SORT_CYCLES = 16
RANK_CYCLES = 1
MAC_LATENCY = 3
ALPHA_TURNAROUND = MAC_LATENCY + 1
BEAM_TURNAROUND = MAC_LATENCY + 1
SWAP_CYCLES = 1


def rotate_latency(steps):
    return 2 * math.ceil(steps / 3) + 4


def angle_latency(steps):
    return steps + 2


def present(read_cycle):
    return read_cycle + READ_LATENCY + FEEDER_LATENCY


# BANKS

def matrix_bank(slot, word):
    return (slot + word // 2) % 4


def check_banks():
    """The access patterns of the passes use four different banks each cycle."""
    for n in range(PASS_CYCLES):
        h = n // 16
        banks = {matrix_bank(4 * t + 2 * h + n % 2, ((n // 2) % 8 + 2 * t) % 8) for t in range(4)}
        assert len(banks) == 4, f"pass 1 cycle {n} meets itself in a bank"
    for slot in range(model.ORDER):
        for parity in (0, 1):
            banks = {matrix_bank(slot, 2 * t + parity) for t in range(4)}
            assert len(banks) == 4, f"pass 2 row {slot} meets itself in a bank"


# ANGLE SOLVER

def solve_done(first_pivot, second_pivot, steps):
    """Cycles in which the directions of a tile's two local pairs are usable."""
    busy = steps // 2
    first_done = first_pivot + angle_latency(steps)
    second_start = max(second_pivot + 1, first_pivot + 1 + busy)
    second_done = second_start + steps + 1
    return first_done, second_done


def all_solves_done(pivot_cycles, steps):
    done = []
    for tile in range(4):
        done.extend(solve_done(pivot_cycles[2 * tile], pivot_cycles[2 * tile + 1], steps))
    return max(done)


# PASS 2 WRITE-BACK

NEW_SLOT_ORDER = [0, 1, 4, 5, 8, 9, 12, 13, 2, 3, 6, 7, 10, 11, 14, 15]


def pass2_row_order():
    """Rows of copy B in the order in which pass 2 writes their new slots."""
    inverse = [0] * model.ORDER
    for slot, new in enumerate(model.SIGMA):
        inverse[new] = slot
    return [inverse[new] for new in NEW_SLOT_ORDER]


def pass2_pivot_cycles(pass2_start, steps):
    """Cycle in which each next pivot is presented to its tile."""
    order = pass2_row_order()
    inverse = [0] * model.ORDER
    for slot, new in enumerate(model.SIGMA):
        inverse[new] = slot

    def output_cycle(new_row, new_column):
        row = inverse[new_row]
        column = inverse[new_column]
        pair = column // 2
        read = pass2_start + 2 * order.index(row) + pair % 2
        return present(read) + rotate_latency(steps)

    cycles = []
    for pair in range(model.PAIRS):
        p = 2 * pair
        q = p + 1
        last = max(output_cycle(p, p), output_cycle(q, q), output_cycle(p, q))
        cycles.append(last + PIVOT_REGISTER)
    return cycles


def step0_pivot_cycles():
    """Step-0 pivots come from the loaded matrix, four words a cycle in four banks."""
    words = []
    for pair in range(model.PAIRS):
        words.append((pair, 2 * pair, pair))
        words.append((pair, 2 * pair + 1, pair))
    read_cycle = {}
    cycle = 0
    pending = list(words)
    while pending:
        used = set()
        for entry in list(pending):
            _, slot, word = entry
            bank = matrix_bank(slot, word)
            if bank not in used:
                used.add(bank)
                read_cycle[entry] = cycle
                pending.remove(entry)
            if len(used) == 4:
                break
        cycle += 1
    cycles = [0] * model.PAIRS
    for (pair, _, _), read in read_cycle.items():
        cycles[pair] = max(cycles[pair], present(read) + PIVOT_REGISTER)
    return cycles


# ONE STEP

def step_timeline(steps):
    """Cycle 0 is the first pass 1 read of the step."""
    rotate = rotate_latency(steps)

    # pass 1: rows p and q of a word in consecutive cycles, one pair a cycle a tile
    pass1_present = [present(n + 1) for n in range(PASS_CYCLES)]
    pass1_last_write = pass1_present[-1] + rotate + WRITE_ASSEMBLY

    # pass 2 once pass 1's last word is written
    pass2_start = pass1_last_write + 1
    pass2_present = [present(pass2_start + n) for n in range(PASS_CYCLES)]
    pass2_last_write = pass2_present[-1] + rotate + WRITE_ASSEMBLY

    # eigenvector pass: two words a cycle in the cycles the matrix passes leave free
    busy = set(pass1_present) | set(pass2_present)
    eigen_present = []
    cycle = present(0)
    while len(eigen_present) < EIGEN_CYCLES:
        if cycle not in busy:
            eigen_present.append(cycle)
        cycle += 1
    eigen_last_read = eigen_present[-1] - READ_LATENCY - FEEDER_LATENCY
    eigen_last_write = eigen_present[-1] + rotate + WRITE_ASSEMBLY

    # next step's angle solves from pass 2's write-back
    pivots = pass2_pivot_cycles(pass2_start, steps)
    solves = all_solves_done(pivots, steps)

    next_start = max(eigen_last_read + 1, solves)
    assert next_start > pass2_last_write, "next pass 1 would read copy A before it is written"
    return dict(pass2_start=pass2_start, pass2_end=pass2_start + PASS_CYCLES,
                pass2_last_write=pass2_last_write, eigen_before=sum(1 for c in eigen_present
                                                                      if c < pass2_present[0]),
                eigen_last_read=eigen_last_read, eigen_last_write=eigen_last_write,
                solves_done=solves, length=next_start,
                diagonal_out=pass2_present[-1] + rotate)


# PROJECTION

def projection_cycles(rank):
    if rank == 0:
        return 0
    macs = 16 * rank
    first_read = READ_LATENCY + 8
    per_beam = macs + ALPHA_TURNAROUND + macs + BEAM_TURNAROUND
    last_write = READ_LATENCY + 1
    return first_read + model.BEAMS * per_beam + last_write


# FULL UPDATE

def update_cycles(steps, rank=4, sweeps=8):
    check_banks()
    step = step_timeline(steps)
    total_steps = sweeps * model.STEPS_PER_SWEEP

    # start: pivots of step 0 from the loaded matrix
    first_start = START_CYCLES + all_solves_done(step0_pivot_cycles(), steps)

    # steps: every step but the last runs to the next step's start
    last_begin = first_start + (total_steps - 1) * step["length"]

    # end of the last step: no next pivots, sort and the eigenvector write-back
    sort_done = last_begin + step["diagonal_out"] + SORT_CYCLES + RANK_CYCLES
    vectors_written = last_begin + step["eigen_last_write"]
    projection_start = max(sort_done, vectors_written) + 1

    end = projection_start + projection_cycles(rank) + SWAP_CYCLES
    return dict(total=end, step=step, first_start=first_start,
                steps_cycles=total_steps * step["length"], projection=projection_cycles(rank),
                tail=projection_start - (last_begin + step["length"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rank", type=int, default=4)
    parser.add_argument("--sweeps", type=int, default=8)
    parser.add_argument("--detail", action="store_true")
    arguments = parser.parse_args()

    for steps in model.ALLOWED_STEPS:
        estimate = update_cycles(steps, arguments.rank, arguments.sweeps)
        print(f"update_cycles_estimate {steps} {estimate['total']}")
        if arguments.detail:
            step = estimate["step"]
            print(f"  rotate latency {rotate_latency(steps)}, angle latency {angle_latency(steps)}")
            print(f"  step {step['length']}: pass 2 {step['pass2_start']}-{step['pass2_end'] - 1},"
                  f" eigenvector pairs before pass 2 {step['eigen_before']},"
                  f" eigenvector last read {step['eigen_last_read']},"
                  f" angle solves done {step['solves_done']}")
            print(f"  start {estimate['first_start']}, steps {estimate['steps_cycles']},"
                  f" end of last step {estimate['tail']}, projection {estimate['projection']}")


if __name__ == "__main__":
    main()
