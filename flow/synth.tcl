# ============================================================================
# synth.tcl
# Yosys synthesis of hcfw_top for ECP5
# ============================================================================
#
# Run as: VARIANT=A SYNTH_OUT=<folder> yosys -c flow/synth.tcl

set root    [file normalize [file join [file dirname [info script]] ..]]
set variant $::env(VARIANT)
set out     $::env(SYNTH_OUT)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set sources {}
foreach folder {common shell core top} {
    set sources [concat $sources [lsort [glob -nocomplain -directory $root/rtl/$folder *.v]]]
}

yosys read_verilog -I$root/rtl/include {*}$sources
yosys chparam -set VARIANT "\"$variant\"" hcfw_top

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------

# Keep each registered fanout copy, which opt_merge would fold back into one
# flip-flop. The cells exist only after proc.
yosys hierarchy -top hcfw_top
yosys proc
yosys setattr -set keep 1 w:*fanout_copy %ci1:+\[Q\] w:*fanout_copy %d

# The design is flattened; autoname keeps the instance path in cell names,
# which the floorplan script matches.
yosys synth_ecp5 -nowidelut -top hcfw_top -json $out/hcfw_top.json

yosys tee -o $out/stat.txt stat
yosys check -assert
