include = ["signoff/wharfe_rxeq.limits.toml", "signoff/wharfe_rxeq_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/wharfe_rxeq/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/wharfe_rxeq/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/wharfe_rxeq/base/6_final.gds"

# The 150 MHz grade: the functional constraints at their default period of 6.667 ns.
[[mode]]
name = "func"
sdc = ["constraints/wharfe_rxeq_func.sdc"]
vars = { RXEQ_CORE_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/wharfe_rxeq_shift.sdc"]

[[extra_bench]]
top = "wharfe_rxeq_tb"
files = ["tb/wharfe_rxeq_tb.sv", "tb/wharfe_rxeq_tb_gate_probe.sv"]
inc = ["tb"]
plusargs = ["+test=regs +gate_probe"]

[[extra_bench]]
top = "wharfe_rxeq_directed_tb"
files = ["tests/bench/wharfe_rxeq_directed_tb.sv"]
plusargs = ["+test=ffe_limits", "+test=pred_limits", "+test=held_transfers"]

# Power on the typical workload binds at this grade.
[[goal]]
figure = "power_mw"
max = 100
