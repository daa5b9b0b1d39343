# Flat JSON of a synthesized netlist, with instance names as the placed database spells them.
yosys read_liberty -lib $::env(ECO_LIBERTY)
foreach macro $::env(ECO_MACRO_LIBERTY) { yosys read_liberty -lib $macro }
yosys read_verilog -defer $::env(ECO_NETLIST)
yosys hierarchy -top wharfe_rxeq
yosys setattr -mod -unset keep_hierarchy *
yosys flatten -separator /
yosys write_json $::env(ECO_JSON)
