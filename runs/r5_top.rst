R5: the top on the routed slice's views, and where the flow and sign-off parted
===============================================================================

Commit cabebd1, on the slice of R4. ``make top-final`` from synthesis took
39 minutes: the top's floorplan now reads the routed slice's LEF and its
per-corner Liberty views, every port meets a buffer, the rows stop a halo
short of the slices, and a closing stage checks the final wires. Then
``signoff run signoff/sgm_top.toml --record`` on every group (22 minutes):

    SIGNOFF FAIL sgm_top (not signed off): 23 passed; failed: crossings, macros, routing, drc, slack, constrained, record; open: electrical

``crossings``, ``constrained``, ``macros`` and ``record`` failed only on
their pending rows, which R3's misses had needed and which nothing now
fails under (the six-bit ports, the routed LEF). LVS passed; the
rows' short of R3 is gone.

==================================== ================= ====================
Figure                               Flow (extracted)  Sign-off
==================================== ================= ====================
setup WNS, slow                      +1.239 ns         -0.345 ns
hold WNS, slow                       +0.289 ns         -0.050 ns
hold WNS, fast                       +0.100 ns         -0.030 ns
top registers' clock arrival, slow   2.63 to 3.10 ns   up to 3.60 ns
census SRAM ``B_DOUT`` load, slow    under 64 fF       78 fF (limit 64)
==================================== ================= ====================

Diagnosis
---------

**Parasitics.** The flow extracted once, at the kit's nominal
capacitance, for both corners; the sign-off tool extracts each corner with
a 12% spread, up at the slow corner. The top's register tree runs about
20 buffers deep across the band, and at the slow corner its arrivals read
0.5 ns later in sign-off than in the flow. Three misses follow from that:
the slices' ``cost_sum`` outputs reach ``u_winner.captured`` ahead of the
later capture clock (hold, -0.050 ns slow, -0.030 ns fast, 7 endpoints);
the census SRAMs' read data pins see 78 fF against their 64 fF; and
``disp_ready`` to the output FIFO's entry gates (setup, -0.345 ns, 6
endpoints), where the gates' clock pins sit 0.94 ns ahead of the mean
arrival that the port's 4.5 ns budget counts from, and a 1.07 ns hold
delay cell that the timing round put on the port shares the path. The flow
now writes each corner's parasitics with the sign-off tool's spread and
reads them by corner (``write_corner_spefs``, ``read_corner_spefs``).

**Minimum area.** DRC failed with 10,747 Metal2, 1,620 Metal3 and 693
Metal4 minimum-area shapes and one Metal2 spacing. The closing stage had
extracted in its own session and then saved the database, and extraction
drops the router's minimum-area patches from the database in memory (as
the final stage's comment already said). The closing stage now extracts in
a separate session (``extract_corners_apart``) and saves a database that
was never extracted; where it does repair, it saves before its own
extraction.

Other figures: power 312.6 mW, static IR drop 0.080%, clock latency
3.31 ns and skew 0.44 ns (sign-off's), cell area 275,322 um2.
