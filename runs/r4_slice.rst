R4: the slice rebuilt on the last RTL changes, SIGNOFF PASS
===========================================================

Commit 0417b6a. The RTL changes of 78c191d and 1ffb760 (six-bit path-cost
ports, one-level minimum on the left-path loop), the port buffers of
6aea081 and the slice's own bench made ``make slice-gds slice-views`` run
from synthesis: 31 minutes at four threads, eight for the router. Then
``signoff run signoff/sgm_slice.toml --record``, 13 minutes:

    SIGNOFF PASS sgm_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

======================== ============ ============= ============ =========
Figure (sign-off's)      Slow         Typical       Fast         Limit
======================== ============ ============= ============ =========
setup WNS, func          +0.339 ns    +1.242 ns     +1.404 ns    0
hold WNS, func           +0.180 ns    +0.126 ns     +0.075 ns    0
setup WNS, shift         +26.35 ns    +26.88 ns     +27.17 ns    0
clock latency            2.236 ns     1.398 ns      0.933 ns
======================== ============ ============= ============ =========

Clock skew 0.264 ns, port skew 0.183 ns, clock slew 67 ps. DRC (kit's
deck, 771 s), LVS, antennas and routing are clean. Power is 65.4 mW on the
slice bench's workload (R1's 54.3 mW came from the top's bench through
``u_slice0``, a different stimulus). Static IR drop 0.082% (limit 1.5%).
Utilization by the plan's definition is 51.5% (303,440 um2 of cells over
588,987 um2 of rows).

What changed, and why
---------------------

**Cycle A.** R3's top missed setup by 0.280 ns on cycle A, and flat
timing (F2) gave it +0.044 ns: 3.9 ns of the slice's path were two
ripple compare-and-select levels of drive-1 cells from the pair minima to
``min_out_left``, and the top's two levels took another 4.0 ns. Both now
compare all pairs at once (``sgm_min_select``), and the slice's budget for
``min_out_left`` is 5.5 ns (4.2 ns left to the slice). The slice's part
fell from 5.1 ns (R1, clock to pin) to 3.6 ns.

**Ports.** Bits 7 and 6 of the 8-bit cost ports were constant, and the
slice's Liberty model has no arc for a constant output, so the top read
its registers behind them as unconstrained and asynchronous (R3's
``crossings`` and ``constrained``). The ports are six bits wide now.

**Port buffers.** The slice's outputs drive wires across the band, and
their buffers were drive 1 against a 20 fF load in the SDC. They start at
drive 4, and the SDC sets 0.1 pF. Moving every port buffer to its pin
was tried and overflowed global route by 468 under the pin row (Metal3 is
the only horizontal signal layer), so the buffers stay where the placer
puts them. The input pins' capacitance in the Liberty view includes the
wire to their buffers (up to 0.36 pF in R1), which the top's flow now sees
through the routed views and buffers.

**Bench.** The slice's own bench is the slice-level bench (8 runs from the
model's vectors). Through the top's bench the slice's control mutants were
caught at 55%, which an extra bench may lift only outside a release; with
its own bench every control mutant is caught and 29 of 30 over all.

======================== ========= =========
Flow figure              R1        R4
======================== ========= =========
hold buffers (tree)      306       434 + 74
global route overflow    0         0
router violations        0         0
antenna diodes           n/a       69 + 4
setup, slow (sign-off)   +0.121    +0.339
hold, fast (sign-off)    +0.071    +0.075
======================== ========= =========
