F3: flat timing, clock targets, hold buffers and IR drop on R4 and R7
=====================================================================

``make -k target-checks`` (commit 60f3ad8's scripts) on the routed slice of
R4 and the routed top of R7, with the netlists and parasitics that the
sign-off runs exported, then ``make scan-shift-check`` on both final
netlists, ``make four-state-check`` and ``make floorplan-check
FLOORPLAN_STAGE=6_final``.

Every boundary net now carries both halves of its parasitics (the
``parasitics`` item passes at all four sessions; F2's 796 partly annotated
drivers came from the loader escaping slice pin names that the bus-port
netlists no longer escape).

========================== ============ ============ ============ ============
Group                      Setup slow   Hold slow    Setup fast   Hold fast
========================== ============ ============ ============ ============
min_out_left (cycle A)     +3.864       +0.745       +7.479       +0.274
min_in_left (cycle B)      +0.220       +1.945       +6.335       +0.685
path sums (cost_*)         +7.304       +0.144       +8.846       +0.046
whole die                  +0.220       **-0.006**   +2.531       **-0.021**
========================== ============ ============ ============ ============

All times in ns, functional mode; shift mode gives the same hold figures.
Cycle A, F2's worst path at +0.044 ns, now has 3.9 ns to spare. The die's
worst setup path is cycle B, from ``u_min_exchange.left_minimum`` into the
slices, at +0.220 ns; the sign-off run of the top, which times the slices
by their Liberty views, gives +0.453 ns as its worst.

**Two misses.** Hold fails by 6 ps (slow) and 21 ps (fast) on the input
port ``pix_data[8]`` to ``u_frame_control.slot_pixel[8]_reg``. The port's
budget counts from the mean clock arrival at the registers; in the flat
design that mean takes in the slices' 9,708 clock pins as well, which sit
0.2 ns (slow) and 0.07 ns (fast) ahead of the top's, so the port's data
arrive earlier than in the top's own run, where the same path passes.
Block-wide skew at the slow corner is 0.625 ns against 0.6 (own check,
midpoint of early and late arrival): the top's registers reach 3.304 ns
and the slices' earliest 2.680 ns. Both come from the top's branch sitting
later than the slices' trees (mean 3.070 ns against 2.853 ns): the tree
stage matched the branch on placement estimates, and the timing round
could only add delay, never remove it.

================= ======================= =========== =======
Corner            Insertion delay (max)   Skew        Limit
================= ======================= =========== =======
slow              3.470 ns                **0.625**   0.6
fast              1.474 ns                0.248 ns    0.6
================= ======================= =========== =======

Hold buffers: 3.49% of the slice's cell area, 1.61% of the top's, 3.15% of
the die's (limit 10%). Static IR drop from the sign-off runs' analysis:

======= ========== ========== ========= =======
Rail    Slice      Top        Sum       Limit
======= ========== ========== ========= =======
VDD     0.064%     0.075%     0.139%    3%
VSS     0.082%     0.085%     0.166%    3%
======= ========== ========== ========= =======

The scan shift check passes all six chains on the final netlists (2,419
flops in each slice chain, 2,236 and 94 in the top's); the four-state run
leaves no control output unknown after reset; the floorplan check passes on
the routed databases (slice utilization 51.46% by the plan's definition,
die aspect 1.224, channel 48 um). ``make target-check-faults`` catches all
nine of its faults on these inputs, the new ``spef_drop`` among them.
