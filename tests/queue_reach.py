#!/usr/bin/env python3
# Queue reader reachability for the write past the retired slots
#
# Usage: queue_reach.py N, where the extra bank write happens once N or more
# records retire in a cycle. N = 2 is the top's mutant 19 (no harmful write
# in any reachable state); N = 1 is the control, which must find one.
from collections import deque
import sys
MINP = int(sys.argv[1])
Q = 256
start = (0, 0, 0, 0, 0, Q, 0, 0)
seen = {start}
todo = deque([start])
harm = 0
while todo:
    s = todo.popleft()
    hv, tv, inf, rd, unread, room_p, qt, pend = s
    live_before = hv + tv + inf + unread  # records in the queue before this edge's write
    for ready in (0, 1):
        take = hv & ready
        held = hv + tv
        read_now = 1 if (unread > 0 and held + inf <= take + 1) else 0
        for r in range(0, min(4, room_p) + 1):
            # write of the pending retire lands at this edge
            free = Q - live_before
            if pend >= MINP:
                buffered = hv + tv + inf  # records out of the banks
                for slot in range(pend, 4):
                    j = slot - free
                    if j >= buffered and j < live_before:
                        harm += 1
            # next state
            nhv = 1 if ((hv and not take) or tv or inf) else 0
            ntv = 1 if ((hv and not take and (tv or inf)) or (tv and take and inf)) else 0
            ninf = read_now
            nunread = unread - read_now + pend
            nroom = room_p + qt - r
            ns = (nhv, ntv, ninf, 0, nunread, nroom, take, r)
            if ns not in seen:
                seen.add(ns)
                todo.append(ns)
print("states", len(seen), "harmful writes", harm)
print("min buffered with >= 253 live:", min((h+t+i) for (h,t,i,_,u,_,_,_) in seen if h+t+i+u >= 253))
