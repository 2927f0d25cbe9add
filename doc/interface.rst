Interface
=========

This document gives everything that is seen at the ports of ``sgm_top`` and
``sgm_slice`` and in the register map. The algorithm behind the disparities
is specified in the plan (sections *Algorithm* and *Pipeline*).

All inputs are sampled on the rising edge of their clock. Resets are active
low and asserted asynchronously.

Top level ports
---------------

South edge (core clock ``clk``, 10 ns)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ============== ==============================================
Port           Dir   Width  Budget         Description
============== ===== ====== ============== ==============================================
``clk``        in    1                     core clock, 100 MHz
``rst_n``      in    1      asynchronous   core reset, synchronized inside the top
``pix_data``   in    16     4.0 ns input   ``[7:0]`` left pixel, ``[15:8]`` right pixel
``pix_valid``  in    1      4.0 ns input   a pixel pair is offered
``pix_ready``  out   1      4.0 ns output  the engine accepts the offered pixel pair
``disp_data``  out   16     4.5 ns output  disparity, unsigned, 1/16 pixel units
``disp_valid`` out   1      4.5 ns output  a disparity is offered
``disp_ready`` in    1      4.5 ns input   the sink accepts the offered disparity
============== ===== ====== ============== ==============================================

A transfer takes place on a rising edge of ``clk`` with valid and ready both
high. The source may change ``pix_valid`` and ``pix_data`` in any cycle. Once
``disp_valid`` is high, it and ``disp_data`` hold until the transfer. Budgets count from the mean clock arrival at the registers, with
minimum delays of 0 and a driver of ``sg13g2_buf_4`` and a load of 20 fF on
every port. ``pix_data`` goes straight into a register, ``pix_valid`` and
``disp_ready`` meet the registered handshake state in the acceptance logic,
and ``pix_ready``, ``disp_data`` and ``disp_valid`` come straight from
registers.

West edge (fabric clock ``hclk``, 12.5 ns, asynchronous to ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ====== ============== =========================================
Port              Dir   Width  Budget         Description
================= ===== ====== ============== =========================================
``hclk``          in    1                     fabric clock, 80 MHz
``hresetn``       in    1      asynchronous   fabric reset, used directly by the slave
``ahb_hsel``      in    1      6.0 ns input   slave select from the fabric decoder
``ahb_haddr``     in    8      6.0 ns input   byte address within the slave
``ahb_htrans``    in    2      6.0 ns input   IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``    in    1      6.0 ns input   write transfer
``ahb_hsize``     in    3      6.0 ns input   transfer size
``ahb_hwdata``    in    32     6.0 ns input   write data (data phase)
``ahb_hready``    in    1      6.0 ns input   previous transfer complete on the bus
``ahb_hreadyout`` out   1      6.0 ns output  this slave's transfer complete
``ahb_hresp``     out   1      6.0 ns output  0 OKAY, 1 ERROR
``ahb_hrdata``    out   32     6.0 ns output  read data (data phase)
``scan_en``       in    1      static         scan shift enable
``test_mode``     in    1      static         scan test mode
``scan_in``       in    6      25 MHz shift   chains 0 to 3 through ``u_slice0`` to ``u_slice3``, 4 core, 5 fabric
``scan_out``      out   6      25 MHz shift   chain outputs
================= ===== ====== ============== =========================================

``scan_en`` and ``test_mode`` are held at 0 in the functional mode. In the
shift mode both are 1 and every clock runs at 25 MHz. With ``test_mode``
high the core reset bypasses its synchronizer, so that the tester controls
every flip-flop's reset directly.

Pixel input
-----------

A frame is a sequence of ``2 x WIDTH x HEIGHT`` pixel pairs. The first pixel
accepted after the engine becomes ready for a new frame belongs to camera
pair 0, and the pair alternates with every accepted pixel. Within each pair
the pixels come in raster order, so the stream is (row 0, column 0, pair 0),
(row 0, column 0, pair 1), (row 0, column 1, pair 0), and so on.

``pix_ready`` is low

* while the core logic is in reset, and after that until the settings have
  been fetched from the register block (status bit ``LOADED``),
* while ``CTRL.ENABLE`` of the fetched settings is 0 and no frame is in
  progress,
* during the flush that follows the last pixel of every frame, and
* when the output FIFO, together with every slot in flight that will write
  it, leaves no room for one more slot.

With ``disp_ready`` held high the last condition never applies, so a frame
is taken at one pixel per cycle from its first pixel to its last. After the
last pixel of a frame, accepted in cycle *t*, ``pix_ready`` is low for
exactly ``2 x (3 x WIDTH + 3)`` cycles and high again from cycle
``t + 2 x (3 x WIDTH + 3) + 1`` on, provided ``disp_ready`` stayed high and
the next frame may start. The next accepted pixel starts the next frame.

Disparity output
----------------

Exactly one disparity leaves for every accepted pixel, in the order of the
pixels. The disparity of a frame's last pixel leaves during or after that
frame's flush. ``disp_valid`` may fall between disparities, and the sink may
hold ``disp_ready`` low for any time. Nothing is lost or reordered. With
``disp_ready`` high, the disparity that a slot writes (plan, *Frame timing*)
is transferred on the 22nd ``clk`` edge after the edge that accepted the
slot, and later only while older disparities wait.

``disp_data[8:0]`` holds the disparity in units of 1/16 pixel, from 0 to
``16 x (4 x LANES - 1)`` (496 with ``LANES`` = 8). ``disp_data[15:9]`` is 0.
The value is defined by the plan (section *Algorithm*).

Resets
------

=========== ===========================================================================================
Reset       Effect
=========== ===========================================================================================
``rst_n``   Every register on ``clk`` returns to its reset state: a frame in progress is abandoned,
            the output FIFO is emptied (undelivered disparities are lost), ``pix_ready`` and
            ``disp_valid`` are low, and the settings copies on the core side are cleared. The
            register block keeps its contents. After release the core side fetches the current
            settings from the register block and raises ``pix_ready`` only when they have
            arrived, within 40 ``clk`` cycles of the release. The next accepted pixel is the
            first pixel of a new frame (pair 0). While ``rst_n`` is low ``STATUS`` keeps its
            last copy. The first copy after the release has ``BUSY`` and ``FRAMES`` 0, and
            ``LOADED`` 1 only if the settings have already arrived.
``hresetn`` The register block returns to its reset values and the slave ignores the bus while
            ``hresetn`` is low, with ``ahb_hreadyout`` high, ``ahb_hresp`` low and ``ahb_hrdata``
            0. A read whose data phase sees ``hresetn`` fall returns 0 from then on. A transfer in
            the first cycle after release is served normally. ``STATUS`` reads 0 until a copy
            taken after the release arrives, within 40 ``clk`` cycles. The core side is not
            reset. While ``hresetn`` is low it keeps its settings and may start frames, and a
            frame in progress completes with the settings it started with. The reset values
            reach the core side through the crossing like any write, within 40 ``clk`` cycles
            of the release, so ``CTRL.ENABLE`` = 0 stops the engine at the end of the frame in
            progress when they arrive.
=========== ===========================================================================================

No setting ever takes a value that was not written or a reset value, even
when either reset is asserted while the crossing is moving it.

Register map
------------

The slave decodes ``ahb_haddr[7:0]``. Every register is 32 bits wide and
supports only word transfers. Bits not listed read 0 and ignore writes.

====== ========== ====== =========== ========== =========================================================
Offset Name       Access Field       Reset      Description
====== ========== ====== =========== ========== =========================================================
0x00   CTRL       RW     [0] ENABLE  0          1: the engine may start new frames
0x04   PENALTY    RW     [4:0] P1    3          small penalty, 0 to 31
                         [12:8] P2   20         large penalty, 0 to 31
0x08   SIZE       RW     [9:0]       512        frame width in pixels; used as 16 to 512
                         WIDTH
                         [25:16]     720        frame height in rows; used as 4 to 1023
                         HEIGHT
0x0C   STATUS     RO     [0] BUSY    0          a frame is in progress (first pixel to end of flush)
                         [1] LOADED  0          the core side holds settings from the register block
                         [31:16]     0          frames completed since the core reset, modulo 65536
                         FRAMES
0x10   ID         RO     [12:0]      fixed      reserved, reads 0
                         [15:13]     fixed      metal revision of the die, 0 on this die
                         METAL
                         [23:16]     fixed      base layers of the die, 0x14 on this die (those of
                         BASE                   Release 1.4)
                         [31:24]     fixed      part number of the engine, 0x51
                         PART
====== ========== ====== =========== ========== =========================================================

The core side clamps ``WIDTH`` to 16 to 512 and ``HEIGHT`` to 4 to 1023.
``SIZE`` reads back the value written, not the clamped one.

``ID`` tells the revisions of the die apart. Its value is fixed in the
layout and has no reset: every read returns 0x5114_0000 on this die, the
base layers of Release 1.4 with no metal revision (part 0x51, base layers
0x14, metal revision 0). ``BASE`` gives the release whose base layers the
die carries, as two hex digits (0x14 for 1.4). A later metal revision on
the same base changes only ``METAL``, and a new set of base layers changes
``BASE`` and starts ``METAL`` again at 0. The die of Release 1.3, metal
revision 1 on the base layers of Release 1.2, reads 0x5112_2000. Dies built
as Releases 1.0 to 1.2 have no ``ID``, and a read of 0x10 there gets ERROR.

Write timing
~~~~~~~~~~~~

A write updates the register at the end of its data phase, so a read in the
next transfer returns the new value. A setting reaches the core side within
40 ``clk`` cycles of that edge at the specified clock frequencies. It takes
effect with the first frame whose first pixel is accepted after it arrived.
All settings of a frame are taken together when its first pixel is accepted
and stay fixed for the whole frame, its flush included, whatever is written
meanwhile.

Outside the resets (see Resets), ``STATUS`` reads a copy of the core side's
state that is at most 40 ``clk`` cycles old. ``FRAMES`` counts a frame when its flush ends.

Responses
~~~~~~~~~

The slave inserts no wait states on OKAY transfers. IDLE and BUSY transfers
get OKAY and change nothing. A transfer gets the two-cycle ERROR response
(``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) and changes
nothing when

* its address is above 0x10 or not word aligned,
* ``ahb_hsize`` is not 0b010 (word), or
* it writes ``STATUS`` or ``ID``.

``ahb_hrdata`` is 0 in every data phase but that of an OKAY read, so a read
that gets ERROR, a write, and IDLE and BUSY transfers all see 0 there.
Outside its own data phases the slave drives ``ahb_hreadyout`` high,
``ahb_hresp`` low and ``ahb_hrdata`` 0.

Where requests meet
-------------------

========================================= ====================================================================
Case                                      Outcome
========================================= ====================================================================
write and read of one register in         the read returns the new value
consecutive transfers
settings write during a frame             the frame keeps its settings; the next frame that starts after the
                                          value arrived uses it
two writes before the crossing moves      the core side receives the later value, or both in turn; it never
either                                    receives a mix of the two
``hresetn`` during a settings transfer    the core side keeps its previous settings or receives the reset
                                          values, never a mix
``rst_n`` during a status transfer        ``STATUS`` keeps its previous value until the next status transfer
                                          completes
pixel offered in the first cycle after    not accepted until ``LOADED``; accepted as pixel 0 of a new frame
``rst_n`` ends
AHB transfer in the first cycle after     served normally
``hresetn`` ends
SRAM ports                                no address is read and written in one cycle (plan, *Memory
                                          schedules*)
output FIFO full with ``disp_ready`` low  ``pix_ready`` and the flush wait; nothing is dropped
========================================= ====================================================================

Slice ports
-----------

``sgm_slice`` holds ``LANES`` disparity lanes, disparities ``cfg_base`` to
``cfg_base + LANES - 1``. The top instantiates it four times (``u_slice0``
to ``u_slice3``, ``cfg_base`` = ``LANES x k``). All slice ports are on
``clk``. The *cycle* column gives when a port carries the data of a slot,
counted from the cycle *c* in which that slot is on ``cen_*``. Path costs
and their minima are at most 24 + 31 = 55, so their ports are six bits
wide; the top drives the neighbour inputs at the ends of the disparity range
with all ones (63), which no lane selects. ``min_out_left`` leaves 5.5 ns
for the top's compare and wires, and the slice keeps the remaining 4.2 ns
of the cycle (after 0.3 ns of uncertainty) for its own part of cycle A.
An offset word leaves one slice and enters the next in the same cycle, so
the sending and the receiving slice keep 3.7 ns each and the wire between
them has 2.3 ns.

====================== ===== ========== ====== ============ ==========================================================
Port                   Dir   Width      Cycle  Budget       Description
====================== ===== ========== ====== ============ ==========================================================
``clk``                in    1                              core clock, from the slice's tap
``rst_n``              in    1                              synchronized core reset
``cfg_base``           in    5          static              first disparity of the slice
``cfg_p1``             in    5          c..c+9 2.0 in       P1 of the frame's settings
``cfg_p2``             in    5          c..c+9 2.0 in       P2 of the frame's settings
``cen_valid``          in    1          c      2.0 in       a census centre is presented
``cen_pair``           in    1          c      2.0 in       its camera pair
``cen_column``         in    9          c      2.0 in       its column *x*
``cen_row_first``      in    1          c      2.0 in       it is in row 0
``cen_column_last``    in    1          c      2.0 in       it is in column ``WIDTH - 1``
``cen_frame_first``    in    1          c      2.0 in       it is the frame's first centre
``cen_census``         in    24         c      2.0 in       left census of the centre
``chain_in_census``    in    24         c      6.5 in       right census of column ``x - cfg_base``
``chain_out_census``   out   24         c      6.5 out      right census of column ``x - cfg_base - LANES``
``min_out_left``       out   6          c+1    5.5 out      left path: minimum over the slice's lanes (through path)
``min_in_left``        in    6          c+2    1.5 in       left path: minimum over all lanes (top register)
``nbr_lo_out_left``    out   6          c+1    8.0 out      left path cost of lane 0, for the slice below
``nbr_lo_in_left``     in    6          c+1    3.0 in       left path cost of the lane below lane 0
``nbr_hi_out_left``    out   6          c+1    8.0 out      left path cost of lane ``LANES - 1``, for the slice above
``nbr_hi_in_left``     in    6          c+1    3.0 in       left path cost of the lane above lane ``LANES - 1``
``nbr_lo_out_offset``  out   15         c+4    6.0 out      lane 0's offsets (up-left, up, up-right)
``nbr_lo_in_offset``   in    15         c+4    6.0 in       offsets of the lane below lane 0
``nbr_hi_out_offset``  out   15         c+4    6.0 out      offsets of lane ``LANES - 1``
``nbr_hi_in_offset``   in    15         c+4    6.0 in       offsets of the lane above lane ``LANES - 1``
``min_out_up_left``    out   6          c+7    6.0 out      up-left path minimum over the slice's lanes
``min_out_up``         out   6          c+7    6.0 out      up path minimum over the slice's lanes
``min_out_up_right``   out   6          c+7    6.0 out      up-right path minimum over the slice's lanes
``min_in_up_left``     in    6          c+8    2.0 in       up-left path minimum over all lanes
``min_in_up``          in    6          c+8    2.0 in       up path minimum over all lanes
``min_in_up_right``    in    6          c+8    2.0 in       up-right path minimum over all lanes
``cost_sum``           out   8 x LANES  c+7    6.0 out      ``S(d)`` of lane *j* in bits ``[8j+7:8j]``
``scan_en``            in    1          static              scan shift enable
``scan_in``            in    1                              scan chain input
``scan_out``           out   1                              scan chain output
====================== ===== ========== ====== ============ ==========================================================

The offset words are packed as ``{up_right, up, up_left}``, five bits each,
``up_left`` in bits ``[4:0]``. They are the offsets that the sending lane
itself combines for the slot: up-left of column *x - 1*, up of column *x*
and up-right of column *x + 1*, already forced to 0 at the image border.

Each stage of the slice that uses a penalty takes its own copy of
``cfg_p1`` and ``cfg_p2`` when the frame's first centre (``cen_frame_first``)
reaches it, so the penalties must hold their frame's values from cycle *c*
to *c + 9* of that centre and may change at any other time. A new frame's
first centre may follow the previous frame's last centre in the next cycle.

The left-path parts of ``min_*`` and ``nbr_*`` are the left-path loop's
through paths (plan, *Left-path loop*). Every other slice output comes
straight from a register and every other input goes straight into one.
At the ends of the disparity range the top ties ``u_slice0.nbr_lo_in_*``
and ``u_slice3.nbr_hi_in_*`` to all ones, a value that the lanes never
select.

The top drives ``chain_in_census`` of ``u_slice0`` and joins
``chain_out_census`` of each slice to ``chain_in_census`` of the next. Words
of columns below 0 (the previous row, or nothing) are passed along but
never used, because lane *d* forces its cost to 24 for ``x < d``.
