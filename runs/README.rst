Runs
====

Each run is named by an identifier that the README's target table and the
records use. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and 0.3 ns of setup uncertainty, and with ideal clocks before the clock
tree. Hold before the clock tree is shown for completeness only.

===== ========= ================= ======== ======= ======== ======== ========= ========== ===================
Run   Commit    Stage reached     Level    WNS ns  TNS ns   Hold ns  Overflow  DRC        Cell area um2
===== ========= ================= ======== ======= ======== ======== ========= ========== ===================
P1    b3653e5   placement         slice    +0.576  0        -0.69    not run   not run    271,808
P1    b3653e5   global route      slice    -0.045  -0.05    not run  0         not run    271,808
P1    b3653e5   placement         top      +0.530  0        -0.61    not run   not run    246,628 (own cells)
R1    88b70f9   sign-off (whole)  slice    +0.121  0        +0.071   0         0          307,971
R2    ab8eb91   routed, GDS       top      +1.191  0        +0.053   0         0 (router)  see record
R3    f846043   sign-off          top      -0.280  -1.666   -0.007   0         0          274,348 (own cells)
R4    0417b6a   sign-off (whole)  slice    +0.339  0        +0.075   0         0          303,440
R5    cabebd1   sign-off (whole)  top      -0.345  -0.866   -0.050   0         13,061     275,322 (own cells)
R6    see rec.  sign-off (whole)  top      +0.241  0        +0.089   0         0          274,443 (own cells)
R7    1d26925   sign-off (whole)  top      +0.453  0        +0.030   0         0          274,165 (own cells)
R8    228ce96   sign-off          top      met     0        met      0         n/a        see record R8
R9    9731571   sign-off (whole)  top      +0.469  0        +0.100   0         0          274,989 (own cells)
M3    f904f65   sign-off (whole)  slice    +0.300  0        +0.078   0         0          303,386
M3    f904f65   sign-off (whole)  top      +0.527  0        +0.096   0         0          274,196 (own cells)
M3X   bb8949d   sign-off (whole)  top      +0.669  0        +0.101   0         0          274,540 (own cells)
M4    04de9e2   sign-off (whole)  slice    +0.300  0        +0.078   0         0          303,386
M4    04de9e2   sign-off (whole)  top      +0.669  0        +0.101   0         0          274,540 (own cells)
M5    65307de   sign-off (whole)  slice    +0.300  0        +0.078   0         0          303,386
M5    65307de   sign-off (whole)  top      +0.669  0        +0.101   0         0          274,540 (own cells)
R10   b131c13   routed, sign-off  slice    +0.390  0        +0.227   0         0 (router) 282,491
                stopped
R12   91892e1   sign-off (whole)  slice    +0.144  0        +0.015   0         0          282,130
R13   ab5d4f6   sign-off (whole)  slice    +0.148  0        +0.015   0         0          282,137
R13   2fbfd08   sign-off (whole)  top      +0.346  0        +0.044   0         0          255,451 (own cells)
R16   a241c61   sign-off (whole)  slice    +0.148  0        +0.020   0         0          282,734
R16   a241c61   sign-off (whole)  top      +0.387  0        +0.028   0         0          255,727 (own cells)
R20   b473e06   sign-off (whole)  top      +0.387  0        +0.102   0         0          256,389 (own cells)
M6    da27b18   sign-off (whole)  slice    +0.146  0        +0.015   0         0          282,758
M6    da27b18   sign-off (whole)  top      +0.399  0        +0.101   0         0          256,186 (own cells)
R22   08a854a   routed, GDS       top      +0.359  0        +0.100   0         0 (router) 263,462 (own cells)
R23   e6a480c   sign-off (whole)  slice    +0.026  0        +0.025   0         0          291,431
R23   e6a480c   sign-off (whole)  top      +0.572  0        +0.100   0         0          265,354 (own cells)
E1    a6856be   sign-off (whole)  slice    +0.026  0        +0.025   n/a       0          291,431
E2    a6856be   sign-off (whole)  top      +0.572  0        +0.100   n/a       0          265,354 (own cells)
M7    eccf9a7   sign-off (whole)  slice    +0.026  0        +0.025   0         0          291,431
M7    eccf9a7   sign-off (whole)  top      +0.572  0        +0.100   0         0          265,354 (own cells)
R24   db063d2   sign-off (whole)  top      +0.572  0        +0.100   n/a       0          265,354 (own cells)
R25   db063d2   routed, GDS       top      not run not run  not run  n/a       0 (router) 265,354 (own cells)
M8    9772f4b   sign-off (whole)  slice    +0.026  0        +0.025   0         0          291,431
M8    9772f4b   sign-off (whole)  top      +0.572  0        +0.100   0         0          265,354 (own cells)
R26   fb5518c   sign-off (whole)  slice    +0.339  0        +0.042   0         0          295,689
R26   fb5518c   sign-off (whole)  top      +0.587  0        +0.100   0         0          268,631 (own cells)
===== ========= ================= ======== ======= ======== ======== ========= ========== ===================

R10's timing is the flow's at global route (slow corner), before the
routed repair round; its sign-off run failed ``electrical`` and was
stopped before DRC (record R10).

R12's sign-off failed only ``electrical`` (one SRAM enable at 1.552 ns
against 0.5952). R13 and R16 are ``SIGNOFF PASS`` at both
levels; R13's strict antenna deck reported a gate inside an SRAM, and
R16's own checks miss on that deck (one gate at 220.04) and on flat
hold (-0.010 ns on a top input port). R14 (51819e3) and R15 (51819e3 with
the Metal4 rule of a241c61) were routed slices judged by the strict deck
on the slice's GDS only, and are not in the table (record R12 to R16).
R18 and R20 are R16's top from its closing round on; R18's sign-off
failed ``antenna`` on a port net and was stopped; R20 is ``SIGNOFF PASS``
on R16's slice, with flat timing met. R19 is a trial of the slice's ECO
stage whose GDS passes the strict deck; it was not signed off. M6 is
Release 1.1's release run: both levels from da27b18, which carries R19's
and R20's changes, ``SIGNOFF PASS`` at both levels with every own check
met (record M6). R21 is a trial on R20's top database after M6, not in
the release.

R22 to R23 and E1 to E2 are Release 1.2's spare cells and metal-only ECO
proofs (record R22 to R23). R22 is the top with spares on M6's slice
views, a trial with the flow's own timing at the final stage, not signed
off. R23 is both levels with spares, ``SIGNOFF PASS`` at both levels with
every own check met; its flow is 08a854a with the slice's electrical ECO
stage of e6a480c. E1 and E2 are R23's metal-only ECO variants, each
``SIGNOFF PASS`` with ``frozen`` against R23's database. M7 is Release
1.2's release run, whose databases equal R23's (record M7).

R24 is metal revision 1 of the top, the change file of
``eco/metal_revision_1`` on R23's top (equal to M7's), ``SIGNOFF PASS``
with ``frozen`` against it and ``equiv`` against the head's synthesis; R25
is a trial of revision 2 on the same base, routed and compared by the
mask list only (record R24 and R25). M8 is Release 1.3's release run,
whose base equals M7's and whose metal-revised top equals R24's (record
M8).

From R4 on the RTL is frozen (see below). R4 is ``SIGNOFF PASS``. R6's flow
is cabebd1 with the timing round and final stage of 1d26925 (record R6).
R7's verdict with the stale pending rows removed (2482d86) is in the
sign-off table below.

From R1 on, WNS is the worst setup slack over the slow, typical and fast
corners after extraction, and hold the worst hold slack over the same
corners. R1's and R3's figures are the sign-off tool's own (R3's timing
goes through the routed slice's Liberty model). R2's rest on estimated
views of the slice (record R2) and are estimates. The DRC column of R2
is the router's count, as the kit's deck did not run on it. R3's DRC is
the kit's deck with the slices and SRAMs as black boxes.

Bench and sign-off runs on the RTL:

===== ========= ================================================================================================
Run   Commit    Result
===== ========= ================================================================================================
B1    b3653e5   ``signoff run --only lock,design,bench,mutants`` at both levels: every bench run passes;
                ``pixels_per_kcycle`` 1000; mutants caught: top 27 of 30 and 17 of 20 in control, slice 29 of
                30 and 20 of 20 in control (with the slice-level bench)
B2    88b70f9   ``make check`` from a clean checkout, 9 min 10 s: every bench run passes, coverage of lines
                and branches 100% at both levels, mutants caught: top 29 of 30 and 18 of 20, slice 29 of 30
                and 20 of 20; floorplan and scan checks, four-state run and scan shift through all six
                chains pass
B3    b1d8824   ``make check`` from a clean clone with an empty HOME (the CI command), 8 min 51 s: passes. Mutants
                caught: top 29 of 30 and 18 of 20 in control, slice 29 of 30 and 20 of 20 with its own bench;
                lines covered 100% at both levels, branches 98.1% (slice) and 99.5% (top)
B4    65307de   ``make check`` from a clean clone with an empty HOME (the CI command), 8 min 24 s: passes. Mutants
                caught: top 29 of 30 and 19 of 20 in control (the ``settings_change`` case now catches the
                pending P1 load), slice 29 of 30 and 20 of 20
===== ========= ================================================================================================

Sign-off verdicts and whole-flow runs:

===== ========= ================================================================================================
Run   Commit    Result
===== ========= ================================================================================================
R4    0417b6a   ``SIGNOFF PASS sgm_slice: 28 passed``
R7F   2482d86   ``SIGNOFF PASS sgm_top: 31 passed``: the top's run repeated on R7's layout with no pending rows
F3    60f3ad8   own checks on R4 and R7: flat setup met (+0.220 ns, cycle B), flat hold -0.021 ns on one input
                port and block skew 0.625 ns (limit 0.6) at the slow corner; the rest pass (record F3)
M2    60f3ad8   ``make signoff`` from a clean clone, empty HOME, 84 min, every step run: slice and top rebuilt
                equal to R4 and R7 (every figure), ``SIGNOFF PASS sgm_slice``; the top failed only on the
                pending rows of that commit, and the own checks gave F3's figures exactly
R9    9731571   ``SIGNOFF PASS sgm_top: 30 passed`` (with ``--record``); the layout that the README's table names
F4    9731571   own checks on R4 and R9: every item passes (flat hold +0.075 ns, block skew 0.491 ns slow)
M1    9f7a693   ``make signoff`` from a clean clone, empty HOME, 95.5 min: the slice rebuilt bit for bit (every
                figure equal to R4's, ``record`` 14 of 14) and ``SIGNOFF PASS``; the top rebuilt equal to R5
                and failed as R5; the recipe then stopped before the own checks (it now runs them all)
A1    9731571   the strict antenna deck on R9's top with slices and SRAMs merged: three gates inside SRAMs
                (225.7, 220.2, 200.6 against 220), none at the slice edge (record A1)
M3    f904f65   ``make signoff`` from a clean clone, empty HOME, 93 min: ``SIGNOFF PASS sgm_slice: 29 passed``,
                ``SIGNOFF FAIL sgm_top``: ``electrical`` (an SRAM address pin at 0.931 ns slew against 0.595);
                every own check and the strict antenna deck (no gate) passed
M3X   bb8949d   the top again from its eco round on M3's routed top: ``SIGNOFF PASS sgm_top: 29 passed`` (with
                ``--record``), own checks and strict antenna deck pass
M4    04de9e2   ``make signoff`` from a clean clone, empty HOME, 85 min, exit 0: ``SIGNOFF PASS sgm_slice: 29
                passed`` and ``SIGNOFF PASS sgm_top: 30 passed``, goals and record included; every own check
                and the strict antenna deck pass; layouts equal to M3's slice and M3X's top (record M4)
V1    31670b2   on M4's layouts: ``make views`` builds every hand-off view of both levels and each loads;
                ``signoff run --release``: ``SIGNOFF PASS sgm_slice: 30 passed`` and ``SIGNOFF PASS sgm_top:
                31 passed`` (lock included). A preview on an earlier clean clone's build, not a release run
M5    65307de   Release 1.0: ``make release`` from a clean clone, empty HOME, 103 min, exit 0. ``SIGNOFF PASS
                sgm_slice: 30 passed`` and ``SIGNOFF PASS sgm_top: 31 passed`` (lock, goals and record included)
                in ``make signoff`` and again with ``--release``; every own check, the strict antenna deck and
                the views check pass; layouts equal to M4's (record M5)
R13   2fbfd08   ``SIGNOFF PASS sgm_slice: 29 passed`` and ``SIGNOFF PASS sgm_top: 30 passed`` (with ``--record``);
                own checks pass but the strict antenna deck: one gate inside ``g_memory[1]`` at 227.2 (Metal3)
F5    a241c61   R16: ``SIGNOFF PASS sgm_slice: 29 passed`` and ``SIGNOFF PASS sgm_top: 30 passed`` (with
                ``--record``); own checks pass but two: flat hold -0.010 ns at the fast corner (``pix_data[2]``)
                and the strict antenna deck (one gate inside ``g_memory[1]`` at 220.04, Metal2). Not a release
                run (record R12 to R16)
M6    da27b18   Release 1.1: ``make release`` from a clean clone, empty HOME, 92 min, exit 0. ``SIGNOFF PASS
                sgm_slice: 30 passed`` and ``SIGNOFF PASS sgm_top: 31 passed`` (lock, goals and record included)
                in ``make signoff`` and again with ``--release``; every own check, the strict antenna deck (no
                gate above 220) and the views check pass; then ``--record`` at both levels on the same build
                (record M6)
R21   trial     R20's top from its closing round, with hold buffers on input ports' own nets moved beside their
                load: one antenna round, ``SIGNOFF PASS sgm_top: 30 passed``; not in Release 1.1 (record M6)
R23   a6856be   spares at both levels: ``SIGNOFF PASS sgm_slice: 30 passed`` and ``SIGNOFF PASS sgm_top: 31
                passed`` (after ``--record`` at both levels); every own check and the strict antenna deck (highest
                200.1) pass; not a release run (record R22 to R23)
E1    a6856be   R23's slice ECO variant: ``SIGNOFF PASS sgm_slice-eco: 30 passed`` with ``--record``, ``frozen``
                7 of 7 (record R22 to R23)
E2    a6856be   R23's top ECO variant: ``SIGNOFF PASS sgm_top-eco: 31 passed`` with ``--record``, ``frozen`` 5 of 5;
                flat timing and the strict antenna deck on it pass (record R22 to R23)
M7    eccf9a7   Release 1.2: ``make release`` from a clean clone, empty HOME, 124 min, exit 0. ``SIGNOFF PASS
                sgm_slice: 30 passed`` and ``SIGNOFF PASS sgm_top: 31 passed`` (lock, goals and record included)
                in ``make signoff`` and again with ``--release``; both ECO proofs ``SIGNOFF PASS`` with
                ``frozen`` (31 and 32 passed); every own check, the strict antenna deck and the views check pass;
                databases equal to R23's (record M7)
R24   db063d2   metal revision 1 on R23's top: ``SIGNOFF PASS sgm_top: 31 passed`` with ``--record``, ``frozen``
                5 of 5, ``equiv`` against the head's synthesis, no cell added, removed, resized or moved; every own
                check, the strict antenna deck and the mask list pass (record R24 and R25)
R25   db063d2   trial of metal revision 2 on R23's top: routed clean in 76 s; 7 metal layers differ from R24's
                (record R24 and R25)
M8    9772f4b   Release 1.3: ``make release`` from a clean clone, empty HOME, 106 min, exit 0. Both levels' rebuilt
                databases equal M7's; ``SIGNOFF PASS sgm_slice: 30 passed`` and ``SIGNOFF PASS sgm_top: 32 passed``
                (the metal-revised top; lock, goals, frozen and record included) in ``make signoff`` and again
                with ``--release``; the slice's ECO proof ``SIGNOFF PASS`` (31 passed); every own check, the strict
                antenna deck, the mask list and the views check pass; the metal-revised top equal to R24's
                (record M8)
R26   fb5518c   Release 1.4, full-layer build in the development build, stage by stage: ``SIGNOFF PASS
                sgm_slice: 29 passed``, ``sgm_top: 30 passed`` and ``sgm_slice-eco: 30 passed``, each with
                ``--record``; every own check, the strict antenna deck and the views check pass but the slice's
                routed utilization (54.01% against 50 to 54%, pending); four flow faults found and fixed on the way
                (record R26)
===== ========= ================================================================================================

RTL freeze
----------

The RTL is frozen at commit 1ffb760 (``sgm_min_select`` in generate
loops), the last RTL change. The changes that led to it answer the
reports of R3 and F2: the six-bit path-cost ports (the constant bits
without Liberty arcs failed ``crossings`` and ``constrained``) and the
one-level minimum of cycle A (-0.280 ns through the slice's model,
+0.044 ns flat). Every run from R4 to R23 is built from this RTL. A later
RTL change needs a reason from a report, a review or a failing test. Two
have been made since: the ``ID`` register (commit 5283742, runs R24 and
M8) and the repair of the crossings and of ``pix_ready``'s ``ENABLE``
term with ``ID`` 0x5114_0000 (commit 0a0bdc6, run R26), each with bench
cases that failed before it.

Records
-------

* `P1: first placement of both levels <p1_placement.rst>`_
* `B1: benches and mutants <b1_bench.rst>`_
* `R1: the routed slice <r1_slice_routed.rst>`_
* `R2: the routed top level <r2_top_routed.rst>`_
* `F1: flat timing and clock targets on R1 and R2 <f1_flat.rst>`_
* `R3: the top rebuilt with scan chains, and its sign-off run <r3_top_rebuilt.rst>`_
* `F2: flat timing, clock targets and IR drop on R1 and R3 <f2_flat.rst>`_
* `R4: the slice rebuilt on the last RTL changes, SIGNOFF PASS <r4_slice.rst>`_
* `R5: the top on the routed slice's views <r5_top.rst>`_
* `R6 and R7: per-corner parasitics, SRAM read buffers, antenna round last <r6_r7_top.rst>`_
* `F3: flat timing, clock targets, hold buffers and IR drop on R4 and R7 <f3_flat.rst>`_
* `R8, R9 and F4: the branch matched on extracted wires, output buffers at drive 4 <r8_r9_top.rst>`_
* `A1, M3, M3X and M4: antennas inside the SRAMs, the extracted rounds' buffers, the head from a clean clone <m3_m4.rst>`_
* `M5: the release run of Release 1.0 <m5_release.rst>`_
* `R10: shared tie cells and the smaller slice (not signed off) <r10_ties.rst>`_
* `R12 to R16: Release 1.1's layout, the electrical ECO stage and the open antenna gate <r16_release11.rst>`_
* `M6: the release run of Release 1.1 <m6_release.rst>`_
* `R22 to R23, E1 and E2: spare cells and the metal-only ECO proofs <r22_r23_spares.rst>`_
* `M7: the release run of Release 1.2 <m7_release.rst>`_
* `R24 and R25: metal revision 1 on Release 1.2's base, and a revision 2 trial <r24_r25_metal_revision.rst>`_
* `M8: the release run of Release 1.3 <m8_release.rst>`_
* `R26: the full-layer build of Release 1.4 <r26_release14.rst>`_
