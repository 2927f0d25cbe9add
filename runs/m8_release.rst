M8: the release run of Release 1.3
==================================

Release 1.3 is commit 9772f4b, metal revision 1 on the base layers of
Release 1.2. It was cloned into an empty checkout with an empty
``build/`` and an empty HOME, with ``PDK_ROOT`` and ``FLOW_HOME`` set as
``.ci/run`` sets them, and ``make release`` ran there at the pinned
thread counts. It took 106 minutes and exited with 0. Each of the
target's three steps passed:

1. ``make signoff``: both levels from RTL to GDS as Release 1.2 built them
   (the top's slave from the head's RTL with the metal revision's patch
   taken back out), the check of both routed databases against M7's, the
   metal revision on the base and the synthesis of the head's RTL, the
   sign-off tool at each level, the slice's metal-only ECO proof with its
   own sign-off (``make eco-proofs``, in the background), then the own
   checks on the slice and the metal-revised top: scan shift, the
   four-state run on the RTL and on the metal-revised netlist, flat timing,
   clock targets, hold buffer area, IR sum, the new paths' slack, the
   H-tree's tap spread, floorplan and scan targets, the mask list, and the
   strict antenna deck in the background.
2. ``make views``: every hand-off view of the slice and the metal-revised
   top, then the views check.
3. ``signoff run signoff/NAME.toml --release`` at both levels, side by
   side, each with its own output folder.

The lines that decide it::

    PASS release_1_2/databases: the slice and the base of the top equal Release 1.2's
    make signoff:
    SIGNOFF PASS sgm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sgm_top: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS sgm_slice-eco: 31 passed; not applicable: rebuilt, levels, faults
    --release:
    SIGNOFF PASS sgm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sgm_top: 32 passed; not applicable: rebuilt, faults

``sgm_top`` is the metal-revised top (``signoff/sgm_top.toml``):
``frozen`` 5 of 5 against the base that the same run rebuilt, ``equiv``
against the synthesis of the head's RTL, ``rtl`` against that RTL, and
the goals of the Release 1.1 outline and of no cell added, removed,
resized or moved. ``lock`` and ``record`` (against runs/signoff.csv of
commit 9772f4b, written with ``--record`` on R24) passed at both levels.
The sign-off tool was version 1.6d.

The rebuilt slice and base top are byte-equal to M7's routed databases
(SHA-256 in ``eco/metal_revision_1/release_1_2.sha256``), and the
metal-revised top and the head's synthesis are byte-equal to R24's; the
GDS files differ only in their headers' dates. The picture of the top in
runs/pictures, the spare table and the mask list were drawn from M8's
build.

Figures
-------

Every figure of the slice, of flat timing, of the clock targets, of the
hold buffers and of the IR sum equals M7's. The top's sign-off figures
equal R24's:

=============================================== ================= =================
Figure                                          Release 1.2 (M7)  Release 1.3 (M8)
=============================================== ================= =================
top setup, slow / hold, fast                    +0.572 / +0.100   +0.572 / +0.100
flat setup, slow (cycle B) / hold, fast         +0.044 / +0.025   +0.044 / +0.025
flat insertion, skew at the slow corner         3.55 / 0.52 ns    3.55 / 0.52 ns
die power on the workload                       318.8 mW          318.8 mW
top IR drop (VDD), summed with the slice        0.085%, 0.161%    0.085%, 0.161%
top wire length                                 1,109,773 um      1,113,761 um
placed cells of the top                         14,613            14,613
cells added, removed, resized, moved            n/a               0, 0, 0, 0
nets rerouted by the metal revision             n/a               63 (56 touched)
spares in use at the top                        0                 21 of 548
spares left near the AHB-Lite slave             36 gates, 6 FF    17 gates, 5 FF
scan flip-flops (chain 5)                       12,006 (94)       12,007 (95)
masks changed                                   n/a               Metal1 to Metal5, Via1 to Via4
worst new path, setup slow / hold fast          n/a               +2.570 / +0.194
run time of the change (ECO stage)              n/a               89 s (R24: 74 s)
=============================================== ================= =================

The new paths (``make metal-revision-paths``, flat) equal R24's: the
worst setup is +2.570 ns at the slow corner (``phase_register[1]_reg`` to
``ahb_hrdata[28]``, out to c27 and back), and the worst hold +0.258 ns on
a functional path and +0.194 ns on the scan hop into the spare, both at
the fast corner. The record of R24 and R25 gives every new path against
Release 1.2. The H-tree's taps read 0.770 ns (slow) and 0.327 ns (fast)
at all four slices on the metal-revised top, with a spread of 0 ps, by
the same script as on R23's base. The change itself, the ECO stage on
the rebuilt base, took 89 s in M8 and 74 s in R24.

The top bench
-------------

The top bench left the lock for this release, and its diff against
Release 1.2's (``git diff eccf9a7 -- tb/sgm_tb.sv``, 173 lines added and
2 changed) is:

- two reads of 0x10 that expected ERROR now read 0x14;
- a shadow value for ``ID`` (0x5112_2000), so that every ID read is
  checked on all 32 bits;
- a watch that fails when ``pix_ready``, ``disp_valid`` or ``disp_data``
  moves while it is on;
- a task ``id_checks`` at the end of the register checks of the ``ahb``
  run: ID reads among reads of every register before and after, with the
  engine's outputs held; ERROR at ten addresses from 0x14 to 0xFC, on
  writes to 0x10, at
  0x0D to 0x0F and 0x11 to 0x13, and for byte, halfword and doubleword
  sizes at 0x10; IDLE and BUSY at 0x10 with read data 0; ID reads back to
  back with writes, reads and ERRORs; ``hresetn`` falling in the data
  phase of an ID read, and the first transfers after its release.

The bench keeps its twelve runs, and every other check is as it was.

Not checked
-----------

DRC ran the kit's deck with its extra rule files but did not check
density, and neither level carries density fill. LVS treats the SRAMs,
and at the top the slices, as black boxes. The top's timing goes through
the slices' Liberty views; flat timing is the project's own. Power uses
activity from a run without cell delays. The base of Release 1.2 was not
signed off again (it is M7's, checked by SHA-256), and the full-layer
build of the head's RTL was not made. The die with a revision of the
slice was not built.
