include = ["signoff/wharfe_rxeq.limits.toml", "signoff/wharfe_rxeq_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/wharfe_rxeq/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/wharfe_rxeq/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/wharfe_rxeq/base/6_final.gds"

[[extra_bench]]
top = "wharfe_rxeq_tb"
files = ["tb/wharfe_rxeq_tb.sv", "tb/wharfe_rxeq_tb_gate_probe.sv"]
inc = ["tb"]
plusargs = ["+test=regs +gate_probe"]

# Release targets beside the specification's: power on the typical workload, cell area, and placed cells, which
# include the 608 spare cells and their 192 tie cells.
[[goal]]
figure = "power_mw"
max = 100

[[goal]]
figure = "cell_area_um2"
max = 753553

[[goal]]
figure = "placed_cells"
max = 45800
