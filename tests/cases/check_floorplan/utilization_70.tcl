# fails: settings
source flow/lane/settings.tcl
set core_utilization 70.0
