include = ["signoff/pyxis_bt.limits.toml", "signoff/bumps.toml", "signoff/pyxis_bt.common.toml"]
design = "build/eco/beam_edge/design.json"
patience = 4

# eco beam_edge on the base level's final database, with the netlist of the patched RTL
[vars]
results = "build/flow/results/asap7/pyxis_bt/beam_edge"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "build/flow/results/asap7/pyxis_bt/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "FILLER_159_3368", "FILLER_159_3380", "FILLER_166_3398", "FILLER_166_3400", "FILLER_167_3402",
  "FILLER_168_3375", "FILLER_168_3381", "FILLER_171_3414", "FILLER_171_3420", "FILLER_172_3364",
  "FILLER_172_3370", "FILLER_172_3401", "FILLER_172_3411", "FILLER_177_3437", "FILLER_177_3443",
  "FILLER_183_3369", "FILLER_183_3375", "FILLER_191_3392", "FILLER_191_3398", "FILLER_191_3443",
  "FILLER_192_3397", "FILLER_192_3407", "FILLER_192_3409", "FILLER_192_3439", "FILLER_193_3410",
  "FILLER_196_3420", "FILLER_197_3409", "FILLER_197_3415",
]
reason = "the 17 cells of the limit take the sites of these filler and decap cells, which are removed and the gaps filled again; no other start cell is removed or moved, since the limit reads the old cone's output and the old cone stays"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# hand-off views of the level; pins and outline are frozen, so the abstract is the base level's
[[rebuilt]]
committed = "views/pyxis_bt.lef"
built = "build/views_beam_edge/pyxis_bt.lef"

[[rebuilt]]
committed = "views/beam_edge/*.lib"
built = "build/views_beam_edge/*.lib"
