# Router top of the final drop with clock gating: the top's limits and a power ceiling
include = "signoff/router.limits.toml"

# Power at the top-level testbench's workload, partitions included: release 1.4's final drop reads 275.8 mW
[[goal]]
figure = "power_mw"
max = 266.0
