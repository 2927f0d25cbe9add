# quarteira-sgm

quarteira-sgm is a semi-global-matching stereo disparity engine for two
interleaved 512 x 720 camera pairs at 120 fps, in IHP SG13G2 at 100 MHz. It
takes one rectified left and right pixel pair per cycle and returns one
16-bit subpixel disparity per pixel, over 32 disparities with four path
directions, a 5 x 5 census and a 3 x 3 median. The design is one top level,
`sgm_top`, and four placements of one hardened slice, `sgm_slice`, with 19
two-port 1024 x 32 SRAMs in all.

![Top level after routing (run R26, Release 1.4)](runs/pictures/sgm_top_routed.png)

The table gives the figures of run R26, the full-layer build of Release
1.4 from the head's RTL in the development build (record
runs/r26_release14.rst), which passed sign-off at both levels and every
own check but the slice's routed utilization.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput within a frame | at least 998 pixels per 1,000 cycles | 1000 | R26 (bench `workload`) |
| Flush after a 512-wide frame | 2 x (3W + 3) = 3,078 cycles | 3,078 | B2 (bench `wide`) |
| Lines and branches covered | at least 90% | lines 100% at both levels; branches 98.1% slice, 99.5% top | R26 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 97% and 95%, slice 97% and 100% (own benches) | R26 |
| Outline (die area), Release 1.1 goals | slice at most 1,681,700 um2, top at most 8,493,200 um2 (Release 1.0: 1,724,100 and 8,665,500) | 1,681,680 and 8,493,134 um2 | R26 (sign-off `goals`) |
| Tie cells | at most 1% of each level's cell area | slice 0.20%, top 0.25% | R26 (floorplan check, final stage) |
| Spare cells | a change of about 30 gates and 4 flip-flops within 150 um in any unit; about 1 to 3% of cell area | every listed unit has at least 30 gates and 4 flip-flops of its clock in reach as placed (AHB-Lite slave 48 and 8); slice 585 spares (2.42%), top 535 (2.62%); none in use | R26 (`make spare-table`) |
| Metal-only ECO of the slice | `SIGNOFF PASS` with `frozen` on a function-preserving change | `sgm_slice-eco` 30 passed | R26 (`make eco-proofs`) |
| Slice setup and hold, every corner and mode | met | setup +0.339 ns slow, hold +0.042 ns fast | R26 (sign-off) |
| Slice utilization (plan's definition) | 52%, within 50 to 54% | **54.01% routed, spares included (missed, pending)** | R26 (floorplan check) |
| Slice DRC, LVS, antennas | clean | clean | R26 (sign-off) |
| Slice IR drop | at most 1.5% | 0.076% | R26 (sign-off) |
| Slice clock latency and skew | 5.1 ns, 0.6 ns | 2.42 ns, 0.29 ns | R26 (sign-off) |
| Tap arrivals of the H-tree | within 100 ps, both corners | 1 ps slow, 0 ps fast (flow, extracted); 0 ps by the script | R26 (flow; `make top-htree-report`) |
| Top setup and hold, every corner and mode | met | setup +0.587 ns slow, hold +0.100 ns fast | R26 (sign-off) |
| Top DRC, LVS, antennas | clean | clean (slices and SRAMs as black boxes in LVS) | R26 (sign-off) |
| Antennas across the slice edge and inside the SRAMs | ratio at most 220 (rule 200) in the strict deck | no gate reported | R26 (`antenna-strict`) |
| Top IR drop | at most 1.5% | 0.101% | R26 (sign-off) |
| Flat setup and hold across the levels, both modes | met | setup +0.349 ns slow (cycle B); hold +0.205 ns slow, +0.042 ns fast (inside a slice) | R26 |
| Insertion delay, block-wide skew (flat) | 5.1 ns, 0.6 ns | 3.57 ns, 0.56 ns slow; 1.52 ns, 0.24 ns fast | R26 |
| Static IR drop per rail, slice plus top | 1.5% each, 3% summed | VDD 0.076% + 0.101%, summed 0.178%; VSS 0.063% + 0.065%, summed 0.128% | R26 |
| Hold buffers (own script) | under 10% of cell area | slice 4.6%, top 2.5%, die 4.2% | R26 |
| Die aspect, vertical channel | 1.3, 50 um | 1.248, 48 um | R26 (floorplan check) |
| Slice cells (buffers and ties aside) | planned 15,000, corrected to 11,800 | 11,823 with `LANES` = 8 | R26 |
| Placed cells of the die (ties, trees, repair buffers and spares included) | about 70,000, corrected to 88,000 in Release 1.0 | 80,025 (top 14,809, each slice 16,304) | R26 |

Runs are described in [runs/README.rst](runs/README.rst), which names the
commit that made each figure.

## Status

**Release 1.4 is not yet released.** Its layout is a full-layer build of
the head's RTL, on base layers of its own (`ID` 0x5114_0000), built and
signed off in the development build as run R26 (record
runs/r26_release14.rst): `SIGNOFF PASS sgm_slice: 29 passed` and
`SIGNOFF PASS sgm_top: 30 passed`, the slice's metal-only ECO
proof `SIGNOFF PASS sgm_slice-eco: 30 passed`, and every own check but
one (below). R26 ran stage by stage, with each stage run again when its
inputs' content changed; the release run of `make release` from a clean
clone was started and stopped for faults that R26 found later in the
flow, and its last start was stopped to land, so no clean-clone run of
this commit exists yet.

Changed in Release 1.4:

- the settings and status crossings take fresh data after a reset of
  their receiving side: the first request seen after that reset is
  acknowledged without its data being taken (plan, Settings crossing),
  so settings written while `rst_n` holds the core side are in effect
  for the first frame after it, and `STATUS` reads 0 after `hresetn`
  until a copy taken after the release arrives;
- `pix_ready`'s `ENABLE` term takes the value that the crossing writes
  in the same edge, so no frame starts on fetched settings with `ENABLE`
  0 (plan, Output credit);
- the slice's `nbr_*_in_offset` inputs have 6.0 ns outside (2.0 ns
  before), so two slices and the wire between them fit one cycle;
- `ID` reads 0x5114_0000 (base layers 0x14, metal revision 0), and the
  flow keeps the three metal revision ties apart for a later revision;
- the top bench's runs `rst_core`, `rst_fabric` and `settings_change` go
  on to the cases `rst_core_settings`, `rst_fabric_status` and
  `enable_stop`, which fail on Release 1.3's RTL and pass on this one;
- flow fixes found by R26: antenna rounds after the slice's ECO route, a
  hold buffer in the slice's ECO stage for paths under 0.02 ns at the
  fast corner, spare flip-flops moved off the top's branch clock nets,
  and the tie report on nets whose names carry escapes.

Release 1.3's metal revision no longer takes part in the build: its
change file, patch and sums stay in `eco/metal_revision_1/`, and they,
the mask list, the new-path check and the faults `own_release_1_2` and
`own_mask_list` run at commit fbc733f (`make signoff` there rebuilds
Release 1.2's base on the way).

Open or thin:

- the slice's routed utilization reads 54.01% against the band of 50 to
  54% (own floorplan check, listed in `signoff/pending`): the slice's
  cell area grew by 4,258 um2 over Release 1.3's, most of it hold
  buffers (13,512 um2, 4.6% of cell area, against 3.3%), and why the
  routed slice needed more hold buffers was not traced;
- the `enable_stop` case hits the edge at which `ENABLE` 0 arrives with
  a frame's last flush slot only because its frames line up with the
  crossing's loop; a change of the loop's latency or the frame length
  could make the sweep miss that edge without a failure (the own
  bench's probes print whether it was hit; sign-off's bench has no
  probes), and the `hresetn` variant hits it at one offset of 40;
- the new bench cases run after their host run's own case in the same
  simulation, so a failing first case hides them;
- the top has no function-preserving ECO proof of its own on this base
  (the slice's stays in `make signoff`);
- a slice ECO changes all four slice placements, but the top merges the
  released slice's GDS, so the die with a slice ECO is neither timed flat
  nor run through the strict deck;
- 75 top cells (port buffers, repeaters and the SRAM read buffers at
  the band's east end) have no spare cluster within 150 um;
- the top's closing round cannot keep hold repair off an input port's own
  net; the antenna stage clears what such buffers leave (trial R21's
  change is not taken);
- the SRAM's LEF gives `B_ADDR` and `B_BIST_ADDR` gate areas on Metal3
  only, so the flow's antenna repair cannot see Metal2 islands at those
  pins; the strict deck is what finds them;
- the sign-off tool's DRC does not check density, and neither level
  carries density fill.

**Release 1.3 is commit 9772f4b** (run M8, record runs/m8_release.rst),
**Release 1.2 is commit eccf9a7** (run M7, record runs/m7_release.rst),
**Release 1.1 is commit da27b18** (run M6, record runs/m6_release.rst) and
**Release 1.0 is commit 65307de** (run M5, record runs/m5_release.rst).
To rebuild any of them: `git clone` this repository, `git checkout` the
commit, and run `make release` with an empty `build/` and `FLOW_HOME` set
(about 124 minutes for Release 1.2, 92 for Release 1.1, 103 for Release
1.0, 106 for Release 1.3, whose `make signoff` rebuilds Release 1.2's
base on the way).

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
variant, on the metal-revised top of M8 (highest 200.1, inside a
slice), or on R26's top. On R9 it had found three
gates inside SRAMs (225.7, 220.2, 200.6) and none at the slice edge; the
fix is in record A1 (runs/m3_m4.rst). On R16 it found one gate inside a
slice's SRAM at 220.04, which the slice's ECO stage now clears (record
R12 to R16).

## Tools

The project needs the IHP SG13G2 kit, Yosys 0.69 with `read_slang`,
OpenROAD with the IHP SG13G2 platform of OpenROAD-flow-scripts (its
folder given as `FLOW_HOME`, which `.ci/run` sets to `/opt/orfs/flow`;
`make` stops in synthesis without it), Verilator 5.046, KLayout 0.30 (GDS,
and the strict antenna deck), Python 3.11, GNU make, and the `signoff`
command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. Where the command
cannot see (antennas across the slice edge, behind the slice's abstract),
the strict antenna deck above stands in.

## Use

    make check          # the test command: model, vectors, benches through signoff, flow through placement, early and own checks
    make bench          # both benches with Verilator, outside signoff
    make slice-gds slice-views   # slice: synthesis to routed layout, GDS and hand-off views
    make top-final      # top: on the routed slice's views, H-tree, trees, routing, closing round and GDS
    make signoff        # both levels from a clean checkout, then the sign-off tool and the own checks (hours)
    make release        # make signoff, then make views, then the sign-off tool's release bars at both levels
    make views          # every hand-off view of both levels (GDS, LEF, Liberty and SPEF at three corners, netlist, SDCs), checked
    make antenna-strict # the strict antenna deck on the routed top with slices and SRAMs merged (part of make signoff)
    make pin-moves PIN_RUN=NAME  # the routed top's pin places and the table of pins moved since Release 1.0
    make spare-table SPARE_RUN=NAME  # doc/spare_table.rst from both routed levels, and the spares-in-reach check
    make eco-proofs     # the slice's metal-only ECO proof and its sign-off (part of make signoff)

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

`make signoff` builds the slice's proof from tests/cases/eco/ this way
(`make eco-proofs`). A change of function comes with its RTL: the RTL
change is kept as a patch against the base's RTL beside the change file,
and the synthesis of the changed RTL is the reference of `equiv` (plan,
Metal revisions). Release 1.3's metal revision of the top is the worked
example; its files are kept in `eco/metal_revision_1/` and its make
targets (`release-1-2-base`, `release-1-2-check`, `top-metal-revision`,
`mask-list`, `metal-revision-paths`) run at commit fbc733f.
