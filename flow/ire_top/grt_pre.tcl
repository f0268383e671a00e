source [file join [file dirname [info script]] router_settings.tcl]
