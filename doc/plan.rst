quarteira-sgm design plan
=========================

quarteira-sgm computes a semi-global-matching disparity map for two
interleaved stereo camera pairs in IHP SG13G2 at 100 MHz. Rectified 8-bit
left and right pixels arrive one pair per cycle, alternating between camera
pair 0 and camera pair 1, and one 16-bit disparity leaves for every pixel
that entered. Rows are up to 512 pixels wide, and a full frame of
2 x 512 x 720 pixels takes 740,358 cycles, 88.8% of the 833,333 cycles of a
120 fps frame time.

The design is one top level, ``sgm_top``, and four placements of one
hardened partition, ``sgm_slice`` (``u_slice0`` to ``u_slice3``). Each slice
holds ``LANES`` disparity lanes, so the search range is ``4 x LANES``
disparities (32 with ``LANES`` = 8). ``LANES`` is set in ``sgm_pkg`` and
never overridden at an instance. The ports and registers are specified in
the interface document.

Algorithm
---------

This section defines the disparities bit for bit. The reference model
(``model/sgm_model.py``) implements it and the testbench checks the RTL
against the model's vectors.

Each camera pair is an independent image pair of ``W`` x ``H`` pixels
(``W`` = ``SIZE.WIDTH``, ``H`` = ``SIZE.HEIGHT`` after clamping). Every step
below is done for each pair separately. ``D`` = ``4 x LANES`` is the number
of disparities, ``d`` runs from 0 to ``D - 1``.

Census
~~~~~~

The census of pixel (x, y) compares the 24 neighbours (x + i, y + j),
i and j from -2 to 2 without (0, 0), with the centre. The bits are taken in
raster order (j outer, i inner, both rising) from bit 23 down to bit 0, so
bit 23 is (x - 2, y - 2) and bit 0 is (x + 2, y + 2). A bit is 1 when the
neighbour lies inside the image and its value is strictly less than the
centre's. A neighbour outside the image gives 0. The left and right images
each get their own census.

Matching cost
~~~~~~~~~~~~~

``C(x, y, d)`` is the Hamming distance between the left census at (x, y)
and the right census at (x - d, y), from 0 to 24. For ``x < d`` the right
pixel lies outside the image and ``C`` is 24.

Path costs
~~~~~~~~~~

Four paths enter every pixel: left (previous pixel (x - 1, y)), up-left
(x - 1, y - 1), up (x, y - 1) and up-right (x + 1, y - 1). For a path *r*
with previous pixel *q*, the offsets are

    off_r(d) = min(L_r(q, d) - m_r, P2),  m_r = min over all d of L_r(q, d)

and the path cost is

    L_r(x, y, d) = C(x, y, d) + min(off_r(d), off_r(d - 1) + P1, off_r(d + 1) + P1, P2)

where a term with ``d - 1 < 0`` or ``d + 1 > D - 1`` is left out. When *q*
lies outside the image (``x = 0`` for left and up-left, ``y = 0`` for the
three upper paths, ``x = W - 1`` for up-right), every ``off_r(d)`` is 0,
so ``L_r = C``. Offsets never exceed P2, so they fit in 5 bits, and path
costs stay at or below 24 + 31 = 55. The hardware adds with 8-bit
saturation, which therefore never clips.

For the left path the same value is computed as

    L_left(x, y, d) = C + min(R, m + P2) - m,  R = min(L(q, d), L(q, d - 1) + P1, L(q, d + 1) + P1)

on the previous pixel's costs, which is the form that the left-path loop
uses. P1 larger than P2 and penalties of 0 are allowed.

The sum ``S(x, y, d) = L_left + L_up_left + L_up + L_up_right`` is at most
220.

Winner and subpixel fit
~~~~~~~~~~~~~~~~~~~~~~~

The winner ``k`` is the smallest ``d`` with the least ``S``. For
``0 < k < D - 1`` the fit uses ``s_minus = S(k - 1)``, ``s_zero = S(k)`` and
``s_plus = S(k + 1)``::

    denom = s_minus + s_plus - 2 x s_zero,  num = s_minus - s_plus
    q = floor((16 x |num| + denom) / (2 x denom)),  frac = sign(num) x q

and ``frac`` = 0 when ``denom`` = 0 or ``k`` is 0 or ``D - 1``. Since
``s_zero`` is the least, ``|num| <= denom`` and ``q`` lies in 0 to 8. The
raw disparity is ``16 x k + frac`` in units of 1/16 pixel.

Median
~~~~~~

The output at (x, y) is the median of the nine raw disparities at
(x + i, y + j), i and j from -1 to 1. A pixel on the image border
(``x = 0``, ``x = W - 1``, ``y = 0`` or ``y = H - 1``) keeps its raw
disparity.

Frame timing
------------

The engine works in slots. A slot is one cycle in which a pixel pair, or a
flush slot that the engine makes itself, enters the pipeline. Slots of a
frame are numbered from 0 in input order, and slot *j* belongs to pair
``j mod 2`` and is that pair's slot ``j div 2``.

Because the census window needs two rows and two columns beyond its centre,
the census of the centre *n* (in a pair's raster order) is formed in that
pair's slot ``n + 2W + 2``. The median needs one row and one column beyond
its centre, so its output for pixel *n* comes in the pair's slot
``n + 3W + 3``. A frame therefore takes ``2WH`` pixel slots and then
``2 x (3W + 3)`` flush slots, in which ``pix_ready`` is low and the engine
feeds itself. The first ``2 x (3W + 3)`` slots of a frame write nothing to
the output FIFO, and every later slot writes exactly one disparity. For
512 x 720 that is 737,280 + 3,078 = 740,358 cycles.

The pipeline never stalls. Every slot writes the output FIFO, or not, a
fixed ``DEPTH`` cycles after it enters. Gaps in ``pix_valid`` and cycles
with ``pix_ready`` low are simply cycles without a slot. Every register that
refers to an earlier pixel of the same pair (census windows, the right
census chain, left path costs, offset windows, median windows) advances
only on a slot of its own pair, and every register that carries the slot's
own data through the pipeline advances every cycle with a valid bit beside
it.

Output credit
~~~~~~~~~~~~~

``pix_ready`` comes from a register. The engine counts the FIFO's entries
plus the slots in flight that will write it, plus one for a writing slot
that enters in the current cycle and less one for a disparity that leaves
in it. It raises ``pix_ready`` for the next cycle exactly when that count
leaves room for one more writing slot, or when the next slot writes
nothing. Slots that will write nothing (the
first ``2 x (3W + 3)`` of a frame) are not counted, so a frame starts at
full rate whatever the FIFO holds. The flush slots follow the same rule, so
a sink that holds ``disp_ready`` low stops the flush as well. ``DEPTH`` is
21 cycles from the accepting edge to the FIFO write, and the FIFO holds
``DEPTH + 2`` = 23 entries, so with ``disp_ready`` high the count never
reaches its limit and the engine takes one pixel per cycle.

Besides the count, ``pix_ready`` needs ``LOADED``, no flush in the next
cycle and either a frame in progress or ``ENABLE``. Each term is taken as it
will stand after the edge, since the next accepted pixel snapshots the
settings that the edge leaves in the pending copy. In an edge where the
crossing writes the pending copy, ``ENABLE`` is therefore the value that it
writes. ``LOADED`` is the one term taken as it stood before the edge, which
can only hold ``pix_ready`` low one cycle longer.

Frame start and settings
~~~~~~~~~~~~~~~~~~~~~~~~

The settings (``ENABLE``, P1, P2, width, height) cross from ``hclk`` into a
pending copy on ``clk``. When a frame's first pixel is accepted, the front
end copies the pending settings into the frame snapshot, which stays fixed
until the next frame's first pixel is accepted. A frame-start flag travels
with the first slot, and every later stage that uses a setting (the census
stage, the slices' cycle A and B, the vertical paths and their offset
clamp) loads its own copy from the snapshot when the flag reaches it. The
back end keeps no copy of the frame size. The front end marks each slot as
a border pixel or as one that writes the FIFO, and those flags travel with
the slot to the median and the FIFO.

Note that the last flush slot of a frame can enter one cycle before the
next frame's first pixel, so a stage cannot simply read the snapshot while
it works on the flush. Each stage therefore holds its own copy, which it
replaces only when the next frame-start flag arrives. That flag comes
after every slot of the current frame, so every stage sees one set of
settings for the whole frame, flush included.

Settings crossing
~~~~~~~~~~~~~~~~~

The crossing is a four-phase request and acknowledge loop that runs all the
time. The ``hclk`` side loads its held data register from the registers and
raises the request. The ``clk`` side sees the synchronized request, copies
the held data into the pending copy, clamps width and height, sets
``LOADED`` and raises the acknowledge. The ``hclk`` side sees it, drops the
request, waits for the acknowledge to fall and starts again. The held data
register has no reset and loads only when a request starts, so it is stable
whenever the ``clk`` side reads it, whichever side is reset meanwhile.
After its own reset the sending side waits four cycles before the first
request, so that a short reset pulse on one side cannot reload the held
register while the other side is still reading it.

A request can stay open across a reset of the receiving side, or open while
that side is held in reset, and its held data then date from before the
reset or from its start. After its own reset the receiving side therefore
acknowledges the first request that it sees without taking its data. The
next request starts only after that acknowledge has been seen, so the first
data taken after a reset of the receiving side were loaded after the
release.

Each phase of the loop passes a two-flop synchronizer and a register of the
other side, so at 100 and 80 MHz a round trip takes 100 to 125 ns, 10 to
12.5 ``clk`` cycles. A write waits at most for the round trip in progress
and reaches the core side within 15 ``clk`` cycles. The status (``BUSY``,
``LOADED``, ``FRAMES``) crosses back the same way, with the slave as the
receiving side.

A core reset clears the pending copy and ``LOADED``. After the release the
loop skips the request in flight and delivers the register block's current
settings with the next one, within 20 ``clk`` cycles after the core side
leaves reset, and ``pix_ready`` stays low until then. A fabric reset
restarts the loop, which then delivers the reset values, and the slave's
``STATUS`` copy reads 0 until a status request started after the release
has arrived.

Resets
~~~~~~

``rst_n`` is synchronized in the top (asserted asynchronously, released on
the second ``clk`` edge) and distributed to the slices. In test mode the
synchronizer is bypassed. ``hresetn`` resets the AHB-Lite slave and the
``hclk`` side of both crossings directly, because AHB-Lite releases it on an
``hclk`` edge and a transfer in the first cycle after it must be served.
Recovery and removal are timed on it. The effect of each reset alone is
given in the interface document.

Pipeline
--------

The slice
~~~~~~~~~

A centre reaches every slice in the same cycle *c* on ``cen_*``, and all
slices work on it in lock step. Stages are named after their cycle, S0 for
*c*.

========= ===================================================================================
Stage     Work
========= ===================================================================================
S0        port registers load the centre and ``chain_in_census``; the chain shifts
S1        Hamming cost of every lane; cycle A of the left path; SRAM read address
S2        cycle B of the left path; SRAM read data returns
S3        offset capture register, offset windows, border forcing; neighbour offsets out
S4        neighbour offsets in
S5        vertical path costs
S6        sum ``S(d)``; vertical minimum tree
S7        ``cost_sum`` and ``min_out_up*`` out
S8        ``min_in_up*`` in
S9        new offsets ``min(L - m, P2)``
S10       offset write
========= ===================================================================================

**Right census chain.** Because the pairs alternate on every slot, the
chain is one shift register of census words that shifts on every valid
slot. Its first stage is the port register for ``chain_in_census``, and
after the shift its stage *2j* holds the word of column ``x - cfg_base - j``
of the same pair. Lane *j* reads stage *2j* in S1, and the last stage,
*2 x LANES - 1*, drives ``chain_out_census``: at the port cycle of the next
slot it holds the word of that slot's column ``x - cfg_base - LANES``,
which is what the next slice needs.

**Left-path loop.** The loop holds exactly two register stages. In cycle A
(S1) each lane reads its ``L_left`` register of the slot's pair, forms
``R`` from its own cost and its neighbours' (across the slice edge through
``nbr_*``) and loads its R register. In the same cycle the slice's
per-pair minima (see below) are compared all against all in one level, and
the least leaves on ``min_out_left``. The top compares the four slices in
the same way and loads its minimum register. In cycle B (S2) ``min_in_left`` returns, each lane compares ``R``
with ``m + P2``, subtracts ``m``, adds ``C`` with saturation and loads its
``L_left`` register of that pair. A slot in S1 is the next to enter cycle
B, so cycle A always works on the right pair, whatever the gaps. At
``x = 0`` cycle B loads ``C``.

Cycle B is the shorter one (a compare, a subtract and an add), so the first
level of the minimum tree is moved into it, from the new ``L_left`` values
to a per-pair register of each lane pair's minimum. Cycle A crosses the
slice, the pin column and the band twice, so its compares take one level
each: every pair of values is compared at once, the value that is no larger
than all others (the lowest index among equals) is flagged, and an AND-OR
selects it.

**Vertical paths.** The three upper paths keep the previous row as 5-bit
offsets in the slice's four SRAMs, two lanes per SRAM (two lanes x three
paths x 5 bits = 30 of 32 bits). In S1 the slice reads the word of column
``x + 1`` of the slot's pair (address ``pair x 512 + column``), and in the
last column the word of column 0, which the first slot of the next row
needs. The read data is captured in S3 with no logic before the register.
Two per-pair registers, advancing on the pair's slots, hold columns
``x - 1`` and ``x``, so up-left, up and up-right each find their previous
pixel's offsets. In row 0, ``x = 0`` (up-left) and ``x = W - 1`` (up-right)
the offsets are forced to 0. The boundary lanes' offsets leave on
``nbr_*_out_offset`` from a register and are registered again by the
neighbour, so every lane forms its vertical costs in S5.

The vertical costs go down a delay line that advances every cycle, with the
slot's valid bit, pair and column beside them, while the vertical minima
pass through the slice tree and the top. When the minima return in S8, each
lane forms ``min(L - m, P2)`` and the word is written in S10 to the column
of the slot itself. Because the delay line counts cycles, not slots, each
cost meets the minimum of its own pixel however the slots are spaced.

The top
~~~~~~~

**Front end.** The input register takes the pixel pair, and the counters
give its pair, column and row. Each image keeps its four previous rows in
one SRAM, one byte per row at address ``pair x 512 + column``. The column is
read, joined with the new pixel into a 5-pixel column and written back with
the oldest row dropped. Two 5 x 5 windows per image (one per pair), advanced
on their pair's slots, give the census of the centre two rows and two
columns back, with the bits of neighbours outside the image cleared. Slots
whose centre lies in the frame are presented to the slices on ``cen_*``
with the left census, and the right census enters the chain at
``u_slice0``. The census SRAMs' words at rows before the frame and past
its last row are never used, because their bits are cleared.

**Minimum exchange.** In cycle A the four ``min_out_left`` meet at the
centre of the band, where a one-level compare of all pairs loads the top's
minimum register, which drives ``min_in_left`` of all four slices. The
vertical minima take a two-level compare tree with a register after it.

**Back end.** ``cost_sum`` of the four slices gives ``S`` of all
disparities. The winner is found by a pipelined compare tree (lowest index
on a tie), the two neighbours' sums are selected, and the fit's quotient is
found by a short pipelined restoring division. The median keeps two
previous rows of raw disparities per pair in one SRAM (two 16-bit values
per word at address ``pair x 512 + column``), forms 3 x 3 windows per pair
and takes the median by a pipelined sorting network. Border pixels bypass
it. The result enters the output FIFO.

Memory schedules
~~~~~~~~~~~~~~~~

Every SRAM is a two-port 1024 x 32 ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
with port A writing and port B reading, on ``clk``. Read data arrives
7.4 ns after the clock at the slow corner, so it goes straight into a
register.

============= ==================== ================================ ==================================
SRAM          Read                 Write                            Same address next read
============= ==================== ================================ ==================================
census (x2)   column *x* at entry  column *x*, two cycles later     ``2W`` cycles later at the earliest
median        column *x*           column *x*, two cycles later     ``2W`` cycles later at the earliest
slice (x4)    column *x + 1* (S1)  column *x* (S10)                 ``2(W - 1)`` cycles after the read
============= ==================== ================================ ==================================

A port reads and writes one address in one cycle only if the write of a
slot's column falls in the cycle in which a later slot of the same pair
reads that column. For the census and median SRAMs the next read of a
column comes a whole row later. In the slice, the word of column *x + 1*
written by row ``y - 1`` is read again by column *x* of row *y*, at least
``2(W - 1)`` cycles after it was read, and it is written nine cycles after
its read. The write therefore lands before the next read, and never in the
same cycle, when ``2(W - 1) > 9``, that is ``W >= 6``. The column 0 word
that the last column reads was written ``2(W - 1)`` cycles earlier, with the
same bound. The specified range starts at ``W`` = 16 to leave room for
deeper pipelines, and the core side clamps ``WIDTH`` to 16 to 512. The
height takes no part in the schedule, and the range 4 to 1023 follows from
the 10-bit row counter.

Sizing
------

The first synthesis of the slice gave these counts (Yosys with the slow
Liberty, buffers and ties aside, as the sign-off tool counts them):

======= ============= ==============================================
LANES   slice cells   source
======= ============= ==============================================
6       about 9,000   quick synthesis, 7,665 cells, scaled by 1.175
7       about 10,400  quick synthesis, 8,815 cells, scaled by 1.175
8       11,799        flow synthesis (``make slice-synth``)
======= ============= ==============================================

The quick synthesis (plain ``synth`` and ``abc``) gives 10,044 cells at
``LANES`` = 8, so the flow's count is 1.175 times higher, and the other two
rows are scaled by that ratio. Every value of ``LANES`` stays below the
planned 15,000 cells, and 8 comes nearest, so ``LANES`` is 8 and the search
range is 32 disparities. The top's own logic is 9,793 cells. With the four
slices that is 56,989 cells before the clock trees and repair, and about
16,800 tie cells and 5,300 repair buffers more at placement. Note that
every flip-flop of the kit has a reset pin, so each data register without
a reset holds its pin high with a tie cell. Synthesis gives each such pin,
and each SRAM pin that the RTL holds, a tie cell of its own; placement then
shares them (Floorplan, Tie cells).

As built (run R26, Release 1.4's layout, sign-off's counts), the
planned size is corrected to what ``LANES`` = 8 gives; nothing is padded
and no function is cut:

=============================== =============== =============== ==============
Level                           Logic cells     Placed cells    Registers
=============================== =============== =============== ==============
slice (each of four)            11,823          16,304          2,419
top's own cells                 9,749           14,809          2,333
die (top and four slices)       57,041          80,025          12,009
=============================== =============== =============== ==============

The placed cells include the spare cells (Spare cells): 585 in each
slice and 535 at the top. Release 1.2 (run M7) placed 16,065 cells in
each slice, 14,613 at the top and 78,873 on the die. Release 1.1 (run M6) placed 15,268 cells in
each slice, 13,832 at the top and 74,904 on the die. Release 1.0 (run
M5) placed 18,003, 16,340 and 88,352; most of that difference is its tie
cells.

Logic cells leave buffers and ties aside. Placed cells count every placed
standard cell of the level, ties, clock tree and repair buffers
included, as sign-off counts them; the die's figure is the top's plus four
slices'. The first estimates were 15,000 cells a slice and about 70,000
placed cells on the die.

Floorplan
---------

Slice
~~~~~

Two SRAMs lie along the south edge (MX, pins up) and two along the north
edge (R0, pins down), 4.8 um apart, with a halo of 15.12 um (four rows).
The lane band lies between the two SRAM rows, and the pin column runs along
the east edge, 201.6 um wide. All 326 signal pins and the ``clk`` pin lie
on the north edge of the pin column on Metal2 and Metal4, in one row of
169.9 um that ends at the slice's inner corner.

The outline follows from the cell area. The tie cells that synthesis
writes, one a load, leave the sum, and the fewest inverters and ties that
the fanout limit allows (Tie cells, below) join it after the allowance
for the tree and repair, which does not apply to them. The values are the
slice floorplan's outline report on the current synthesis:

================================= =====================
Item                              Value
================================= =====================
synthesized cell area             228,870.2 um2
tie cells, one a load (less)      24,857.3 um2 (3,425)
scan flip-flops, extra area       35,112.3 um2
allowance for tree and repair     16.5%
ties and inverters (plus)         2,728.9 um2 (55 and 428)
expected cell area                281,309.7 um2
placeable area at 52%             540,980 um2
lane band height                  241.92 um (64 rows)
die                               1,600.32 x 1,050.84 um
core                              1,592.64 x 1,043.28 um
================================= =====================

Release 1.0 sized the slice with every tie in the sum and an allowance
of 15%: an expected 303,580 um2, a band of 268.38 um and a die of
1,600.32 x 1,077.30 um. That allowance held the ties too, which do not
grow. On the other cells Release 1.0 grew by 16.5%, from 239,125 um2
after scan replacement to 278,536 um2 routed, so the allowance is now
16.5%. With 15% the band came out at 62 rows and the routed slice would
have read about 52.6%, but the placed slice already failed the floorplan
check (47.25% against at most 46.96%) and global routing did not
converge (runs' record R10). Sharing the ties takes seven rows (26.46 um)
out of the band. The SRAM rows, the pin column and the pin row keep their
sizes, and the pin row stays on the north edge, which moves down with the
band. The routed slice should come out near 51.6%; M6's reads 51.65%
(floorplan check). Since the band snaps up
to whole rows, a synthesis that adds about 2,000 um2 adds a row.

Release 1.2 keeps this outline and adds the spare cells (Spare cells):
7,147 um2 of spares and about 170 more tie inverters in the slice. The
expected cell area above leaves them out, so the band is not widened for
them, and the routed slice reads 53.23% (run M7), 0.77 points below the
band's top.

The lanes' horizontal wiring runs on Metal3 along the band, and it does
not shrink with the band's height. So the band now carries about 10% more
Metal3 demand on 10% fewer tracks than in Release 1.0, and global routing
keeps only 5% of Metal3 in reserve, instead of 15% (record R10 gives the
variants that were routed).

The placeable area is the band plus the pin column beside the two SRAM
rows. The band's height is what remains of it over the core's width,
snapped to rows, so a larger cell area makes the band taller while the
pin column keeps its width. The SRAMs and their halos fix the width.

Utilization is the standard-cell area (every placed cell but fill, decap
and taps, spares included) over the core area less the SRAMs and their
halos. The target is 52% on the routed slice, held within 50 to 54%. The
placed slice reads 47.75% in Release 1.2, since the clock tree and repair
buffers come later. The floorplan check projects the placed figure to the
routed one: the spares, ties and tie inverters stay as placed, and the
other cells grow by 1.118, as Release 1.1's grew from global placement
(250,197 um2) to routing (279,761 um2, run M6). That gives 53.14% for
Release 1.2's placed slice. The figure that the sign-off tool prints
counts the SRAMs as well and is not this one.

Tie cells
~~~~~~~~~

Synthesis gives every constant input a tie cell of its own: 3,424 in the
slice (2,384 register reset pins and 1,040 held SRAM pins) and 2,996 at
the top, 8.2% of the slice's cell area in Release 1.0. After global
placement the flow gathers the constant inputs of each value into
clusters of nearby pins, puts each cluster behind one inverter, and puts
up to eight inverters behind one tie of the other value. The tie cells
and the inverter have these limits in the kit's slow Liberty (the
defaults are the same at every corner):

==================================== ============ ==============================
Limit                                Value        Source
==================================== ============ ==============================
fanout, every output                 8            ``default_max_fanout``
capacitance, tie output              0.300 pF     ``default_max_capacitance``
capacitance, ``sg13g2_inv_1`` output 0.300 pF     cell (``_inv_2`` 0.6 up to ``_inv_16`` 4.8)
transition, standard cell inputs     2.5074 ns    ``default_max_transition``
transition, SRAM inputs              0.5952 ns    SRAM Liberty
==================================== ============ ==============================

The tie cells have no timing arc, so sign-off checks neither capacitance
nor fanout on a net that a tie drives (a tie with ten loads on 0.5 pF
shows no violation in OpenSTA). The flow therefore checks every constant
net itself, and the inverters, which have arcs, put the nets with the
most load in sign-off's view too.

Bounds
^^^^^^

- **Loads.** At most 8 pins on any constant net, the fanout limit.
- **Pins on a cluster.** At most 200 fF of Liberty pin capacitance behind
  an ``sg13g2_inv_1``. A register's ``RESET_B`` is 4.83 fF (slow) to
  5.10 fF (typical) and the SRAM's held pins 3.9 to 14.0 fF, so clusters of
  registers and SRAM pins fill on the fanout limit first. The slice's
  input pins, as its Liberty view gives them at the top, are 37 to 317 fF
  in Release 1.0's views and up to 396 fF in run R12's, so a constant
  slice input gets a cluster of its own, behind an inverter sized for it.
  At 15% of ``max_capacitance`` (below) 396 fF needs an ``_inv_16``, so
  the list of inverters runs from ``_inv_1`` to ``_inv_16``.
- **Wire.** Sign-off scales the slow corner's wire capacitance by 1.12, to
  0.194 fF/um, and the resistance likewise to 2.32 ohm/um. The worst
  cluster of eight 14.0 fF SRAM pins leaves 188 fF of an ``_inv_1``'s
  0.3 pF, or 969 um of wire, and eight reset pins leave 1,335 um. The
  flow holds every constant net to the SRAM's 0.5952 ns, and the wire's
  own transition, 2.2 times its Elmore delay ``rL(cL/2 + C)``, reaches
  that at about 660 um with eight SRAM pins on it and 900 um with eight
  reset pins. So 660 um is the wire bound of a constant net.
- **Inverters on SRAM and block inputs.** An inverter has timing arcs,
  so sign-off checks the transition that it drives, and an SRAM input
  allows only 0.5952 ns. At the slow corner an ``sg13g2_inv_1`` gave
  0.72 ns on about 90 fF of SRAM inputs and 0.60 ns on less than 75 fF
  (run R10), so an inverter that drives SRAM or block inputs is held to
  15% of its Liberty ``max_capacitance`` (45 fF for an ``_inv_1``), and
  any other to 80%. The tie step sizes each inverter so when it creates
  it, and the top's repair round after routing checks them again, since
  its repair can move loads.
- **Cluster boxes, from the rows' pitch.** Each cluster's pins lie within
  a bounding box of at most 40 row pitches (151.2 um) half-perimeter, and
  each tie's inverters within 80 row pitches (302.4 um). A Steiner tree
  over nine pins is at most about twice the half-perimeter, 302 um and
  605 um, so every net stays inside the bounds above, with 59 fF and
  117 fF of wire at most. Each inverter is sized so that its pins and
  that much wire stay under 80% of its limit.

The flow step reads each net's pins from the Liberty views at the slow
corner, and on the routed level its routed length, and fails on any
net over 8 loads, its driver's capacitance limit or 0.5952 ns of wire
transition.

Tie area
^^^^^^^^

The fanout limit sets the floor: each value needs its loads over eight
inverters, and those over eight ties. From the synthesized netlists, with
Release 1.0's routed cell area (run M5) less its ties plus the floor's:

========== ======= =========== ====== =========== =========== ============ ============
Level      Loads   Inverters   Ties   Tie area    Both        Cell area    Ties, share
========== ======= =========== ====== =========== =========== ============ ============
slice      3,424   428         55     399 um2     2,729 um2   281,263 um2  0.14%
top        2,996   376         48     348 um2     2,395 um2   255,191 um2  0.14%
========== ======= =========== ====== =========== =========== ============ ============

Ties and inverters together take 0.97% (slice) and 0.94% (top) at the
floor, against 1.10% and 1.07% for ties that drive the inputs themselves.
The target is the tie cells' area at most 1% of each level's cell area,
with the ties and their inverters reported beside it. Release 1.1's
release run M6 reached 68 ties in the slice (0.17%; 1.07% with 437
inverters), three of them each serving one SRAM pin that the strict
antenna deck needs apart, and 71 at the top (0.20%; 1.32% with 424
inverters). Release 1.2's spares add 1,209 constant inputs in the slice
and 1,148 at the top, and its release run M7 reached 81 ties in the
slice (0.20%; 1.41% with 607 inverters) and 87 at the top (0.24%; 1.67%
with 595 inverters). The records of the runs give the rest.

Flow
^^^^

The step (``flow/lib/ties.tcl``) runs at the end of global placement. It
keeps the ties that drive a port as they are and collects the input pins
on the others, by value, at their placed positions with their Liberty
capacitance. It cuts each value's pins along the longer side of their
bounding box, each part taking pins in proportion to its share of the
clusters, and cuts a cluster again while its box or its pins exceed the
bounds. Each cluster gets the smallest inverter that drives it within
those shares, at the
centre of the cluster's former ties, and the inverters are cut into
clusters in the same way, each behind a new tie at their centre. The
former ties and their nets go, and detailed placement then legalizes the
new cells. The placed and routed databases report the ties, the
inverters, their share of the cell area and the worst net against each
bound, and the floorplan check holds every level to the fanout limit,
no input on a tie directly, and on a routed level the 1% target.

Top
~~~

The die holds the slices 2 x 2 around a central cross. The vertical
channel is 48 um wide. The band is 498.96 um high: an SRAM row of
385.37 um along its north edge (R0, pins down), a logic strip of 90.72 um
along its south edge and halos of 10.08 um. The census SRAMs flank the
centre, clear of the four pin columns, and the median SRAM lies east of
them. The west end, 710 um long, holds the AHB slave and the crossings
beside the AHB pins.

=========== ============= ============ ===================
Instance    Placement     Orientation  Pin column faces
=========== ============= ============ ===================
u_slice0    south-west    R0           north (band)
u_slice1    south-east    MY           north
u_slice2    north-east    R180         south
u_slice3    north-west    MX           south
=========== ============= ============ ===================

The die is 3,256.32 x 2,608.20 um, an aspect of 1.25: twice the slice's
height (1,050.84 um), the band and a margin of 3.78 um at each edge, by
twice the slice's width, the channel and a margin of 3.84 um at each edge.
Release 1.0's die was 3,256.32 x 2,661.12 um. The pixel and disparity
pins, ``clk`` and ``rst_n`` lie on the south edge within the channel, and
keep their places. The AHB pins, ``hclk``, ``hresetn``, the scan pins and
``test_mode`` lie on the west edge, centred on the band, so they move down
with the band by the slice's 26.46 um; the integration notes list each
pin's old and new place.

Layers
~~~~~~

The slices route signals on Metal1 to Metal4 and put their grid on Metal5
and TopMetal1, with the supply pins on TopMetal1 and Metal5 straps across
the SRAMs' Metal4 supply pins. The top routes signals up to TopMetal1,
builds the H-tree on Metal5 and TopMetal1, and puts its power on
TopMetal2. The static IR-drop limit of 3% per rail is shared as 1.5% in
each slice and 1.5% at the top.

Clocking
--------

``clk`` enters at the south edge and runs as a scripted H-tree: a buffered
trunk on TopMetal1 up the vertical channel to the centre of the band, a
Metal5 bar, and TopMetal1 legs to one tap per slice, the slice's ``clk`` pin
on its pin column. Each slice builds its own tree from its tap. The top's
own registers and SRAMs hang on a fifth branch from the centre, matched to
a slice's internal latency. ``hclk`` has an ordinary tree at the west end.

Spare cells
-----------

Both levels carry clusters of unused cells in their base layers, so that a
fix found after tape-out can be made by changing metal and via masks only.
They are the one kind of cell that serves no function of the design until
such a fix uses it. A cluster is put in after global placement, wherever
the logic is, and the flow neither uses, moves nor resizes it afterwards.
A metal-only ECO then connects its cells with a change file (ECO stage,
below).

Cluster
~~~~~~~

Each cluster holds the gates that the logic uses most, at drive 1, an
inverter pair, a buffer, a multiplexer, flip-flops of the registers' own
kind and two antenna diodes:

=================== ===== ============ ============================== ========
Cell                Count Area (um2)   Use                            Leakage
=================== ===== ============ ============================== ========
``nand2_1``         2     7.26         most common gate               81 pW
``nor2_1``          2     7.26                                        83 pW
``o21ai_1``         1     9.07         and-or logic                   127 pW
``a21oi_1``         1     9.07                                        114 pW
``nand3_1``         1     9.07                                        87 pW
``xnor2_1``         1     14.52        compare, parity                195 pW
``inv_1``           2     5.44         polarity, delay pair           63 pW
``buf_2``           1     9.07         a longer ECO wire              182 pW
``mux2_1``          1     18.14        select, hold an enable         246 pW
``sdfrbpq_1``       1-3   63.50        register                       721 pW
``antennanp``       2     5.44         antenna repair of ECO nets     2 pW
=================== ===== ============ ============================== ========

With one flip-flop a cluster is 15 cells (12 gates, one flip-flop, two
diodes) of 183.25 um2 and 2.13 nW of leakage at the typical corner (the
kit's typical Liberty). Every input but a flip-flop's ``CLK`` is held at 0
through the shared tie inverters (Tie cells), like any other constant
input, and within the same bounds. That is 31 pins and about four more
inverters a cluster. All outputs are left open.

A spare flip-flop is an ``sdfrbpq_1`` with ``D``, ``SCD`` and ``SCE`` at 0
and ``RESET_B`` held at 0, so it stays in reset and its output never
moves. It lies outside the scan chains, and the scan and floorplan checks
list it by name. Its ``CLK`` joins a clock port's net when the cluster is
put in, and the tree builder then clocks it as an ordinary sink, so an ECO
that uses it needs no clock wiring on that clock. The clock is the
level's ungated clock: a change to a register behind a clock gate uses the
cluster's ``mux2_1`` to hold the register's value while the gate is off.
A cluster gets one flip-flop on each clock that has registers within its
reach. At the top the ``hclk`` registers (the AHB-Lite slave and the
crossings) gather at the west end, where only three clusters reach the
slave, so a cluster there gets two ``hclk`` flip-flops. A clock pin can
also be moved in metal to a leaf net of the other clock that has fewer
than eight sinks, after which that leaf's skew must be checked.

The tree builder reconnects every sink's clock pin, and it stops
(ODB-0370) on a dont_touch instance, so a spare flip-flop is marked
dont_touch only once the tree is built. The gates, buffers and diodes are
marked as soon as the shared ties have taken their inputs. The clock pins
cost power, about 2.4 uW a flip-flop at 100 MHz (typical Liberty: 10 fJ
an edge and 2.9 fF of pin), or about 0.1 mW in each slice and at the top,
against about 83 nW of leakage for all of a slice's spares. The sign-off
power runs give the measured difference.

Names carry the prefix ``spare_``, the cluster, the cell and a letter
(``spare_c07_sg13g2_nand2_1_b``). The cluster's own tie is replaced by the
shared ties, so only the spares keep the prefix.

Reach
~~~~~

An ECO wire runs from the logic out to a spare and back. The wire that it
may add to a path is set at 0.6 ns at the slow corner, 6% of the 10 ns
period, which most paths have to spare. A path with less slack uses the
nearest spares or the ``buf_2``. The weakest arc in the cluster is the
``o21ai_1``'s rising output, at 10.6 ns/pF in the slow Liberty, and the
logic's own drive-1 gates give about 5.1 ns/pF. With 0.194 fF/um of wire
and 3 fF of pin (Tie cells, Bounds), 150 um out and back then costs about
0.50 ns, the wire's own RC 10 ps of it. The remaining 0.1 ns covers the
router's detours of up to 20%. The reach of a cluster is therefore
150 um, Manhattan, for every cell in it; the inverters, ``nand2_1``,
``buf_2`` and ``mux2_1`` would reach further.

Placement
~~~~~~~~~

The core is cut into squares of 150 um. Each square that holds at least
20 logic cells after global placement gets one cluster at the centroid of
those cells, laid out on whole sites in rows of at most 30 um. The
detailed placer of the placement stage legalizes the clusters with the
rest, which may stack a cluster six rows high. The clusters are then fixed
(FIRM): in the slice at the end of the placement stage, at the top at the
end of the H-tree stage, whose buffers take fixed places and would
otherwise meet a fixed spare. Every later legalization, repair and
resizing leaves the spares where and as they are.

Release 1.2 has 39 clusters in the slice (585 spares, 7,147 um2, 2.45%
of the routed cell area) and 36 at the top (548 spares, 7,105 um2,
2.68%), run M7. The four slice placements share the slice's layout, so
every placement carries its own 39 clusters. The spare table
(integration notes) lists each cluster with its place, its flip-flops'
clocks and its cells, the worst distance from a logic cell to its nearest
cluster, and for each unit the spares within reach of its registers.
Units are located by their registers, since flat synthesis keeps unit
names on registers only. A change of about 30 gates and 4 flip-flops must
fit within reach inside any one unit (a lane, the minimum tree, the census
front end, the AHB-Lite slave, the frame control, the winner select, the
subpixel fit, the median), so each of these needs at least 30 spare gates
and 4 spare flip-flops of its own clock within reach. The other units of
the top (the crossings, the minimum exchange, the slot delay, the output
FIFO and the reset synchronizer) are reported beside them. In the slice
no logic cell lies more than 126.5 um from a cluster. At the top 81 cells
lie beyond 150 um, every one a buffer or a tie inverter: port buffers,
repeaters and hold buffers in the channel and along the south edge, the
clock trunk, and the SRAM read buffers at the band's east end. A fix on
those paths would use longer wires.

The spares count in the level's cell area and utilization, and the routed
slice has to stay within 50 to 54% with them, inside the Release 1.1
outline (Floorplan, Slice).

ECO stage
~~~~~~~~~

A metal-only ECO starts from a released routed database and a change
file. Each line of the file makes one edit:

=================================== ===========================================
Line                                Edit
=================================== ===========================================
``use SPARE``                       takes a spare into service
``net NAME``                        declares a new net
``disconnect CELL PIN``             takes a pin off its net
``connect CELL PIN NET``            puts a free pin on a net
=================================== ===========================================

Every line is checked before anything changes. A spare must exist, carry
the prefix and be unused (outputs open, every input but a flip-flop's
``CLK`` on a constant net), and a spare's pins can be edited only after
its ``use`` line, which lifts its dont_touch mark for the edit. Nets and
pins must exist, a new net must not. After the edits, every new net has
one driver and at least one load, and no input pin of a touched cell is
left open.

The stage routes only the touched nets: incremental global routing around
the edits, the touched nets' wires removed, antenna repair by layer
changes only (jumpers on the global routes), and detailed routing. No cell
is added, removed, moved or resized, so neither filler nor timing repair
runs. A net that still breaks the antenna rule fails the stage, and the
change file then puts one of the cluster's spare diodes on it, since a
diode added after tape-out would change the base layers. Jumpers cannot
help on the level's top signal layer (Metal4 in the slice, TopMetal1 at
the top), so a violation there goes to a spare diode at once.

The result is written as a variant with its own build folder, so the
release's databases stay as they are, and it is signed off with its own
configuration. That configuration holds the base layers, the pins and the
outline against the released database, and the masks above the level's
signal wiring. The slice's signals use Metal1 to Metal4, so Via4, Metal5,
TopVia1 and TopMetal1 are held. The top's signals use Metal1 to
TopMetal1, so TopVia2 and TopMetal2 are held. A function-preserving change
is judged for equivalence against the level's synthesized netlist. A
change that alters the function comes with its RTL change as a patch, and
the synthesis of the changed RTL is then the reference (Metal revisions).
A slice variant is signed off at the
slice's level; the die with it would need the top's layout merged with
the variant's GDS and timed flat again, which the proof does not do.

The slice's change is proven on the routed slice with a pair of spare
inverters put into a two-pin net that ends on a register's data input,
with more than 2 ns of setup slack at the slow corner, and whose register
lies within 25 um of the cluster that the change file names. ``make
signoff`` builds that variant and signs it off. The top has no proof of
its own on this die. Release 1.3's metal revision used the stage on the
top of Release 1.2.

Metal revisions
---------------

The die of Release 1.4 is a full-layer build of the RTL, on base layers of
its own (``ID`` 0x5114_0000: base layers 0x14, metal revision 0). The
spare cells and the ECO stage let a later change of this die be made in
metal, as Release 1.3 was on the base layers of Release 1.2.

Full-layer build
~~~~~~~~~~~~~~~~

Release 1.4 mends the settings and status crossings after a reset of the
receiving side (Settings crossing), takes ``pix_ready``'s ``ENABLE`` term
from the value that the crossing writes in the same edge (Output credit),
and gives the slice's offset ports budgets that fit one cycle between two
slices (interface, Slice ports). A metal revision of Release 1.2's base
does not suit that change, for three reasons:

- The offset budgets change the slice's functional constraints. Release
  1.2's base can be rebuilt, and checked against its release run, only
  with its own constraints, so the slice would keep a layout made for the
  old budgets.
- Each crossing needs a flip-flop on its receiving clock and a gate on its
  load term, and ``pix_ready`` needs a multiplexer. The status crossing's
  receiving side is the AHB-Lite slave, which has 17 spare gates and five
  ``hclk`` spare flip-flops left within reach after revision 1, below the
  30 and 4 that a unit is planned to keep.
- The ECO stage routes every touched net again, and a trial of a second
  revision with only two pins moved changed seven metal masks (run R25).
  A change of this size would renew most metal masks anyway, without the
  flat timing and antenna margins of a full build.

So the whole die is built again from the RTL with the release flow, and
both levels are signed off from RTL to GDS.

ID register
~~~~~~~~~~~

The decode accepts the word read of 0x10 beside the other registers. A
register ``id_phase`` marks its data phase, as ``read_phase`` does for the
other registers, and the read data is the OR of the selected register and,
with ``id_phase``, the ID. ``read_phase`` leaves out 0x10 with
``!ahb_haddr[4]``, and a write to 0x10 is an ERROR. The read bus is an
AND-OR of its sources. While ``id_phase`` is set the other sources are 0,
so each bit of the ID that is 1 needs one gate, and so does each metal
revision bit.

Bits 15 to 13 carry the metal revision. Each bit is a kit tie cell of its
own (``u_metal_revision_0`` to ``_2``, ``sg13g2_tielo`` on this base, kept
by a ``keep`` attribute), ANDed with ``id_phase``. Synthesis keeps the
cell and its AND gate, since the tie's output is a cell's pin and not a
constant to it. The flow's shared-tie step leaves these three ties apart,
as it does a tie that drives a port, and the floorplan check allows each
of them to drive its one gate. A metal revision sets a bit by moving that
gate's tie input to a net of value 1, such as the output of a spare
inverter whose input sits on a cluster's zero net.

Making a metal revision
~~~~~~~~~~~~~~~~~~~~~~~

A revision of this die is a change file on its routed top (ECO stage),
with the RTL change as a patch beside it, the sign-off configuration of
the revised top holding the base layers, pins and outline against the
rebuilt base (``frozen``) and judging ``equiv`` against the synthesis of
the changed RTL. The revision number goes into ``METAL`` by the same
change file. Release 1.3 is the worked example: its change file, the
slave's patch against Release 1.2 and the SHA-256 sums of Release 1.2's
routed databases are kept in ``eco/metal_revision_1/``, and they run with
the flow, make targets and checks of the commit that the README names.
Each revision takes spares only from the clusters within reach of the
change (Spare cells, Reach), and the spare table of the routed die gives
those left for each unit.
