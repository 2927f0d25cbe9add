# quarteira-sgm

quarteira-sgm is a semi-global-matching stereo disparity engine for two
interleaved 512 x 720 camera pairs at 120 fps, in IHP SG13G2 at 100 MHz. It
takes one rectified left and right pixel pair per cycle and returns one
16-bit subpixel disparity per pixel, over 32 disparities with four path
directions, a 5 x 5 census and a 3 x 3 median. The design is one top level,
`sgm_top`, and four placements of one hardened slice, `sgm_slice`, with 19
two-port 1024 x 32 SRAMs in all.

![Top level after routing (run M8, Release 1.3)](runs/pictures/sgm_top_routed.png)

The table gives the figures of run M8, the release run of Release 1.3
(commit 9772f4b), which built both levels from a clean clone, rebuilt the
base of Release 1.2, put metal revision 1 on it and passed sign-off and
every own check on the metal-revised die.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput within a frame | at least 998 pixels per 1,000 cycles | 1000 | M8 (bench `workload`) |
| Flush after a 512-wide frame | 2 x (3W + 3) = 3,078 cycles | 3,078 | B2 (bench `wide`) |
| Lines and branches covered | at least 90% | lines 100% at both levels; branches 98.1% slice, 99.5% top | M8 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 97% and 95%, slice 97% and 100% (own benches) | M8 |
| Outline (die area), Release 1.1 goals | slice at most 1,681,700 um2, top at most 8,493,200 um2 (Release 1.0: 1,724,100 and 8,665,500) | 1,681,680 and 8,493,134 um2 | M8 (sign-off `goals`) |
| Tie cells | at most 1% of each level's cell area | slice 0.20% (81 ties), top 0.24% (87 ties); with the inverters behind them 1.41% and 1.67% | M8 (floorplan check, final stage) |
| Spare cells | a change of about 30 gates and 4 flip-flops within 150 um in any unit; about 1 to 3% of cell area | every listed unit has at least 36 gates and 6 flip-flops of its clock in reach as placed; slice 585 spares (2.45%), top 548 (2.68%); 21 in use at the top, the AHB-Lite slave left with 17 gates and 5 flip-flops | M8 (`make spare-table`) |
| Metal revision 1 (ID register) on Release 1.2's base | `SIGNOFF PASS` with `frozen` on the base, `equiv` against the head's synthesis, no cell added, removed, resized or moved; base layers equal | `sgm_top` 32 passed; cells 0, 0, 0, 0; 9 metal layers differ, every base layer equal; base databases equal to M7's by SHA-256 | M8 (sign-off, `make mask-list`, `make release-1-2-check`) |
| Metal-only ECO of the slice | `SIGNOFF PASS` with `frozen` on a function-preserving change | `sgm_slice-eco` 31 passed | M8 (`make eco-proofs`) |
| New paths of the metal revision | met at the slow and fast corners | setup +2.570 ns slow (`ahb_hrdata[28]`), hold +0.194 ns fast (scan hop into the spare) | M8 (`make metal-revision-paths`) |
| Slice setup and hold, every corner and mode | met | setup +0.026 ns slow, hold +0.025 ns fast | M8 (sign-off) |
| Slice utilization (plan's definition) | 52%, within 50 to 54% | 53.23% routed, spares included | M8 |
| Slice DRC, LVS, antennas | clean | clean | M8 (sign-off) |
| Slice IR drop | at most 1.5% | 0.075% | M8 (sign-off) |
| Slice clock latency and skew | 5.1 ns, 0.6 ns | 2.41 ns, 0.26 ns | M8 (sign-off) |
| Tap arrivals of the H-tree | within 100 ps, both corners | 2 ps slow, 1 ps fast on the base (flow, extracted); on the metal-revised top equal to the base's by the same script | M8 (flow; `make top-final-htree-report`) |
| Top setup and hold, every corner and mode | met | setup +0.572 ns slow, hold +0.100 ns fast | M8 (sign-off) |
| Top DRC, LVS, antennas | clean | clean (slices and SRAMs as black boxes in LVS) | M8 (sign-off) |
| Antennas across the slice edge and inside the SRAMs | ratio at most 220 (rule 200) in the strict deck | no gate above 220 (highest 200.1, Metal3, inside a slice) on the metal-revised top | M8 (`antenna-strict`) |
| Top IR drop | at most 1.5% | 0.085% | M8 (sign-off) |
| Flat setup and hold across the levels, both modes | met | setup +0.044 ns slow (cycle B); hold +0.208 ns slow, +0.025 ns fast (inside a slice) | M8 |
| Insertion delay, block-wide skew (flat) | 5.1 ns, 0.6 ns | 3.55 ns, 0.52 ns slow; 1.51 ns, 0.20 ns fast | M8 |
| Static IR drop per rail, slice plus top | 1.5% each, 3% summed | VDD 0.075% + 0.085%, summed 0.161%; VSS 0.066% + 0.073%, summed 0.139% | M8 |
| Hold buffers (own script) | under 10% of cell area | slice 3.3%, top 1.5%, die 3.0% | M8 |
| Die aspect, vertical channel | 1.3, 50 um | 1.248, 48 um | M8 (floorplan check) |
| Slice cells (buffers and ties aside) | planned 15,000, corrected to 11,800 | 11,823 with `LANES` = 8 | M8 |
| Placed cells of the die (ties, trees, repair buffers and spares included) | about 70,000, corrected to 88,000 in Release 1.0 | 78,873 (top 14,613, each slice 16,065) | M8 |

Runs are described in [runs/README.rst](runs/README.rst), which names the
commit that made each figure.

## Status

**Release 1.3 is commit 9772f4b**, metal revision 1 on the base layers of
Release 1.2, signed off by its release run M8 (record
runs/m8_release.rst): `make release` from a clean clone with an empty
HOME, 106 minutes, exit 0, with `SIGNOFF PASS sgm_slice: 30 passed` and
`SIGNOFF PASS sgm_top: 32 passed` (lock, goals, frozen and record
included) both in `make signoff` and with `--release`, and the slice's
metal-only ECO proof signed off in the same run (`SIGNOFF PASS
sgm_slice-eco: 31 passed`). Later commits change records and documents
only. The top's sign-off of record and hand-off
is `signoff/sgm_top.toml`, on the metal-revised top in
`build/sgm_top_mr1`: `frozen` against Release 1.2's base as the same run
rebuilt it, `equiv` against the synthesis of the head's RTL, `rtl`
against that RTL, and no cell added, removed, resized or moved. The base
itself is not signed off again: it is Release 1.2 (M7), and the run
checks both levels' rebuilt databases against M7's by SHA-256
(`make release-1-2-check`). The full-layer build of the head's RTL is
not part of this release and has not been made.

Closed in Release 1.3: the read-only `ID` register at 0x10 (part 0x51,
base layers 0x12, metal revision 1) is in the RTL, the interface and the
top bench, and in the layout from 19 spare gates, one spare flip-flop
and one spare diode of clusters c18, c19 and c27, wired by the change
file `eco/metal_revision_1/sgm_top.eco` (plan, Metal revisions). The
spare flip-flop joins scan chain 5, and scan shift passes through every
chain. Every target of Release 1.2 is met on the die as revised, with no
top or flat margin moved: flat timing in both modes at both corners,
clock targets, hold buffers, IR sum, scan shift, the four-state run on
the RTL and on the metal-revised netlist, the floorplan and scan
targets, the strict antenna deck and the views written from the
metal-revised top. Only metal and via masks changed (Metal1 to Metal5,
Via1 to Via4; `doc/mask_list.rst`). The record runs/r24_r25_metal_revision.rst
gives the slack of every new path against Release 1.2.

Open or thin:

- a later metal revision is a change file on Release 1.2's base, and
  the stage routes every touched net again: on trial R25 a one-bit
  revision changed seven metal masks, not only the vias at the two pins;
- after revision 1 the AHB-Lite slave keeps 17 spare gates and 5 `hclk`
  flip-flops within 150 um, below the 30 and 4 planned for a unit;
- the tie step of the flow would fold the RTL's kept metal-revision tie
  cells into the shared ties; a full-layer build of a later base needs
  the flow edit that the plan describes (plan, Metal revisions);
- margins thinner than Release 1.1's by more than 50 ps, unchanged since
  Release 1.2: the slice's slow setup +0.026 ns (M6: +0.146) and flat
  cycle B +0.044 ns (M6: +0.163), both on the path from the minimum
  exchange into `pair_minimum` (record R22 to R23);
- a slice ECO changes all four slice placements, but the top merges the
  released slice's GDS, so the die with a slice ECO is neither timed flat
  nor run through the strict deck;
- the top's output port buffers, repeaters and the SRAM read buffers at
  the band's east end (81 cells) have no spare cluster within 150 um;
- the top's closing round cannot keep hold repair off an input port's own
  net (a dont_touch mark on the net does not stop it); the antenna stage
  clears what such buffers leave. Trial R21's change is not taken, since
  the base must rebuild as Release 1.2 built it;
- the SRAM's LEF gives `B_ADDR` and `B_BIST_ADDR` gate areas on Metal3
  only, so the flow's antenna repair cannot see Metal2 islands at those
  pins; the strict deck is what finds them;
- the sign-off tool's DRC does not check density, and neither level
  carries density fill (record M7, Not checked).

**Release 1.2 is commit eccf9a7** (run M7, record runs/m7_release.rst),
**Release 1.1 is commit da27b18** (run M6, record runs/m6_release.rst) and
**Release 1.0 is commit 65307de** (run M5, record runs/m5_release.rst).
To rebuild any of them: `git clone` this repository, `git checkout` the
commit, and run `make release` with an empty `build/` and `FLOW_HOME` set
(about 124 minutes for Release 1.2, 92 for Release 1.1, 103 for Release
1.0). Release 1.3 is rebuilt the same way from 9772f4b; its `make
signoff` rebuilds Release 1.2's base on the way.

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

**Antennas at the slice edge.** The slice's abstract carries no antenna
figures, so the sign-off tool's antenna check cannot see what a top net
gathers on its way into a slice. The strict antenna deck, run by `make
signoff` (and `make antenna-strict`) on the top's GDS with the slices and
SRAMs merged, stands in for it there: it counts a diode on a layer only
where the layers up to it join it to the gate, and a ratio up to 220
against the rule's 200 may stand. It reported no gate on M5, and none
above 220 on M6 (highest 200.6, inside an SRAM), on M7 and its top ECO
variant, or on the metal-revised top of M8 (highest 200.1, inside a
slice). On R9 it had found three
gates inside SRAMs (225.7, 220.2, 200.6) and none at the slice edge; the
fix is in record A1 (runs/m3_m4.rst). On R16 it found one gate inside a
slice's SRAM at 220.04, which the slice's ECO stage now clears (record
R12 to R16).

## Tools

The project needs the IHP SG13G2 kit, Yosys 0.69 with `read_slang`,
OpenROAD with the IHP SG13G2 platform of OpenROAD-flow-scripts (its
folder given as `FLOW_HOME`, which `.ci/run` sets to `/opt/orfs/flow`;
`make` stops in synthesis without it), Verilator 5.046, KLayout 0.30 (GDS,
the strict antenna deck and the mask list), Python 3.11, GNU make, GNU
patch (the base's RTL from the metal revision's patch), and the `signoff`
command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. Where the command
cannot see (antennas across the slice edge, behind the slice's abstract),
the strict antenna deck above stands in.

## Use

    make check          # the test command: model, vectors, benches through signoff, flow through placement, early and own checks
    make bench          # both benches with Verilator, outside signoff
    make slice-gds slice-views   # slice: synthesis to routed layout, GDS and hand-off views
    make top-final      # top: Release 1.2's base, on the routed slice's views, H-tree, trees, routing, closing round and GDS
    make release-1-2-check   # both levels' routed databases against Release 1.2's (run M7) by SHA-256
    make top-metal-revision  # metal revision 1 on the base (build/sgm_top_mr1) and the synthesis of the head's RTL
    make signoff        # both levels from a clean checkout, then the sign-off tool and the own checks (hours)
    make release        # make signoff, then make views, then the sign-off tool's release bars at both levels
    make views          # every hand-off view of both levels (GDS, LEF, Liberty and SPEF at three corners, netlist, SDCs), checked
    make antenna-strict # the strict antenna deck on the routed top with slices and SRAMs merged (part of make signoff)
    make pin-moves PIN_RUN=NAME  # the routed top's pin places and the table of pins moved since Release 1.0
    make spare-table SPARE_RUN=NAME  # doc/spare_table.rst from both routed levels, and the spares-in-reach check
    make eco-proofs     # the slice's metal-only ECO proof and its sign-off (part of make signoff)
    make mask-list      # doc/mask_list.rst: the top's GDS layers, base against metal-revised (part of make signoff)
    make metal-revision-paths   # slack of the metal revision's new paths, flat (part of make signoff)

`make check` is what CI runs (`.ci/run`). Build results go under `build/`.

A metal-only ECO rewires the spare cells of a routed level (plan, Spare
cells) from a change file, one edit a line:

    use spare_c21_sg13g2_inv_1_a            # take a spare into service
    net eco_fix_n                           # a new net
    disconnect spare_c21_sg13g2_inv_1_a A   # take a pin off its net
    connect spare_c21_sg13g2_inv_1_a A _00006_
    connect spare_c21_sg13g2_inv_1_a Y eco_fix_n

Every line is checked against the routed database before anything
changes. The stage routes only the touched nets and writes a variant
beside the release's build, which its own configuration signs off
against the released database:

    make slice-eco-variant ECO_SLICE_CHANGES=fix.eco   # build/sgm_slice_eco/6_final.{odb,def,gds}
    signoff run signoff/sgm_slice_eco.toml --out build/signoff/sgm_slice-eco
    make top-metal-revision TOP_MR_CHANGES=fix.eco     # build/sgm_top_mr1/, then signoff/sgm_top.toml

`make signoff` builds the slice's proof from tests/cases/eco/ this way
(`make eco-proofs`), and the top's metal revision 1 from
eco/metal_revision_1/. A change of function comes with its RTL: the
RTL change is kept as a patch against the base's RTL beside the change
file, and the synthesis of the head's RTL is the reference of `equiv`
(plan, Metal revisions).
