# the trunk's layers again for the detailed router
source $::env(LAYOUT_HOOKS)/bdc_top/global_route.tcl
