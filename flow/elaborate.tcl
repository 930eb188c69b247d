# ============================================================================
# elaborate.tcl
# Yosys elaboration of hcfw_top for structural checks
# ============================================================================
#
# Run as: VARIANT=A ELABORATE_OUT=<folder> yosys -c flow/elaborate.tcl

set root    [file normalize [file join [file dirname [info script]] ..]]
set variant $::env(VARIANT)
set out     $::env(ELABORATE_OUT)

set sources {}
foreach folder {common shell core top} {
    set sources [concat $sources [lsort [glob -nocomplain -directory $root/rtl/$folder *.v]]]
}

yosys read_verilog -I$root/rtl/include {*}$sources
yosys chparam -set VARIANT "\"$variant\"" hcfw_top

# Processes become cells, and the hierarchy is kept, so each sync_bit stays
# an instance whose d port can be traced. opt_dff turns a reset written as a
# multiplexer in front of D into the SRST pin of the flip-flop.
yosys hierarchy -top hcfw_top
yosys proc
yosys opt_expr
yosys opt_dff
yosys opt_clean

yosys write_json $out/hcfw_top_rtl.json
