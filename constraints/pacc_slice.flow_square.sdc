# The square layout serves the 1.125 GHz grade alone and is built against its functional mode.
source [file join [file dirname [info script]] pacc_slice.func.sdc]
source [file join [file dirname [info script]] pacc_slice.layout.sdc]
