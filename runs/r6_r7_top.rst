R6 and R7: the top with per-corner parasitics, then SRAM read buffers and the antenna round last
================================================================================================

Both on R4's slice. Each was a whole ``signoff run signoff/sgm_top.toml
--record`` (17 to 22 minutes), its DRC and LVS included.

R6
--

Commit cabebd1 with the edits of 1d26925 to the timing round and the final
stage: each corner reads its own parasitics with the sign-off tool's 12%
spread, and the closing stage extracts in a session of its own. The top was
built again from its timing round (``make -o`` on the stages before it,
whose inputs' content had not changed: 24 minutes).

The flow's final report and the sign-off tool now agree: setup +0.241 ns
(slow) and hold +0.089 ns (fast) in both. DRC (the kit's deck, 1,306 s)
and LVS pass: the minimum-area shapes of R5 are gone. Two misses were left:

* ``antenna``: 2 nets over the ratio (205 and 221 against 200) on Metal3,
  both routed again by the closing round, which ran after the antenna
  round.
* ``electrical``: 8 read data pins of the census SRAMs over 64 fF at the
  slow corner (worst 76.9 fF). The closing round inserted buffers on them,
  but the detailed placer put them away from the pins.

The closing round now runs before the antenna round, and at placement every
SRAM output gets a buffer under its pin (89 buffers, at most 24 um from
their pins after legalisation).

R7
--

Commit 1d26925, built from placement (29 minutes). The closing stage found
nothing to repair (no slew or capacitance miss, setup +0.452 ns slow,
hold +0.029 ns fast on the flow's extraction); the antenna round needed two
passes (8 gate pins, then 1).

    SIGNOFF FAIL sgm_top (not signed off): 24 passed; failed: crossings, macros, routing, slack, electrical, constrained, record

Each of those seven failed only on a pending row that nothing failed under
any more (R3's constant port bits, rows short, early abstract, slew and
capacitance, slack, record). Every other item passed, DRC (994 s) and LVS
among them. The rows were removed in 2482d86, and the run was repeated
without them on the same layout (R7 final, in the run table).

======================== ============ ============= ============ =========
Figure (sign-off's)      Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.453 ns    +1.952 ns     +2.600 ns    0
hold WNS, func           +0.136 ns    +0.078 ns     +0.030 ns    0
setup WNS, shift         +23.18 ns    +25.79 ns     +27.27 ns    0
clock latency            3.070 ns     1.923 ns      1.299 ns
======================== ============ ============= ============ =========

Clock skew 0.445 ns, port skew 0.102 ns, clock slew 71 ps. Power 312.6 mW
on the top bench's workload (291.7 mW of it in the 19 SRAMs' and the four
slices' models), static IR drop 0.085%. Cell area 274,165 um2 of the top's
own cells; hold buffers from the tree, timing and closing rounds: 147, 22
and 101. H-tree taps (flow, extracted): 0.978 ns slow, 0.413 ns fast,
spread 1 ps and 0 ps.
