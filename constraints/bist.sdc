set ::sdc_mode bist
source [file join [file dirname [info script]] queich_usbl.sdc]
