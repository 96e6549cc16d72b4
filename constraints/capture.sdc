set ::sdc_mode capture
source [file join [file dirname [info script]] queich_usbl.sdc]
