# Implementation only: the shift mode as the sign-off constraints give it,
# for the flow's second hold repair after global routing.
source [file join [file dirname [file normalize [info script]]] shift.sdc]
