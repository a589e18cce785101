module dma_translator #(
    parameter RINGS = 48
) (
    input          clk,
    input          rst_n,
    input          cfg_clk,
    input          cfg_rst_n,

    input          xhc0_req_valid,
    output         xhc0_req_ready,
    input  [111:0] xhc0_req_data,
    input          xhc1_req_valid,
    output         xhc1_req_ready,
    input  [111:0] xhc1_req_data,
    input          xhc2_req_valid,
    output         xhc2_req_ready,
    input  [111:0] xhc2_req_data,
    input          xhc3_req_valid,
    output         xhc3_req_ready,
    input  [111:0] xhc3_req_data,

    output         axi_arvalid,
    input          axi_arready,
    output [7:0]   axi_arid,
    output [63:0]  axi_araddr,
    output [7:0]   axi_arlen,
    output [2:0]   axi_arsize,
    output [1:0]   axi_arburst,
    output         axi_arlock,
    output [3:0]   axi_arcache,
    output [2:0]   axi_arprot,
    output [3:0]   axi_arqos,
    output [16:0]  axi_aruser,

    output         axi_awvalid,
    input          axi_awready,
    output [7:0]   axi_awid,
    output [63:0]  axi_awaddr,
    output [7:0]   axi_awlen,
    output [2:0]   axi_awsize,
    output [1:0]   axi_awburst,
    output         axi_awlock,
    output [3:0]   axi_awcache,
    output [2:0]   axi_awprot,
    output [3:0]   axi_awqos,
    output [16:0]  axi_awuser,

    output         iommu_req_valid,
    input          iommu_req_ready,
    output [63:0]  iommu_req_data,
    output         iommu_invalidate_done,
    output [4:0]   iommu_invalidate_tag,
    input          iommu_cpl_valid,
    output         iommu_cpl_ready,
    input  [95:0]  iommu_cpl_data,

    input          cfg_in_valid,
    input  [15:0]  cfg_in_data,
    output         cfg_out_valid,
    output [15:0]  cfg_out_data,

    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    localparam RING_BITS = (RINGS > 64) ? 7 : 6;

    // resets
    wire core_rst_n;
    wire node_rst_n;

    reset_sync #(.SYNC_ASSERT(1)) core_reset (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    reset_sync node_reset (
        .clk(cfg_clk),
        .rst_n_in(cfg_rst_n),
        .test_mode(test_mode),
        .rst_n_out(node_rst_n)
    );

    // configuration ring and registers
    wire        access_req;
    wire        access_write;
    wire [15:0] access_address;
    wire [31:0] access_wdata;
    wire        access_ack;
    wire [31:0] access_rdata;
    wire        access_error;

    cfg_node node (
        .cfg_clk(cfg_clk),
        .cfg_rst_n(node_rst_n),
        .cfg_in_valid(cfg_in_valid),
        .cfg_in_data(cfg_in_data),
        .cfg_out_valid(cfg_out_valid),
        .cfg_out_data(cfg_out_data),
        .access_req(access_req),
        .access_write(access_write),
        .access_address(access_address),
        .access_wdata(access_wdata),
        .access_ack(access_ack),
        .access_rdata(access_rdata),
        .access_error(access_error)
    );

    wire        ctx_req;
    wire        ctx_write;
    wire [1:0]  ctx_controller;
    wire [7:0]  ctx_slot;
    wire [31:0] ctx_wdata;
    wire        ctx_ack;
    wire [31:0] ctx_rdata;

    wire [6:0]  released_ring;
    wire        released_dir;
    wire        released_strobe;
    wire        clearing;
    wire        inval_busy;
    wire        protocol_error;
    wire        hit_event;
    wire        miss_event;
    wire        xlate_req_event;
    wire        xlate_fail_event;
    // revision B0's sticky status bit is set by this event (eco_hook_status)
    (* keep *) wire hook_unsupported_event;
    wire        read_accepted;
    wire        write_accepted;

    csr registers (
        .clk(clk),
        .rst_n(core_rst_n),
        .access_req(access_req),
        .access_write(access_write),
        .access_address(access_address),
        .access_wdata(access_wdata),
        .access_ack(access_ack),
        .access_rdata(access_rdata),
        .access_error(access_error),
        .ctx_req(ctx_req),
        .ctx_write(ctx_write),
        .ctx_controller(ctx_controller),
        .ctx_slot(ctx_slot),
        .ctx_wdata(ctx_wdata),
        .ctx_ack(ctx_ack),
        .ctx_rdata(ctx_rdata),
        .released_ring(released_ring),
        .released_dir(released_dir),
        .released_strobe(released_strobe),
        .sweep_busy(clearing),
        .inval_busy(inval_busy),
        .protocol_error(protocol_error),
        .hit_event(hit_event),
        .miss_event(miss_event),
        .xlate_req_event(xlate_req_event),
        .xlate_fail_event(xlate_fail_event),
        .unsupported_event(hook_unsupported_event),
        .inval_event(iommu_invalidate_done),
        .issue_events({write_accepted, read_accepted})
    );

    // controller ports
    wire [7:0]          clear_index;
    wire [3:0]          port_valid = {xhc3_req_valid, xhc2_req_valid, xhc1_req_valid, xhc0_req_valid};
    wire [4 * 109 - 1:0] port_data = {xhc3_req_data[108:0], xhc2_req_data[108:0], xhc1_req_data[108:0], xhc0_req_data[108:0]};
    wire [3:0]          port_ready;
    wire [3:0]          head_valid;
    wire [4 * 109 - 1:0] head_data;
    wire [3:0]          pop;
    wire [4 * 25 - 1:0] head_context;
    wire [4 * 32 - 1:0] context_data;
    wire [3:0]          port_ack;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : ports
            xhc_port port (
                .clk(clk),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .clearing(clearing),
                .clear_index(clear_index),
                .req_valid(port_valid[c]),
                .req_ready(port_ready[c]),
                .req_data(port_data[c * 109 +: 109]),
                .head_valid(head_valid[c]),
                .head_data(head_data[c * 109 +: 109]),
                .pop(pop[c]),
                .head_context(head_context[c * 25 +: 25]),
                .context_data(context_data[c * 32 +: 32]),
                .access_select(ctx_req & (ctx_controller == c)),
                .access_write(ctx_write),
                .access_slot(ctx_slot),
                .access_wdata(ctx_wdata),
                .access_ack(port_ack[c])
            );
        end
    endgenerate

    assign xhc0_req_ready = port_ready[0];
    assign xhc1_req_ready = port_ready[1];
    assign xhc2_req_ready = port_ready[2];
    assign xhc3_req_ready = port_ready[3];
    assign ctx_ack = |port_ack;
    assign ctx_rdata = context_data[ctx_controller * 32 +: 32];

    // shared buses of the ring slices
    wire                   pick_valid;
    wire [RING_BITS - 1:0] pick_ring;
    wire                   enq_valid;
    wire [RING_BITS - 1:0] enq_ring;
    wire                   enq_alloc;
    wire [14:0]            enq_key;
    wire [7:0]             enq_entry;
    wire                   enq_dir;
    wire                   s3_valid;
    wire [RING_BITS - 1:0] s3_ring;
    wire [7:0]             s3_entry;
    wire                   s3_dir;
    wire [1:0]             s3_controller;
    wire                   s3_replay;
    wire [3:0]             s3_wait;
    wire [7:0]             refresh_entry;
    wire                   refresh_dir;
    wire                   restore_valid;
    wire [RING_BITS - 1:0] restore_ring;
    wire [7:0]             restore_entry;
    wire                   restore_dir;
    wire [7:0]             restore_successor_entry;
    wire                   restore_successor_dir;
    wire                   restore_queued;
    wire [3:0]             restore_wait;
    wire                   final_valid;
    wire [RING_BITS - 1:0] final_ring;
    wire [7:0]             final_entry;
    wire [1:0]             final_controller;
    wire                   release_valid;
    wire [RING_BITS - 1:0] release_ring;
    wire                   release_queued;
    wire [3:0]             release_entry;
    wire                   arb_valid;
    wire [14:0]            arb_key;
    wire [1:0]             credit_ok;
    wire [1:0]             release_credit;
    wire [15:0]            done_mask;
    wire [127:0]           read_data;

    wire [RINGS - 1:0]     slice_ready;
    wire [RINGS - 1:0]     slice_picked;
    wire [RINGS - 1:0]     slice_picking;
    wire [RINGS - 1:0]     slice_match;
    wire [RINGS - 1:0]     slice_valid;
    wire [RINGS * 2 - 1:0] slice_controller;
    wire [RINGS * 8 - 1:0] slice_head;
    wire [RINGS - 1:0]     slice_head_dir;
    wire [RINGS * 8 - 1:0] slice_tail;
    wire [RINGS - 1:0]     slice_occupied;
    wire [RINGS - 1:0]     slice_pending;
    wire                   final_last;
    wire [RINGS - 1:0]     slice_replay;
    wire [RINGS * 4 - 1:0] slice_wait;
    wire [RINGS - 1:0]     slice_candidate;
    wire [RINGS - 1:0]     slice_head_credit;
    wire [RINGS - 1:0]     slice_released;

    intake #(.RINGS(RINGS), .RING_BITS(RING_BITS)) intake_unit (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_context(head_context),
        .pop(pop),
        .arb_valid(arb_valid),
        .arb_key(arb_key),
        .slice_match(slice_match),
        .slice_valid(slice_valid),
        .slice_tail(slice_tail),
        .slice_occupied(slice_occupied),
        .slice_head(slice_head),
        .slice_released(|slice_released),
        .enq_valid(enq_valid),
        .enq_ring(enq_ring),
        .enq_alloc(enq_alloc),
        .enq_key(enq_key),
        .enq_entry(enq_entry),
        .enq_dir(enq_dir),
        .slice_picked(slice_picked),
        .s3_valid(s3_valid),
        .s3_entry(s3_entry),
        .refresh_entry(refresh_entry),
        .refresh_dir(refresh_dir),
        .read_data(read_data),
        .final_valid(final_valid),
        .final_controller(final_controller),
        .final_entry(final_entry)
    );

    genvar r;
    generate
        for (r = 0; r < RINGS; r = r + 1) begin : slices
            ring_slice #(.INDEX(r), .RING_BITS(RING_BITS)) slice (
                .clk(clk),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .pick_valid(pick_valid),
                .pick_ring(pick_ring),
                .enq_valid(enq_valid),
                .enq_ring(enq_ring),
                .enq_alloc(enq_alloc),
                .enq_key(enq_key),
                .enq_entry(enq_entry),
                .enq_dir(enq_dir),
                .refresh_entry(refresh_entry),
                .refresh_dir(refresh_dir),
                .restore_valid(restore_valid),
                .restore_ring(restore_ring),
                .restore_entry(restore_entry),
                .restore_dir(restore_dir),
                .restore_successor_entry(restore_successor_entry),
                .restore_successor_dir(restore_successor_dir),
                .restore_queued(restore_queued),
                .restore_wait(restore_wait),
                .final_valid(final_valid),
                .final_ring(final_ring),
                .final_last(final_last),
                .release_valid(release_valid),
                .release_ring(release_ring),
                .release_queued(release_queued),
                .release_entry(release_entry),
                .arb_valid(arb_valid),
                .arb_key(arb_key),
                .credit_ok(credit_ok),
                .release_credit(release_credit),
                .done_mask(done_mask),
                .ready(slice_ready[r]),
                .picked(slice_picked[r]),
                .picking(slice_picking[r]),
                .match(slice_match[r]),
                .valid(slice_valid[r]),
                .controller(slice_controller[r * 2 +: 2]),
                .head(slice_head[r * 8 +: 8]),
                .head_dir(slice_head_dir[r]),
                .tail(slice_tail[r * 8 +: 8]),
                .occupied(slice_occupied[r]),
                .pending(slice_pending[r]),
                .replay(slice_replay[r]),
                .wait_entry(slice_wait[r * 4 +: 4]),
                .release_candidate(slice_candidate[r]),
                .head_credit(slice_head_credit[r]),
                .released(slice_released[r])
            );
        end
    endgenerate

    // pick
    wire       slot_wanted;
    wire       release_allowed;
    wire [3:0] read_occupancy;
    wire [3:0] write_occupancy;
    wire [2:0] later_valid;
    wire [2:0] later_dir;

    scheduler #(.RINGS(RINGS), .RING_BITS(RING_BITS)) scheduler_unit (
        .clk(clk),
        .rst_n(core_rst_n),
        .slice_ready(slice_ready),
        .slice_picking(slice_picking),
        .slice_head(slice_head),
        .slice_head_dir(slice_head_dir),
        .slice_controller(slice_controller),
        .slice_replay(slice_replay),
        .slice_wait(slice_wait),
        .slot_wanted(slot_wanted),
        .released_ring(released_ring[RING_BITS - 1:0]),
        .release_allowed(release_allowed),
        .restore_valid(restore_valid),
        .restore_ring(restore_ring),
        .read_occupancy(read_occupancy),
        .write_occupancy(write_occupancy),
        .later_valid(later_valid),
        .later_dir(later_dir),
        .pick_valid(pick_valid),
        .pick_ring(pick_ring),
        .credit_ok(credit_ok),
        .release_credit(release_credit),
        .s3_valid(s3_valid),
        .s3_ring(s3_ring),
        .s3_entry(s3_entry),
        .s3_dir(s3_dir),
        .s3_controller(s3_controller),
        .s3_replay(s3_replay),
        .s3_wait(s3_wait)
    );

    // cache lookup
    wire        fill_valid;
    wire [7:0]  fill_set;
    wire [33:0] fill_tag;
    wire [63:0] fill_data;
    wire        fill_taken;
    wire        fill_pending_any;
    wire        sweep_valid;
    wire        sweep_read;
    wire [7:0]  sweep_set;
    wire [7:0]  sweep_mask;
    wire [1:0]  sweep_scope;
    wire [4:0]  sweep_function;
    wire [27:0] sweep_tag;
    wire        sweep_taken;
    wire        sweep_result_valid;
    wire [7:0]  sweep_result;
    wire [7:0]  sweep_result_set;
    wire        replay_usable;
    wire        replay_ok;
    wire        replay_read;
    wire        replay_write;
    wire [51:0] replay_page;
    wire        miss_queued;
    wire [3:0]  miss_wait;
    wire        issue_valid;
    wire        issue_dir;
    wire [113:0] issue_payload;
    wire        s6_valid;
    wire        s6_replay;
    wire [3:0]  s6_wait;
    wire        miss_valid;
    wire [4:0]  miss_function;
    wire [35:0] miss_page;
    wire        miss_dir;
    wire [15:0] miss_requester;

    lookup #(.RINGS(RINGS), .RING_BITS(RING_BITS)) lookup_unit (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .clearing(clearing),
        .clear_index(clear_index),
        .s3_valid(s3_valid),
        .s3_ring(s3_ring),
        .s3_entry(s3_entry),
        .s3_dir(s3_dir),
        .s3_controller(s3_controller),
        .s3_replay(s3_replay),
        .s3_wait(s3_wait),
        .read_data(read_data),
        .fill_valid(fill_valid),
        .fill_set(fill_set),
        .fill_tag(fill_tag),
        .fill_data(fill_data),
        .fill_taken(fill_taken),
        .sweep_valid(sweep_valid),
        .sweep_read(sweep_read),
        .sweep_set(sweep_set),
        .sweep_mask(sweep_mask),
        .sweep_scope(sweep_scope),
        .sweep_function(sweep_function),
        .sweep_tag(sweep_tag),
        .sweep_taken(sweep_taken),
        .sweep_result_valid(sweep_result_valid),
        .sweep_result(sweep_result),
        .sweep_result_set(sweep_result_set),
        .replay_usable(replay_usable),
        .replay_ok(replay_ok),
        .replay_read(replay_read),
        .replay_write(replay_write),
        .replay_page(replay_page),
        .miss_queued(miss_queued),
        .miss_wait(miss_wait),
        .later_valid(later_valid),
        .later_dir(later_dir),
        .restore_valid(restore_valid),
        .restore_ring(restore_ring),
        .restore_entry(restore_entry),
        .restore_dir(restore_dir),
        .restore_successor_entry(restore_successor_entry),
        .restore_successor_dir(restore_successor_dir),
        .restore_queued(restore_queued),
        .restore_wait(restore_wait),
        .final_valid(final_valid),
        .final_ring(final_ring),
        .final_entry(final_entry),
        .final_controller(final_controller),
        .final_last(final_last),
        .slice_head(slice_head),
        .slice_head_dir(slice_head_dir),
        .slice_tail(slice_tail),
        .slice_pending(slice_pending),
        .enq_entry(enq_entry),
        .enq_dir(enq_dir),
        .issue_valid(issue_valid),
        .issue_dir(issue_dir),
        .issue_payload(issue_payload),
        .s6_valid(s6_valid),
        .s6_replay(s6_replay),
        .s6_wait(s6_wait),
        .miss_valid(miss_valid),
        .miss_function(miss_function),
        .miss_page(miss_page),
        .miss_dir(miss_dir),
        .miss_requester(miss_requester),
        .hit_event(hit_event),
        .miss_event(miss_event)
    );

    // misses and completions
    wire        inval_start;
    wire [4:0]  inval_tag;
    wire [1:0]  inval_scope;
    wire [4:0]  inval_function;
    wire [35:0] inval_page;
    wire        clear_valid;
    wire [1:0]  clear_scope;
    wire [4:0]  clear_function;
    wire [35:0] clear_page;
    wire        clear_taken;

    miss_tracker #(.RINGS(RINGS), .RING_BITS(RING_BITS)) tracker_unit (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .clearing(clearing),
        .inval_busy(inval_busy),
        .iommu_cpl_valid(iommu_cpl_valid),
        .iommu_cpl_ready(iommu_cpl_ready),
        .iommu_cpl_data(iommu_cpl_data),
        .iommu_req_valid(iommu_req_valid),
        .iommu_req_ready(iommu_req_ready),
        .iommu_req_data(iommu_req_data),
        .inval_start(inval_start),
        .inval_tag(inval_tag),
        .inval_scope(inval_scope),
        .inval_function(inval_function),
        .inval_page(inval_page),
        .clear_valid(clear_valid),
        .clear_scope(clear_scope),
        .clear_function(clear_function),
        .clear_page(clear_page),
        .clear_taken(clear_taken),
        .s6_valid(s6_valid),
        .s6_replay(s6_replay),
        .s6_wait(s6_wait),
        .s6_ring(restore_ring),
        .miss_valid(miss_valid),
        .miss_function(miss_function),
        .miss_page(miss_page),
        .miss_dir(miss_dir),
        .miss_requester(miss_requester),
        .replay_usable(replay_usable),
        .replay_ok(replay_ok),
        .replay_read(replay_read),
        .replay_write(replay_write),
        .replay_page(replay_page),
        .miss_queued(miss_queued),
        .miss_wait(miss_wait),
        .fill_valid(fill_valid),
        .fill_set(fill_set),
        .fill_tag(fill_tag),
        .fill_data(fill_data),
        .fill_taken(fill_taken),
        .fill_pending_any(fill_pending_any),
        .done_mask(done_mask),
        .slice_candidate(slice_candidate),
        .slice_head_credit(slice_head_credit),
        .slice_head_dir(slice_head_dir),
        .release_allowed(release_allowed),
        .release_valid(release_valid),
        .release_ring(release_ring),
        .release_queued(release_queued),
        .release_entry(release_entry),
        .released_strobe(released_strobe),
        .released_ring(released_ring),
        .released_dir(released_dir),
        .xlate_req_event(xlate_req_event),
        .xlate_fail_event(xlate_fail_event),
        .unsupported_event(hook_unsupported_event),
        .protocol_error(protocol_error)
    );

    // invalidation and clearing sweeps
    invalidate invalidate_unit (
        .clk(clk),
        .rst_n(core_rst_n),
        .clearing(clearing),
        .clear_index(clear_index),
        .start(inval_start),
        .start_tag(inval_tag),
        .start_scope(inval_scope),
        .start_function(inval_function),
        .start_page(inval_page),
        .fill_pending_any(fill_pending_any),
        .slot_wanted(slot_wanted),
        .sweep_valid(sweep_valid),
        .sweep_read(sweep_read),
        .sweep_set(sweep_set),
        .sweep_mask(sweep_mask),
        .sweep_scope(sweep_scope),
        .sweep_function(sweep_function),
        .sweep_tag(sweep_tag),
        .sweep_taken(sweep_taken),
        .sweep_result_valid(sweep_result_valid),
        .sweep_result(sweep_result),
        .sweep_result_set(sweep_result_set),
        .clear_valid(clear_valid),
        .clear_scope(clear_scope),
        .clear_function(clear_function),
        .clear_page(clear_page),
        .clear_taken(clear_taken),
        .read_occupancy(read_occupancy),
        .write_occupancy(write_occupancy),
        .read_accepted(read_accepted),
        .write_accepted(write_accepted),
        .busy(inval_busy),
        .done(iommu_invalidate_done),
        .done_tag(iommu_invalidate_tag)
    );

    // address channels
    wire [113:0] read_payload;
    wire [113:0] write_payload;

    egress egress_unit (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .issue_valid(issue_valid),
        .issue_dir(issue_dir),
        .issue_payload(issue_payload),
        .read_valid(axi_arvalid),
        .read_ready(axi_arready),
        .read_payload(read_payload),
        .write_valid(axi_awvalid),
        .write_ready(axi_awready),
        .write_payload(write_payload),
        .read_occupancy(read_occupancy),
        .write_occupancy(write_occupancy),
        .read_accepted(read_accepted),
        .write_accepted(write_accepted)
    );

    assign {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot, axi_arqos, axi_aruser} = read_payload;
    assign {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awqos, axi_awuser} = write_payload;

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
