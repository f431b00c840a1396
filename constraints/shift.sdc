# a flow that reads a copy of this file names the folder in sdc_folder
if {![info exists sdc_folder]} {
  set sdc_folder [file dirname [file normalize [info script]]]
}

set ::shift_mode 1
source [file join $sdc_folder clocks.sdc]

# shift mode selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# shift mode bypasses the reset synchronizers, so the tester drives the resets
set_case_analysis 1 [get_ports scan_mode]

source [file join $sdc_folder video.sdc]
source [file join $sdc_folder key.sdc]
source [file join $sdc_folder register.sdc]
source [file join $sdc_folder scan.sdc]
source [file join $sdc_folder crossings.sdc]
