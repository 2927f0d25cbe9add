# quarteira-sgm

quarteira-sgm is a semi-global-matching stereo disparity engine for two
interleaved 512 x 720 camera pairs at 120 fps, in IHP SG13G2 at 100 MHz. It
takes one rectified left and right pixel pair per cycle and returns one
16-bit subpixel disparity per pixel, over 32 disparities with four path
directions, a 5 x 5 census and a 3 x 3 median. The design is one top level,
`sgm_top`, and four placements of one hardened slice, `sgm_slice`, with 19
two-port 1024 x 32 SRAMs in all.

![Top level after routing (run R16, Release 1.1 candidate)](runs/pictures/sgm_top_routed.png)

The table gives the figures of run R16, which built both levels from
commit a241c61 and passed sign-off at both; two own checks missed, and
the head carries a fix for each that has not yet been built end to end.
Release 1.1 is not yet released (see Status).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput within a frame | at least 998 pixels per 1,000 cycles | 1000 | R16 (bench `workload`) |
| Flush after a 512-wide frame | 2 x (3W + 3) = 3,078 cycles | 3,078 | B2 (bench `wide`) |
| Lines and branches covered | at least 90% | lines 100% at both levels; branches 98.1% slice, 99.5% top | R16 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 97% and 95%, slice 97% and 100% (own benches) | R16 |
| Outline (die area), Release 1.1 goals | slice at most 1,681,700 um2, top at most 8,493,200 um2 (Release 1.0: 1,724,100 and 8,665,500) | 1,681,680 and 8,493,134 um2 | R16 (sign-off `goals`) |
| Tie cells | at most 1% of each level's cell area | slice 0.17% (65 ties), top 0.20% (71 ties); with the inverters behind them 1.05% and 1.32% | R16 (floorplan check, final stage) |
| Slice setup and hold, every corner and mode | met | setup +0.148 ns slow, hold +0.020 ns fast | R16 (sign-off) |
| Slice utilization (plan's definition) | 52%, within 50 to 54% | 51.64% routed | R16 |
| Slice DRC, LVS, antennas | clean | clean | R16 (sign-off) |
| Slice IR drop | at most 1.5% | 0.076% | R16 (sign-off) |
| Slice clock latency and skew | 5.1 ns, 0.6 ns | 2.35 ns, 0.27 ns | R16 (sign-off) |
| Tap arrivals of the H-tree | within 100 ps, both corners | 4 ps slow, 2 ps fast | R16 (flow, extracted) |
| Top setup and hold, every corner and mode | met | setup +0.387 ns slow, hold +0.028 ns fast | R16 (sign-off) |
| Top DRC, LVS, antennas | clean | clean (slices and SRAMs as black boxes in LVS) | R16 (sign-off) |
| Antennas across the slice edge and inside the SRAMs | ratio at most 220 (rule 200) in the strict deck | **not met**: one gate inside a slice's SRAM at 220.04 (Metal2); none at the slice edge | R16 (`antenna-strict`) |
| Top IR drop | at most 1.5% | 0.102% | R16 (sign-off) |
| Flat setup and hold across the levels, both modes | met | setup +0.138 ns slow (cycle B); hold +0.017 ns slow, **-0.010 ns fast: not met** (top input port `pix_data[2]`) | R16 |
| Insertion delay, block-wide skew (flat) | 5.1 ns, 0.6 ns | 3.52 ns, 0.57 ns slow; 1.52 ns, 0.25 ns fast | R16 |
| Static IR drop per rail, slice plus top | 1.5% each, 3% summed | VDD 0.076% + 0.102% = 0.178%, VSS 0.060% + 0.075% = 0.135% | R16 |
| Hold buffers (own script) | under 10% of cell area | slice 3.4%, top 1.5%, die 3.1% | R16 |
| Die aspect, vertical channel | 1.3, 50 um | 1.248, 48 um | R16 (floorplan check) |
| Slice cells (buffers and ties aside) | planned 15,000, corrected to 11,800 | 11,823 with `LANES` = 8 | R16 |
| Placed cells of the die (ties, trees and repair buffers included) | about 70,000, corrected to 88,000 in Release 1.0 | 74,875 (top 13,823, each slice 15,263) | R16 |

Runs are described in [runs/README.rst](runs/README.rst), which names the
commit that made each figure.

## Status

**Release 1.1 is not yet released.** Both levels share their tie cells,
and the slice's outline is re-derived from the smaller cell area at 52%
(the plan's Tie cells and Floorplan sections). Run R16 built both levels
from commit a241c61 (record runs/r16_release11.rst), and the table above
is R16's:

- `SIGNOFF PASS sgm_slice: 29 passed` and `SIGNOFF PASS sgm_top: 30
  passed`, lock and goals included, run with `--record` so that
  runs/signoff.csv holds R16's figures (`record` is not applicable in
  such a run);
- every own check passed but two: clock targets, hold buffer area, IR
  sum, scan shift through all six chains, the four-state run, the
  floorplan and scan targets, the hand-off views, flat setup in both
  modes and flat hold at the slow corner;
- **missed on R16:** flat hold at the fast corner, by 0.010 ns on a top
  input port (`pix_data[2]` into `u_frame_control`), in both modes;
- **missed on R16:** the strict antenna deck, with one gate inside
  `g_memory[1]` of the slice at 220.04 on Metal2 against 220 (the rule is
  200).

The head carries a fix for each miss, tried on R16's databases but not
yet built end to end:

- the top's closing round now also runs when hold is within 0.05 ns, and
  keeps its hold buffers off the input ports' own nets. Without that
  guard (R18), flat hold passed (+0.020 ns at the fast corner, inside a
  slice) but a hold buffer on `pix_data[10]`'s port net broke sign-off's
  antenna check. With it (R20, on R16's slice): `SIGNOFF PASS sgm_top: 30 passed`,
  sign-off's antenna check clean, and flat timing passes in both modes at
  both corners (worst hold +0.020 ns, inside a slice). The mark did not
  keep that buffer off the port's net; the antenna stage's second round
  cleared it there, and the stage now fails on any violation that its
  rounds leave;
- the slice's ECO stage gives the three SRAM pins behind the open gate a
  tie and an inverter of their own (R19): the strict deck on that slice's
  GDS reports no gate above 220.

**Still to run:** both levels from the head to GDS, sign-off with
`--record`, every own check, and then `make release` from a clean clone
with an empty HOME. Release 1.1 will be the commit of that release run.

Against Release 1.0 (run M5): ties are 0.17% of the slice's cell area
(3,424 ties and 8.19% before) and 0.20% of the top's (2,996 ties,
7.92%), the slice die is 42,345 um2 (2.5%) smaller and the top die
172,324 um2 (2.0%) smaller, and the 98 west pins of the top move down
26.46 um (integration notes). The record's before-and-after table gives
the rest. The thinnest met margins are the slice's fast hold (+0.020
ns) and flat cycle B (+0.138 ns, slow).

**Release 1.0 is commit 65307de**, signed off by its release run M5
(record runs/m5_release.rst). To rebuild it: `git clone` this
repository, `git checkout 65307de`, and run `make release` with an
empty `build/` (about 103 minutes).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

**Antennas at the slice edge.** The slice's abstract carries no antenna
figures, so the sign-off tool's antenna check cannot see what a top net
gathers on its way into a slice. The strict antenna deck, run by `make
signoff` (and `make antenna-strict`) on the top's GDS with the slices and
SRAMs merged, stands in for it there: it counts a diode on a layer only
where the layers up to it join it to the gate, and a ratio up to 220
against the rule's 200 may stand. It reported no gate on M5. On R9 it had
found three gates inside SRAMs (225.7, 220.2, 200.6) and none at the slice
edge; the fix is in record A1 (runs/m3_m4.rst). On R16 it finds none at the
slice edge and one inside a slice's SRAM (220.04, open; record R12 to
R16).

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
