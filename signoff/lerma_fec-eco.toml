# ============================================================================
# lerma_fec-eco.toml : frozen top with the partition's ECO views
# ============================================================================

design = "designs/lerma_fec-eco.json"

[files]
synth = "build/flow/lerma_fec/results/ihp-sg13g2/lerma_fec/frozen/1_2_yosys.v"
odb   = "build/flow/lerma_fec/results/ihp-sg13g2/lerma_fec/frozen_fix/6_final.odb"
gds   = "build/flow/lerma_fec/results/ihp-sg13g2/lerma_fec/scale/6_final.gds"

[[macro]]
name   = "turbo_engine"
lef    = "build/flow/turbo_engine/results/ihp-sg13g2/turbo_engine/eco/turbo_engine.lef"
gds    = "build/flow/turbo_engine/results/ihp-sg13g2/turbo_engine/eco/6_final.gds"
lib    = { slow = "build/flow/turbo_engine/results/ihp-sg13g2/turbo_engine/eco/turbo_engine_slow.lib", typical = "build/flow/turbo_engine/results/ihp-sg13g2/turbo_engine/eco/turbo_engine_typ.lib", fast = "build/flow/turbo_engine/results/ihp-sg13g2/turbo_engine/eco/turbo_engine_fast.lib" }
report = "build/signoff/turbo_engine-eco/report.json"
