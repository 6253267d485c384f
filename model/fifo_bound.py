"""Exhaustive search of the sample FIFO and level queue occupancy over every input order.

This is a cycle model of the quad LOD unit's bookkeeping only: each FIFO entry records whether it is the first
sample of its quad, the LOD pipeline is a six-deep shift register of quad closings, and the level queue counts levels
that are ready but not yet taken. Stalled cycles freeze everything, so they are left out. It exits non-zero when a
bound is exceeded.
"""
import sys
from collections import deque

# Releases 1.0 to 1.2 hold 16 samples and release 3.0 nine; the command line gives the bound to check.
FIFO_ENTRIES = int(sys.argv[1]) if len(sys.argv) > 1 else 16
LEVEL_QUEUE_ENTRIES = 3
LOD_STAGES = 6


def step(state, position):
    quad_open, previous, fifo, lod, queued = state
    fifo = list(fifo)

    # Departure, decided on the state at the start of the cycle
    level_arrives = lod[-1]
    departs = False
    if fifo:
        head_is_first = fifo[0]
        if not head_is_first or queued > 0 or level_arrives:
            departs = True
    if level_arrives:
        queued += 1
    if departs and fifo[0]:
        queued -= 1
    if departs:
        fifo.pop(0)

    # Arrival and quad framing
    closes = False
    if position is not None:
        first = (not quad_open) or position <= previous
        if position == 3 or (first and quad_open):
            closes = True
        fifo.append(first)
        quad_open = position != 3
        previous = position

    lod = (closes,) + lod[:-1]
    return (quad_open, previous, tuple(fifo), lod, queued)


def main():
    start = (False, 0, (), (False,) * LOD_STAGES, 0)
    seen = {start}
    work = deque([start])
    most_samples = 0
    most_levels = 0
    while work:
        state = work.popleft()
        for position in (None, 0, 1, 2, 3):
            following = step(state, position)
            most_samples = max(most_samples, len(following[2]))
            most_levels = max(most_levels, following[4])
            if following not in seen:
                seen.add(following)
                work.append(following)
    print(f"states {len(seen)}, most samples in the FIFO {most_samples} (at most {FIFO_ENTRIES}), most levels queued "
          f"{most_levels} (at most {LEVEL_QUEUE_ENTRIES})")
    if most_samples > FIFO_ENTRIES or most_levels > LEVEL_QUEUE_ENTRIES:
        print("FAIL: a bound is exceeded")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
