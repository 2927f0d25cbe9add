# Top level of Release 1.3: metal revision 1 on the base layers of Release 1.2 (plan, Metal revisions). The layout
# is the metal-only change of the rebuilt base, and its reference is the synthesis of the head's RTL.
include = ["signoff/sgm_top.limits.toml", "signoff/sgm_top.design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sgm_top_mr1/1_synth.v"
odb = "build/sgm_top_mr1/6_final.odb"
gds = "build/sgm_top_mr1/6_final.gds"

[frozen]
start = "build/sgm_top/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "a metal revision: cells, pins and outline of Release 1.2's base, and the power grid's masks held"

# Release 1.1 outline: 3,256.32 x 2,608.20 um, on the Release 1.1 slice (plan, Floorplan, Top). The locked
# Release 1.0 outline stays as the ceiling.
[[goal]]
figure = "die_area_um2"
max = 8493200

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
