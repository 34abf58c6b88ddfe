set mode func
source [file join [file dirname [info script]] tdp_top.sdc]
