R12 to R16: Release 1.1's layout
================================

R12 is the slice of commit 91892e1 (record R10 gives its global route),
routed to GDS and signed off. R13 is the same slice after a new
electrical ECO stage, and the top built on it; both passed sign-off, but
the strict antenna deck reported a gate inside an SRAM. R14 adds diodes
at SRAM inputs in the same ECO stage; R15 and R16 widen that rule until
the strict deck passes on the slice, and the top is built on R16. The
figures below name the run, the stage and the tool that gave them.

R12: the routed slice
---------------------

The first detailed route (20 iterations) ended with two markers, and the
repair stage's reroute of the 19 nets around them cleared both. Two
antenna rounds followed, each ending without a marker. Sign-off then
failed ``electrical`` on one pin, at every corner and in both modes::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst g_memory[1].u_memory.u_sram/A_MEN 1.552 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 1 pins over; worst g_memory[1].u_memory.u_sram/A_MEN 0.9055 ns (at most 0.476)
    fail slew/func/fast_1p32V_m40C: 1 pins over; worst g_memory[1].u_memory.u_sram/A_MEN 0.5181 ns (at most 0.38)

This is the pin that the placement-estimate check of record R10 had
flagged at 1.12 ns. The net, read on the routed database::

    net net2752, 736.85 um routed
      fanout2752   sg13g2_buf_1  X (driver)           1062.72, 642.60
      g_memory[1]  SRAM          A_MEN                 694.13, 661.69 (macro origin)
      fanout2751   sg13g2_buf_1  A                     375.36, 638.82
      ANTENNA_22, _25, _28, _30  sg13g2_antennanp

The global-route stage's last design repair split ``place1937``'s net for
fanout, and put the new ``sg13g2_buf_1`` at one end of a 737 um wire
that it sized on global-route parasitics. Every other item of sign-off
passed on R12, DRC included (``SIGNOFF FAIL sgm_slice: 28 passed; failed:
electrical``).

The electrical ECO stage
------------------------

A single driver that is too weak for its routed wire is the case that an
ECO on the routed database serves. The new stage ``5_3_eco`` runs in two
OpenROAD sessions (``flow/sgm_slice/eco_size.tcl``, ``flow/sgm_slice/eco.tcl``,
``flow/lib/eco.tcl``):

1. On the routed slice with extracted parasitics at the three corners
   (the kit's rules with sign-off's 1.12 and 0.88), it lists every pin
   over its slew or capacitance limit from OpenSTA's violator report, and
   upsizes each one's driver within its buffer or inverter family until
   the pin's slew is within 80% of its limit. A driver outside those
   families, a driver at its largest size, or an unparsed report line
   stops the stage.
2. It applies the sizes to the routed database, lets the resized cells
   find free sites with every other cell held, destroys the wires of the
   nets on them, and routes them again. It stops on a router marker or an
   antenna violation, and on new extraction it stops again if any pin is
   still over a limit. Only then does the database take the stage's
   name.

Extraction rewrites the order of the routed wires: in one session, the
router then stopped on wires that it read as non-orthogonal (DRT-1010 on
four port nets). Hence the two sessions.

The routed repair round that record R10 removed worked from placement
estimates and rebuffered nets with 40% margins. This stage adds no cell
and moves none but the resized ones, and it judges on extracted wires.

On R12's routed slice the stage found the one pin that sign-off had
reported, with the same slew, which shows its check failing on a bad
database::

    g_memory[1].u_memory.u_sram/A_MEN       0.5952    1.5522   -0.9570 (VIOLATED)
    eco: slew g_memory[1].u_memory.u_sram/A_MEN, driver fanout2752 to sg13g2_buf_4
    eco: 1 cell(s) resized, 2 net(s) routed again
    detailed route markers (5_3_eco): 0
    eco: 0 pin(s) over a slew or capacitance limit after

The stage took 3 minutes at 8 threads.

R13: the slice
--------------

The slice of R13 is R12's after the ECO stage (commit ab5d4f6).
``signoff run signoff/sgm_slice.toml --record``::

    SIGNOFF PASS sgm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that renews the record. The
``electrical`` item notes that antenna diodes count as capacitance and not
as fanout.

======================== ============ ============= ============ =========
Slice (sign-off's)       Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.148 ns    +1.198 ns     +1.368 ns    0
hold WNS, func           +0.231 ns    +0.105 ns     +0.015 ns    0
setup WNS, shift         +25.76 ns    +26.52 ns     +26.93 ns    0
clock latency            2.353 ns     1.465 ns      0.980 ns
======================== ============ ============= ============ =========

The worst setup path comes in on ``min_in_left[1]`` (cycle B) and ends
at ``pair_minimum[12]_reg``. The worst hold path is from
``column_s1[4]_reg`` to ``g_memory[1]``'s address at the fast corner. The
flow's own fast-corner timing of the final database gave the same
+0.015 ns.

The top's tie step
------------------

The first top on R13's slice views stopped in its tie step::

    [ERROR FLW-0063] no inverter drives 0.396 pF

R13's slice Liberty gives ``nbr_hi_in_offset[3]`` 0.3956 pF (Release
1.0's largest was 0.3705 pF, on ``nbr_hi_out_offset[7]``). An inverter
on a block input is held to 15% of its ``max_capacitance``, and 15% of
an ``sg13g2_inv_8``'s 2.4 pF is 0.36 pF. The list of inverters now ends
at ``sg13g2_inv_16`` (4.8 pF). A slice's own clusters stay under 0.26 pF
(0.2 pF of pins and at most 59 fF of wire), which an ``_inv_8`` takes,
so the change cannot alter the slice, and the slice's stages were not
run again for it. The top then gave 71 ties and 424 inverters (321
``_inv_1``, 59 ``_inv_2``, 25 ``_inv_4``, 18 ``_inv_8``, one
``_inv_16``).

The top's routed round
----------------------

The top's routed round resizes the constant inverters that its repair
moved loads onto (``size_constant_inverters``, 11 of them on R13). It held
every cell that existed before the round in place around legalization,
resized ones too, so seven grown inverters overlapped their neighbours
(DPL-0033). A cell whose master changed is now free to move. The round
then inserted 93 hold buffers, matched the branch latency again (two
buffers removed) and routed the top again without a marker.

The final stage then stopped on one constant net of nine loads::

    [ERROR FLW-0061] 1 constant net(s) over a bound, first: tie_share_one_250 (9 loads, 145.9 fF, 0.066 ns)

The ninth load was an ``sg13g2_antennanp`` that the round's antenna
repair had put on the net. Sign-off counts a diode as capacitance and not
as fanout (its note in ``electrical``), so the flow's tie-net report and
the floorplan check now do the same: a diode's pin capacitance counts, a
diode is not a load. This changes only a report, so no stage before the
top's final stage was run again for it.

R13: the top and the own checks
-------------------------------

``signoff run signoff/sgm_top.toml --record`` on R13's top::

    SIGNOFF PASS sgm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks on R13 passed, all but the strict antenna deck: scan shift
through all six chains (12,006 flops), the four-state run, the floorplan
and scan targets (slice routed utilization 51.53%, aspect 1.248, channel
48 um, ties 0.17% and 0.20%), hold buffers (slice 3.40%, top 1.43%, die
3.04%), the IR sum, the clock targets and flat timing (worst setup
+0.089 ns on cycle B at the slow corner, worst hold +0.001 ns on
``pix_data[12]`` into ``u_frame_control`` at the fast corner).

The strict antenna deck on R13's top (797 s), and again on the slice's
GDS alone (290 s), reported one gate inside the slice::

    FAIL antenna_strict/sgm_slice@1012.84,713.22 227.2 220 (Ant.b_Metal3)
    FAIL antenna_strict/sgm_slice@1012.84,715.24 227.2 220 (Ant.b_Metal3)
    PASS antenna_strict/sgm_slice@1097.45,507.11 200.2 220 (Ant.b_Metal3)

The place lies inside ``g_memory[1]``, about 51 um above its pin row
(pins ``B_ADDR[3]``, ``B_BIST_ADDR[3]`` and their neighbours). The
router's checker, with the run-time SRAM LEF (record A1), passes every
net of the slice. Read per net (``check_antennas -net -verbose``), its
cumulative ratio without any diode's credit is over 200 on many SRAM
address nets (up to 405), which pass only because the checker credits
the driver's diffusion at every layer. The strict deck credits a diode
only on the layers up to those that join it to the gate, so a net that
climbs to Metal4 on its way to the SRAM loses that credit on Metal3. In
Release 1.0 these pins had the same check and passed; which of the
address nets breaks it depends on how each is routed.

R14: diodes at the SRAM inputs
------------------------------

The ECO stage now also puts an ``sg13g2_antennanp`` beside the SRAM's
edge, below the pin and outside the floorplan's halo, for each SRAM input
whose net's cumulative ratio without a diode's credit exceeds 80% of the
rule (160) and that has no diode within 40 um of the pin. After the
route it checks that no such pin is left. On R13's routed slice it placed
63 diodes on 40 nets (the largest ratios 405 and 403, on ``B_ADDR[7]``
and ``B_ADDR[3]`` of ``g_memory[0]``), moved no cell more than 11.1 um,
and routed them without a marker or an antenna violation::

    eco: 63 diode(s) at SRAM inputs
    eco: 1 cell(s) resized, 40 net(s) routed again
    detailed route markers (5_3_eco): 0
    eco: 0 pin(s) over a slew or capacitance limit after

The slice's LEF abstract came out equal to R13's. Its Liberty views
differ in 23 arcs by more than 5 ps, the most on ``cost_sum[42]``'s
clock-to-output (47 ps at the slow corner): the detailed router reworks
wires beside the nets that it routes again.

The strict deck on R14's slice GDS still reported the same gate at
227.2, so none of the 63 diodes served it. Its net is
``tie_share_zero_403``, an inverter behind a tie that holds six BIST
address pins and two mask pins of ``g_memory[1]`` at 0. Read from the
routed DEF, the inverter reaches the pins' Metal3 run only by a Metal4
jog (1001.28, 648.06 to 660.24 um)::

    NEW Metal4 ( 1001280 648060 ) ( * 660240 )
    NEW Metal3 ( 1001280 660240 ) ( 1007905 * )

The router's checker gives this net a cumulative ratio of 14.0 without
any diode's credit (read on R15's routed slice), while the strict deck,
without the inverter's diffusion on Metal3, reported 227.2 at one gate
behind those pins. Which part of the SRAM's own metal makes the
difference was not found out. In Release 1.0 each of these pins had a tie cell of its own beside
it. The top was stopped at placement.

R15: nets that climb to Metal4
------------------------------

The ECO stage's rule now also takes every SRAM input whose net has a
Metal4 wire (read from the routed wire), since such a net can reach its
driver only above Metal3. On R13's routed slice it placed 106 diodes on
55 nets, again without a marker or an electrical miss, and
``tie_share_zero_403`` got diodes beside its pins. The strict deck on
R15's slice GDS (5 minutes) no longer reported Metal3 at that gate, but
the same gate on Metal2, just over the limit::

    FAIL antenna_strict/sgm_slice@1012.84,713.22 220.0 220 (Ant.b_Metal2)

The deck's report gives the gate's island: Metal2 219.13 and Metal1
0.91 times the gate area, with Via1, and no diode. Of the nets at that
place, only ``B_ADDR[3]``'s (``net1742``) reaches a cell pin on Metal1:
it runs 25 um of Metal2 from the SRAM pin down to the input of
``place1741`` and meets its driver ``place1742`` only on Metal3::

    NEW Metal2 ( 1012800 648900 ) ( * 661080 )
    NEW Metal2 ( 1013280 636720 ) ( * 648900 )
    NEW Metal1 ( 1013280 636720 ) Via1_XY
    NEW Metal3 ( 1013280 636720 ) ( 1021440 * )

The router's checker reads 17.7 on this net's Metal2 and 23.4 in all.
The SRAM's LEF gives ``B_ADDR[3]`` 13.08 um2 of its own Metal2 but its
gate area only on Metal3, so the run-time LEF copy (record A1) scales no
Metal2 entry for it, and neither the checker nor the flow's antenna
repair counts that metal on Metal2. The deck's 219 was not derived
from the LEF's figures.

A rule that gave every SRAM input a diode (1,256 of them) was started
on a copy and stopped: it would have added about 4,500 um2 of cells
along the SRAM edges.

R16: the deck's own pin list
----------------------------

``flow/sgm_slice/antenna_pins.txt`` names the SRAM inputs that the
strict deck showed to need a diode, with the report that showed it
(R15: ``g_memory[1]`` ``B_ADDR[3]``). The ECO stage gives each listed pin
a diode, whatever the checker reads, and after the route fails if a
listed pin has no diode within 40 um. A lasting fix would give the
run-time SRAM LEF the Metal2 gate areas that the kit's LEF leaves out,
so that the checker sees these nets; that changes the SRAM view of both
levels and was not done in this run.

That rule also gave ``B_ADDR[3]`` of ``g_memory[1]`` two diodes, one in
each round, since the first lay more than 10 um from the pin after
legalization. The first round's diodes lengthened ``B_ADDR[9]``'s net,
which two SRAMs share, to 0.60 ns and over at both pins; the stage's own
check failed the round, and the second round upsized its driver
``place1821`` to ``sg13g2_buf_8``::

    eco: 107 diode(s) at SRAM inputs
    eco: 1 cell(s) resized, 56 net(s) routed again
    detailed route markers (5_3_eco): 0
    eco: 2 pin(s) over a slew or capacitance limit after
    (second round)
    eco: slew g_memory[0].u_memory.u_sram/B_ADDR[9], driver place1821 to sg13g2_buf_8
    eco: 1 diode(s) at SRAM inputs
    eco: 1 cell(s) resized, 3 net(s) routed again
    detailed route markers (5_3_eco): 0
    eco: 0 pin(s) over a slew or capacitance limit after

The strict deck on R16's slice GDS and again on R16's top (664 s)::

    FAIL antenna_strict/sgm_slice@1012.84,713.22 220.0 220 (Ant.b_Metal2)
    FAIL antenna_strict/sgm_slice@1012.84,715.24 220.0 220 (Ant.b_Metal2)
    PASS antenna_strict/sgm_slice@1097.45,507.11 200.2 220 (Ant.b_Metal3)

The deck's report gives the same island at that gate in R15, R16 and a
trial on a copy (R17, which also gave ``B_BIST_ADDR[3]`` a diode of its
own): Metal2 219.13 and Metal1 0.91 times the gate area, 220.04 in all,
no diode, and no ratio on Metal3 or above, where diodes now join it. The
two gate polygons reported there, 0.128 and 0.073 um2, make one SRAM
pin's gate area (0.20085 um2 in the LEF). Three BIST address pins of
``tie_share_zero_403`` (``B_BIST_ADDR[3]``, ``[2]`` and ``[7]``) are
joined to one another on Metal2 beside the SRAM's edge, and each brings
13.1 to 16.1 um2 of its own Metal2 (LEF): about 43 um2 of Metal2 over
0.2 um2 is 216. The cause is read as that join, which no diode reaches
below Metal3; that was not proved. In Release 1.0 each of these pins
had a tie cell of its own, whose diffusion joined it on Metal1. **This
gate is open.** R16's listing of ``B_ADDR[3]`` did not serve, and neither
did R17's diode beside ``B_BIST_ADDR[3]``, which the router joined on
Metal3.

R16: sign-off and the own checks
--------------------------------

Commit a241c61 (R16's flow; record and documents after it). The slice's
views changed with the ECO, so the top was built again from its
floorplan on them.

``signoff run signoff/NAME.toml --record`` at both levels::

    SIGNOFF PASS sgm_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sgm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

======================== ============ ============= ============ =========
Slice (sign-off's)       Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.148 ns    +1.198 ns     +1.368 ns    0
hold WNS, func           +0.231 ns    +0.107 ns     +0.020 ns    0
setup WNS, shift         +25.76 ns    +26.52 ns     +26.93 ns    0
clock latency            2.354 ns     1.465 ns      0.980 ns
======================== ============ ============= ============ =========

======================== ============ ============= ============ =========
Top (sign-off's)         Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.387 ns    +1.725 ns     +2.430 ns    0
hold WNS, func           +0.150 ns    +0.076 ns     +0.028 ns    0
setup WNS, shift         +21.85 ns    +25.04 ns     +26.87 ns    0
clock latency            3.145 ns     1.970 ns      1.333 ns
======================== ============ ============= ============ =========

Own checks on R16:

============================== ==========================================
Check                          R16
============================== ==========================================
flat setup, slow (worst)       +0.138 ns (cycle B)
flat hold, fast (worst)        **-0.010 ns**: ``pix_data[2]`` into
                               ``u_frame_control.slot_pixel[2]_reg``
                               (fails); +0.050 ns on ``cost_sum`` across
                               the slice boundary
flat hold, slow (worst)        +0.017 ns, the same port path
insertion, skew (clk, slow)    3.515 ns, 0.569 ns
insertion, skew (clk, fast)    1.518 ns, 0.249 ns
H-tree tap spread              4 ps slow, 2 ps fast (flow, extracted)
hold buffers                   slice 3.39%, top 1.52%, die 3.05%
IR drop summed, VDD / VSS      0.178% / 0.135%
scan shift                     six chains, 12,006 flops
four-state run                 pass
floorplan and scan targets     pass (aspect 1.248, utilization 51.64%,
                               channel 48 um, ties 0.17% and 0.20%)
strict antenna deck            **fails**: one gate at 220.04 (above)
views                          pass (``make views``, both levels)
============================== ==========================================

The flat hold miss is on a top input port, inside the top. The top's
own sign-off gives that level's worst fast hold as +0.028 ns, and R13's
flat run gave the same kind of path (``pix_data[12]``) +0.001 ns. The
port's budget counts from the mean clock arrival at the registers, and
flat timing takes that mean over every register of the die, where the
top's sign-off takes it over the top's registers with the slices as
models; how far the two references lie apart was not measured. The
top's routed round repairs hold with 0.1 ns to spare on its own
reference, yet left these port paths at +0.026 ns in the flow's final
timing (fast corner). **This miss is open.**

Before and after
----------------

Release 1.0 is run M5 (commit 65307de); Release 1.1's build is R16.
Sign-off's figures unless named otherwise.

============================== ======================= =======================
Figure                         M5                      R16
============================== ======================= =======================
slice tie cells, area, share   3,424, 24,850 um2,      65, 472 um2, 0.17%
                               8.19%                   (434 inverters behind
                                                       them: 1.05% with them)
top tie cells, area, share     2,996, 21,744 um2,      71, 515 um2, 0.20%
                               7.92%                   (424 inverters: 1.32%)
slice placed cells             18,003                  15,263
top placed cells (own)         16,340                  13,823
die placed cells               88,352                  74,875
slice cell area                303,386 um2             282,734 um2
top cell area (own)            274,540 um2             255,727 um2
slice utilization (plan's)     51.45%                  51.64%
slice die                      1,600.32 x 1,077.30 um  1,600.32 x 1,050.84 um
                               1,724,025 um2           1,681,680 um2
top die                        3,256.32 x 2,661.12 um  3,256.32 x 2,608.20 um
                               8,665,458 um2           8,493,134 um2
slice setup, hold              +0.300 slow, +0.078     +0.148 slow, +0.020
                               fast (ns)               fast (ns)
top setup, hold                +0.669 slow, +0.101     +0.387 slow, +0.028
                               fast (ns)               fast (ns)
flat setup, hold               +0.347 slow, +0.078     +0.138 slow, **-0.010**
                               fast (ns)               fast (ns)
power on the workload          slice 65.4 mW, top      slice 66.6 mW, top
                               312.4 mW                317.2 mW
static IR drop                 slice 0.082%, top       slice 0.076%, top
                               0.087%; sums 0.138%     0.102%; sums 0.178%
                               and 0.168%              and 0.135%
strict antenna deck            no gate                 one gate at 220.04
============================== ======================= =======================

The tie cells' area fell from 24,850 to 472 um2 in each slice and from
21,744 to 515 um2 at the top. The slice's cell area fell by 20,652 um2
(6.8%), less than its ties, since 434 inverters (2,504 um2), 108 diodes
(588 um2) and the tree and repair of the new layout take some back.
The die is 172,324 um2 (2.0%) smaller.

Not checked
-----------

The sign-off tool's notes name what it left out, as for M5: DRC did not
check density and left the kit's extra rules out; LVS treats the SRAMs,
and at the top the slices, as black boxes; power uses activity from a
run without cell delays. ``make release`` was not run on this build.

After R16: the fixes for the two misses
---------------------------------------

R18: the top's closing round on hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's timing round repairs hold with 0.1 ns to spare and then
routes every net again; on R16 that left the fast corner at +0.026 ns in
the flow's final timing, and the closing round, which ran only on a
negative slack, did nothing. It now also runs when hold is within
0.05 ns at any corner (commit 4addedc). R18 is R16's top with that
change, from its closing round on: 47 output port buffers went to drive
4, 14 hold buffers were added on 15 endpoints, 100 nets were routed
again, and the flow's fast-corner hold rose from +0.026 to +0.102 ns.
Flat timing on R18 (``make flat-timing``, slow and fast, both modes)
passed every group: the worst hold is +0.020 ns at the fast corner,
inside a slice, and ``pix_data`` is no longer the worst path.

Sign-off on R18's top failed ``antenna``::

    fail nets: 1 nets break an antenna rule: pix_data[10] on Metal2 at hold6010/A (ratio 987.59, at most 200.00)

The round had put a hold buffer on the input port's own net, ahead of
its port buffer, at the end of a long Metal2 run from the pin; the
antenna stage placed a diode beside it in each of its three rounds, the
router joined none of them below Metal3, and the stage saved the
database anyway. So the closing round now keeps hold buffers off the
input ports' own nets, and the antenna stage fails on a violation that
its rounds leave (commit 4addedc). The sign-off run was stopped there.

R19: constants of their own for three SRAM pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A trial on a copy of R16's routed slice (before its ECO stage) gave the
three BIST address pins of the open gate's island a tie and an inverter
each, below the pin, in place of their share of ``tie_share_zero_403``
(commit f1c450f, list in ``flow/sgm_slice/antenna_pins.txt``). The ECO
stage ran two rounds (the second put a diode on ``B_BIST_ADDR[2]``'s new
net, which climbs to Metal4), with no marker and no electrical miss; the
slice then has 68 ties. The strict deck on R19's slice GDS (341 s)::

    PASS antenna_strict/sgm_slice@1097.45,508.97 200.2 220 (Ant.b_Metal3)
    PASS antenna_strict/sgm_slice@1097.45,507.11 200.2 220 (Ant.b_Metal3)
    PASS antenna_strict: every reported ratio at or below 220

R19 was not signed off and no top was built on it.

R20: the closing round with the port nets marked
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

R16's top again from its closing round, with the input ports' nets
marked ``dont_touch`` for hold repair (commit b473e06; the comment that
describes R20's result came after it). The round did the same work as in
R18 (14 hold buffers, 100 nets routed again), and the mark did not keep
``hold6010`` off ``pix_data[10]``'s net. This time the antenna stage's
second round cleared that net (9 gate pins in round 1, 1 in round 2,
none after). On R16's slice:

- ``signoff run signoff/sgm_top.toml --record``: ``SIGNOFF PASS sgm_top:
  30 passed``; setup +0.387 ns (slow), hold +0.102 ns (fast), 13,844
  placed cells, 256,389 um2, 317.2 mW, IR 0.102%. runs/signoff.csv was
  set back to R16's figures afterwards, since the README's table is R16's;
- flat timing passes in both modes at both corners: setup +0.138 ns
  (cycle B, slow), hold +0.020 ns at the fast corner inside a slice
  (``column_s1[5]`` to an SRAM of ``u_slice0``), +0.050 ns across the
  slice boundary on ``cost_sum``;
- scan shift, floorplan check and hold buffers (slice 3.39%, top 1.61%,
  die 3.06%) pass; the strict deck was not run on R20, whose slice is
  R16's.

What remains
------------

The head (R19's slice ECO, R20's closing round) has not been built end
to end. The next build must run both levels from the head to GDS, sign
off with ``--record``, run every own check including the strict deck on
the top, and then ``make release`` from a clean clone.
