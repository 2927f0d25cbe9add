# Top level: implementation files, outline goal, the slice views and the SRAMs
include = ["signoff/sgm_top.limits.toml", "signoff/sgm_top.design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sgm_top/1_synth.v"
odb = "build/sgm_top/6_final.odb"
gds = "build/sgm_top/6_final.gds"

# Release 1.1 outline: 3,256.32 x 2,608.20 um, on the Release 1.1 slice (plan, Floorplan, Top). The locked
# Release 1.0 outline stays as the ceiling.
[[goal]]
figure = "die_area_um2"
max = 8493200
