# quarteira-sgm

quarteira-sgm is a semi-global-matching stereo disparity engine for two
interleaved 512 x 720 camera pairs at 120 fps, in IHP SG13G2 at 100 MHz. It
takes one rectified left and right pixel pair per cycle and returns one
16-bit subpixel disparity per pixel, over 32 disparities with four path
directions, a 5 x 5 census and a 3 x 3 median. The design is one top level,
`sgm_top`, and four placements of one hardened slice, `sgm_slice`, with 19
two-port 1024 x 32 SRAMs in all.

![Top level after routing (run R3)](runs/pictures/sgm_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL, the reference model, both benches, the constraints of both modes,
and the flow from synthesis to a routed layout and GDS at both levels are
in place. The slice has been through a whole `signoff run`, which leaves
one item open (gate-level simulation of the synthesized netlist, whose
ports are split into bits). The top level has been through every group,
passes DRC and LVS, and fails eight checks, among them setup by 0.28 ns on the
left-path loop through the slice's Liberty model and a few slew,
capacitance, hold and routing misses. The design is **not signed off**.
Every open item stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput within a frame | at least 998 pixels per 1,000 cycles | 1000 | B2 (bench `workload`) |
| Flush after a 512-wide frame | 2 x (3W + 3) = 3,078 cycles | 3,078 | B2 (bench `wide`) |
| Lines and branches covered | at least 90% | 100% and 100% at both levels | B2 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 97% and 90%, slice 97% and 100% | B2 |
| Slice setup and hold, every corner and mode | met | setup +0.121 ns, hold +0.071 ns | R1 (sign-off) |
| Slice utilization (plan's definition, own check) | 52%, within 50 to 54% | 52.2% routed | R1 |
| Slice DRC, LVS, antennas | clean | clean | R1 (sign-off) |
| Slice IR drop | at most 1.5% | 0.071% | R1 (sign-off) |
| Slice clock latency and skew | 5.1 ns, 0.6 ns | 2.30 ns, 0.33 ns | R1 (sign-off) |
| Tap arrivals of the H-tree | within 100 ps, both corners | 0 ps slow, 0 ps fast | R3 (flow, extracted) |
| Top setup and hold, every corner and mode | met | setup -0.280 ns slow, hold -0.007 ns fast | R3 (sign-off) |
| Flat setup and hold across the levels | met | setup +0.044 ns, hold -0.007 ns fast | F2 |
| Insertion delay, block-wide skew (flat) | 5.1 ns, 0.6 ns | 3.39 ns, 0.56 ns slow; 1.48, 0.27 fast | F2 |
| Static IR drop per rail, slice plus top | 1.5% each, 3% summed | VDD 0.07% + 0.18% = 0.25% | F2 |
| Hold buffers (own script) | under 10% of cell area | slice 4.9%, top 1.7%, die 4.4% | R1, R3 |
| Die aspect, vertical channel | 1.3, 50 um | 1.22, 48 um | P1 |
| Slice cells (buffers and ties aside) | planned 15,000 | 11,799 with `LANES` = 8 | P1 |
| Top DRC and LVS | clean | clean (slices and SRAMs as black boxes, density not checked) | R3 (sign-off) |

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
