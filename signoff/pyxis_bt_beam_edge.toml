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

# the 17 cells of the limit take the sites of 28 fill and decap cells, which the frozen check does not count as
# placed cells, and it fails an except entry that matches no change, so the list stays empty
[frozen]
start = "build/flow/results/asap7/pyxis_bt/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "cells_removed"
max = 0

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
