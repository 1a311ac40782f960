set sdc_mode func
source [file join [file dirname [info script]] pucch_rx.sdc]
