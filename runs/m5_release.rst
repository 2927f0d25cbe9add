M5: the release run of Release 1.0
==================================

Release 1.0 is commit 65307de. It was cloned into an empty checkout with
an empty ``build/`` and an empty HOME, and ``make release`` ran there at
the pinned thread counts. It took 103 minutes and exited with 0. The target runs
three steps and each of them passed:

1. ``make signoff``: both levels from RTL to GDS, the sign-off tool at each
   level, then the own checks (scan shift, four-state run, flat timing,
   clock targets, hold buffer area, IR sum, floorplan and scan targets, and
   the strict antenna deck in the background).
2. ``make views``: every hand-off view of both levels, then the views
   check.
3. ``signoff run signoff/NAME.toml --release`` at both levels, side by
   side, each with its own output folder.

The sign-off lines of step 1 and step 3 are the same::

    SIGNOFF PASS sgm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sgm_top: 31 passed; not applicable: frozen, rebuilt, faults

The clone stood next to the project's checkout, so ``lock`` ran and
passed (2 of 2 items at each level). ``goals`` (outline) and ``record``
(against runs/signoff.csv) passed at both levels. The sign-off tool was
version 1.6d.

Compared with M4
----------------

M5 differs from M4 (04de9e2) in its inputs only by the ``make release``
target, the bench's ``settings_change`` case and the documents. The layout
flow reads none of these, so both levels were rebuilt the same. The
slice's and the top's final DEF, the top's netlist, and the slice's LEF
and Liberty views, as well as the top's LEF, netlist and Liberty views,
are equal to M4's line for line (dates aside). The H-tree report is the
same too. Every figure of the sign-off reports equals M4's, apart from
the top's control mutants.

The ``settings_change`` case now runs 26 back-to-back frames. During them,
PENALTY is written in every ``hclk`` cycle with one of two values, and
each frame must match one value's result in full. This catches the
pending P1 copy that loads outside its settings load (mutant 101).

====================== ===================== =====================
Mutants caught         M4                    M5
====================== ===================== =====================
slice, all / control   29 of 30 / 20 of 20   29 of 30 / 20 of 20
top, all / control     29 of 30 / 18 of 20   29 of 30 / 19 of 20
====================== ===================== =====================

Three survivors remain: 10 at the slice, 28 and 96 at the top. The
integration notes argue that they cannot be seen at the
ports. That argument is not proved.

Figures
-------

======================== ============ ============= ============ =========
Slice (sign-off's)       Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.300 ns    +1.233 ns     +1.394 ns    0
hold WNS, func           +0.213 ns    +0.151 ns     +0.078 ns    0
setup WNS, shift         +26.36 ns    +26.90 ns     +27.18 ns    0
clock latency            2.235 ns     1.398 ns      0.934 ns
======================== ============ ============= ============ =========

======================== ============ ============= ============ =========
Top (sign-off's)         Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.669 ns    +2.084 ns     +2.667 ns    0
hold WNS, func           +0.295 ns    +0.170 ns     +0.101 ns    0
setup WNS, shift         +24.07 ns    +26.33 ns     +27.62 ns    0
clock latency            2.927 ns     1.835 ns      1.240 ns
======================== ============ ============= ============ =========

================================ =============================== ===============================
Figure                           sgm_slice                       sgm_top
================================ =============================== ===============================
clock skew, port skew            0.250 ns, 0.169 ns              0.390 ns, 0.190 ns
power (workload)                 65.4 mW                         312.4 mW (slices as 65.44 mW)
static IR drop                   0.082%                          0.087%
cell area                        303,386 um2                     274,540 um2 (own cells)
placed cells, logic cells        18,003, 11,823                  16,340, 9,689
die area                         1,724,025 um2                   8,665,458 um2
DRC, LVS, antennas               clean                           clean (slices, SRAMs as black
                                                                 boxes in LVS)
lines and branches covered       100%, 98.1%                     100%, 99.5%
================================ =============================== ===============================

Own checks (all pass):

============================== ==========================================
Check                          M5
============================== ==========================================
flat setup, slow (worst)       +0.347 ns (cycle B)
flat hold, fast (worst)        +0.078 ns (inside a slice), +0.082 ns on
                               ``cost_sum`` across the slice boundary
insertion, skew (clk, slow)    3.276 ns, 0.446 ns
insertion, skew (clk, fast)    1.397 ns, 0.179 ns
H-tree tap spread              3 ps slow, 1 ps fast (flow, extracted)
hold buffers                   slice 3.49%, top 1.52%, die 3.13%
IR drop summed, VDD / VSS      0.138% / 0.168%
scan shift                     six chains, 12,006 flops
four-state run                 pass
floorplan and scan targets     pass (aspect 1.224, utilization 51.45%)
strict antenna deck            no gate reported (628 s)
views                          36 items (files, LEF, SPEF and Liberty at
                               three corners, both levels)
============================== ==========================================

Not checked
-----------

The sign-off tool's notes name what it left out. DRC did not check
density, and for a release of over 10,000 cells it left the kit's extra
rules out, at both levels. Neither level carries density fill. LVS treats
the SRAMs, and at the top the slices, as black boxes (the slice has its
own LVS). The top's timing goes through the slices' Liberty views; flat
timing across the levels is the project's own check above. Power uses
activity from a run without cell delays, so glitch power is left out.
