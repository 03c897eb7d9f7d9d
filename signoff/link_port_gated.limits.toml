# Link port of the final drop with clock gating: the link port's limits and a power ceiling
include = "signoff/link_port.limits.toml"

# Power at the top-level testbench's workload: release 1.4's final drop reads 48.1 mW
[[goal]]
figure = "power_mw"
max = 45.5
