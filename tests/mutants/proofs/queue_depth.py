#!/usr/bin/env python3
"""Deepest waiting queue of an engine under the credit protocol.

  tests/mutants/proofs/queue_depth.py [DELAY [CONTEXTS]]

A model that allows more than the RTL does, so its depth is a bound:
  - at most one load a cycle (load_valid is one registered pin);
  - a slot turn every other cycle, slots in a ring of 8, each slot's turn every 16 cycles;
  - a slot that holds a candidate either keeps it or frees it at its own turn, at any turn;
  - a free slot at its turn issues when the queue is not empty (issue_new);
  - a freed context comes back as a credit after DELAY cycles, and a load takes a credit;
  - CONTEXTS contexts in all: waiting, in a slot, in flight or as credit.
"""
import sys

# Search every reachable state
D = int(sys.argv[1]) if len(sys.argv) > 1 else 7
C = int(sys.argv[2]) if len(sys.argv) > 2 else 10
S = 8
start = (0, 0, 0, C, (0,) * D)   # cycle mod 16, busy mask, waiting, credits ready, returns in flight
seen = {start}
todo = [start]
events = set()
deepest = 0
while todo:
    cyc, busy, wait, ready, flight = todo.pop()
    deepest = max(deepest, wait)
    turn = cyc % 2 == 0
    slot = (cyc // 2) % S
    # Keep or free a busy slot at its turn
    slot_choices = [None]
    if turn:
        slot_choices = ['keep', 'free'] if busy >> slot & 1 else ['empty']
    for choice in slot_choices:
        for load in ([0, 1] if ready > 0 else [0]):
            b, w, r, fl = busy, wait, ready, list(flight)
            freed = 0
            if choice == 'free':
                b &= ~(1 << slot)
                freed = 1
            issue = turn and not (b >> slot & 1) and w > 0
            if load:
                events.add((w, issue))
            if issue:
                b |= 1 << slot
                w -= 1
            if load:
                w += 1
                r -= 1
            # Return the credits
            r += fl[0]
            fl = fl[1:] + [freed]
            st = ((cyc + 1) % 16, b, w, r, tuple(fl))
            if st not in seen:
                seen.add(st)
                todo.append(st)
print("delay", D, "states", len(seen), "deepest", deepest)
print("loads (depth, with issue):", sorted(events))
