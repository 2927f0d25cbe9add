R24 and R25: metal revision 1 on Release 1.2's base, and a revision 2 trial
===========================================================================

R24 is metal revision 1 of the top (plan, Metal revisions): the change
file ``eco/metal_revision_1/sgm_top.eco`` run through the ECO stage on the
routed top of run R23, whose databases are byte-equal to those of
Release 1.2's release run M7, then signed off and put through every own
check. It was built in the working tree of commits 1467f8d to db063d2.
R25 is a trial of metal revision 2 on the same base, to measure what a
later revision changes.

The base
--------

R23's slice and top databases match the SHA-256 sums recorded from M7's
build of commit eccf9a7::

    build/sgm_slice/6_final.odb: OK
    build/sgm_top/6_final.odb: OK
    PASS release_1_2/databases: the slice and the base of the top equal Release 1.2's

The synthesis of the top from Release 1.2's slave, as the reverse patch
gives it back, equals R23's ``1_synth.v`` byte for byte (MD5
4118157d...), and so does the slice's synthesis from the head's RTL
(8241160f...), so the head's RTL changes neither level's base.

R24: the change
---------------

The first run of the change file stopped on one antenna violation::

    [ERROR FLW-0106] the ECO's route breaks an antenna rule on 1 net(s) ...
    net81: spare_c18_sg13g2_antennanp_a or _b

``net81`` is bit 28's old net, which now runs 324 um out to c27's
``mux2_1``. Its Metal3 reached a cumulative ratio of 203.9 against 200 at
that ``mux2``'s ``A0``. The stage's hint named the cluster nearest the
mean of the net's pins; the gate that fails sits in c27, so the change
file puts ``spare_c27_sg13g2_antennanp_a`` on the net there. The second
run passed:

=============================================== ===============================
Item                                            R24
=============================================== ===============================
edits (use, net, disconnect, connect)           165
spares taken into service                       19 gates, 1 flip-flop, 1 diode
nets rerouted by the edits                      56
other nets whose wires changed                  7
router markers, antenna violations, open nets   0, 0, 0
run time of the ECO stage                       74 s
=============================================== ===============================

The seven other nets are a constant net of the shared ties, three nets
of the settings and status crossings, a buffered reset net, a buffered
scan enable net and one gate net next to the edits. The router moves
neighbours whenever it reads the routed top, as it did for the ECO
proofs of Release 1.2.

Sign-off
--------

``signoff run signoff/sgm_top.toml --record`` on R24 (the slice's
sign-off of R23 standing for the slice)::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS sgm_top: 31 passed; not applicable: rebuilt, faults, record

``equiv`` proves the metal-revised netlist equal to the synthesis of the
head's RTL: 52 of 52 outputs and 2,331 of 2,331 registers' next states,
clocks and resets, the used spare among them, with ``scan_en`` and
``test_mode`` at 0. ``frozen``
holds the base layers, pins, outline, TopVia2 and TopMetal2 against R23's
top, and the goals read 0 cells added, removed, resized and moved, with
63 nets rerouted in all. The bench's coverage is 100% of lines and 99.5%
of branches at the top (the one branch left is the test-mode arm of the
reset synchronizer); mutants 29 of 30 and 19 of 20, the two survivors
being the slice's settings-copy survivors of Release 1.0. The record
renewed the top's rows of ``runs/signoff.csv`` (power 318.80 mW, wire
1,113,761 um, 11,210 timed endpoints, 13,438 synthesized cells).

The own checks
--------------

Every own check passed on R24 with R23's slice: flat timing in both
modes at both corners, the clock targets, hold buffers and the IR sum
(``make target-checks``), the tap spread of the H-tree, scan shift
through the six chains, the four-state run on the RTL and on the
metal-revised netlist, the floorplan and scan targets on the final
stage, the strict antenna deck (highest ratio 200.1, inside a slice, as
in M7) and the mask list. Scan shift::

    PASS chain 5: 95 flops, 23983 bits out intact
    PASS chains hold all 12007 scan flops but the 199 spares

The floorplan check counts the used spare as a register::

    NOTE spare spare_c18_sg13g2_sdfrbpq_1_b drives mr1_id_phase, so it counts as a register

The new paths (``make metal-revision-paths``, flat), against the same
endpoints on R23's top:

=================================== ============= ============= ============ ============
Endpoint                            Setup R23     Setup R24     Hold R23     Hold R24
                                    (slow)        (slow)        (fast)       (fast)
=================================== ============= ============= ============ ============
``id_phase`` (spare) ``D``          none          +4.346        none         +0.258
``error_first_reg/D``               +4.874        +3.992        +0.150       +0.308
``ahb_hrdata[13]``                  constant      +3.991        constant     +0.520
``ahb_hrdata[14]``, ``[15]``        constant      constant      constant     constant
``ahb_hrdata[17]``                  +3.932        +3.559        +0.272       +0.343
``ahb_hrdata[20]``                  +3.788        +3.603        +0.248       +0.284
``ahb_hrdata[24]``                  +3.942        +3.598        +0.279       +0.317
``ahb_hrdata[28]``                  +4.187        +2.570        +0.205       +0.455
``ahb_hrdata[30]``                  +4.173        +2.638        +0.202       +0.437
spare ``SCD`` (shift)               none          +38.944       none         +0.194
``height[0]_reg/SCD`` (shift)       +38.924       +38.489       +0.188       +0.296
=================================== ============= ============= ============ ============

Bits 28 and 30 lose about 1.6 ns to their round trips out to c27 and c19,
and keep more than 2.5 ns. Hold gains on every functional path. No
margin of the top or of flat timing moved: the top's setup +0.572 ns and
hold +0.100 ns, flat cycle B +0.044 ns and flat hold +0.025 ns, the
insertion delays and skews, and the IR drops (top 0.085%) equal M7's.
The tap arrivals read 0.770 ns (slow) and 0.327 ns (fast) at all four
taps on both R23's and R24's final top, by the same script
(``scripts/htree_report.tcl``); the flow's own report of the base read a
spread of 2 and 1 ps with its loading of the corners.

The check of the new paths was run once on R23's top, where it must fail
since the spare's pins carry no path there::

    FAIL setup/func/slow/spare_c18_sg13g2_sdfrbpq_1_b/D no timed path
    FAIL setup/func/slow/ahb_hrdata[13] no timed path

Masks
-----

The mask list of R23's and R24's top GDS files::

    PASS mask_list: 9 metal layers differ, every base layer is equal

Metal1 to Metal5 and Via1 to Via4 differ; TopVia1, TopMetal1, TopVia2,
TopMetal2 and every base layer are equal. Metal1 and the vias differ as
placements of via cells; a geometric XOR of Metal1 on the earlier proof's
pair found no change there, so the list's Metal1 is conservative.

Spares
------

The spare table on R24 gives the AHB-Lite slave 36 gates and 6 ``hclk``
flip-flops in reach, 19 and 1 of them in use, 17 and 5 left. The frame
control unit, whose registers also reach c18 and c19, counts 19 of its
201 gates in use.

R25: a revision 2 trial
-----------------------

``tests/cases/eco/metal_revision_2_trial.eco`` is R24's change file with
the metal revision set to 2: bit 13's ``nor2`` takes c19's one net on its
``B`` and bit 14's stays on its zero net, four edit lines in all. It
routed clean (165 edits, 56 nets, 9 other nets, 76 s), and its mask list
against R24::

    PASS mask_list: 7 metal layers differ, every base layer is equal

Metal1 to Metal4 and Via1 to Via3 differ, with about 100 shapes each on
Metal2 and Metal3. The stage routes all 56 touched nets again, and the
router takes other tracks for some of them, so a one-bit revision costs
seven masks rather than the one via layer that moving a pin needs. A
stage that holds the earlier revision's wires was not built (review
finding V4). R25 was neither signed off nor timed.

Not checked
-----------

R24's slice is R23's and was not signed off again; the top's ``levels``
check read R23's slice report. The function-preserving proof of the top
of Release 1.2 is retired. The die with a revision of the slice was not
built. R25 was only routed and compared.
