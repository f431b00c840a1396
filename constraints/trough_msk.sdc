# a flow that reads a copy of this file names the folder in sdc_folder
if {![info exists sdc_folder]} {
  set sdc_folder [file dirname [file normalize [info script]]]
}

set ::shift_mode 0
source [file join $sdc_folder clocks.sdc]
source [file join $sdc_folder video.sdc]
source [file join $sdc_folder key.sdc]
source [file join $sdc_folder register.sdc]
source [file join $sdc_folder scan.sdc]
source [file join $sdc_folder crossings.sdc]

# scan_en and scan_mode stay free here, so that repair sees the shift paths as
# well as the functional ones. Only the tester moves them, against no functional
# clock, so they are bounded like asynchronous inputs, within the shortest period.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]
