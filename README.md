# quarteira-sgm

quarteira-sgm is a semi-global-matching stereo disparity engine for two
interleaved 512 x 720 camera pairs at 120 fps, in IHP SG13G2 at 100 MHz. It
takes one rectified left and right pixel pair per cycle and returns one
16-bit subpixel disparity per pixel, over 32 disparities with four path
directions, a 5 x 5 census and a 3 x 3 median. The design is one top level,
`sgm_top`, and four placements of one hardened slice, `sgm_slice`, with 19
two-port 1024 x 32 SRAMs in all.

![Top level after routing (run M6, Release 1.1)](runs/pictures/sgm_top_routed.png)

The table gives the figures of run M6, the release run of Release 1.1
(commit da27b18), which built both levels from a clean clone and passed
sign-off and every own check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput within a frame | at least 998 pixels per 1,000 cycles | 1000 | M6 (bench `workload`) |
| Flush after a 512-wide frame | 2 x (3W + 3) = 3,078 cycles | 3,078 | B2 (bench `wide`) |
| Lines and branches covered | at least 90% | lines 100% at both levels; branches 98.1% slice, 99.5% top | M6 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 97% and 95%, slice 97% and 100% (own benches) | M6 |
| Outline (die area), Release 1.1 goals | slice at most 1,681,700 um2, top at most 8,493,200 um2 (Release 1.0: 1,724,100 and 8,665,500) | 1,681,680 and 8,493,134 um2 | M6 (sign-off `goals`) |
| Tie cells | at most 1% of each level's cell area | slice 0.17% (68 ties), top 0.20% (71 ties); with the inverters behind them 1.07% and 1.32% | M6 (floorplan check, final stage) |
| Slice setup and hold, every corner and mode | met | setup +0.146 ns slow, hold +0.015 ns fast | M6 (sign-off) |
| Slice utilization (plan's definition) | 52%, within 50 to 54% | 51.65% routed | M6 |
| Slice DRC, LVS, antennas | clean | clean | M6 (sign-off) |
| Slice IR drop | at most 1.5% | 0.076% | M6 (sign-off) |
| Slice clock latency and skew | 5.1 ns, 0.6 ns | 2.36 ns, 0.27 ns | M6 (sign-off) |
| Tap arrivals of the H-tree | within 100 ps, both corners | 2 ps slow, 1 ps fast | M6 (flow, extracted) |
| Top setup and hold, every corner and mode | met | setup +0.399 ns slow, hold +0.101 ns fast | M6 (sign-off) |
| Top DRC, LVS, antennas | clean | clean (slices and SRAMs as black boxes in LVS) | M6 (sign-off) |
| Antennas across the slice edge and inside the SRAMs | ratio at most 220 (rule 200) in the strict deck | no gate above 220 (highest 200.6, Metal3, inside an SRAM) | M6 (`antenna-strict`) |
| Top IR drop | at most 1.5% | 0.093% | M6 (sign-off) |
| Flat setup and hold across the levels, both modes | met | setup +0.163 ns slow (cycle B); hold +0.164 ns slow, +0.015 ns fast (inside a slice) | M6 |
| Insertion delay, block-wide skew (flat) | 5.1 ns, 0.6 ns | 3.49 ns, 0.55 ns slow; 1.50 ns, 0.23 ns fast | M6 |
| Static IR drop per rail, slice plus top | 1.5% each, 3% summed | VDD 0.076% + 0.093%, summed 0.169%; VSS 0.060% + 0.070%, summed 0.129% | M6 |
| Hold buffers (own script) | under 10% of cell area | slice 3.4%, top 1.5%, die 3.0% | M6 |
| Die aspect, vertical channel | 1.3, 50 um | 1.248, 48 um | M6 (floorplan check) |
| Slice cells (buffers and ties aside) | planned 15,000, corrected to 11,800 | 11,823 with `LANES` = 8 | M6 |
| Placed cells of the die (ties, trees and repair buffers included) | about 70,000, corrected to 88,000 in Release 1.0 | 74,904 (top 13,832, each slice 15,268) | M6 |

Runs are described in [runs/README.rst](runs/README.rst), which names the
commit that made each figure.

## Status

**Release 1.1 is commit da27b18**, signed off by its release run M6
(record runs/m6_release.rst): `make release` from a clean clone with an
empty HOME, 92 minutes, exit 0, with `SIGNOFF PASS sgm_slice: 30 passed`
and `SIGNOFF PASS sgm_top: 31 passed` (lock, goals and record included)
both in `make signoff` and with `--release`. The sign-off tool then ran
with `--record` at both levels on M6's build, so runs/signoff.csv holds
M6's figures. Later commits change only records and documents.

Closed in Release 1.1: both levels share their tie cells (0.17% of the
slice's cell area and 0.20% of the top's, from 8.19% and 7.92%), the
slice's outline is re-derived from the smaller cell area at 52% (the
plan's Tie cells and Floorplan sections), and every target of Release 1.0
is met on the new layout: flat timing in both modes at both corners,
clock targets, hold buffers, IR sum, scan shift through all six chains,
the four-state run, the floorplan and scan targets, the strict antenna
deck and the hand-off views. Against Release 1.0 (run M5), the slice die
is 42,345 um2 (2.5%) smaller and the top die 172,324 um2 (2.0%) smaller,
and the top's 98 west pins move down 26.46 um (integration notes, and
doc/top_pin_moves.rst). The record's before-and-after table gives the
rest.

Open or thin:

- margins thinner than Release 1.0's: the slice's fast hold +0.015 ns
  (M5: +0.078), the slice's slow setup +0.146 ns (M5: +0.300) and flat
  cycle B +0.163 ns (M5: +0.347);
- the top's closing round cannot keep hold repair off an input port's own
  net (a dont_touch mark on the net does not stop it); on M6 the antenna
  stage's second round cleared what such buffers left. Trial R21 moves
  such buffers beside their load instead; it is not in the release;
- the SRAM's LEF gives `B_ADDR` and `B_BIST_ADDR` gate areas on Metal3
  only, so the flow's antenna repair cannot see Metal2 islands at those
  pins; the strict deck is what finds them;
- the sign-off tool left density and the kit's extra DRC rules out, and
  neither level carries density fill (record M6, Not checked).

**Release 1.0 is commit 65307de**, signed off by its release run M5
(record runs/m5_release.rst). To rebuild it: `git clone` this
repository, `git checkout 65307de`, and run `make release` with an
empty `build/` and `FLOW_HOME` set (about 103 minutes). Release 1.1 is
rebuilt the same way from da27b18 (about 92 minutes).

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
above 220 on M6 (highest 200.6, inside an SRAM). On R9 it had found three
gates inside SRAMs (225.7, 220.2, 200.6) and none at the slice edge; the
fix is in record A1 (runs/m3_m4.rst). On R16 it found one gate inside a
slice's SRAM at 220.04, which the slice's ECO stage now clears (record
R12 to R16).

## Tools

The project needs the IHP SG13G2 kit, Yosys 0.69 with `read_slang`,
OpenROAD with the IHP SG13G2 platform of OpenROAD-flow-scripts (its
folder given as `FLOW_HOME`, which `.ci/run` sets to `/opt/orfs/flow`;
`make` stops in synthesis without it), Verilator 5.046, KLayout 0.30 (GDS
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

`make check` is what CI runs (`.ci/run`). Build results go under `build/`.
