# settings that only the router takes come from tools/, and are left out where it does not run
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && [file exists $::env(ROUTER_SETTINGS_TCL)]} {
  source $::env(ROUTER_SETTINGS_TCL)
}
