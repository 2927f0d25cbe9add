R8 and R9: the top's branch matched on extracted wires, output port buffers at drive 4
======================================================================================

Both on R4's slice, built again from the top's timing round (``make -o`` on
the stages before it, whose inputs' content had not changed).

R8
--

Commit 228ce96: the timing round's branch match now removes delay buffers
when the branch runs late. It read the branch at 3.221 ns against a target
of 3.037 ns and removed one buffer (3.086 ns). The top's registers moved
from 3.002-3.470 ns to 2.855-3.335 ns at the slow corner (flow, extracted).
``signoff run`` failed one item: ``electrical``, a drive-1 output buffer on
``disp_data[2]`` (``output97``, about 1.1 mm from its pin down the channel)
at 316 fF against its 300 fF, which the closing round's repair had left.
Every other item of the run that finished passed, slack included; the run
was stopped before its verdict when R9's layout replaced R8's.

R9
--

Commit 9731571: the closing round sizes every output port buffer to drive 4
(47 of them) before it repairs, then routes the 144 nets it touched again;
no slew or capacitance miss remained, and the antenna round after it needed
two passes (11 gate pins, then 3).

    SIGNOFF PASS sgm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

(``record`` is not applicable because the run was made with ``--record``,
which wrote its figures to runs/signoff.csv.)

======================== ============ ============= ============ =========
Figure (sign-off's)      Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.469 ns    +2.100 ns     +2.684 ns    0
hold WNS, func           +0.299 ns    +0.180 ns     +0.100 ns    0
setup WNS, shift         +23.37 ns    +25.90 ns     +27.33 ns    0
clock latency            2.932 ns     1.838 ns      1.242 ns
======================== ============ ============= ============ =========

Clock skew 0.454 ns, port skew 0.098 ns, clock slew 71 ps, power 312.6 mW
on the top bench's workload, static IR drop 0.084%, cell area 274,989 um2
of the top's own cells. Lines covered 100%, branches 99.5%, mutants 29 of
30 and 18 of 20 in control.

F4: own checks on R4 and R9
---------------------------

The same checks as F3 (``make -k target-checks``, ``scan-shift-check`` on
the final netlists, ``four-state-check``, ``floorplan-check
FLOORPLAN_STAGE=6_final``): every item passes, and F3's two misses are gone.

========================== ============ ============ ============ ============
Group                      Setup slow   Hold slow    Setup fast   Hold fast
========================== ============ ============ ============ ============
min_out_left (cycle A)     +3.734       +0.882       +7.425       +0.333
min_in_left (cycle B)      +0.413       +1.814       +6.223       +0.630
path sums (cost_*)         +7.180       +0.281       +8.763       +0.083
whole die                  +0.413       +0.226       +2.586       +0.075
========================== ============ ============ ============ ============

================= ======================= =========== =======
Corner            Insertion delay (max)   Skew        Limit
================= ======================= =========== =======
slow              3.329 ns                0.491 ns    0.6
fast              1.415 ns                0.192 ns    0.6
================= ======================= =========== =======

Hold buffers 3.49% of the slice's cell area, 1.73% of the top's, 3.17% of
the die's. Static IR drop per rail, slice plus top: VDD 0.064% + 0.074% =
0.138%, VSS 0.082% + 0.084% = 0.165% (limits 1.5% per level, 3% summed).
All six scan chains shift intact; slice utilization 51.46%, die aspect
1.224, channel 48 um.
