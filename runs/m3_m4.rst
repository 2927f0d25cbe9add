A1, M3, M3X and M4: antennas inside the SRAMs, the extracted rounds' buffers, and the head rebuilt from a clean clone
=====================================================================================================================

The locked limits now carry the outline at RTL freeze as a goal on
``die_area_um2`` at both levels (slice at most 1,724,100 um2, top at most
8,665,500 um2). The floorplan scripts derive the outline from the
synthesized cell area, which the changes below do not touch: every run
here gives 1,724,025 um2 (1,600.32 x 1,077.30 um) and 8,665,458 um2
(3,256.32 x 2,661.12 um), and ``goals`` passes at both levels.

A1: the strict antenna deck on R9
---------------------------------

The slices' abstract has no antenna figures, so the sign-off tool cannot
judge what a top net gathers on its way into a slice, and the kit's
antenna deck passes a gate whose diode (or driver) only a higher metal
joins. ``scripts/antenna_strict.sh`` writes the kit's deck with the three
edits that make it strict (a diode counts on a layer only where the layers
up to that one join it to the gate) and runs it on the top's GDS with the
slices and SRAMs merged; ``scripts/antenna_strict.py`` lists each reported
gate with its worst cumulative metal ratio and fails above 220 (the rule
is 200). On R9's GDS (commit 9731571), 11 minutes:

============================================== ========== ===========================
Gate (the deck's cell and place)               Ratio      Net and pin
============================================== ========== ===========================
inside ``sgm_slice`` (all four placements)     **225.7**  ``g_memory[3]`` ``B_ADDR[4]``
inside the top, at 1053.35, 1232 um            **220.2**  ``u_census_front.u_left_rows.u_sram`` ``B_ADDR[6]``
inside the top, at 3037.18, 1199 um            200.6      an input of ``u_median.u_rows.u_sram``
============================================== ========== ===========================

No gate at the slice edge was reported: the diodes that the top's flow
puts beside each slice input and each gate that a slice output drives
cover those nets. All three gates lie inside SRAMs, behind their input pins.
The cause, read from the router's own checker (``check_antennas -net
-verbose`` on R4's slice): it gave ``B_ADDR[4]``'s net a Metal2 ratio of
151.1, while the SRAM's LEF gives that pin 14.73 um2 of its own Metal2
(``ANTENNAPARTIALMETALAREA``) on 0.20085 um2 of gate, another 73.4 that the
checker leaves out (151.1 + 73.4 = 224.5, against the deck's 224.8 on Metal2
and 225.7 with Metal1).
So neither the slice's nor the top's antenna repair saw these nets.

Fix (commit f904f65): both levels read a run-time copy of the SRAM's LEF
(``flow/lib/sram_antenna_lef.py``, written under ``build/sram``) in which
each gate area entry G is scaled to G (1 - I / (200 G)), I being the pin's
own metal up to the entry's layer. The checker's ratio of the outside metal
then reaches 200 exactly where the deck's (outside + inside) / G does. On
R4's slice and R9's top, this copy made the checker report exactly the
slice's net (238.7 by its count) and the top's ``B_ADDR[6]`` net (227.6),
so the flows' repair rounds now see them. The 200.6 gate was not reported
by the checker at the limit; the top's repair works with a 20% margin.

The strict run and its summary are part of ``make signoff`` and stand on
their own as ``make antenna-strict``. The summary's fault case
(``tests/faults/own_antenna_strict.sh``) feeds it R9's report, which it
fails, and a copy without the two gates over 220, which it passes.

M3: ``make signoff`` from a clean clone at f904f65
--------------------------------------------------

Clean clone, empty HOME, empty ``build/``, pinned thread counts; 93
minutes. The slice's global-route antenna round found 56 violations
against R4's 55.

    SIGNOFF PASS sgm_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL sgm_top (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults

(``lock`` is not applicable in a clone outside the project's shared tree;
in the project's own checkout the lock check runs and passes.) The top's
miss: ``u_census_front.u_left_rows.u_sram/B_ADDR[7]`` at 0.931 ns slew
against 0.595 ns (slow) and 0.547 against 0.476 (typical). Every own check
passed, and the strict antenna deck reported no gate at all on M3's top.

Cause: the slice's one new diode changed its views slightly, so the top's
repairs took other turns from placement on. In the top's eco round, which
repairs on extracted wires, the resizer gives each net that it adds no
wire at all (``EST-0027``; placement estimates cannot be mixed with the
extraction read, ``EST-0104``, tried on M3's database), and it put
drive-1 buffers (``wire5971``, ``wire5979``) up to 400 um from the SRAM
address and enable pins that they drive: after eco, ``B_ADDR[8]`` read
1.08 ns and ``B_MEN``/``B_REN`` 0.93 ns. The closing round fixed those the
same way and left ``B_ADDR[7]`` at 1.05 ns (its own report, "after: 1
pin(s) over the slew limit"). R9 had met the limit on the same nets by
chance.

Fix (commit bb8949d): in the eco and closing rounds the resizer's
slew and capacitance repair runs with ``sg13g2_buf_1`` and ``_buf_2``
barred, so that every buffer that it adds there has drive 4 or more, as
the ports' buffers do (``repair_design_extracted`` in
``flow/sgm_top/clocking.tcl``). Hold and setup repair keep every cell.

M3X: the top's eco round onwards again, on M3's routed top
----------------------------------------------------------

The fix changes no stage before eco, so eco, closing, antenna, ports,
final and GDS were run again at bb8949d on M3's ``5_2_route.odb`` with
M3's slice (``make -o build/sgm_top/5_4_closure.odb top-final`` after the
two rounds, four threads as in ``make``). After eco no pin is over its
slew limit; the closing round's own check reads 0 and 0 after its route.
``signoff run signoff/sgm_top.toml --record``, 23 minutes:

    SIGNOFF PASS sgm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

With M3's slice run again with ``--record`` (``SIGNOFF PASS sgm_slice: 28
passed``), these renewed runs/signoff.csv (commit 04de9e2).

M4: ``make signoff`` from a clean clone at 04de9e2
--------------------------------------------------

Clean clone of 04de9e2, empty HOME, empty ``build/``; 85 minutes, every
step run and every check passing (``make signoff`` exit 0):

    SIGNOFF PASS sgm_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sgm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``goals`` (the outline) and ``record`` (against the renewed
runs/signoff.csv, 14 and 17 figures) pass at both levels. The layouts are
M3's slice and M3X's top again: the slice's final DEF, netlist, LEF and
Liberty views, and the top's parasitics at 5_2_route, 5_3_eco and
6_final, are equal to theirs line for line (dates aside). ``lock`` is run
in the project's own checkout (``signoff run ... --only lock``: 2 of 2
passed at each level).

======================== ============ ============= ============ =========
Slice (sign-off's)       Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.300 ns    +1.233 ns     +1.394 ns    0
hold WNS, func           +0.213 ns    +0.151 ns     +0.078 ns    0
setup WNS, shift         +26.36 ns    +26.90 ns     +27.18 ns    0
clock latency            2.235 ns     1.398 ns      0.934 ns
======================== ============ ============= ============ =========

Slice: clock skew 0.250 ns, port skew 0.169 ns, clock slew 67 ps, power
65.4 mW, static IR drop 0.082%, cell area 303,386 um2 (R4: 303,440),
utilization 51.45% by the plan's definition, DRC, LVS and antennas clean.

======================== ============ ============= ============ =========
Top (sign-off's)         Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.669 ns    +2.084 ns     +2.667 ns    0
hold WNS, func           +0.295 ns    +0.170 ns     +0.101 ns    0
setup WNS, shift         +24.07 ns    +26.33 ns     +27.62 ns    0
clock latency            2.927 ns     1.835 ns      1.240 ns
======================== ============ ============= ============ =========

Top: clock skew 0.390 ns, port skew 0.190 ns, clock slew 141 ps, power
312.4 mW, static IR drop 0.087%, cell area 274,540 um2 of its own cells,
DRC, LVS, antennas and electrical clean. H-tree taps within 3 ps (slow)
and 1 ps (fast) of each other (flow, extracted).

Own checks (all pass):

============================== ================================ ================================
Check                          M4                               R4 + R9 (F4)
============================== ================================ ================================
flat setup, slow (worst)       +0.347 ns (cycle B)              +0.413 ns (cycle B)
flat hold, fast (worst)        +0.078 ns (inside ``u_slice3``)  +0.075 ns
insertion, skew (clk, slow)    3.276 ns, 0.446 ns               3.329 ns, 0.491 ns
insertion, skew (clk, fast)    1.397 ns, 0.179 ns               1.415 ns, 0.192 ns
hold buffers                   slice 3.49%, top 1.52%, die      slice 3.49%, top 1.73%, die
                               3.13%                            3.17%
IR drop summed, VDD / VSS      0.138% / 0.168%                  0.138% / 0.165%
scan shift                     six chains, 12,006 flops         six chains
four-state run, floorplan and  pass                             pass
scan targets
strict antenna deck            no gate reported                 not run (A1 on R9: three)
============================== ================================ ================================

Flat timing in both modes (M4)
------------------------------

``make flat-timing`` (part of ``make signoff``) links the top's netlist
with the slice's netlist in all four placements and reads, for each
placement, the slice's own parasitics under its instance path and the
top's parasitics for the wires between them, as sign-off exported them
(``parasitics`` item: no driver without parasitics, in every session).
Each mode's SDC (``func``, ``shift``) is timed in a session of its own at
the slow and the fast corner. A group is every path through its slice
pins; the census chain and the neighbour buses are named at the receiving
slice; cycle A runs from the lanes out on ``min_out_left`` to the top's
minimum register, cycle B from that register back in on ``min_in_left``.
Worst slack in ns:

============ ========== ========= ========== =========
Group (func) Setup slow Hold slow Setup fast Hold fast
============ ========== ========= ========== =========
census_chain +7.081     +1.164    +8.672     +0.439
census_in    +7.058     +1.434    +8.726     +0.490
cen          +1.405     +1.866    +6.764     +0.648
nbr_left     +4.338     +1.077    +7.561     +0.407
nbr_offset   +6.040     +1.352    +8.141     +0.551
cycle_A      +3.697     +0.904    +7.407     +0.347
cycle_B      +0.347     +1.628    +6.234     +0.546
exchange_out +4.128     +0.910    +7.564     +0.340
exchange_in  +5.689     +1.208    +8.329     +0.407
cost_sum     +7.150     +0.272    +8.762     +0.082
cfg          +5.688     +1.826    +8.269     +0.664
reset        +4.032     +3.084    +7.642     +1.055
scan_in      +0.726     +1.244    +2.588     +0.456
scan_out     +1.259     +1.528    +2.740     +0.574
all          +0.347     +0.263    +2.588     +0.078
============ ========== ========= ========== =========

============= ========== ========= ========== =========
Group (shift) Setup slow Hold slow Setup fast Hold fast
============= ========== ========= ========== =========
census_chain  +37.081    +1.164    +38.672    +0.439
census_in     +37.058    +1.434    +38.726    +0.490
cen           +31.405    +1.866    +36.764    +0.648
nbr_left      +34.338    +1.077    +37.561    +0.407
nbr_offset    +36.040    +1.352    +38.141    +0.551
cycle_A       +33.697    +0.904    +37.407    +0.347
cycle_B       +30.347    +1.628    +36.234    +0.546
exchange_out  +34.128    +0.911    +37.564    +0.340
exchange_in   +35.689    +1.208    +38.329    +0.407
cost_sum      +37.150    +0.272    +38.762    +0.082
cfg           +35.688    +1.826    +38.269    +0.664
reset         +23.686    +3.293    +27.468    +1.167
scan_in       +26.726    +1.244    +28.588    +0.456
scan_out      +27.259    +1.528    +28.740    +0.574
all           +23.686    +0.263    +27.468    +0.078
============= ========== ========= ========== =========

The shift mode times the same paths against its own scan period, so its
setup slack is 30 ns larger; its hold figures are the functional mode's
within a picosecond, except ``reset``, which the two modes' case analysis
holds differently. The die's worst setup path in ``func`` is cycle B at the
slow corner (+0.347 ns, from the top's minimum register into the slices'
lanes); its worst hold path (+0.078 ns, fast) lies inside a slice, equal
to the slice's own sign-off figure, and the worst across a slice boundary
is on ``cost_sum`` (+0.082 ns).
