R10: shared tie cells and the smaller slice
===========================================

R10 is the first build of both levels with shared tie cells and the slice
outline re-derived from the new cell area. Each idea was judged on the
placed slice or at global route, and routed only the variant that global
routing passed. The figures below name the stage that gave them.

Tie cells
---------

The tie step first gave each cluster of up to eight loads one tie cell
(bounds on loads and half-perimeter only). On M5's placed slice that left
430 ties, 1.11% of the routed cell area, against a floor of 428 that the
fanout limit of 8 sets. The plan review (doc/design_review.rst, T1 to T4)
then showed three problems with it:

- At the top, 62 constant inputs are slice pins of 37 to 317 fF, and one
  shared tie would have driven 2,076 fF, against 300 fF.
- Sign-off does not check a net that a tie drives (a tie cell has no
  arc), so nothing but the flow would have seen it.
- The 1% target is reachable: a tie can drive eight inverters, each with
  eight loads.

So the step now also bounds each cluster's Liberty pin capacitance to
200 fF, puts each cluster behind the smallest inverter that drives it,
and puts up to eight inverters behind one tie of the other value. The
flow checks every constant net for loads, capacitance and wire
transition, on the placed and the routed database. On M5's placed
databases the step gave:

========== ======= ========== ====== ============== ===========================
Level      Loads   Inverters  Ties   Slice pins     Worst net against its limit
========== ======= ========== ====== ============== ===========================
slice      3,424   430        65     none           capacitance 0.45, transition 0.39
top        2,996   433        69     62, 11 behind  capacitance 0.78, transition 0.38
                                     ``_inv_2``
========== ======= ========== ====== ============== ===========================

A second, incremental global placement after the step (to close the gaps
of the removed ties) did not serve. In the same session it crashed
(segmentation fault), and in a session of its own it moved the loads of
seven clusters apart, beyond every bound (up to 878 um half-perimeter),
and raised the placed wire length from 979 to 1,087 mm. The step stays
after one global placement, and detailed placement legalizes its cells.

The outline
-----------

With the old allowance of 15% the band came out at 62 rows (234.36 um).
The placed slice read 47.25% against the floorplan check's 43.48 to
46.96%, and CI failed on it. Global routing on the slice after the tree
did not converge: after more than 300 extra iterations, with the tree's
non-default rules dropped on six clock nets, it was stopped. The overflow
lay along the band's east end and across its middle, all horizontal, in
the lanes' own nets, with few constant nets among them.

The allowance of 15% held the ties, which do not grow. Release 1.0's own
cell reports give 16.5% on the other cells (239,125 um2 after scan
replacement, 278,536 um2 routed), so the allowance is now 16.5%, which
gives 64 rows (241.92 um). That alone did not route either. The lanes'
horizontal wiring is on Metal3 along the band and does not shrink with
the band, so each variant was judged at global route:

============================= ====== ======== ======================= ====================================
Variant                       Rows   Metal3   Placed slice, 5 passes  Global route after the tree
                                     reserve  (overflow)
============================= ====== ======== ======================= ====================================
M5 (Release 1.0)              71     0.15     0                       0, 6 extra passes
15% allowance                 62     0.15     27                      stopped after 300 extra passes
16.5% allowance               64     0.15     5                       stopped after 43 extra passes
one row more                  65     0.15     1                       overflow 21 (FLW-30)
two rows more                 66     0.15     0                       overflow 16 (FLW-30)
16.5%, reserve 0.10           64     0.10     --                      0, then GRT-0232 after repair
16.5%, reserve 0.05           64     0.05     --                      0, 9 extra passes
one row more, reserve 0.05    65     0.05     --                      0, 6 extra passes
============================= ====== ======== ======================= ====================================

At 67 rows the routed slice would read below 50%, so rows alone could not
route the band inside the utilization target. The slice kept 64 rows, the 52%
derivation, and a Metal3 reserve of 0.05. At global route that variant
read setup +0.390 ns and hold +0.227 ns at the slow corner, and 51.6%
utilization (Metal3 at 50.5% of its tracks, against M5's 49.4% with the
0.15 reserve).

Detailed routing
----------------

The router took the 64-row slice down to two markers by its 14th
iteration and kept them through at least its 30th (M5's slice reached
none by its 12th). Both are one Metal2 short, at (1385.66, 549.4) um by
the band's east end, between the root net of a gated clock
(``clknet_0_g_pair_gate[1].u_left_gate.gated_clk``, on the tree's wide
rule) and pin A1 of the ``a22oi`` cell beneath it. Rerouting only the two
named nets, still on the wide rule, left four markers that did not clear
either, and that run was stopped too.

The slice now routes in two stages. The first route stops after 20
iterations and is saved (``5_2_route``). The repair stage takes the nets
named by each remaining marker and those on the cells within 2 um of it,
removes their wires and the tree's wide rule, gives them new guides by an
incremental global route, and routes them again (up to three rounds),
before the antenna rounds as before. On R10 one round rerouted 16 nets
and left no marker. On M5's routed slice the same stage, run on a report
that named the two nets, rerouted 12 nets in four minutes and left none.

Sign-off on the first routed slice
----------------------------------

The first sign-off run on the routed slice failed ``electrical`` (17 of
19 items) at every corner, on two counts:

- Slew at the SRAMs' constant BIST inputs, slow corner only::

      g_memory[2].u_memory.u_sram/B_BIST_ADDR[9]    0.595200    0.720415   -0.125215 (VIOLATED)

  A tie has no arc, so neither the flow nor sign-off timed these nets in
  Release 1.0. The inverters now in front of them have arcs, and an
  ``sg13g2_inv_1`` is too weak for eight SRAM inputs.
- Fanout on five repair buffers and one inverter, at every corner::

      place1987/X                               8     17     -9 (VIOLATED)

  These are ordinary data nets (``p2_s9`` of lane 0, for example). The
  setup repair in the global-route stage ran after its design repair and
  merged loads onto buffers that the design repair had placed.

A repair stage on the routed slice (``5_3_eco``) now upsizes each
inverter behind a tie that drives SRAM or block inputs, runs the design
repair again, legalizes only the new and resized cells, and routes the
touched nets again, with antenna rounds after. The top's repair round
after routing sizes its constant inverters the same way. It took four
passes:

==== ================================ ============ ==================== =====================================
Pass Settings                         Upsized      Design repair        Result
==== ================================ ============ ==================== =====================================
1    25% of max_capacitance, margins  8 to inv_2   15 buffers, 7 nets   sign-off LVS: 15 nets of the new
     20%, incremental route started                                     buffers open (``net2785 is in 9
     after the edits                                                    pieces``), since global routing had
                                                                        given them no guides
2    as 1, incremental route started  8 to inv_2   15 buffers, 7 nets   sign-off ``electrical``, slow corner:
     ahead of the edits                                                 up to 0.5995 ns on SRAM BIST address
                                                                        inputs, 303 fF on one repaired net
                                                                        (300)
3    15% of max_capacitance, margins  119 to inv_2 33 buffers, 1 sized  stopped (DPL-0033): the resized cell
     40%                                                                was held in place
4    as 3, every cell whose master    119 to inv_2 33 buffers, 1 sized  224 nets rerouted, no marker or
     changed free to move                                               antenna; sign-off ``electrical``
                                                                        worse, see below
==== ================================ ============ ==================== =====================================

The fourth pass's sign-off run failed ``electrical`` again (9 of 19
items), now at every corner, with a repaired net far over its limit and
slews of several nanoseconds at the slow corner::

    place1675/X                           300.000000  552.357910 -252.357895 (VIOLATED)
    ANTENNA_89/A                            2.507400    4.838433   -2.331033 (VIOLATED)

Design repair on a routed slice works from placement estimates, and with
40% margins it rebuffered nets whose routed wires it could not see. A
routed repair round is the wrong place for both faults, since each has
its cause earlier in the flow. So the repair stage is gone again, and:

- the tie step sizes each inverter when it creates it: at most 15% of
  its ``max_capacitance`` where the cluster holds SRAM or block inputs,
  80% elsewhere;
- the global-route stage runs design repair once more after its setup
  and hold repair, before the incremental route.

The top's routed round keeps the inverter check as a guard for loads
that its own repair moves. These changes need the slice rebuilt from
global placement (run R11). R10 is therefore not signed off.

R11 (commit 215a95a) reached global route with no overflow, setup
+0.479 ns and hold +0.221 ns at the slow corner. The tie step sized 78
of the 434 inverters as ``_inv_2`` (the SRAM clusters). The second design
repair found one slew violation and no fanout violation, but an STA check
of the stage's database (placement estimates, slow corner) still shows
two nets over the fanout limit::

    place1937/X                               8     13     -5 (VIOLATED)
    fanout1017/X                              8      9        (VIOLATED)

``place1937`` drives three SRAM inputs, two buffers and nine
``sg13g2_antennanp`` diodes that the stage's antenna repair put on after
the design repair, and sign-off counts each diode as a load (R10's
sign-off listed the same net at 13). The antenna repair therefore has to
keep each net within the fanout limit too. R11's detailed route was
stopped for that.

R12 (global route only) runs design repair once more after the antenna
repair, followed by an incremental route. It found one slew and two
fanout violations and inserted three buffers; the antenna check then
found none, and timing at global route stayed at setup +0.479 ns and hold
+0.221 ns. The same STA check on its database shows no fanout violation
but a new slew of 1.12 ns against 0.60 ns at ``g_memory[1]``'s
``A_MEN``, which one of the new buffers (``fanout2752``, an
``sg13g2_buf_1``) now drives together with four diodes. That check uses
placement estimates (on M5's global-route database it lists three fanout
violations that M5's sign-off did not report), so R12 has to be routed
and signed off before either figure counts.

Other cells
-----------

What else in the placed slice serves no function was read on R10's
routed slice (before the repair stage). Of 2,577 buffers, 193 drive
exactly one other buffer: 75 are hold buffers in front of an input port's
buffer (hold delay, so they serve), most of the rest belong to the clock
trees, and 16 are pairs of repair buffers in series. No report shows any
of the 16 to be redundant (each pair may serve a long wire's slew), so
none was removed::

    buffers 2577, driving exactly one buffer: 193
      pair hold->input 75
      pair place->place 16
