# ------------------------------------------------------------------------------
# flush_mix.py    response FIFO pushes against mixed pointer samples
# ------------------------------------------------------------------------------

# The flush of the response FIFO moves its Gray read pointer by several bits
# in one host_clk cycle, so the core side's synchronizer can hold a bitwise
# mix of the old and new pointer for one core_clk cycle. This search visits
# every state of an abstract core side (write pointer, the two synchronizer
# stages) against a read pointer that only moves forward, by pops or
# flushes, and fails on a push into the word of a response that is still
# queued. --reset lets a flush clear the read pointer instead, which the
# specification forbids, and must fail.

import argparse
import sys
from collections import deque

parser = argparse.ArgumentParser()
parser.add_argument("--depth-log2", type=int, default=3, help="pvce_host_link's response FIFO")
parser.add_argument("--reset", action="store_true", help="let a flush clear the read pointer")
arguments = parser.parse_args()

depth = 1 << arguments.depth_log2
size = depth << 1
mask = size - 1


def gray(value):
    return value ^ (value >> 1)


def binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def mixes(old, new):
    """Every value whose bits each come from old or new"""
    differ = old ^ new
    bits = [1 << i for i in range(size.bit_length()) if differ >> i & 1]
    result = []
    for pick in range(1 << len(bits)):
        value = old & ~differ
        for index, bit in enumerate(bits):
            value |= (new if pick >> index & 1 else old) & bit
        result.append(value)
    return result


# ------------------------------------------------------------------------------
# Search
# ------------------------------------------------------------------------------

# A state is (write pointer, read pointer, first stage, second stage), the
# stages holding Gray codes. In one core_clk cycle the read pointer moves
# forward to any queued position, and one more move can fall inside the
# sampling window, so that the first stage takes a mix of its two ends. At
# the edge the core pushes if the second stage, decoded, does not read as
# full, and the push must not land on a queued response.
start = (0, 0, 0, 0)
ahead = 0
seen = {start: None}
queue = deque([start])
failure = None
while queue and failure is None:
    state = queue.popleft()
    write, read, first, second = state
    queued = (write - read) & mask
    before = [(read + step) & mask for step in range(queued + 1)]
    if arguments.reset and 0 not in before:
        before.append(0)
    for settled in before:
        level = (write - settled) & mask
        if level > depth:
            failure = (state, settled, second)
            break
        moves = [(settled, [gray(settled)])]
        for step in range(1, level + 1):
            moved = (settled + step) & mask
            moves.append((moved, mixes(gray(settled), gray(moved))))
        full = ((write - binary(second)) & mask) == depth
        if not full and 0 < ((binary(second) - settled) & mask) <= depth:
            ahead += 1
        for push in ([False, True] if not full else [False]):
            if push and level >= depth:
                failure = (state, settled, second)
                break
            for moved, samples in moves:
                for sample in samples:
                    following = ((write + push) & mask, moved, sample, first)
                    if following not in seen:
                        seen[following] = state
                        queue.append(following)
            if failure is not None:
                break
        if failure is not None:
            break

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

print(f"flush_mix: {len(seen)} states of a {depth}-word FIFO visited"
      + (" with a flush that may clear the read pointer" if arguments.reset else ""))
if failure is not None:
    state, settled, second = failure
    trace = []
    while state is not None:
        trace.append(state)
        state = seen[state]
    for write, read, first, second_stage in reversed(trace):
        print(f"  write {write:2d}  read {read:2d}  stages {first:0{size.bit_length() - 1}b} {second_stage:0{size.bit_length() - 1}b}")
    print(f"FLUSH MIX FAIL: push at write pointer {failure[0][0]} with the read pointer at {settled}, "
          f"a queued response, while the second stage reads {binary(second)}")
    sys.exit(1)
print(f"flush_mix: {ahead} pushes taken on a second stage that reads ahead of the read pointer")
print("FLUSH MIX PASS: no push lands on a queued response")
