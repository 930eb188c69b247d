// ============================================================================
// lint.vlt
// Lint waivers for the whole design
// ============================================================================

`verilator_config

// Unused outputs are left as empty pins on purpose, mostly on primitives
lint_off -rule PINCONNECTEMPTY

// ECP5 primitive blackboxes of the synthesis tool
lint_off -file "*/ecp5/cells_bb.v"

// state_rst leaves its reset synchronizer already aligned to state_clk, so the
// state engine may use it as a synchronous reset while the crossings use it as
// an asynchronous one
lint_off -rule SYNCASYNCNET -file "*rtl/top/hcfw_top.v" -match "*hcfw_top.state_rst*"
