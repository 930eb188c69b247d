// ============================================================================
// lint.vlt
// Lint waivers for the whole design
// ============================================================================

`verilator_config

// Unused outputs are left as empty pins on purpose, mostly on primitives
lint_off -rule PINCONNECTEMPTY

// ECP5 primitive blackboxes of the synthesis tool and of the flow
lint_off -file "*/ecp5/cells_bb.v"
lint_off -file "*lint_cells.v"

