set core_period 943.0
set core_setup_uncertainty 28.3

source constraints/lsched_port.func.sdc
