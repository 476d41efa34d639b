# Read alone, this is the flow's file: scan_en and test_mode stay free, so
# that placement and repair see both the functional and the shift paths.
source [file join [file dirname [info script]] common.sdc]

if {$mode ne "shift"} {
  # box-test unit
  budget $outside [share 0.40] bt_*

  # request crossbar and allocator, edges 4 to 5
  budget $outside [share 0.75] {req_valid req_line req_slot}

  # bank results to the return crossbar and miss queues, edges 7 to 9
  budget $outside [share 0.70] {bank_hit_* miss_* bank_valid bank_src bank_slot bank_data}

  # lookup and return registers at the spine centre, edges 5 and 9
  budget $outside [share 0.27] {lk_* ret_*}

  # delivery lookup from the copies beside the return registers, a cycle
  # ahead of the line
  budget $outside [share 0.27] {dlv_valid dlv_entry}

  # dispatch, treelet table, leaf pipeline and credits
  budget $outside [share 0.36] {rst_n link_up start_valid start_ray start_treelet start_root done_credit
    leaf_credit tl_req_credit tl_rsp_* req_credit mrsp_* inv_start}
  budget $outside [share 0.61] {start_credit done_valid done_ray done_status leaf_valid leaf_ray leaf_line
    leaf_count tl_req_valid tl_req_treelet tl_req_slot dlv_credit inv_busy overflow_event}

  # scan, through the top from the west edge
  budget $outside [expr {0.5 * $period}] {scan_in scan_out scan_en test_mode}
}
