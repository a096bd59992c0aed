set core_period 1250.0
set core_setup_uncertainty 37.5

source constraints/lsched_port.func.sdc
