M6: the release run of Release 1.1
==================================

Release 1.1 is commit da27b18. It was cloned into an empty checkout with
an empty ``build/`` and an empty HOME, with ``PDK_ROOT`` and
``FLOW_HOME`` set as ``.ci/run`` sets them, and ``make release`` ran
there at the pinned thread counts. It took 92 minutes and exited with 0.
Each of the target's three steps passed:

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

``lock`` ran and passed at both levels (0 of 68 locked files missing or
changed, the benches included). ``goals`` (the Release 1.1 outlines) and
``record`` (against R16's runs/signoff.csv) passed at both levels. The
sign-off tool was version 1.6d. After the release run, the sign-off tool
ran once more at each level on the same build with ``--record`` (each
with its own output folder), so that runs/signoff.csv now holds M6's
figures::

    SIGNOFF PASS sgm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sgm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures that moved against R16's record are the slices' and the
top's slack, cell area, power and wire length: slice setup 0.148 to
0.146 ns and hold 0.020 to 0.015 ns, top setup 0.387 to 0.399 ns and
hold 0.028 to 0.101 ns; cell area, power and wire length moved by 0.2%
or less.

The first start of the release run, without ``FLOW_HOME`` in its
environment, stopped in synthesis (no Liberty file under
``/platforms``); the README's Tools section now names that setting.

What M6 built that R16 did not
------------------------------

M6 is the first build of the head's two fixes for R16's misses (record
R12 to R16, sections R18 to R20):

- The slice's ECO stage gave ``B_BIST_ADDR[3]``, ``[2]`` and ``[7]`` of
  ``g_memory[1]`` a tie and an inverter of their own: 68 ties and 437
  inverters in the slice (R16: 65 and 434). The stage ran two rounds:
  the first upsized one driver (``fanout2752`` to ``sg13g2_buf_4`` on
  ``g_memory[1]``'s ``A_MEN``, as on R16), put 106 diodes at SRAM inputs
  and gave the three pins their own constants, and then failed its own
  check (FLW-79: ``B_BIST_ADDR[2]``'s rerouted net needed a diode as
  well); the second put that diode (107 in all) and passed with no
  marker, antenna violation or electrical miss. The strict antenna deck on
  the top's GDS, slices and SRAMs merged, reports no gate above 220; its
  highest four are 200.6 (twice, at the top level) and 200.2 (twice,
  inside a slice), all on Metal3 inside an SRAM's outline.
- The top's closing round ran (its report before the round reads hold
  +0.060 ns at the fast corner; the log does not say which of its
  triggers started it): 47 output port buffers to drive 4,
  60 cells added or resized, 94 nets routed again, hold then +0.101 ns
  at the fast corner in the flow. Its antenna stage found 10 gates in
  its first check and 1 in its second, and none after its second round.
  Sign-off's antenna check passed at both levels.

Figures
-------

======================== ============ ============= ============ =========
Slice (sign-off's)       Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.146 ns    +1.201 ns     +1.371 ns    0
hold WNS, func           +0.229 ns    +0.101 ns     +0.015 ns    0
setup WNS, shift         +25.76 ns    +26.52 ns     +26.93 ns    0
clock latency            2.355 ns     1.466 ns      0.980 ns
======================== ============ ============= ============ =========

======================== ============ ============= ============ =========
Top (sign-off's)         Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.399 ns    +1.735 ns     +2.437 ns    0
hold WNS, func           +0.277 ns    +0.179 ns     +0.101 ns    0
setup WNS, shift         +21.73 ns    +24.95 ns     +26.80 ns    0
clock latency            3.157 ns     1.977 ns      1.337 ns
======================== ============ ============= ============ =========

================================ =============================== ===============================
Figure                           sgm_slice                       sgm_top
================================ =============================== ===============================
clock skew, port skew            0.269 ns, 0.158 ns              0.321 ns, 0.154 ns
power (workload)                 66.6 mW                         317.2 mW (slices and SRAMs as
                                                                 macros: 296.4 mW)
static IR drop                   0.076%                          0.093%
cell area                        282,758 um2                     256,186 um2 (own cells)
placed cells, logic cells        15,268, 11,823                  13,832, 9,689
die                              1,600.32 x 1,050.84 um,         3,256.32 x 2,608.20 um,
                                 1,681,680 um2                   8,493,134 um2
DRC, LVS, antennas               clean                           clean (slices, SRAMs as black
                                                                 boxes in LVS)
lines and branches covered       100%, 98.1%                     100%, 99.5%
mutants caught, all / control    97% / 100%                      97% / 95%
================================ =============================== ===============================

Own checks (all pass):

============================== ==========================================
Check                          M6
============================== ==========================================
flat setup, slow (worst)       +0.163 ns (cycle B)
flat hold, fast (worst)        +0.015 ns inside a slice
                               (``column_s1[5]_reg`` into
                               ``g_memory[1]``), +0.040 ns on
                               ``cost_sum`` across the slice boundary
flat hold, slow (worst)        +0.164 ns (``cost_sum``)
insertion, skew (clk, slow)    3.491 ns, 0.545 ns
insertion, skew (clk, fast)    1.497 ns, 0.229 ns
H-tree tap spread              2 ps slow, 1 ps fast (flow, extracted)
hold buffers                   slice 3.39%, top 1.49%, die 3.04%
IR drop summed, VDD / VSS      0.169% / 0.129%
scan shift                     six chains, 12,006 flops
four-state run                 pass
floorplan and scan targets     pass (aspect 1.248, utilization 51.65%,
                               channels 48 um, ties 0.17% and 0.20%)
strict antenna deck            no gate above 220 (highest 200.6)
views                          pass (files, LEF, SPEF and Liberty at
                               three corners, both levels)
============================== ==========================================

Flat timing ran in both modes (func and shift) at both corners; the
shift mode's worst hold at the fast corner is +0.015 ns too, and its
worst setup +21.687 ns (``reset``, slow).

Before and after
----------------

Release 1.0 is run M5 (commit 65307de), Release 1.1 is run M6 (commit
da27b18). Sign-off's figures unless named otherwise.

============================== ======================= =======================
Figure                         M5                      M6
============================== ======================= =======================
slice tie cells, area, share   3,424, 24,850 um2,      68, 494 um2, 0.17%
                               8.19%                   (437 inverters behind
                                                       them: 1.07% with them)
top tie cells, area, share     2,996, 21,744 um2,      71, 515 um2, 0.20%
                               7.92%                   (424 inverters: 1.32%)
slice placed cells             18,003                  15,268
top placed cells (own)         16,340                  13,832
die placed cells               88,352                  74,904
slice cell area                303,386 um2             282,758 um2
top cell area (own)            274,540 um2             256,186 um2
slice utilization (plan's)     51.45%                  51.65%
slice die                      1,600.32 x 1,077.30 um  1,600.32 x 1,050.84 um
                               1,724,025 um2           1,681,680 um2
top die                        3,256.32 x 2,661.12 um  3,256.32 x 2,608.20 um
                               8,665,458 um2           8,493,134 um2
slice setup, hold              +0.300 slow, +0.078     +0.146 slow, +0.015
                               fast (ns)               fast (ns)
top setup, hold                +0.669 slow, +0.101     +0.399 slow, +0.101
                               fast (ns)               fast (ns)
flat setup, hold               +0.347 slow, +0.078     +0.163 slow, +0.015
                               fast (ns)               fast (ns)
power on the workload          slice 65.4 mW, top      slice 66.6 mW, top
                               312.4 mW                317.2 mW
static IR drop                 slice 0.082%, top       slice 0.076%, top
                               0.087%; sums 0.138%     0.093%; sums 0.169%
                               and 0.168%              and 0.129%
strict antenna deck            no gate                 no gate above 220
============================== ======================= =======================

The tie cells' area fell from 24,850 to 494 um2 in each slice and from
21,744 to 515 um2 at the top. The slice's cell area fell by 20,628 um2
(6.8%), less than its ties, since the inverters behind the shared ties,
the SRAM inputs' diodes, and the tree and repair of the new layout take
some back. The slice die is 42,345 um2 (2.5%) smaller and the top die
172,324 um2 (2.0%) smaller; the top's 98 west pins move down 26.46 um
(doc/top_pin_moves.rst, from M5's and M6's routed tops).

Every margin is met, but several are thinner than in Release 1.0: the
slice's fast hold (+0.015 ns against +0.078), its slow setup (+0.146
against +0.300) and the flat cycle B (+0.163 against +0.347). The
smaller band puts the lanes closer to the SRAMs and the slice's pins;
no run isolated which change cost how much.

A trial after M6
----------------

Trial R21 took R20's top database before its closing round (on R16's
slice) and ran the closing round with one change: each hold buffer that
repair puts on an input port's own net (and any buffer behind it) is
moved beside the first cell that it drives from before the round, where
the port's wire ended, before the round's legalization. On that database
repair put three such buffers (``pix_data[2]``, ``[7]``, ``[8]``); the
antenna stage then found 10 gates and cleared them in one round, and
``signoff run signoff/sgm_top.toml`` gave ``SIGNOFF PASS sgm_top: 30
passed`` (hold +0.102 ns at the fast corner). The change is not in
Release 1.1 and not in the repository: M6 passed without it, since the
antenna stage's second round cleared what its first left.

Not checked
-----------

The sign-off tool's notes name what it left out, as for M5: DRC did not
check density and, for a design of over 10,000 cells, left the kit's
extra rules out, at both levels; neither level carries density fill. LVS
treats the SRAMs, and at the top the slices, as black boxes (the slice
has its own LVS). The top's timing goes through the slices' Liberty
views; flat timing across the levels is the project's own check above.
Power uses activity from a run without cell delays, so glitch power is
left out. The SRAM views are the kit's, at all three corners.
