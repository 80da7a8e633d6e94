# ============================================================================
# turbo_engine-lowpower.toml : low-power partition, design, files and goals
# ============================================================================

include = "signoff/turbo_engine-lowpower.limits.toml"
design  = "designs/turbo_engine-lowpower.json"

[files]
synth = "build/flow/turbo_engine/results/ihp-sg13g2/turbo_engine/lowpower/1_2_yosys.v"
odb   = "build/flow/turbo_engine/results/ihp-sg13g2/turbo_engine/lowpower_hold/6_final.odb"
gds   = "build/flow/turbo_engine/results/ihp-sg13g2/turbo_engine/lowpower_hold/6_final.gds"
