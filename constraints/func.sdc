# a flow that reads a copy of this file names the folder in sdc_folder
if {![info exists sdc_folder]} {
  set sdc_folder [file dirname [file normalize [info script]]]
}

set ::shift_mode 0
source [file join $sdc_folder clocks.sdc]

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode keeps the reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]

source [file join $sdc_folder video.sdc]
source [file join $sdc_folder key.sdc]
source [file join $sdc_folder register.sdc]
source [file join $sdc_folder scan.sdc]
source [file join $sdc_folder crossings.sdc]
