# Wire estimates at global route
# The platform's layer values put M7 at 0.147 fF/um, where run top-route-4's extraction
# fitted 0.211, and the top's long nets run on M5 to M7. Global route's repair and its
# slack then use the fitted values.
source [file join [file dirname [info script]] rc.tcl]
