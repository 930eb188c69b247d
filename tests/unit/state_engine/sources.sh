# ============================================================================
# sources.sh
# RTL and models under the state engine testbenches
# ============================================================================

state_engine_sources=(
    "$root/tests/sim/ecp5_sim.v"
    "$root/tests/sim/zbt_sram.v"
    "$root/rtl/core/connection_hash.v"
    "$root/rtl/core/state_decide.v"
    "$root/rtl/core/state_limiter.v"
    "$root/rtl/core/state_counters.v"
    "$root/rtl/core/state_maintenance.v"
    "$root/rtl/core/state_stash.v"
    "$root/rtl/core/state_bank.v"
    "$root/rtl/core/state_engine.v"
    "$root/rtl/shell/sram_ctrl.v"
)
