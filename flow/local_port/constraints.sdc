# Local port constraints as the flow reads them
source $::env(PROJECT_ROOT)/constraints/local_port.sdc
