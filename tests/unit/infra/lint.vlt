`verilator_config

// The core-reset synchronizer output resets the acknowledge synchronizer and feeds the flag flops.
lint_off -rule SYNCASYNCNET -file "*rtl/rxeq_ahb.sv" -match "*core_running*"

// AHB-Lite: SEQ is served as NONSEQ and BUSY as IDLE, and no register field is above bit 15.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rxeq_ahb.sv" -match "*htrans*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rxeq_ahb.sv" -match "*hwdata*"

// Scan is stitched after placement, the capture strobe and the tag at t have no reader.
lint_off -rule UNUSEDSIGNAL -file "*rtl/wharfe_rxeq.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/wharfe_rxeq.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/wharfe_rxeq.sv" -match "*pair_strobe*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/wharfe_rxeq.sv" -match "*valid_t*"

// The synchronized ADC and AHB resets are also read in the core, through synchronizers, as data.
lint_off -rule SYNCASYNCNET -file "*rtl/wharfe_rxeq.sv" -match "*adc_rst_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/wharfe_rxeq.sv" -match "*ahb_rst_n*"
