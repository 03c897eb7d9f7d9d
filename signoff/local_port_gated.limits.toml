# Local port of the final drop with clock gating: the local port's limits and a power ceiling
include = "signoff/local_port.limits.toml"

# Power at the top-level testbench's workload: release 1.4's final drop reads 71.1 mW
[[goal]]
figure = "power_mw"
max = 71.2
