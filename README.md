# quarteira-sgm

quarteira-sgm is a semi-global-matching stereo disparity engine for two
interleaved 512 x 720 camera pairs at 120 fps, in IHP SG13G2 at 100 MHz. It
takes one rectified left and right pixel pair per cycle and returns one
16-bit subpixel disparity per pixel, over 32 disparities with four path
directions, a 5 x 5 census and a 3 x 3 median. The design is one top level,
`sgm_top`, and four placements of one hardened slice, `sgm_slice`, with 19
two-port 1024 x 32 SRAMs in all.

![Top level after routing (run M5, Release 1.0)](runs/pictures/sgm_top_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput within a frame | at least 998 pixels per 1,000 cycles | 1000 | M5 (bench `workload`) |
| Flush after a 512-wide frame | 2 x (3W + 3) = 3,078 cycles | 3,078 | B2 (bench `wide`) |
| Lines and branches covered | at least 90% | lines 100% at both levels; branches 98.1% slice, 99.5% top | M5 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 97% and 95%, slice 97% and 100% (own benches) | M5 |
| Outline (die area) | slice at most 1,724,100 um2, top at most 8,665,500 um2 | 1,724,025 and 8,665,458 um2 | M5 (sign-off `goals`) |
| Slice setup and hold, every corner and mode | met | setup +0.300 ns slow, hold +0.078 ns fast | M5 (sign-off) |
| Slice utilization (plan's definition) | 52%, within 50 to 54% | 51.45% routed | M5 |
| Slice DRC, LVS, antennas | clean | clean | M5 (sign-off) |
| Slice IR drop | at most 1.5% | 0.082% | M5 (sign-off) |
| Slice clock latency and skew | 5.1 ns, 0.6 ns | 2.24 ns, 0.25 ns | M5 (sign-off) |
| Tap arrivals of the H-tree | within 100 ps, both corners | 3 ps slow, 1 ps fast | M5 (flow, extracted) |
| Top setup and hold, every corner and mode | met | setup +0.669 ns slow, hold +0.101 ns fast | M5 (sign-off) |
| Top DRC, LVS, antennas | clean | clean (slices and SRAMs as black boxes in LVS) | M5 (sign-off) |
| Antennas across the slice edge and inside the SRAMs | ratio at most 220 (rule 200) in the strict deck | no gate reported | M5 (`antenna-strict`) |
| Top IR drop | at most 1.5% | 0.087% | M5 (sign-off) |
| Flat setup and hold across the levels, both modes | met | setup +0.347 ns slow (cycle B), hold +0.078 ns fast | M5 |
| Insertion delay, block-wide skew (flat) | 5.1 ns, 0.6 ns | 3.28 ns, 0.45 ns slow; 1.40 ns, 0.18 ns fast | M5 |
| Static IR drop per rail, slice plus top | 1.5% each, 3% summed | VDD 0.064% + 0.074% = 0.138%, VSS 0.168% | M5 |
| Hold buffers (own script) | under 10% of cell area | slice 3.5%, top 1.5%, die 3.1% | M5 |
| Die aspect, vertical channel | 1.3, 50 um | 1.224, 48 um | M5 (floorplan check) |
| Slice cells (buffers and ties aside) | planned 15,000, corrected to 11,800 | 11,823 with `LANES` = 8 | M5 |
| Placed cells of the die (ties, trees and repair buffers included) | about 70,000, corrected to 88,000 | 88,352 (top 16,340, each slice 18,003) | M5 |

Runs are described in [runs/README.rst](runs/README.rst), which names the
commit that made each figure.

## Status

**Release 1.0 is commit 65307de.** `make release` from a clean clone of it
with an empty HOME (run M5, 103 minutes, exit 0) did the following:

- rebuilt both levels to GDS, equal line for line to M4's layouts;
- `SIGNOFF PASS sgm_slice: 30 passed` and `SIGNOFF PASS sgm_top: 31
  passed`, lock, outline goals and record included;
- every own check passed: flat timing in both modes at both corners,
  clock targets, hold buffer area, IR sum, scan shift through all six
  chains, the four-state run, the floorplan and scan targets and the
  strict antenna deck;
- `make views` built every hand-off view of both levels and each loaded;
- `signoff run --release` passed at both levels with the same counts.

`signoff/pending` is empty. The RTL is frozen at commit 1ffb760 (see
runs/README.rst). The commits after 65307de add the release's records
and change no input of the build.

Open at the release, and described in the integration notes: three
mutants of the sign-off tool's draw are not caught by the benches (we
argue that they cannot be seen at the ports, but this is not proved), and
the thinnest margins are flat cycle B at +0.347 ns (slow) and hold at
+0.078 ns (fast) inside the slice. Sign-off's DRC did not check density
and, for a release of over 10,000 cells, left the kit's extra rules out;
the blocks carry no density fill, which is left to the chip's assembly.

**Release 1.1, in progress.** The head of the repository no longer
builds Release 1.0: it shares the tie cells and re-derives the slice's
outline from the smaller cell area, and the table above stays Release
1.0's until Release 1.1 is signed off. Where Release 1.0 gave every
constant input its own tie (3,424 in a slice, 8.2% of its cell area), the
flow now puts up to eight nearby inputs behind an inverter and up to eight
inverters behind one tie. Run R10 (record runs/r10_ties.rst):

| Figure | Release 1.0 (M5) | Head (R10) |
|---|---|---|
| Slice tie cells, share of cell area | 3,424, 8.19% | 65, 0.17% (with 434 inverters: 1.09%) |
| Top tie cells at placement | 2,996 | 69, with 426 inverters |
| Slice die | 1,600.32 x 1,077.30 um (1,724,025 um2) | 1,600.32 x 1,050.84 um (1,681,680 um2) |
| Top die | 3,256.32 x 2,661.12 um (8,665,458 um2) | 3,256.32 x 2,608.20 um (8,493,134 um2) |
| Slice utilization, routed | 51.45% | 51.7% |

R10 is not signed off. Its routed slice failed sign-off's `electrical`
check: the inverters now in front of the SRAMs' constant inputs are timed,
and an `sg13g2_inv_1` drove eight of them at 0.72 ns against 0.5952 ns;
setup repair had also left buffers over the fanout limit. A repair round
on the routed slice made it worse, so the tie step now sizes those
inverters when it creates them and the global-route stage repairs design
again after setup repair. That build (R11) reached global route with no
overflow (setup +0.479 ns, hold +0.221 ns, slow corner), but one SRAM
address net there carries nine antenna diodes, which sign-off counts as
loads (fanout 13 against 8). The global-route stage now repairs design
once more after the antenna repair (R12, judged at global route only).
Routing R12, the top on it, sign-off with a renewed record and the
release run from a clean clone are still to run. Release 1.0 is rebuilt from its commit: `git clone` the repository,
`git checkout 65307de`, and run `make release` with an empty `build/`.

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
edge; the fix is in record A1 (runs/m3_m4.rst).

## Tools

The project needs the IHP SG13G2 kit, Yosys 0.69 with `read_slang`,
OpenROAD, Verilator 5.046, KLayout 0.30 (GDS and the strict antenna deck),
Python 3.11, GNU make, and the `signoff` command, which is the project's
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
