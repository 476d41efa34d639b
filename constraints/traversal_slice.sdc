# Read alone, this is the flow's file: scan_en and test_mode stay free, so
# that placement and repair see both the functional and the shift paths.
source [file join [file dirname [info script]] common.sdc]

if {$mode ne "shift"} {
  # Shares of the period taken by the top, from the placed top at 1.000 ns
  # (Specification, Partition budgets); the slice keeps the rest.

  # box-test unit, the block's own budget
  budget $outside [share 0.40] bt_*

  # request crossbar and allocator, edges 4 to 5
  budget $outside [share 0.78] {req_valid req_line req_slot}

  # bank results, edges 7 to 9: the hit and miss flags into the install and
  # delivery decision, and the line and miss fields into the return
  # multiplexer and the miss queues
  budget $outside [share 0.77] {bank_hit_* miss_valid}
  budget $outside [share 0.57] {miss_line miss_src miss_slot bank_valid bank_src bank_slot bank_data}

  # lookup register at the spine centre, edge 5
  budget $outside [share 0.47] lk_*

  # return register at the spine centre, edge 9: the line, and its slot and kind
  budget $outside [share 0.49] ret_data
  budget $outside [share 0.32] {ret_valid ret_kind ret_slot}

  # delivery lookup from the copies beside the return registers, a cycle
  # ahead of the line
  budget $outside [share 0.29] {dlv_valid dlv_entry}

  # ray starts and descriptors from the west end
  budget $outside [share 0.73] {start_valid start_ray start_treelet start_root tl_rsp_*}

  # miss responses from the spine centre
  budget $outside [share 0.41] mrsp_*

  # credits, reset, link and invalidate
  budget $outside [share 0.42] {rst_n req_credit leaf_credit}
  budget $outside [share 0.49] {link_up done_credit}
  budget $outside [share 0.56] {tl_req_credit inv_start}

  # credits and records to the west end
  budget $outside [share 0.75] {start_credit done_valid tl_req_valid overflow_event}
  budget $outside [share 0.50] {done_ray done_status leaf_valid leaf_ray leaf_line leaf_count
    tl_req_treelet tl_req_slot dlv_credit inv_busy}

  # scan, through the top from the west edge
  budget $outside [expr {0.5 * $period}] {scan_in scan_out scan_en test_mode}
}
