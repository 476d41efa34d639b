`include "rays.vh"

module node_addresser (
    input clk,
    input rst_n,
    input disp_start_valid,
    output disp_start_ready,
    input [9:0] disp_start_ray,
    input [6:0] disp_start_treelet,
    input [23:0] disp_start_root,
    output disp_done_valid,
    input disp_done_ready,
    output [9:0] disp_done_ray,
    output [1:0] disp_done_status,
    output bt0_line_valid,
    input bt0_line_ready,
    output [4:0] bt0_line_slot,
    output [9:0] bt0_line_ray,
    output [511:0] bt0_line_data,
    input bt0_hit_valid,
    output bt0_hit_ready,
    input [4:0] bt0_hit_slot,
    input [7:0] bt0_hit_mask,
    input [2:0] bt0_hit_key,
    input [79:0] bt0_hit_node,
    output bt1_line_valid,
    input bt1_line_ready,
    output [4:0] bt1_line_slot,
    output [9:0] bt1_line_ray,
    output [511:0] bt1_line_data,
    input bt1_hit_valid,
    output bt1_hit_ready,
    input [4:0] bt1_hit_slot,
    input [7:0] bt1_hit_mask,
    input [2:0] bt1_hit_key,
    input [79:0] bt1_hit_node,
    output bt2_line_valid,
    input bt2_line_ready,
    output [4:0] bt2_line_slot,
    output [9:0] bt2_line_ray,
    output [511:0] bt2_line_data,
    input bt2_hit_valid,
    output bt2_hit_ready,
    input [4:0] bt2_hit_slot,
    input [7:0] bt2_hit_mask,
    input [2:0] bt2_hit_key,
    input [79:0] bt2_hit_node,
    output bt3_line_valid,
    input bt3_line_ready,
    output [4:0] bt3_line_slot,
    output [9:0] bt3_line_ray,
    output [511:0] bt3_line_data,
    input bt3_hit_valid,
    output bt3_hit_ready,
    input [4:0] bt3_hit_slot,
    input [7:0] bt3_hit_mask,
    input [2:0] bt3_hit_key,
    input [79:0] bt3_hit_node,
    output prim0_valid,
    input prim0_ready,
    output [9:0] prim0_ray,
    output [33:0] prim0_line,
    output [1:0] prim0_count,
    output prim1_valid,
    input prim1_ready,
    output [9:0] prim1_ray,
    output [33:0] prim1_line,
    output [1:0] prim1_count,
    output prim2_valid,
    input prim2_ready,
    output [9:0] prim2_ray,
    output [33:0] prim2_line,
    output [1:0] prim2_count,
    output prim3_valid,
    input prim3_ready,
    output [9:0] prim3_ray,
    output [33:0] prim3_line,
    output [1:0] prim3_count,
    input cfg_req,
    input cfg_write,
    input [11:0] cfg_addr,
    input [31:0] cfg_wdata,
    output cfg_ack,
    output [31:0] cfg_rdata,
    output axi_arvalid,
    input axi_arready,
    output [5:0] axi_arid,
    output [39:0] axi_araddr,
    output [7:0] axi_arlen,
    output [2:0] axi_arsize,
    output [1:0] axi_arburst,
    input axi_rvalid,
    output axi_rready,
    input [5:0] axi_rid,
    input [511:0] axi_rdata,
    input [1:0] axi_rresp,
    input axi_rlast,
    input scan_en,
    input test_mode,
    input [40:0] scan_in,
    output [40:0] scan_out
);

    // slice ports, slice N in bits [W*N+W-1:W*N]
    wire [3:0] start_credit;
    wire [3:0] done_valid;
    wire [39:0] done_ray;
    wire [7:0] done_status;
    wire [3:0] done_credit;
    wire [3:0] leaf_valid;
    wire [39:0] leaf_ray;
    wire [135:0] leaf_line;
    wire [7:0] leaf_count;
    wire [3:0] leaf_credit;
    wire [3:0] tl_req_valid;
    wire [27:0] tl_req_treelet;
    wire [19:0] tl_req_slot;
    wire [3:0] tl_req_credit;
    wire [3:0] tl_rsp_valid;
    wire [3:0] req_valid;
    wire [135:0] req_line;
    wire [19:0] req_slot;
    wire [15:0] req_credit;
    wire [3:0] lk_valid;
    wire [3:0] lk_install;
    wire [135:0] lk_line;
    wire [7:0] lk_src;
    wire [19:0] lk_slot;
    wire [3:0] bank_hit_valid;
    wire [7:0] bank_hit_src;
    wire [3:0] miss_valid;
    wire [135:0] miss_line;
    wire [7:0] miss_src;
    wire [19:0] miss_slot;
    wire [19:0] bank_slot;
    wire [2047:0] bank_data;
    wire [3:0] ret_valid;
    wire [7:0] ret_kind;
    wire [19:0] ret_slot;
    wire [2047:0] ret_data;
    wire [3:0] dlv_valid;
    wire [23:0] dlv_entry;
    wire [3:0] mrsp_valid;
    wire [7:0] mrsp_kind;
    wire [19:0] mrsp_slot;
    wire [23:0] mrsp_entry;
    wire [3:0] dlv_credit;
    wire [3:0] inv_busy;
    wire [3:0] overflow_event;

    // reset and link
    wire top_rst_n;
    wire slice_rst_n;
    wire link_up;
    wire grant_init;

    top_reset u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .top_rst_n(top_rst_n),
        .slice_rst_n(slice_rst_n),
        .link_up(link_up),
        .grant_init(grant_init)
    );

    assign scan_out[40:32] = 9'd0;

    // register port
    wire enable;
    wire invalidate_request;
    wire invalidate_active;
    wire hold_lookups;
    wire swept;
    wire inv_start;
    wire [6:0] entries_in_use;
    wire [7:0] rays_in_flight;
    wire parked;
    wire cfg_table_valid;
    wire cfg_table_write;
    wire [6:0] cfg_table_index;
    wire [63:0] cfg_table_wdata;
    wire [63:0] table_rdata;
    wire merge_event;
    wire park_event;
    wire error_event;

    top_registers u_registers (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .cfg_req(cfg_req),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .enable(enable),
        .invalidate_request(invalidate_request),
        .invalidate_active(invalidate_active),
        .entries_in_use(entries_in_use),
        .rays_in_flight(rays_in_flight),
        .sweep_busy(hold_lookups),
        .parked_present(parked),
        .line_events({bt3_line_valid, bt2_line_valid, bt1_line_valid, bt0_line_valid}),
        .hit_events(bank_hit_valid),
        .miss_events(miss_valid),
        .merge_event(merge_event),
        .park_event(park_event),
        .overflow_events(overflow_event),
        .error_event(error_event),
        .done_event(disp_done_valid),
        .table_valid(cfg_table_valid),
        .table_write(cfg_table_write),
        .table_index(cfg_table_index),
        .table_wdata(cfg_table_wdata),
        .table_rdata(table_rdata)
    );

    // invalidate
    wire [3:0] lookup_now;
    wire [3:0] lookup_prev;
    wire [3:0] miss_occupied;
    wire cam_busy;
    wire [63:0] entry_valid;
    wire drained;

    assign drained = ~(|lookup_now) & ~(|lookup_prev) & ~(|bank_hit_valid) & ~(|miss_valid) & ~(|miss_occupied) & ~cam_busy & ~(|entry_valid);

    top_invalidate u_invalidate (
        .clk(clk),
        .rst_n(top_rst_n),
        .link_up(link_up),
        .request(invalidate_request),
        .drained(drained),
        .inv_busy(inv_busy),
        .inv_start(inv_start),
        .active(invalidate_active),
        .swept(swept),
        .hold_lookups(hold_lookups)
    );

    // ray dispatch
    wire [3:0] start_valid;
    wire [9:0] start_ray;
    wire [6:0] start_treelet;
    wire [23:0] start_root;

    top_dispatch u_dispatch (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .grant_init(grant_init),
        .enable(enable),
        .swept(swept),
        .disp_start_valid(disp_start_valid),
        .disp_start_ray(disp_start_ray),
        .disp_start_treelet(disp_start_treelet),
        .disp_start_root(disp_start_root),
        .disp_start_ready(disp_start_ready),
        .disp_done_valid(disp_done_valid),
        .disp_done_ray(disp_done_ray),
        .disp_done_status(disp_done_status),
        .disp_done_ready(disp_done_ready),
        .start_valid(start_valid),
        .start_ray(start_ray),
        .start_treelet(start_treelet),
        .start_root(start_root),
        .start_credit(start_credit),
        .done_valid(done_valid),
        .done_ray(done_ray),
        .done_status(done_status),
        .done_credit(done_credit),
        .rays_in_flight(rays_in_flight)
    );

    // leaf requests to the primitive unit
    top_leaf_pipe u_leaf0 (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .leaf_valid(leaf_valid[0]),
        .leaf_ray(leaf_ray[9:0]),
        .leaf_line(leaf_line[33:0]),
        .leaf_count(leaf_count[1:0]),
        .leaf_credit(leaf_credit[0]),
        .prim_valid(prim0_valid),
        .prim_ray(prim0_ray),
        .prim_line(prim0_line),
        .prim_count(prim0_count),
        .prim_ready(prim0_ready)
    );

    top_leaf_pipe u_leaf1 (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .leaf_valid(leaf_valid[1]),
        .leaf_ray(leaf_ray[19:10]),
        .leaf_line(leaf_line[67:34]),
        .leaf_count(leaf_count[3:2]),
        .leaf_credit(leaf_credit[1]),
        .prim_valid(prim1_valid),
        .prim_ray(prim1_ray),
        .prim_line(prim1_line),
        .prim_count(prim1_count),
        .prim_ready(prim1_ready)
    );

    top_leaf_pipe u_leaf2 (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .leaf_valid(leaf_valid[2]),
        .leaf_ray(leaf_ray[29:20]),
        .leaf_line(leaf_line[101:68]),
        .leaf_count(leaf_count[5:4]),
        .leaf_credit(leaf_credit[2]),
        .prim_valid(prim2_valid),
        .prim_ray(prim2_ray),
        .prim_line(prim2_line),
        .prim_count(prim2_count),
        .prim_ready(prim2_ready)
    );

    top_leaf_pipe u_leaf3 (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .leaf_valid(leaf_valid[3]),
        .leaf_ray(leaf_ray[39:30]),
        .leaf_line(leaf_line[135:102]),
        .leaf_count(leaf_count[7:6]),
        .leaf_credit(leaf_credit[3]),
        .prim_valid(prim3_valid),
        .prim_ray(prim3_ray),
        .prim_line(prim3_line),
        .prim_count(prim3_count),
        .prim_ready(prim3_ready)
    );

    // treelet table
    wire [4:0] tl_rsp_slot;
    wire [33:0] tl_rsp_base;
    wire tl_rsp_ok;
    wire table_ce;
    wire table_we;
    wire [6:0] table_addr;
    wire [63:0] table_wdata;

    top_treelet_table u_treelet (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .grant_init(grant_init),
        .tl_req_valid(tl_req_valid),
        .tl_req_treelet(tl_req_treelet),
        .tl_req_slot(tl_req_slot),
        .tl_req_credit(tl_req_credit),
        .tl_rsp_valid(tl_rsp_valid),
        .tl_rsp_slot(tl_rsp_slot),
        .tl_rsp_base(tl_rsp_base),
        .tl_rsp_ok(tl_rsp_ok),
        .cfg_valid(cfg_table_valid),
        .cfg_write(cfg_table_write),
        .cfg_index(cfg_table_index),
        .cfg_wdata(cfg_table_wdata),
        .table_ce(table_ce),
        .table_we(table_we),
        .table_addr(table_addr),
        .table_wdata(table_wdata),
        .table_rdata(table_rdata)
    );

    sram_128x64 u_treelet_table (
        .clk(clk),
        .scan_en(scan_en),
        .ce(table_ce),
        .we(table_we),
        .addr(table_addr),
        .wdata(table_wdata),
        .rdata(table_rdata)
    );

    // request crossbar
    wire [3:0] miss_hold;
    wire [3:0] slice_hold;
    wire [3:0] install_go;
    wire [33:2] install_line;

    top_request_xbar u_request (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .grant_init(grant_init),
        .req_valid(req_valid),
        .req_line(req_line),
        .req_slot(req_slot),
        .req_credit(req_credit),
        .bank_hold(miss_hold | {4{hold_lookups}}),
        .slice_hold(slice_hold),
        .install_go(install_go),
        .install_line(install_line),
        .lk_valid(lk_valid),
        .lk_install(lk_install),
        .lk_line(lk_line),
        .lk_src(lk_src),
        .lk_slot(lk_slot),
        .lookup_now(lookup_now),
        .lookup_prev(lookup_prev)
    );

    // return crossbar
    wire [3:0] hit_for;
    wire [3:0] fill_select;
    wire [7:0] fill_kind;
    wire [511:0] fill_data;

    top_return_xbar u_return (
        .clk(clk),
        .rst_n(top_rst_n),
        .bank_hit_valid(bank_hit_valid),
        .bank_hit_src(bank_hit_src),
        .bank_slot(bank_slot),
        .bank_data(bank_data),
        .fill_select(fill_select),
        .fill_kind(fill_kind),
        .fill_data(fill_data),
        .hit_for(hit_for),
        .ret_valid(ret_valid),
        .ret_kind(ret_kind),
        .ret_slot(ret_slot),
        .ret_data(ret_data)
    );

    // miss queues, one for each bank
    wire [3:0] miss_pop;
    wire [127:0] miss_head_line;
    wire [7:0] miss_head_src;
    wire [19:0] miss_head_slot;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : miss_bank
            top_miss_queue u_queue (
                .clk(clk),
                .rst_n(top_rst_n),
                .scan_en(scan_en),
                .miss_valid(miss_valid[b]),
                .miss_line(miss_line[34 * b + 2 +: 32]),
                .miss_src(miss_src[2 * b +: 2]),
                .miss_slot(miss_slot[5 * b +: 5]),
                .pop(miss_pop[b]),
                .lookup_now(lookup_now[b]),
                .lookup_prev(lookup_prev[b]),
                .occupied(miss_occupied[b]),
                .head_line(miss_head_line[32 * b +: 32]),
                .head_src(miss_head_src[2 * b +: 2]),
                .head_slot(miss_head_slot[5 * b +: 5]),
                .hold(miss_hold[b])
            );
        end
    endgenerate

    // line-address CAM
    wire [63:0] entry_open;
    wire [2175:0] entry_line;
    wire result_valid;
    wire [1:0] result_slice;
    wire [4:0] result_slot;
    wire [5:0] result_entry;
    wire result_park;
    wire alloc_valid;
    wire [33:0] alloc_line;
    wire add_valid;
    wire [63:0] entry_held;
    wire address_space;

    top_miss_cam u_cam (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .advance(address_space),
        .head_valid(miss_occupied),
        .head_line(miss_head_line),
        .head_src(miss_head_src),
        .head_slot(miss_head_slot),
        .pop(miss_pop),
        .entry_valid(entry_valid),
        .entry_open(entry_open),
        .entry_line(entry_line),
        .busy(cam_busy),
        .result_valid(result_valid),
        .result_slice(result_slice),
        .result_slot(result_slot),
        .result_entry(result_entry),
        .result_park(result_park),
        .alloc_valid(alloc_valid),
        .alloc_line(alloc_line),
        .add_valid(add_valid),
        .held(entry_held)
    );

    assign merge_event = add_valid;
    assign park_event = result_valid & result_park;

    // parked misses and miss responses
    wire [1:0] parked_slice;
    wire [4:0] parked_slot;
    wire wake;
    wire [3:0] response_taken;
    wire [3:0] error_send;
    wire [5:0] lookup_entry;
    wire [3:0] lookup_clear;
    wire [3:0] more_waiting;
    wire [1:0] entries_freed;

    top_ray_table u_rays (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .result_wait(alloc_valid | add_valid),
        .result_park(park_event),
        .result_slice(result_slice),
        .result_slot(result_slot),
        .result_entry(result_entry),
        .wake(wake),
        .parked(parked),
        .parked_slice(parked_slice),
        .parked_slot(parked_slot),
        .lookup_entry(lookup_entry),
        .lookup_clear(lookup_clear),
        .more_waiting(more_waiting)
    );

    top_miss_response u_response (
        .clk(clk),
        .rst_n(top_rst_n),
        .result_valid(result_valid),
        .result_slice(result_slice),
        .result_slot(result_slot),
        .result_entry(result_entry),
        .result_park(result_park),
        .parked(parked),
        .parked_slice(parked_slice),
        .parked_slot(parked_slot),
        .entry_free(~(&entry_valid)),
        .freed(entries_freed),
        .wake(wake),
        .taken(response_taken),
        .error_send(error_send),
        .error_entry(lookup_entry),
        .mrsp_valid(mrsp_valid),
        .mrsp_kind(mrsp_kind),
        .mrsp_slot(mrsp_slot),
        .mrsp_entry(mrsp_entry)
    );

    // fill entries
    wire beat_valid;
    wire beat_good;
    wire [5:0] beat_entry;
    wire [511:0] beat_data;
    wire stored_valid;
    wire stored_good;
    wire [5:0] stored_entry;
    wire install_done;
    wire [5:0] serve_entry;
    wire [63:0] entry_arrived;
    wire [63:0] entry_installed;
    wire [63:0] entry_failed;
    wire [255:0] entry_waiting;

    top_fill_table u_table (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .alloc_valid(alloc_valid),
        .add_valid(add_valid),
        .result_entry(result_entry),
        .held(entry_held),
        .result_slice(result_slice),
        .alloc_line(alloc_line),
        .beat_valid(stored_valid),
        .beat_good(stored_good),
        .beat_entry(stored_entry),
        .install_done(install_done),
        .install_entry(serve_entry),
        .lookup_entry(lookup_entry),
        .lookup_clear(lookup_clear),
        .more_waiting(more_waiting),
        .valid(entry_valid),
        .line(entry_line),
        .open(entry_open),
        .arrived(entry_arrived),
        .installed(entry_installed),
        .failed(entry_failed),
        .waiting(entry_waiting),
        .freed(entries_freed),
        .in_use(entries_in_use)
    );

    assign error_event = beat_valid & ~beat_good;

    // AXI read manager
    wire read_wanted;

    top_axi_read u_axi (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_arid(axi_arid),
        .axi_araddr(axi_araddr),
        .axi_arlen(axi_arlen),
        .axi_arsize(axi_arsize),
        .axi_arburst(axi_arburst),
        .axi_rvalid(axi_rvalid),
        .axi_rready(axi_rready),
        .axi_rid(axi_rid),
        .axi_rdata(axi_rdata),
        .axi_rresp(axi_rresp),
        .request(alloc_valid),
        .request_entry(result_entry),
        .request_line(alloc_line),
        .address_space(address_space),
        .read_wanted(read_wanted),
        .beat_valid(beat_valid),
        .beat_good(beat_good),
        .beat_entry(beat_entry),
        .beat_data(beat_data)
    );

    // installs, deliveries and errors
    wire buffer_read;
    wire [5:0] buffer_read_entry;

    top_fill_scheduler u_scheduler (
        .clk(clk),
        .rst_n(top_rst_n),
        .hit_for(hit_for),
        .lk_install(lk_install),
        .dlv_credit(dlv_credit),
        .response_taken(response_taken),
        .beat_valid(beat_valid),
        .beat_good(beat_good),
        .beat_entry(beat_entry),
        .buffer_busy(stored_valid & stored_good),
        .valid(entry_valid),
        .line(entry_line),
        .arrived(entry_arrived),
        .installed(entry_installed),
        .failed(entry_failed),
        .waiting(entry_waiting),
        .lookup_entry(lookup_entry),
        .lookup_clear(lookup_clear),
        .install_go(install_go),
        .install_line(install_line),
        .install_done(install_done),
        .serve_entry(serve_entry),
        .read(buffer_read),
        .read_entry(buffer_read_entry),
        .read_wanted(read_wanted),
        .error_send(error_send),
        .fill_select(fill_select),
        .fill_kind(fill_kind),
        .dlv_valid(dlv_valid),
        .dlv_entry(dlv_entry),
        .slice_hold(slice_hold)
    );

    // fill buffer, half a line in each SRAM
    wire buffer_ce;
    wire buffer_we;
    wire [5:0] buffer_addr;
    wire [511:0] buffer_wdata;
    wire [511:0] buffer_rdata;

    top_fill_buffer u_fill (
        .clk(clk),
        .rst_n(top_rst_n),
        .beat_valid(beat_valid),
        .beat_good(beat_good),
        .beat_entry(beat_entry),
        .beat_data(beat_data),
        .read(buffer_read),
        .read_entry(buffer_read_entry),
        .stored_valid(stored_valid),
        .stored_good(stored_good),
        .stored_entry(stored_entry),
        .buffer_ce(buffer_ce),
        .buffer_we(buffer_we),
        .buffer_addr(buffer_addr),
        .buffer_wdata(buffer_wdata),
        .buffer_rdata(buffer_rdata),
        .fill_data(fill_data)
    );

    sram_64x256 u_fill_lo (
        .clk(clk),
        .scan_en(scan_en),
        .ce(buffer_ce),
        .we(buffer_we),
        .addr(buffer_addr),
        .wdata(buffer_wdata[255:0]),
        .rdata(buffer_rdata[255:0])
    );

    sram_64x256 u_fill_hi (
        .clk(clk),
        .scan_en(scan_en),
        .ce(buffer_ce),
        .we(buffer_we),
        .addr(buffer_addr),
        .wdata(buffer_wdata[511:256]),
        .rdata(buffer_rdata[511:256])
    );

    // slices
    traversal_slice u_slice0 (
        .clk(clk),
        .rst_n(slice_rst_n),
        .link_up(link_up),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:0]),
        .scan_out(scan_out[7:0]),
        .bt_line_valid(bt0_line_valid),
        .bt_line_ready(bt0_line_ready),
        .bt_line_slot(bt0_line_slot),
        .bt_line_ray(bt0_line_ray),
        .bt_line_data(bt0_line_data),
        .bt_hit_valid(bt0_hit_valid),
        .bt_hit_ready(bt0_hit_ready),
        .bt_hit_slot(bt0_hit_slot),
        .bt_hit_mask(bt0_hit_mask),
        .bt_hit_key(bt0_hit_key),
        .bt_hit_node(bt0_hit_node),
        .start_valid(start_valid[0]),
        .start_ray(start_ray),
        .start_treelet(start_treelet),
        .start_root(start_root),
        .start_credit(start_credit[0]),
        .done_valid(done_valid[0]),
        .done_ray(done_ray[9:0]),
        .done_status(done_status[1:0]),
        .done_credit(done_credit[0]),
        .leaf_valid(leaf_valid[0]),
        .leaf_ray(leaf_ray[9:0]),
        .leaf_line(leaf_line[33:0]),
        .leaf_count(leaf_count[1:0]),
        .leaf_credit(leaf_credit[0]),
        .tl_req_valid(tl_req_valid[0]),
        .tl_req_treelet(tl_req_treelet[6:0]),
        .tl_req_slot(tl_req_slot[4:0]),
        .tl_req_credit(tl_req_credit[0]),
        .tl_rsp_valid(tl_rsp_valid[0]),
        .tl_rsp_slot(tl_rsp_slot),
        .tl_rsp_base(tl_rsp_base),
        .tl_rsp_ok(tl_rsp_ok),
        .req_valid(req_valid[0]),
        .req_line(req_line[33:0]),
        .req_slot(req_slot[4:0]),
        .req_credit(req_credit[3:0]),
        .lk_valid(lk_valid[0]),
        .lk_install(lk_install[0]),
        .lk_line(lk_line[33:0]),
        .lk_src(lk_src[1:0]),
        .lk_slot(lk_slot[4:0]),
        .bank_hit_valid(bank_hit_valid[0]),
        .bank_hit_src(bank_hit_src[1:0]),
        .miss_valid(miss_valid[0]),
        .miss_line(miss_line[33:0]),
        .miss_src(miss_src[1:0]),
        .miss_slot(miss_slot[4:0]),
        .bank_valid(),
        .bank_src(),
        .bank_slot(bank_slot[4:0]),
        .bank_data(bank_data[511:0]),
        .ret_valid(ret_valid[0]),
        .ret_kind(ret_kind[1:0]),
        .ret_slot(ret_slot[4:0]),
        .ret_data(ret_data[511:0]),
        .dlv_valid(dlv_valid[0]),
        .dlv_entry(dlv_entry[5:0]),
        .mrsp_valid(mrsp_valid[0]),
        .mrsp_kind(mrsp_kind[1:0]),
        .mrsp_slot(mrsp_slot[4:0]),
        .mrsp_entry(mrsp_entry[5:0]),
        .dlv_credit(dlv_credit[0]),
        .inv_start(inv_start),
        .inv_busy(inv_busy[0]),
        .overflow_event(overflow_event[0])
    );

    traversal_slice u_slice1 (
        .clk(clk),
        .rst_n(slice_rst_n),
        .link_up(link_up),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[15:8]),
        .scan_out(scan_out[15:8]),
        .bt_line_valid(bt1_line_valid),
        .bt_line_ready(bt1_line_ready),
        .bt_line_slot(bt1_line_slot),
        .bt_line_ray(bt1_line_ray),
        .bt_line_data(bt1_line_data),
        .bt_hit_valid(bt1_hit_valid),
        .bt_hit_ready(bt1_hit_ready),
        .bt_hit_slot(bt1_hit_slot),
        .bt_hit_mask(bt1_hit_mask),
        .bt_hit_key(bt1_hit_key),
        .bt_hit_node(bt1_hit_node),
        .start_valid(start_valid[1]),
        .start_ray(start_ray),
        .start_treelet(start_treelet),
        .start_root(start_root),
        .start_credit(start_credit[1]),
        .done_valid(done_valid[1]),
        .done_ray(done_ray[19:10]),
        .done_status(done_status[3:2]),
        .done_credit(done_credit[1]),
        .leaf_valid(leaf_valid[1]),
        .leaf_ray(leaf_ray[19:10]),
        .leaf_line(leaf_line[67:34]),
        .leaf_count(leaf_count[3:2]),
        .leaf_credit(leaf_credit[1]),
        .tl_req_valid(tl_req_valid[1]),
        .tl_req_treelet(tl_req_treelet[13:7]),
        .tl_req_slot(tl_req_slot[9:5]),
        .tl_req_credit(tl_req_credit[1]),
        .tl_rsp_valid(tl_rsp_valid[1]),
        .tl_rsp_slot(tl_rsp_slot),
        .tl_rsp_base(tl_rsp_base),
        .tl_rsp_ok(tl_rsp_ok),
        .req_valid(req_valid[1]),
        .req_line(req_line[67:34]),
        .req_slot(req_slot[9:5]),
        .req_credit(req_credit[7:4]),
        .lk_valid(lk_valid[1]),
        .lk_install(lk_install[1]),
        .lk_line(lk_line[67:34]),
        .lk_src(lk_src[3:2]),
        .lk_slot(lk_slot[9:5]),
        .bank_hit_valid(bank_hit_valid[1]),
        .bank_hit_src(bank_hit_src[3:2]),
        .miss_valid(miss_valid[1]),
        .miss_line(miss_line[67:34]),
        .miss_src(miss_src[3:2]),
        .miss_slot(miss_slot[9:5]),
        .bank_valid(),
        .bank_src(),
        .bank_slot(bank_slot[9:5]),
        .bank_data(bank_data[1023:512]),
        .ret_valid(ret_valid[1]),
        .ret_kind(ret_kind[3:2]),
        .ret_slot(ret_slot[9:5]),
        .ret_data(ret_data[1023:512]),
        .dlv_valid(dlv_valid[1]),
        .dlv_entry(dlv_entry[11:6]),
        .mrsp_valid(mrsp_valid[1]),
        .mrsp_kind(mrsp_kind[3:2]),
        .mrsp_slot(mrsp_slot[9:5]),
        .mrsp_entry(mrsp_entry[11:6]),
        .dlv_credit(dlv_credit[1]),
        .inv_start(inv_start),
        .inv_busy(inv_busy[1]),
        .overflow_event(overflow_event[1])
    );

    traversal_slice u_slice2 (
        .clk(clk),
        .rst_n(slice_rst_n),
        .link_up(link_up),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[23:16]),
        .scan_out(scan_out[23:16]),
        .bt_line_valid(bt2_line_valid),
        .bt_line_ready(bt2_line_ready),
        .bt_line_slot(bt2_line_slot),
        .bt_line_ray(bt2_line_ray),
        .bt_line_data(bt2_line_data),
        .bt_hit_valid(bt2_hit_valid),
        .bt_hit_ready(bt2_hit_ready),
        .bt_hit_slot(bt2_hit_slot),
        .bt_hit_mask(bt2_hit_mask),
        .bt_hit_key(bt2_hit_key),
        .bt_hit_node(bt2_hit_node),
        .start_valid(start_valid[2]),
        .start_ray(start_ray),
        .start_treelet(start_treelet),
        .start_root(start_root),
        .start_credit(start_credit[2]),
        .done_valid(done_valid[2]),
        .done_ray(done_ray[29:20]),
        .done_status(done_status[5:4]),
        .done_credit(done_credit[2]),
        .leaf_valid(leaf_valid[2]),
        .leaf_ray(leaf_ray[29:20]),
        .leaf_line(leaf_line[101:68]),
        .leaf_count(leaf_count[5:4]),
        .leaf_credit(leaf_credit[2]),
        .tl_req_valid(tl_req_valid[2]),
        .tl_req_treelet(tl_req_treelet[20:14]),
        .tl_req_slot(tl_req_slot[14:10]),
        .tl_req_credit(tl_req_credit[2]),
        .tl_rsp_valid(tl_rsp_valid[2]),
        .tl_rsp_slot(tl_rsp_slot),
        .tl_rsp_base(tl_rsp_base),
        .tl_rsp_ok(tl_rsp_ok),
        .req_valid(req_valid[2]),
        .req_line(req_line[101:68]),
        .req_slot(req_slot[14:10]),
        .req_credit(req_credit[11:8]),
        .lk_valid(lk_valid[2]),
        .lk_install(lk_install[2]),
        .lk_line(lk_line[101:68]),
        .lk_src(lk_src[5:4]),
        .lk_slot(lk_slot[14:10]),
        .bank_hit_valid(bank_hit_valid[2]),
        .bank_hit_src(bank_hit_src[5:4]),
        .miss_valid(miss_valid[2]),
        .miss_line(miss_line[101:68]),
        .miss_src(miss_src[5:4]),
        .miss_slot(miss_slot[14:10]),
        .bank_valid(),
        .bank_src(),
        .bank_slot(bank_slot[14:10]),
        .bank_data(bank_data[1535:1024]),
        .ret_valid(ret_valid[2]),
        .ret_kind(ret_kind[5:4]),
        .ret_slot(ret_slot[14:10]),
        .ret_data(ret_data[1535:1024]),
        .dlv_valid(dlv_valid[2]),
        .dlv_entry(dlv_entry[17:12]),
        .mrsp_valid(mrsp_valid[2]),
        .mrsp_kind(mrsp_kind[5:4]),
        .mrsp_slot(mrsp_slot[14:10]),
        .mrsp_entry(mrsp_entry[17:12]),
        .dlv_credit(dlv_credit[2]),
        .inv_start(inv_start),
        .inv_busy(inv_busy[2]),
        .overflow_event(overflow_event[2])
    );

    traversal_slice u_slice3 (
        .clk(clk),
        .rst_n(slice_rst_n),
        .link_up(link_up),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[31:24]),
        .scan_out(scan_out[31:24]),
        .bt_line_valid(bt3_line_valid),
        .bt_line_ready(bt3_line_ready),
        .bt_line_slot(bt3_line_slot),
        .bt_line_ray(bt3_line_ray),
        .bt_line_data(bt3_line_data),
        .bt_hit_valid(bt3_hit_valid),
        .bt_hit_ready(bt3_hit_ready),
        .bt_hit_slot(bt3_hit_slot),
        .bt_hit_mask(bt3_hit_mask),
        .bt_hit_key(bt3_hit_key),
        .bt_hit_node(bt3_hit_node),
        .start_valid(start_valid[3]),
        .start_ray(start_ray),
        .start_treelet(start_treelet),
        .start_root(start_root),
        .start_credit(start_credit[3]),
        .done_valid(done_valid[3]),
        .done_ray(done_ray[39:30]),
        .done_status(done_status[7:6]),
        .done_credit(done_credit[3]),
        .leaf_valid(leaf_valid[3]),
        .leaf_ray(leaf_ray[39:30]),
        .leaf_line(leaf_line[135:102]),
        .leaf_count(leaf_count[7:6]),
        .leaf_credit(leaf_credit[3]),
        .tl_req_valid(tl_req_valid[3]),
        .tl_req_treelet(tl_req_treelet[27:21]),
        .tl_req_slot(tl_req_slot[19:15]),
        .tl_req_credit(tl_req_credit[3]),
        .tl_rsp_valid(tl_rsp_valid[3]),
        .tl_rsp_slot(tl_rsp_slot),
        .tl_rsp_base(tl_rsp_base),
        .tl_rsp_ok(tl_rsp_ok),
        .req_valid(req_valid[3]),
        .req_line(req_line[135:102]),
        .req_slot(req_slot[19:15]),
        .req_credit(req_credit[15:12]),
        .lk_valid(lk_valid[3]),
        .lk_install(lk_install[3]),
        .lk_line(lk_line[135:102]),
        .lk_src(lk_src[7:6]),
        .lk_slot(lk_slot[19:15]),
        .bank_hit_valid(bank_hit_valid[3]),
        .bank_hit_src(bank_hit_src[7:6]),
        .miss_valid(miss_valid[3]),
        .miss_line(miss_line[135:102]),
        .miss_src(miss_src[7:6]),
        .miss_slot(miss_slot[19:15]),
        .bank_valid(),
        .bank_src(),
        .bank_slot(bank_slot[19:15]),
        .bank_data(bank_data[2047:1536]),
        .ret_valid(ret_valid[3]),
        .ret_kind(ret_kind[7:6]),
        .ret_slot(ret_slot[19:15]),
        .ret_data(ret_data[2047:1536]),
        .dlv_valid(dlv_valid[3]),
        .dlv_entry(dlv_entry[23:18]),
        .mrsp_valid(mrsp_valid[3]),
        .mrsp_kind(mrsp_kind[7:6]),
        .mrsp_slot(mrsp_slot[19:15]),
        .mrsp_entry(mrsp_entry[23:18]),
        .dlv_credit(dlv_credit[3]),
        .inv_start(inv_start),
        .inv_busy(inv_busy[3]),
        .overflow_event(overflow_event[3])
    );

endmodule
