// ============================================================================
// ecp5_cells.v
// Yosys ECP5 cell models without the DP16KD blackbox
// ============================================================================

// cells_sim.v declares DP16KD as a blackbox, which would clash with the
// behavioural model of tests/sim/ecp5_bram_sim.v. The logic, carry, RAM and
// flip-flop models are taken from the files it includes instead, the first
// as written by tests/gate/build.sh without TRELLIS_IO. The include path is
// the build folder and the ecp5 folder of `yosys-config --datdir`.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PINCONNECTEMPTY */

`include "common_sim_without_io.vh"
`include "ccu2c_sim.vh"

// ----------------------------------------------------------------------------
// $_TBUF_
// ----------------------------------------------------------------------------

// The tri-state drivers of sram_dq, spi_miso and mdio stay Yosys internal
// cells in the JSON netlist.

module \$_TBUF_ (A, E, Y);
    input  A;
    input  E;
    output Y;

    assign Y = E ? A : 1'bz;
endmodule
