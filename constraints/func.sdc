set ::sdc_mode func
source [file join [file dirname [info script]] queich_usbl.sdc]
