include = ["signoff/wharfe_rxeq.limits.toml", "signoff/wharfe_rxeq_common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/results/ihp-sg13g2/wharfe_rxeq/base/1_2_yosys.v"
odb = "build/eco/flow/results/ihp-sg13g2/wharfe_rxeq/base/6_final.odb"
gds = "build/eco/flow/results/ihp-sg13g2/wharfe_rxeq/base/6_final.gds"

[[extra_bench]]
top = "wharfe_rxeq_tb"
files = ["build/eco/src/tb/wharfe_rxeq_tb.sv", "build/eco/src/tb/wharfe_rxeq_tb_gate_probe.sv"]
inc = ["build/eco/src/tb"]
plusargs = ["+test=regs +gate_probe"]

# The restart-cause change is made in metal on release 1.4's routed database: the spares it takes change only in
# their connections, and no cell is added, removed, moved or resized. Signals and their fill change on Metal1 to
# Metal5 only, so the supply grid's TopMetal1 and the chip's TopMetal2 stay as they were.
[frozen]
start = "build/flow/results/ihp-sg13g2/wharfe_rxeq/base/6_final.odb"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose pins change (101 in run 80) and the neighbours that the detailed router moves to make room for them
# (about 240 in runs 80 and 81, against the 250 in all that this bound first allowed).
[[goal]]
figure = "nets_rerouted"
max = 400

[[goal]]
figure = "power_mw"
max = 100
