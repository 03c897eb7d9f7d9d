# Link port constraints as the flow reads them
source $::env(PROJECT_ROOT)/constraints/link_port.sdc
