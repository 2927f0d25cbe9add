Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
slice boundaries and corners, the clock and power plans, and the design's
own hazards. Each finding below came with a failing case. The plan was
fixed, no requirement was eased, and each row names the test or run that
covers it. Test names are runs of the top-level testbench
(``+test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port registers on the left-path ``min_*`` and ``nbr_*`` make the
       loop four edges long. With P1 = 2 and P2 = 20 each pixel then uses
       the minimum of the pixel two back (L = C + 20 instead of C), and
       lanes 8, 16 and 24 read a stale neighbour.
     - high
     - The loop holds exactly two register stages. The left-path parts of
       ``min_*`` and ``nbr_*`` are through paths with budgets.
     - ``boundary`` (random P1 and P2, winners at disparities 7/8, 15/16
       and 23/24); flat timing of the loop at both corners (runs/, F3:
       cycle A +3.864 ns, cycle B +0.220 ns at the slow corner).
   * - R2
     - At the slow corner cycle A from the farthest lane needs 5.6 ns
       against the 4.0 ns left by a 5.7 ns output delay, and cycle B as
       first planned (subtract, clamp, add P1, minimum of four, add C)
       needs 9.2 ns against 8.2 ns.
     - high
     - ``R`` is formed in cycle A from the previous costs, and cycle B is
       one compare, a subtract and an add. The first tree level moves
       into cycle B, and the compares left in cycle A (slice and top)
       take one level each, all pairs at once. ``min_out_left`` has a
       5.5 ns output delay, so the slice keeps 4.2 ns of cycle A.
     - Placed timing of both levels at the slow corner with scan, clock
       gates, OCV and uncertainty (runs/).
   * - R3
     - A 294 um lane band has about 590 Metal3 tracks, and the plan sent
       about 670 signals across the pin column's edge.
     - high
     - The chain runs through the lanes, the minima are formed pairwise in
       the band, and the band height follows the cell area.
     - Global route of the slice with no overflow and its congestion map
       (runs/).
   * - R4
     - A gap on ``pix_valid`` makes cycle A reduce the pair just written,
       so the next pixel of the other pair subtracts the wrong minimum.
     - high
     - Every per-pair register advances only on its own pair's slots, and
       cycle A works on the pair whose slot enters cycle B next.
     - ``gaps`` (random gaps on ``pix_valid``, random ``disp_ready``).
   * - R5
     - A slave that synchronizes ``hresetn`` stays in reset two edges after
       AHB-Lite releases it, with HREADYOUT high, so a first write is lost
       and a first read returns 0.
     - high
     - The slave is reset by ``hresetn`` directly, with recovery and
       removal timed.
     - ``rst_fabric`` (a write and a read in the first cycle after
       ``hresetn``).
   * - R6
     - A credit that counts pixels whose disparities leave three rows later
       stops the engine after 64 pixels of row 0 with a 64-entry FIFO, and
       ``disp_ready`` low during the flush overflows a small FIFO.
     - medium
     - The credit counts only slots that will write the FIFO within the
       fixed latency, the FIFO holds the latency plus two, and the flush
       follows the same rule.
     - ``backpressure`` (``disp_ready`` low across the start of row 3 and
       through the flush).
   * - R7
     - ``hresetn`` clearing the held register while the core captures it
       loads a mix (width 320 and reset value 512 give 832).
     - medium
     - Held data registers have no reset and load only when a request
       starts, and the core side clamps width and height.
     - ``cdc_reset`` (``hresetn`` during a settings transfer, ``rst_n``
       during a status transfer).
   * - R8
     - P1 and width written during frame *f* change the last pixels of
       frame *f* and the median's border checks.
     - medium
     - A frame-start flag travels with the first pixel, and each stage
       switches its copy of the settings when the flag reaches it.
     - ``settings_change``.
   * - R9
     - The flush of ``2 x (3W + 3)`` slots keeps back-to-back frames at
       995.8 pixels per 1,000 cycles.
     - medium
     - No change. The engine takes one pixel per cycle within a frame, the
       throughput figure is taken over a frame's input span, and the flush
       length is specified and checked.
     - ``workload`` (``FIGURE pixels_per_kcycle`` and the flush length).
   * - R10
     - Widening the pin column to absorb 20% more cells gives an aspect of
       1.32, and narrowing it for ``LANES`` = 6 leaves about 188 Metal2
       tracks for about 330 pins.
     - medium
     - The column stays at least 160 um wide, the lane band's height takes
       the cell area, and the aspect is checked at each outline change.
     - Outline derivation in the floorplan script and the floorplan check
       in CI.
   * - R11
     - 52% utilization was undefined. By cells and macros over the core the
       planned slice is at 79% and would need 2.61 mm2.
     - medium
     - Utilization is standard-cell area over the core less SRAMs and
       halos, held within 50 to 54% on the routed slice.
     - Floorplan check in CI; the routed slice's measurement (open).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - A width write that lands just after a frame's first pixel is taken
       reaches the back end with the frame-start flag, so the front end and
       the back end work with different widths for one frame (1,542 instead
       of 3,078 suppressed slots).
     - high
     - All settings are copied into one frame snapshot when the first pixel
       is accepted, and every stage copies from that snapshot, which holds
       until the next frame's first pixel.
     - ``settings_change`` (settings written around the last frame's first
       pixel: that frame must match one set of settings in full).
   * - R13
     - After ``rst_n`` alone the core side returns to its reset settings
       while the registers still hold the programmed ones, and nothing
       resends them.
     - high
     - The crossing loop runs all the time, so the core side fetches the
       current settings after release, and ``pix_ready`` stays low until
       they have arrived (``STATUS.LOADED``). After its own reset the
       receiving side of each crossing acknowledges the first request that
       it sees without taking its data, so the first data that it takes
       were loaded after the release.
     - ``rst_core`` (settings not rewritten after ``rst_n``, a pixel offered
       in the first cycle after it), which goes on to the case
       ``rst_core_settings`` (``PENALTY``, ``SIZE`` or ``CTRL`` written
       while ``rst_n`` holds the core side, and ``PENALTY`` written 1 to 14
       cycles before it). ``rst_fabric`` goes on to ``rst_fabric_status``
       (``STATUS`` read back to back after a long ``hresetn``), and
       ``settings_change`` to ``enable_stop`` (``ENABLE`` cleared, or
       ``hresetn`` pulsed, at each of the last 40 cycles of a frame).
   * - R14
     - At the start of each row, lanes with ``d > x`` match against the end
       of the previous row, so a chance match gives a false low cost that
       the paths carry on.
     - medium
     - ``C`` is 24 for ``x < d``, and each lane compares the column with its
       disparity.
     - Every run: the model applies the rule and the textures have
       structure in the first 31 columns.
   * - R15
     - A vertical cost delay line that advances per slot pairs the cost of
       pixel *x - 1* with the minimum of pixel *x* when ``pix_valid`` has a
       gap.
     - high
     - The delay line advances every cycle with the slot's valid bit, pair
       and column beside it. Only state that refers to earlier pixels is
       slot-gated.
     - ``gaps``.

Shared tie cells and the smaller outline
----------------------------------------

The plan's Sizing and Floorplan sections, as first changed for shared
tie cells and the re-derived outline, were reviewed against the
requirements by working the same kind of cases. Each finding was tried on
Release 1.0's placed databases (run M5) with the flow's tie step.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At the top, 62 constant inputs are slice pins (``cfg_base`` on every
       slice, ``nbr_*_in_offset`` and ``nbr_*_in_left`` on the end
       slices), which the slice's Liberty view gives 37 to 317 fF. Eight
       ``u_slice3/nbr_hi_in_offset`` pins on one shared tie came to
       2,076 fF against 300 fF, and the step's report showed no net over a
       bound, since it counted only loads and length.
     - high
     - Clusters are also bounded by 200 fF of Liberty pin capacitance, each
       cluster sits behind an inverter sized for its pins and wire, and the
       report and the stage check each net's capacitance against its
       driver's limit.
     - The tie step's report on every placed and routed level (worst net
       against its capacitance limit); R10's top.
   * - T2
     - The plan said sign-off checks tie nets like every other net. In
       OpenSTA a tie with ten ``RESET_B`` loads on 0.5 pF shows no fanout
       or capacitance violation, while a ``buf_1`` with the same loads
       fails fanout.
     - medium
     - The plan says so. The flow checks loads, capacitance and wire
       transition on every constant net itself, and the inverters bring
       the nets with the most load into sign-off's view.
     - Tie step's report (fails the stage); floorplan check items
       ``tie_loads`` and ``tie_direct_inputs``, whose bad copy
       ``slice_tie_overloaded`` must fail.
   * - T3
     - The wire bound of 1,510 um assumed 4.83 fF loads at the slow corner
       and the platform's wire. Eight SRAM BIST address pins (up to
       14.0 fF) on 1,400 um of sign-off's 0.194 fF/um wire make 357 fF, and
       the SRAM pins' transition limit is 0.5952 ns, not 2.5074 ns.
     - medium
     - Bounds re-derived with sign-off's wire scale, the largest SRAM pin
       and the SRAM's transition limit (660 um of wire). The check reads
       each net's own pins from Liberty.
     - Tie step's report; R10.
   * - T4
     - The plan said the kit's limits rule out 1%. A tie can drive eight
       ``sg13g2_inv_1`` (5.44 um2), each with eight loads: 55 ties and 428
       inverters are 0.97% of the slice's cell area, and the ties alone
       0.14%.
     - medium
     - The flow puts each cluster behind an inverter and up to eight
       inverters behind a tie, and the target of 1% for tie cells stands.
     - Floorplan check item ``tie_share`` on the routed levels; R10.
   * - T5
     - The top's die height was given as 2,601.04 um. Twice the slice,
       the band and two margins of 3.78 um make 2,600.64 um, and 2,601.04
       is off the row grid.
     - low
     - The arithmetic is corrected (now on the 1,050.84 um slice:
       2,608.20 um).
     - R10's top outline report and sign-off's ``die_area_um2`` goal.
   * - T6
     - The plan's outline used 278,100 um2 while the share table used
       281,600 um2. The tree and repair added 39,404 um2 in Release 1.0,
       which does not shrink with the ties, so the routed slice comes out
       above the expected 51.4%. The band snaps up to rows, so a small
       synthesis change moves the slice and the die by a row.
     - low
     - The allowance is re-derived from Release 1.0's growth of the cells
       other than ties (16.5%), which gives 64 rows and about 51.6%
       routed; the plan states that a row follows about 2,000 um2 of
       synthesis.
     - Floorplan check item ``utilization_routed`` (50 to 54%) on R10.
   * - T7
     - The tie share's cell area was not defined: at placement the report
       read 1.23% (slice) and 1.27% (top) over placed cells, against 1.11%
       and 1.12% over routed cells.
     - low
     - The target is on the routed level's cell area. The floorplan check
       holds it there and reports it without a verdict on placed
       databases.
     - Floorplan check item ``tie_share``; R10.
   * - T8
     - ``runs/signoff.csv`` holds Release 1.0's die and cell areas, which
       move by 2 to 7%, so sign-off's ``record`` fails until renewed; the
       slices' clock latency changes with the outline, which the top's
       fifth branch and tap table follow.
     - low
     - The record is renewed from the first passing run, and the top's
       tree is rebuilt on the new slice's views.
     - Sign-off ``record``; the clock targets check on R10.

Spare cells
-----------

The plan's Spare cells section, as first written, was reviewed against the
requirements by working cases on the first placements with spares (the
slice of run R23 and the trial top R22): a spare flip-flop and the tree,
a cluster under the H-tree or beside an SRAM's pins, the floorplan and
utilization figures with the spares in, and the own checks meeting a
spare.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The floorplan check counted the 39 spare flip-flops of the placed
       slice as unscanned registers (``scan_chain_flops 39/2458``), and 35
       at the top, so CI failed.
     - high
     - A flip-flop named as a spare with its output open is listed by name
       outside the chains; any other register outside the chains, or a
       spare in a chain, still fails.
     - Floorplan check items ``scan_chain_flops`` and
       ``spare_flops_chained``; fault ``slice_spare_renamed``.
   * - S2
     - The scan shift check read ``chains hold 2419 of 2458 scan flops``
       on the placed slice and failed.
     - high
     - The check leaves spares with an open output out of the count, lists
       each by name, and fails if one leaves reset during the shift.
     - ``make scan-shift-check`` at both levels; fault ``own_scan_spare``.
   * - S3
     - The placed slice read 47.75% against a placed band of 42.92 to
       46.35% (the routed band over the flow's 1.165 allowance), though its
       routed figure came out at 53.23%. The Floorplan section still gave
       Release 1.1's 46.1% placed.
     - high
     - The placed check projects the routed figure: spares, ties and tie
       inverters stay as placed, the rest grows by Release 1.1's measured
       1.118 from global placement to routing. The plan gives the figures
       with spares.
     - Floorplan check item ``utilization_placed`` (53.14% projected on
       R23); ``utilization_routed`` 53.23% on R23.
   * - S4
     - Only two of the top's 35 spare flip-flops were on ``hclk``, so the
       AHB-Lite slave had 2 of the 4 flip-flops it needs within reach.
     - medium
     - A cluster gets a flip-flop for each clock with registers in reach,
       two for ``hclk`` at the top.
     - Spare table unit ``ahb_slave`` on R23.
   * - S5
     - The 150 um reach came from the ``nand2_1``'s arc. The cluster's
       ``o21ai_1`` gives 10.6 ns/pF, and 150 um out and back then costs
       about 0.50 ns against the 0.3 ns first set.
     - medium
     - The reach is derived from the weakest arc with room for detours,
       against a budget of 0.6 ns.
     - Plan, Spare cells, Reach; the ECO proofs' slack (records).
   * - S6
     - An ECO that changes the function fails ``equiv`` against the
       released synthesis by construction.
     - medium
     - The plan states that such a change comes with its RTL as a patch
       applied to a copy, whose synthesis is the reference. None is built.
     - Not covered; listed as open in the records.
   * - S7
     - A slice ECO changes every slice placement, but the top merges the
       released slice's GDS, so the die with a slice ECO is neither timed
       flat nor run through the strict antenna deck.
     - medium
     - The plan states it; the top's own variant gets flat timing and the
       strict deck.
     - Not covered for a slice variant; listed as open.
   * - S8
     - The requirements ask that every cell serve the function, and the
       spares serve none until an ECO uses them.
     - medium
     - The plan names the spares as that one exception and gives their
       purpose.
     - Plan, Spare cells.
   * - S9
     - ``make signoff`` builds and signs off both ECO variants on every
       release, which reads as a standing demonstration.
     - medium
     - Kept, since ``make signoff`` must rebuild every level with its
       ECOs; the variants are the release's metal-only proofs.
     - ``make signoff`` (``eco-proofs``).
   * - S10
     - A spare flip-flop joins the ungated clock, while 793 of the slice's
       2,419 registers sit behind clock gates.
     - low
     - The plan says so and uses the cluster's ``mux2_1`` to hold a gated
       register's value.
     - Plan, Spare cells, Cluster.
   * - S11
     - The plan gave the spares' power as 83 nW of leakage, but each spare
       flip-flop's clock pin draws about 2.4 uW at 100 MHz.
     - low
     - The plan gives the clock power, about 0.1 mW a level.
     - Sign-off ``power`` on R23 against M6.
   * - S12
     - As first written, ``use`` would refuse every spare flip-flop, whose
       clock pin is not on a constant net, and could not edit a
       dont_touch cell.
     - low
     - A flip-flop's ``CLK`` is exempt, and ``use`` lifts the mark for the
       edit.
     - ECO stage on both proofs; fault ``own_eco_changes``.
   * - S13
     - The top's output port buffers at the south end of the channel lie
       about 1.18 mm from the nearest cluster.
     - low
     - The plan states that those paths have no spare in reach.
     - Spare table coverage on R23.
   * - S14
     - The section said the clusters are legalized once, in two or three
       rows, and never touched again; the top legalizes them twice, a
       cluster can stand six rows high, and the tree builder reconnects the
       flip-flops' clocks.
     - low
     - Corrected.
     - Plan, Spare cells.

Metal revision 1
----------------

The changed interface (Register map, Responses) and the plan's Metal
revisions section, as first written, were reviewed against the
requirements before the layout work, by working these cases: a write to
0x10, a read of 0x10 right after a write to ``CTRL``, unaligned 0x11 to
0x13 and 0x14, IDLE and BUSY at 0x10, ``hresetn`` in the middle of an ID
read, scan shift through the chain that the used spare joins, and a later
metal revision that flips one bit. The first four came out defined and
correct; the rest gave findings below. These rows cover Release 1.3, metal
revision 1 on the base layers of Release 1.2. The make targets and checks
that they name run at that release's commit (README, Status), not on the
full-layer base of Release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The head's RTL and testbench describe the revised die, so a sign-off
       of the rebuilt Release 1.2 top against them fails ``rtl`` and
       ``gatesim``; the plan said neither that the base is signed off nor
       that it is not. The requirements keep the frozen design rebuildable
       and the RTL change as a patch in ``eco/``.
     - high
     - The base is not signed off again (it is M7's); it is rebuilt from
       the head's slave with the patch in ``eco/metal_revision_1/`` taken
       back out and Release 1.2's flow, and proven equal to M7's databases
       by SHA-256. The top's sign-off of record judges the metal-revised
       top.
     - ``make release-1-2-check`` in ``make signoff``; fault
       ``own_release_1_2``; sign-off of ``sgm_top`` on R24 and M8.
   * - V2
     - The only top variant configuration compared against Release 1.2's
       synthesis, so ``equiv`` of the ID read must fail, and no synthesis
       of the head's RTL was built. The ``constant_output`` entry still
       named ``ahb_hrdata[13]``.
     - high
     - ``build/sgm_top_mr1/1_synth.v`` is the synthesis of the head's RTL
       and the reference of ``equiv``; the allowed constant outputs are
       bits 14 and 15.
     - Sign-off ``equiv``, ``rtl`` and ``structure`` on R24 and M8.
   * - V3
     - After revision 1 the slave has 17 spare gates and 5 flip-flops
       within reach, below the planned 30 and 4, and the spare table
       counted used spares as free.
     - medium
     - The plan states the capacity left; the spare table counts spares
       in use and those left for each unit.
     - Spare table on M8.
   * - V4
     - A revision-2 change file cannot run on the revision-1 database (the
       stage takes only unused spares), and when it runs on the base it
       reroutes all touched nets, so one flipped bit can change several
       masks.
     - medium
     - Every revision is a change file on Release 1.2's base; the masks
       that differ between revisions are measured with the mask list.
       Holding revision 1's wires while a bit flips is left open.
     - Trial R25 (revision 2) and its mask list against R24.
   * - V5
     - ``ahb_hrdata`` was not defined for a read whose data phase meets
       ``hresetn`` falling: ``id_phase`` clears at once and the read
       returns 0 with OKAY.
     - medium
     - The interface states that ``ahb_hrdata`` is 0 while ``hresetn`` is
       low and that such a read returns 0.
     - ``+test=ahb`` (reset in the data phase of an ID read).
   * - V6
     - ``ahb_hrdata`` was not defined in data phases other than an OKAY
       read (IDLE, BUSY, writes), though the bench checks 0 there.
     - low
     - The interface states 0 in every data phase but that of an OKAY
       read.
     - ``+test=ahb`` (IDLE and BUSY at 0x10).
   * - V7
     - Scan shift and the four-state run read only the placed base, so the
       spare in chain 5 was never shifted, and chain 5's new length was
       given nowhere.
     - medium
     - ``make signoff`` runs both on the metal-revised top's routed
       database; the plan and integration notes give chain 5 as 95
       flip-flops.
     - ``make scan-shift-check`` and ``make four-state-check`` on R24 and
       M8.
   * - V8
     - The hold fallback on the scan hop (``buf_2`` then a ``nand2``)
       inverts the chain; the hop from ``read_phase`` to the spare was not
       named.
     - low
     - A fallback stage must not invert; both hops are named, and their
       hold is measured.
     - ``make metal-revision-paths`` (shift mode, fast corner) on R24 and
       M8.
   * - V9
     - The plan's wire estimate (2 x 200 um, 0.7 ns) was too low: bit 28
       runs 324 um out and 340 um back, and the slack left was not given.
     - medium
     - The plan gives the routed lengths and the Release 1.2 slack; the
       new paths' slack is measured.
     - ``make metal-revision-paths`` on R24 and M8; sign-off ``slack``
       and ``electrical``.
   * - V10
     - ``net4825`` and ``_01422_`` reach exactly 8 loads, and three old
       ``nand2`` cells are left with unloaded outputs.
     - low
     - The plan lists every tapped net's loads before and after.
     - Sign-off ``electrical`` and ``structure`` on R24 and M8.
   * - V11
     - The plan's counts (20 gates, 162 edits) did not match the change
       file (19 gates and a diode, 165 edits).
     - low
     - Corrected, with the diode in the table.
     - ECO stage report of R24.
   * - V12
     - The kit tie cells in the RTL might not build in sign-off's bench,
       and the RTL comment said they are kept through layout.
     - medium
     - Sign-off brings the kit's models; the project's own bench script
       and four-state run read ``tb/sgm_tb_kit_ties.sv``. The comment says
       synthesis keeps them, and the plan says what a later base's flow
       must do.
     - Sign-off ``design`` and ``bench`` in CI; ``make four-state-check``.
   * - V13
     - The plan did not say where the base's hash is kept or which files
       it covers.
     - low
     - ``eco/metal_revision_1/release_1_2.sha256`` holds the slave's RTL
       and both levels' routed databases.
     - ``make release-1-2-check`` on R24 and M8.
   * - V14
     - The mask list's base-layer check repeats sign-off's ``frozen``, and
       it was not said which GDS it reads.
     - low
     - Kept as the hand-off's own view of the masks: it reads the two GDS
       files with slices and SRAMs merged, where ``frozen`` reads the
       databases.
     - ``make mask-list`` on M8; fault ``own_mask_list``.
   * - V15
     - The ID's Reset column gave values for a register without a reset,
       the encoding of ``BASE`` was not given, and software could not tell
       Releases 1.0 to 1.2 apart.
     - low
     - The Reset column reads fixed, ``BASE`` is the release of the base
       layers in two hex digits, and the integration notes give the probe
       (a read of 0x10 that gets ERROR means a die before Release 1.3).
     - Interface, Register map; integration notes.
