# Router top constraints as the flow reads them
source $::env(PROJECT_ROOT)/constraints/router.sdc
