Integration notes
=================

This note is for the chip team that places ``sgm_top`` in the SoC. The
ports, registers and resets are specified in the interface document, and
the plan gives the floorplan and clocking.

It describes Release 1.4, a full-layer build of the RTL on base layers
of its own, as run R26 built it in the development build: both levels
signed off, with every own check met but the slice's routed utilization
(54.01% against 54%). No clean-clone release run of Release 1.4 has been
made yet. Every figure below comes from R26 unless it names another run.
Release 1.3 is commit 9772f4b, Release 1.2 commit eccf9a7, Release 1.1
commit da27b18 and Release 1.0 commit 65307de; the sections Release 1.4
to Release 1.1 list what changed.

Hand-off views
--------------

Every view is rebuilt from the repository by ``make``. None is committed.
``make views`` builds all of them from the routed databases of both
levels and then checks each: the file is there and not empty, the LEF
reads into OpenROAD with its macro, signal and supply pins, and at each
corner the Liberty model reads into OpenSTA with the level's netlist
linked and that corner's parasitics read onto it, every port of the
netlist being a pin of the model (``scripts/check_views.sh``; ``make
views-faults`` shows it failing on a model that has lost a pin).

====================== ================================================ =====================
View                   File                                             Target
====================== ================================================ =====================
slice layout           ``build/sgm_slice/6_final.gds``                  ``make slice-gds``
slice abstract         ``build/sgm_slice/views/sgm_slice.lef``          ``make slice-lef``
slice timing           ``build/sgm_slice/views/sgm_slice_CORNER.lib``   ``make slice-libs``
slice netlist          ``build/sgm_slice/views/6_final.v``              ``make slice-netlist``
slice parasitics       ``build/sgm_slice/views/sgm_slice_CORNER.spef``  ``make slice-spef``
slice constraints      ``build/sgm_slice/views/sgm_slice.sdc`` (func),  ``make slice-views``
                       ``sgm_slice_shift.sdc``
top layout             ``build/sgm_top/6_final.gds``                    ``make top-final``
top abstract           ``build/sgm_top/views/sgm_top.lef``              ``make top-views``
top timing             ``build/sgm_top/views/sgm_top_CORNER.lib``       ``make top-views``
top netlist            ``build/sgm_top/views/sgm_top.v``                ``make top-views``
top parasitics         ``build/sgm_top/views/sgm_top_CORNER.spef``      ``make top-views``
top constraints        ``build/sgm_top/views/sgm_top_func.sdc``,        ``make top-views``
                       ``sgm_top_shift.sdc``
====================== ================================================ =====================

Each Liberty model is written by OpenROAD's ``write_timing_model`` from
the routed database in a session of its own for its corner, with that
corner's extracted parasitics and from the SDC without driving cells. The
top's model is written on the slices' Liberty views at the same corner
(not flat), with the propagated clock trees, so its setup and hold arcs
and its clock-to-output delays carry the trees' latency as built (for
example ``disp_valid`` at 4.69 ns from ``clk`` at the slow corner with no
load, M7's layout; 4.36 ns in Release 1.1 and 3.97 ns in Release 1.0; the
cause of the 0.33 ns rise since Release 1.1 was not traced, and the port
budgets of sign-off still pass). Each LEF abstract blocks every layer that its level
uses, so a level above routes around it and joins only its pins; the
top's supply pins are on TopMetal2, the slice's on TopMetal1.

``make top-final`` builds the top on the routed slice's LEF and Liberty
views above, so it builds the slice first. ``make SLICE_EARLY=1
top-global-place`` places the top on the slice's power-grid abstract and
a model of the placed slice instead, which is how CI runs it; figures from
such a top are estimates. ``make signoff`` builds both levels from a clean
checkout and runs the sign-off tool and the project's own checks on them.
``make release`` runs ``make signoff`` and ``make views`` and then the
sign-off tool with its release bars (``--release``) at both levels.

Every port of the top meets one buffer (``sg13g2_buf_1`` to ``_buf_4``)
between the pin and the logic, and every slice port likewise meets one
inside the slice.

*CORNER* is ``slow``, ``typ`` or ``fast``: slow (1.08 V, 125 C, maximum
RC), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, minimum RC). Each
slice Liberty file is written in an OpenROAD session of its own, because
with several corners loaded the fast view takes the slow corner's
clock-to-output delays and hides hold misses at the top.

Pins and port budgets
---------------------

The pins of ``sgm_top`` (M7's LEF abstract, 3,256.32 x 2,608.20 um) lie on
two edges. South, in the vertical channel: ``pix_data``, ``pix_valid``,
``pix_ready``, ``disp_data``, ``disp_valid``, ``disp_ready``, ``clk`` and
``rst_n`` (38 pins, on Metal2 and Metal4). West, beside the band: the
AHB-Lite slave (``ahb_*``), ``hclk``, ``hresetn``, ``scan_en``,
``scan_in``, ``scan_out`` and ``test_mode`` (98 pins, on Metal3 and
Metal5). The supply pins are on TopMetal2.

Each budget is the delay outside the top, counted from the mean clock
arrival at the registers, as timed by sign-off (M7: met at every corner
in both modes, and in flat timing, see Flat timing):

================================================ ========== ====================
Ports                                            Clock      Outside, max (min 0)
================================================ ========== ====================
``pix_data``, ``pix_valid`` (in)                 ``clk``    4.0 ns
``pix_ready`` (out)                              ``clk``    4.0 ns
``disp_data``, ``disp_valid`` (out)              ``clk``    4.5 ns
``disp_ready`` (in)                              ``clk``    4.5 ns
``ahb_*`` inputs, ``hresetn``                    ``hclk``   6.0 ns
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` ``hclk``   6.0 ns
``scan_in``, ``scan_out``                        their      6.0 ns
                                                 chain's
``rst_n``                                        ``clk``    0.0 ns (synchronized)
================================================ ========== ====================

Slice budgets
-------------

Each slice port's budget is the part of the cycle left outside the
slice, counted from the mean clock arrival (``constraints/sgm_slice_func.sdc``).
The census chain runs from slice to slice through a register at each end,
so it keeps the specification's 6.5 ns on each side. The left-path loop
is two cycles long: cycle A goes from the lanes out on ``min_out_left``
(5.5 ns outside, for the top's all-pairs minimum and its register) and
cycle B from that register back in on ``min_in_left`` (1.5 ns outside,
the rest of the cycle being the lanes' add and compare). The loop's
neighbour buses have 8.0 ns outside on the way out and 3.0 ns on the way
in. The offset words go from a register in one slice straight to a
register in the next, in one cycle, so each side keeps 3.7 ns (6.0 ns
outside) and the wire between the slices has the remaining 2.3 ns. The
vertical minima pass through a register in the top, so their inputs keep
2.0 ns outside.

==================================================== ============= ==============
Ports                                                Input, max    Output, max
==================================================== ============= ==============
``chain_in_census``, ``chain_out_census``            6.5 ns        6.5 ns
``nbr_*_in_left``, ``nbr_*_out_left``                3.0 ns        8.0 ns
``min_out_left`` (cycle A)                                         5.5 ns
``min_in_left`` (cycle B)                            1.5 ns
``cen_*``, ``cfg_*``, ``rst_n``                      2.0 ns
``nbr_*_in_offset``, ``nbr_*_out_offset``            6.0 ns        6.0 ns
``min_in_up*``                                       2.0 ns
``min_out_up*``                                                    6.0 ns
``cost_sum``                                                       6.0 ns
``scan_in``, ``scan_out``                            2.0 ns        6.0 ns
==================================================== ============= ==============

Whether the two levels' budgets add up is checked on the flat design
(section Flat timing below), where every slice-to-slice and
slice-to-top path is timed through both netlists.

Clocks
------

``clk`` enters on the south edge in the vertical channel and drives the
H-tree that the flow builds by script (``flow/sgm_top/htree.tcl``). Its
trunk runs up the channel on TopMetal1 to the centre of the band, a Metal5
bar spans the centre, and TopMetal1 legs reach the four slices' ``clk``
pins. The script prints the arrival at each tap at the slow and fast
corners. The top's own registers and SRAMs hang on a fifth branch whose
latency matches a slice's internal insertion delay, so that the whole die
shares one latency. ``hclk`` enters on the west edge and has a tree of its
own.

The tap arrivals at R26's final layout (flow, extracted; the slices'
internal trees follow each tap):

=========== ======== =========== =========== ========= ========= =========
Tap         Orient   x um        y um        Path um   Slow ns   Fast ns
=========== ======== =========== =========== ========= ========= =========
u_slice0    R0       1,523.04    1,054.12    1,683.5   0.985     0.415
u_slice1    MY       1,733.28    1,054.12    1,683.5   0.984     0.415
u_slice2    R180     1,733.28    1,554.08    1,679.8   0.984     0.415
u_slice3    MX       1,523.04    1,554.08    1,679.8   0.985     0.415
spread                                                 0.001     0.000
=========== ======== =========== =========== ========= ========= =========

Flat, over every flip-flop and SRAM clock pin of the die (R26,
``make clock-targets``): insertion delay up to 3.57 ns and block-wide skew
0.56 ns at the slow corner, 1.52 ns and 0.24 ns at the fast corner (limits
5.1 ns and 0.6 ns). The spare flip-flops are among those pins.

The SoC should drive ``clk`` and ``hclk`` with a driver no weaker than
``sg13g2_buf_4``. The budgets of the interface document count from the
mean clock arrival at the registers (``at_mean_arrival`` in the SDC), so
the SoC's timing of these ports must use the same reference.

Resets
------

``rst_n`` may be asserted and released at any time. It is synchronized in
the top and released on the second ``clk`` edge. ``hresetn`` is used
directly by the AHB-Lite slave and must be released on an ``hclk`` edge,
as AHB-Lite requires. In scan test mode (``test_mode`` = 1) the core reset
bypasses its synchronizer.

Die revisions
-------------

Software tells the dies apart by the ``ID`` register at 0x10 (interface,
Register map). It reads 0x5114_0000 on a Release 1.4 die:

============ ====== ====== ================================================
Field        Bits   Value  Meaning
============ ====== ====== ================================================
``PART``     31:24  0x51   the engine
``BASE``     23:16  0x14   base layers of Release 1.4
``METAL``    15:13  0      no metal revision of those base layers
reserved     12:0   0
============ ====== ====== ================================================

A Release 1.3 die reads 0x5112_2000 (metal revision 1 of the base layers
of Release 1.2).

Dies built as Releases 1.0 to 1.2 have no ``ID``: a read of 0x10 gets
the two-cycle ERROR response there, which most bus masters turn into a
bus fault. A driver should therefore read 0x10 with the fault caught: an
ERROR means a die of Release 1.2 or earlier (the three share one
register map and cannot be told apart by the bus), and otherwise
``BASE`` and ``METAL`` name the die. A later metal revision on the same
base changes only ``METAL``, and a new set of base layers changes
``BASE`` (0xMN for the base of Release M.N) and starts ``METAL`` again
at 0.
Writes to 0x10 get ERROR and change nothing.

Scan
----

Six chains are stitched by location: chains 0 to 3 run through
``u_slice0`` to ``u_slice3`` (2,419 flip-flops each), chain 4 through the
top's core-clock flip-flops and chain 5 through its fabric-clock
flip-flops. On a Release 1.4 die chain 4 holds 2,237 flip-flops and
chain 5 holds 96; on Release 1.3 they held 2,236 and 95, and on Releases
1.0 to 1.2 2,236 and 94, so test patterns differ between the releases.
Every chain holds one clock domain. Shift runs at 25 MHz with
``scan_en`` and ``test_mode`` at 1. Every clock gate's test enable is
driven by ``scan_en``.

Flat timing
-----------

``make flat-timing`` links the top's netlist with the slice's netlist in
all four placements, each placement with the slice's own parasitics and
the top's parasitics for the wires between them, and times each mode's
SDC at the slow and the fast corner in a session of its own. A group is
every path through its slice pins; the census chain and the neighbour
buses are named at the receiving slice. Worst slack in ns on R26's layout:

============ ========== ========= ========== =========
Group (func) Setup slow Hold slow Setup fast Hold fast
============ ========== ========= ========== =========
census_chain +6.327     +1.755    +8.369     +0.681
census_in    +6.050     +2.179    +8.322     +0.780
cen          +1.334     +2.342    +6.735     +0.761
nbr_left     +4.264     +1.138    +7.496     +0.462
nbr_offset   +6.004     +1.200    +8.019     +0.506
cycle_A      +3.499     +0.943    +7.335     +0.378
cycle_B      +0.349     +1.961    +6.254     +0.671
exchange_out +3.971     +0.769    +7.472     +0.266
exchange_in  +5.106     +1.089    +7.982     +0.389
cost_sum     +6.839     +0.340    +8.666     +0.095
cfg          +5.535     +2.367    +8.166     +0.848
reset        +3.256     +3.254    +7.260     +1.180
scan_in      +0.420     +1.673    +2.420     +0.638
scan_out     +1.160     +1.593    +2.726     +0.607
all          +0.349     +0.205    +2.420     +0.042
============ ========== ========= ========== =========

============= ========== ========= ========== =========
Group (shift) Setup slow Hold slow Setup fast Hold fast
============= ========== ========= ========== =========
census_chain  +36.327    +1.755    +38.369    +0.681
census_in     +36.050    +2.179    +38.322    +0.780
cen           +31.334    +2.342    +36.735    +0.761
nbr_left      +34.264    +1.138    +37.496    +0.462
nbr_offset    +36.004    +1.200    +38.019    +0.506
cycle_A       +33.499    +0.943    +37.335    +0.378
cycle_B       +30.349    +1.961    +36.254    +0.671
exchange_out  +33.970    +0.769    +37.472    +0.266
exchange_in   +35.106    +1.089    +37.982    +0.389
cost_sum      +36.839    +0.340    +38.666    +0.095
cfg           +35.535    +2.367    +38.166    +0.848
reset         +22.948    +3.428    +27.104    +1.277
scan_in       +26.420    +1.673    +28.420    +0.638
scan_out      +27.160    +1.593    +28.725    +0.607
all           +22.948    +0.205    +27.104    +0.042
============= ========== ========= ========== =========

The die's worst setup path is cycle B at the slow corner. Its worst hold
path, at the fast corner, lies inside a slice (+0.042 ns in both modes,
as the slice's own sign-off reads it). The worst across a slice boundary
is on ``cost_sum`` (+0.095 ns).

Power
-----

The top's grid is on TopMetal2 and is fed at the east and west ends of its
straps. Each slice takes its supply on TopMetal1 pins from the top's
grid, and its SRAMs through Metal5 straps across their Metal4 supply pins.
The static IR-drop limit of 3% per rail is split as 1.5% in the slice and
1.5% at the top; on R26, 0.076% + 0.101% on VDD and 0.063% + 0.065% on VSS (sign-off's static analysis of each level
with ideal supplies at its supply pins). The die draws 320.2 mW on the top
bench's workload at the typical corner (sign-off's figure on R26, of which
298.9 mW in the slices and SRAMs as macros); a slice alone draws 67.2 mW
on the slice bench's workload. The spares add about 0.1 mW a level,
nearly all of it the spare flip-flops' clock pins.

Antennas
--------

Each input port of ``sgm_top`` drives the input of one port buffer, so
the SoC's wire to a port reaches that buffer's gate and nothing deeper;
the SoC's own antenna check judges that wire. The slice's LEF abstract
carries no antenna figures. Inside the design, the top's flow
puts an ``sg13g2_antennanp`` diode beside each slice input and beside
each gate that a slice output drives, since neither the router nor the
sign-off tool's antenna check sees across the slice's edge.

The SRAM's LEF gives each input pin the metal that the SRAM itself holds
between the pin and its gates (``ANTENNAPARTIALMETALAREA``), which the
router's antenna checker leaves out. Both levels therefore read a
run-time copy of the LEF whose gate areas are scaled so that the checker's
ratio reaches the rule where the kit's count of both metals does
(``flow/lib/sram_antenna_lef.py``); the copy is written under ``build/``
and changes nothing else.

``make antenna-strict`` (part of ``make signoff``) runs the kit's antenna
deck made strict, counting a diode on a layer only where the layers up
to it join it to the gate, on the top's GDS with the slices and SRAMs
merged, and fails a cumulative metal ratio above 220 (the rule is 200).
This run stands in for the sign-off tool at the slice's edge; the runs
record gives its results.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry clusters of spare cells in their base layers (plan,
Spare cells): 39 clusters of 15 cells in each slice placement and 36 at
the top, four of them with two more flip-flops on ``hclk``. A cluster
holds eight drive-1 gates, two inverters, a ``buf_2``, a ``mux2_1``, one
``sdfrbpq_1`` per clock in reach and two ``antennanp`` diodes. Every
input but a flip-flop's clock is held at 0 through the shared ties, the
outputs are open, and each flip-flop is clocked by its level's tree, held
in reset and outside the scan chains. The spares are fixed in place and
marked dont_touch, and their names start with ``spare_`` and the
cluster (``spare_c21_sg13g2_inv_1_a``). The spare table, generated by
``make spare-table``, lists every cluster with its
place, its flip-flops' clocks and its cells, and for each unit the spares
within 150 um of its registers. Every unit of the plan's list has at
least 30 spare gates and 4 spare flip-flops of its own clock in reach.
At the top 81 cells, all buffers or tie inverters in the channel, along
the south edge and at the band's east end, have no cluster within
150 um.

No spare is in use on a Release 1.4 die. The spare table counts, for
each unit, the spares in use and those left. A metal-only ECO is a change file applied to the released routed
database (README, Use). It changes only metal and via masks: in the
slice Metal1 to Metal4 and Via1 to Via3, at the top Metal1 to TopMetal1
and Via1 to TopVia1. Each variant is signed off with ``[frozen]``
against the release, holding every cell and place, the pins, the
outline and the masks above those. A slice variant changes all four
slice placements; the top's layout would then have to be merged with the
variant's GDS and timed flat again, which the release does not do.

Release 1.4
-----------

Release 1.4 is a full-layer build on base layers of its own. It mends
the settings and status crossings after a reset of their receiving side
(settings written while ``rst_n`` holds the core side are in effect for
the first frame after it, and ``STATUS`` reads 0 after ``hresetn`` until a
fresh copy arrives), keeps ``pix_ready`` low when fetched settings with
``ENABLE`` 0 arrive with a frame's last flush slot, and gives the slice's
``nbr_*_in_offset`` inputs 6.0 ns outside (Slice budgets, above). ``ID``
reads 0x5114_0000. The outlines and the pin places are Release 1.1's
(``doc/top_pin_moves.rst``, from R26's routed top).

===================================== ================= =================
Figure                                Release 1.3 (M8)  Release 1.4 (R26)
===================================== ================= =================
slice setup, slow / hold, fast        +0.026 / +0.025   +0.339 / +0.042
top setup, slow / hold, fast          +0.572 / +0.100   +0.587 / +0.100
flat setup, slow / hold, fast         +0.044 / +0.025   +0.349 / +0.042
slice cell area                       291,431 um2       295,689 um2
slice routed utilization              53.23%            54.01% (band 50 to 54%)
placed cells, die                     78,873            80,025
registers, die                        12,007            12,009
die power on the workload             318.8 mW          320.2 mW
top IR drop (VDD)                     0.085%            0.101%
spares in use at the top              21 of 548         0 of 535
===================================== ================= =================

Release 1.3
-----------

Release 1.3 is metal revision 1 of Release 1.2's base layers: the
``ID`` register (Die revisions, above) added to the AHB-Lite slave in
metal only, from 19 spare gates, one spare flip-flop and one spare diode
of clusters c18, c19 and c27. Every cell, place, pin, the outline and
the power grid were Release 1.2's, and the slice was unchanged. The top
was signed off with ``frozen`` against the base rebuilt from the
repository, ``equiv`` against the synthesis of its RTL, and no cell
added, removed, resized or moved. The masks that differed from Release
1.2 were Metal1 to Metal5 and Via1 to Via4.

=============================================== ================= =================
Figure                                          Release 1.2 (M7)  Release 1.3 (M8)
=============================================== ================= =================
top placed cells (spares included)              14,613            14,613
spares in use at the top                        0                 21 of 548
spares left near the AHB-Lite slave (gates,     36, 6             17, 5
``hclk`` flip-flops)
nets rerouted by the change                     n/a               63 (56 touched)
top setup, slow / hold, fast                    +0.572 / +0.100   +0.572 / +0.100
flat setup, slow (cycle B) / hold, fast         +0.044 / +0.025   +0.044 / +0.025
worst new path, setup slow / hold fast          n/a               +2.570 / +0.194
die power on the workload                       318.8 mW          318.8 mW
top IR drop (VDD)                               0.085%            0.085%
scan chain 5                                    94 flip-flops     95 flip-flops
=============================================== ================= =================

The worst new setup path ran from ``phase_register[1]_reg`` to
``ahb_hrdata[28]``, out to c27 and back; the worst new hold path was the
scan hop from ``read_phase_reg`` into the spare flip-flop. The change
file, patch and checks of Release 1.3 run at its commit (README, Status).

Release 1.2
-----------

Release 1.2 adds the spare cells and the metal-only ECO stage (above).
The RTL, the benches, the constraints, the budgets, the outlines and
every pin are Release 1.1's; no pin moves (the top's pin places on M7's
routed top equal M6's). The slice's electrical ECO stage also buffers a
net whose driving gate has no larger size (one ``buf_4`` on M7).

===================================== ================= =================
Figure                                Release 1.1 (M6)  Release 1.2 (M7)
===================================== ================= =================
slice placed cells                    15,268            16,065
top placed cells                      13,832            14,613
slice cell area                       282,758 um2       291,431 um2
top cell area                         256,186 um2       265,354 um2
routed slice utilization              51.65%            53.23%
slice setup, slow                     +0.146 ns         +0.026 ns
slice hold, fast                      +0.015 ns         +0.025 ns
top setup, slow                       +0.399 ns         +0.572 ns
top hold, fast                        +0.101 ns         +0.100 ns
flat setup, slow (cycle B)            +0.163 ns         +0.044 ns
die power on the workload             317.2 mW          318.8 mW
===================================== ================= =================

Release 1.1
-----------

Release 1.1 recovers the area of the tie cells and gives it back as die
area. Both levels share their tie cells (see Known characteristics), and
the slice's band is re-derived from the smaller cell area at 52%
utilization, keeping the SRAM rows, the pin column and the pin row. The
slice's routed database also passes an electrical ECO stage, which
upsizes drivers of pins over a slew limit, puts diodes at SRAM inputs
that the strict antenna deck would report, and gives three SRAM BIST
address pins a tie and an inverter of their own. Nothing else changed: the
RTL, the benches, the constraints, the budgets and the pins' layers are
Release 1.0's.

================== ========================= =========================
Outline            Release 1.0 (M5)          Release 1.1 (M6)
================== ========================= =========================
slice die          1,600.32 x 1,077.30 um    1,600.32 x 1,050.84 um
slice die area     1,724,025 um2             1,681,680 um2
slice lane band    268.38 um (71 rows)       241.92 um (64 rows)
top die            3,256.32 x 2,661.12 um    3,256.32 x 2,608.20 um
top die area       8,665,458 um2             8,493,134 um2
top aspect         1.224                     1.248
================== ========================= =========================

The top's south pins keep their places. Its west pins lie centred on the
band, so they move down with it by 26.46 um. The table lists each pin
that moves, from M5's and M6's routed tops (the flow places the pins at
the floorplan and never moves them):

.. include:: top_pin_moves.rst

Known characteristics
---------------------

- The slice's input pins carry the wire to their port buffers, which sit
  in the pin column but not under the pin row: up to 0.33 pF
  (``nbr_hi_in_offset[8]`` in M7's slow view; 0.40 pF in M6's). The top's flow buffers
  each slice input. Pulling the buffers under the pins overflowed the
  slice's global route (Metal3 is the band's only horizontal signal
  layer), so that was not kept.
- Every flip-flop of the kit has a reset pin, so each reset-less data
  flip-flop holds its reset pin high. Synthesis gives each such pin, and
  each SRAM pin that the RTL holds, a tie cell. After global placement
  the flow puts each cluster of up to eight nearby constant inputs behind
  an inverter, and up to eight inverters behind one tie (plan, Tie
  cells). On M7 a slice has 81 ties and 607 inverters, 0.20% and 1.41%
  of its cell area with the ties (three of the ties serve one SRAM pin
  each, see below, and 1,209 of the constant inputs are spare inputs),
  where Release 1.0 had 3,424 ties (8.2%); the top has 87 ties and 595
  inverters, 0.24% and 1.67%. A tie cell has no timing arc, so the
  sign-off tool checks neither capacitance nor fanout on a tie's net; the
  flow checks every constant net for loads, capacitance and wire
  transition on the placed and routed levels, and the inverters, which
  have arcs, are checked by sign-off too. Constant slice inputs at the
  top (``cfg_base``, and ``nbr_*_in_offset`` and ``nbr_*_in_left`` on the
  end slices) are driven by inverters sized for their pin capacitance.
- Three mutants of sign-off's draw stay uncaught. By the argument below
  no input sequence at the ports can show them. This rests on reasoning,
  on coverage and on simulation, not on a proof, and sign-off does not
  prove them equivalent. In the slice, the vertical path clamps the
  stored offset to ``p2_s5``, but every stored offset was already limited
  to the same frame's P2 when it was written, and row 0 forces the
  offsets to 0. The clamp's selecting arm is never reached in the slice
  bench (branch coverage). At the top, the frame-first qualifiers of
  ``p2_s2`` in ``u_slice1`` and ``p2_s9`` in ``u_slice2`` never matter.
  The top changes ``cfg_p1`` and ``cfg_p2`` only when a frame's first
  pixel is accepted, which comes at least 2 x (W + 1) slots after the
  slot of the previous frame's last centre and long before the new
  frame's first centre, so every copy holds the frame's value whichever
  cycles load it. With either mutant applied to a copy of the RTL, every
  top bench run still passes.
- Neither level carries metal or Activ density fill, only filler cells.
  Sign-off's DRC ran the kit's deck with its extra rule files (862 rules
  at the top on M7) but did not check density. Fill and the density
  check are left to the chip's assembly.
- Estimates: the kit's extraction rules are nominal; sign-off and the
  flow take the slow and fast corners' wire capacitance as 1.12 and 0.88
  times it. The SRAM's views are the kit's own at each corner.
- The slice's routed database passes an electrical ECO stage
  (``flow/sgm_slice/eco.tcl``): it upsizes the drivers of pins over a
  slew limit on extracted wires (on M7 one buffer to ``_buf_8`` on two
  SRAM address pins), buffers a net whose driving gate has no larger size
  (one ``buf_4`` on M7), puts an ``sg13g2_antennanp`` beside each SRAM
  input whose net the strict antenna deck could report (119 diodes on
  M7), puts a ``buf_4`` on the last single-load net of each path under
  0.02 ns of hold at the fast corner (one on R26, into ``B_ADDR[4]`` of
  ``g_memory[1]``), and gives
  ``B_BIST_ADDR[3]``, ``[2]`` and ``[7]`` of ``g_memory[1]`` a tie and an
  inverter of their own, since their join on Metal2 under one shared
  constant took the strict deck to 220.04 on R16. It runs in rounds until
  its checks pass (two on M7: the first left three SRAM pins without the
  diode or constant that their rerouted nets needed). After its own route
  it runs the routing stage's antenna rounds, since that route also
  rewires neighbour nets (one round on R26 cleared ``B_ADDR[9]`` of
  ``g_memory[0]``).
- The top's closing round repairs hold on extracted wires when hold is
  within 0.05 ns at any corner. Its repair can put a hold buffer on an
  input port's own net, ahead of the port buffer; the antenna stage that
  follows puts diodes where the check then reports a gate, and fails if
  any is left after three rounds (on M7 one round cleared it).
- The top's tree stage moves each spare flip-flop that the tree builder
  hung on a branch net to a leaf net (two on R26), since one such pin
  read 190 ps of clock slew against sign-off's 150 ps.
- The thinnest met margins of R26: flat cycle B +0.349 ns (slow), the
  slice's fast-corner hold +0.042 ns and +0.095 ns across the slice
  boundary on ``cost_sum`` (fast). The slice's routed utilization is
  54.01%, just over its band of 50 to 54%, with 4.6% of its cell area in
  hold buffers (3.3% on M7).
