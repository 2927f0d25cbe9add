# quarteira-sgm

quarteira-sgm is a semi-global-matching stereo disparity engine for two
interleaved 512 x 720 camera pairs at 120 fps, in IHP SG13G2 at 100 MHz. It
takes one rectified left and right pixel pair per cycle and returns one
16-bit subpixel disparity per pixel, over 32 disparities with four path
directions, a 5 x 5 census and a 3 x 3 median. The design is one top level,
`sgm_top`, and four placements of one hardened slice, `sgm_slice`, with 19
two-port 1024 x 32 SRAMs in all.

![Top level after routing (run R9)](runs/pictures/sgm_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit 1ffb760 (see runs/README.rst); every run from
R4 on is built from it. **Both levels are signed off**: `SIGNOFF PASS
sgm_slice` (run R4) and `SIGNOFF PASS sgm_top: 30 passed` (run R9, the top
placed on the routed slice's views). The project's own targets on the flat
design all pass on that layout (run F4), and `signoff/pending` is empty.
`make signoff` has run twice from a clean clone (runs M1 and M2, at earlier
commits) and rebuilt both levels equal to runs R4, R5 and R7, figure for
figure; R9's commit has not yet been rebuilt from a clean clone.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput within a frame | at least 998 pixels per 1,000 cycles | 1000 | R9 (bench `workload`) |
| Flush after a 512-wide frame | 2 x (3W + 3) = 3,078 cycles | 3,078 | B2 (bench `wide`) |
| Lines and branches covered | at least 90% | lines 100% at both levels; branches 98.1% slice, 99.5% top | R4, R9 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 97% and 90%, slice 97% and 100% (own benches) | R4, R9 |
| Slice setup and hold, every corner and mode | met | setup +0.339 ns slow, hold +0.075 ns fast | R4 (sign-off) |
| Slice utilization (plan's definition) | 52%, within 50 to 54% | 51.5% routed | R4 |
| Slice DRC, LVS, antennas | clean | clean | R4 (sign-off) |
| Slice IR drop | at most 1.5% | 0.082% | R4 (sign-off) |
| Slice clock latency and skew | 5.1 ns, 0.6 ns | 2.24 ns, 0.26 ns | R4 (sign-off) |
| Tap arrivals of the H-tree | within 100 ps, both corners | 1 ps slow, 0 ps fast | R9 (flow, extracted) |
| Top setup and hold, every corner and mode | met | setup +0.469 ns slow, hold +0.100 ns fast | R9 (sign-off) |
| Top DRC, LVS, antennas | clean | clean (slices and SRAMs as black boxes in LVS) | R9 (sign-off) |
| Top IR drop | at most 1.5% | 0.084% | R9 (sign-off) |
| Flat setup and hold across the levels | met | setup +0.413 ns slow, hold +0.075 ns fast | F4 |
| Insertion delay, block-wide skew (flat) | 5.1 ns, 0.6 ns | 3.33 ns, 0.49 ns slow; 1.42 ns, 0.19 ns fast | F4 |
| Static IR drop per rail, slice plus top | 1.5% each, 3% summed | VDD 0.064% + 0.074% = 0.138%, VSS 0.165% | F4 |
| Hold buffers (own script) | under 10% of cell area | slice 3.5%, top 1.7%, die 3.2% | F4 |
| Die aspect, vertical channel | 1.3, 50 um | 1.22, 48 um | P1 |
| Slice cells (buffers and ties aside) | planned 15,000 | 11,823 with `LANES` = 8 | R4 |

Runs are described in [runs/README.rst](runs/README.rst), which names the
commit that made each figure.

## Tools

The project needs the IHP SG13G2 kit, Yosys 0.69 with `read_slang`,
OpenROAD, Verilator 5.046, Python 3.11, GNU make, and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

## Use

    make check          # the test command: model, vectors, benches through signoff, flow through placement, early and own checks
    make bench          # both benches with Verilator, outside signoff
    make slice-gds slice-views   # slice: synthesis to routed layout, GDS and hand-off views
    make top-final      # top: on the routed slice's views, H-tree, trees, routing, closing round and GDS
    make signoff        # both levels from a clean checkout, then the sign-off tool and the own checks (hours)

`make check` is what CI runs (`.ci/run`). Build results go under `build/`.
