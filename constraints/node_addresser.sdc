# Read alone, this is the flow's file: scan_en and test_mode stay free, so
# that placement and repair see both the functional and the shift paths.
source [file join [file dirname [info script]] common.sdc]

if {$mode ne "shift"} {
  # port budgets as shares of the core period: box-test units 40%
  budget $outside [share 0.40] bt*

  # dispatcher and primitive units 45%
  budget $outside [share 0.45] {disp_* prim*}

  # register port and reset 50%
  budget $outside [share 0.50] {cfg_* rst_n}

  # AXI read manager 55%
  budget $outside [share 0.55] axi_*

  # scan
  budget $outside [expr {0.4 * $period}] {scan_* test_mode}
}
