include = ["signoff/pyxis_bt.limits.toml", "signoff/bumps.toml", "signoff/pyxis_bt.common.toml"]
design = "design.json"
patience = 4

# the final database and GDS are those of the ECO stage, which starts from the routed flow's
[vars]
results = "build/flow/results/asap7/pyxis_bt/base"
final = "build/flow/results/asap7/pyxis_bt/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# hand-off views in views/, which make views-refresh copies from a fresh make views
[[rebuilt]]
committed = "views/pyxis_bt.lef"
built = "build/views/pyxis_bt.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# the workload's power at most 46.0 mW, and hold at FF kept 6 ps clear, which flat timing of a top level is reported
# to take from a block's own figure. The limits charge each macro at least its full-activity draw for the static
# drop, 2.152 mW more a macro than the workload's own draw was charged when this goal was set, so the goal takes
# those 30.128 mW off power_mw
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 30.128"
max = 46.0

[[goal]]
figure = "hold_slack_ns"
min = 0.006
