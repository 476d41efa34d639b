# Read alone, this is the flow's file: scan_en and test_mode stay free, so
# that placement and repair see both the functional and the shift paths.
source [file join [file dirname [info script]] common.sdc]

if {$mode ne "shift"} {
  # box-test units
  budget $outside 445 bt*

  # dispatcher and primitive units
  budget $outside 500 {disp_* prim*}

  # register port and reset
  budget $outside 555 {cfg_* rst_n}

  # AXI read manager
  budget $outside 610 axi_*

  # scan
  budget $outside [expr {0.4 * $period}] {scan_* test_mode}
}
