module miss_tracker #(
    parameter RINGS = 64,
    parameter RING_BITS = 6
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,
    input                      clearing,
    input                      inval_busy,

    input                      iommu_cpl_valid,
    output                     iommu_cpl_ready,
    input  [95:0]              iommu_cpl_data,

    output                     iommu_req_valid,
    input                      iommu_req_ready,
    output [63:0]              iommu_req_data,

    output                     inval_start,
    output [4:0]               inval_tag,
    output [1:0]               inval_scope,
    output [4:0]               inval_function,
    output [35:0]              inval_page,

    input                      clear_valid,
    input  [1:0]               clear_scope,
    input  [4:0]               clear_function,
    input  [35:0]              clear_page,
    output                     clear_taken,

    input                      s6_valid,
    input                      s6_replay,
    input  [3:0]               s6_wait,
    input  [RING_BITS - 1:0]   s6_ring,
    input                      miss_valid,
    input  [4:0]               miss_function,
    input  [35:0]              miss_page,
    input                      miss_dir,
    input  [15:0]              miss_requester,
    output                     replay_usable,
    output                     replay_ok,
    output                     replay_read,
    output                     replay_write,
    output [51:0]              replay_page,
    output                     miss_queued,
    output [3:0]               miss_wait,

    output                     fill_valid,
    output [7:0]               fill_set,
    output [33:0]              fill_tag,
    output [63:0]              fill_data,
    input                      fill_taken,
    output                     fill_pending_any,

    output [15:0]              done_mask,
    input  [RINGS - 1:0]       slice_candidate,
    input  [RINGS - 1:0]       slice_head_credit,
    input  [RINGS - 1:0]       slice_head_dir,
    input                      release_allowed,
    output                     release_valid,
    output [RING_BITS - 1:0]   release_ring,
    output                     release_queued,
    output [3:0]               release_entry,

    output                     released_strobe,
    output [6:0]               released_ring,
    output                     released_dir,
    output                     xlate_req_event,
    output                     xlate_fail_event,
    output                     unsupported_event,
    output                     protocol_error
);

    localparam [31:0] RING_COUNT = RINGS - 1;
    localparam [RING_BITS - 1:0] LAST_RING = RING_COUNT[RING_BITS - 1:0];
    localparam FREE = 2'd0;
    localparam RESERVED = 2'd1;
    localparam PENDING = 2'd2;
    localparam DONE = 2'd3;

    reg [31:0]      state;
    reg [15:0]      sent;
    reg [15:0]      fill_pending;
    reg [15:0]      cleared;
    wire [15:0]     success;
    wire [15:0]     read_permitted;
    wire [15:0]     write_permitted;
    wire [16 * 52 - 1:0] physical_page;
    wire [16 * 5 - 1:0]  guest_function;
    wire [16 * 36 - 1:0] guest_page;
    wire [15:0]     direction;
    wire [16 * 16 - 1:0] requester;
    reg [16 * 7 - 1:0]  waiters;

    reg             cpl_ready;
    reg             completion_held;
    reg [61:0]      completion;
    reg             request_valid;
    reg [63:0]      request_word;

    wire [RING_BITS * RINGS - 1:0] queue;
    reg [RING_BITS - 1:0] queue_read;
    reg [RING_BITS - 1:0] queue_write;
    reg [RING_BITS:0]     queue_count;
    reg [RING_BITS - 1:0] queue_head;

    reg             strobe_q;
    reg [RING_BITS - 1:0] strobe_ring;
    reg             strobe_dir;

    // entry views
    wire [15:0] is_free;
    wire [15:0] is_pending;
    wire [15:0] is_done;
    wire [15:0] mergeable;
    wire [15:0] unsent;
    wire [15:0] function_equal;
    wire [15:0] page_equal;

    // one set of comparators, taken by an invalidation in a cycle without a miss
    wire        clear_go = clear_valid & ~miss_valid;
    wire [4:0]  compare_function = clear_go ? clear_function : miss_function;
    wire [35:0] compare_page = clear_go ? clear_page : miss_page;
    assign clear_taken = clear_go;

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : view
            wire [1:0] entry_state = state[e * 2 +: 2];
            assign is_free[e] = (entry_state == FREE);
            assign is_pending[e] = (entry_state == PENDING);
            assign is_done[e] = (entry_state == DONE);
            assign function_equal[e] = (guest_function[e * 5 +: 5] == compare_function);
            assign page_equal[e] = (guest_page[e * 36 +: 36] == compare_page);
            assign mergeable[e] = (is_pending[e] | (is_done[e] & success[e] & ~cleared[e])) & function_equal[e] & page_equal[e];
            assign unsent[e] = is_pending[e] & ~sent[e];
        end
    endgenerate

    wire       free_any;
    wire [3:0] free_entry;
    priority_encoder #(.WIDTH(16), .INDEX_BITS(4)) free_encoder (
        .request(is_free),
        .found(free_any),
        .index(free_entry)
    );

    wire       merge;
    wire [3:0] merge_entry;
    priority_encoder #(.WIDTH(16), .INDEX_BITS(4)) merge_encoder (
        .request(mergeable),
        .found(merge),
        .index(merge_entry)
    );

    // miss decision
    wire [1:0] wait_state = state[s6_wait * 2 +: 2];
    wire       replay_reserved = s6_valid & s6_replay & (wait_state == RESERVED);
    wire       queue_empty = (queue_count == {(RING_BITS + 1){1'b0}});
    wire       missed_alone = miss_valid & ~merge;
    wire       allocate_reserved = missed_alone & replay_reserved;
    wire       allocate_free = missed_alone & ~replay_reserved & free_any & queue_empty;
    wire       allocate = allocate_reserved | allocate_free;
    wire [3:0] allocate_entry = replay_reserved ? s6_wait : free_entry;
    wire       enqueue = missed_alone & ~replay_reserved & ~(free_any & queue_empty);
    wire       give_back = replay_reserved & ~allocate_reserved;
    wire       replay_done = s6_valid & s6_replay & (wait_state == DONE);

    assign miss_queued = enqueue;
    assign miss_wait = merge ? merge_entry : allocate_entry;

    assign replay_usable = is_done[s6_wait] & ~cleared[s6_wait];
    assign replay_ok = success[s6_wait];
    assign replay_read = read_permitted[s6_wait];
    assign replay_write = write_permitted[s6_wait];
    assign replay_page = physical_page[s6_wait * 52 +: 52];

    // rings waiting for a free entry, in order; the head ring is held in its
    // own register so that the release does not wait for the queue read
    wire [RING_BITS - 1:0] read_after = (queue_read == LAST_RING) ? {RING_BITS{1'b0}} : queue_read + 1'b1;
    wire [RING_BITS - 1:0] queue_second = queue[read_after * RING_BITS +: RING_BITS];
    wire                   queue_single = (queue_count == {{RING_BITS{1'b0}}, 1'b1});
    wire                   queue_release = ~queue_empty & free_any & slice_head_credit[queue_head];
    wire                   head_from_queue = queue_release & ~queue_single;
    wire                   head_from_miss = queue_release | queue_empty;
    wire [RING_BITS:0]     count_up = queue_count + 1'b1;
    wire [RING_BITS:0]     count_down = queue_count - 1'b1;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_read <= {RING_BITS{1'b0}};
            queue_write <= {RING_BITS{1'b0}};
            queue_count <= {(RING_BITS + 1){1'b0}};
        end else begin
            if (enqueue) begin
                queue_write <= (queue_write == LAST_RING) ? {RING_BITS{1'b0}} : queue_write + 1'b1;
            end
            if (queue_release) begin
                queue_read <= read_after;
            end
            if (enqueue & ~queue_release) begin
                queue_count <= count_up;
            end else if (queue_release & ~enqueue) begin
                queue_count <= count_down;
            end
        end
    end

    always @(posedge clk) begin
        if (head_from_queue) begin
            queue_head <= queue_second;
        end else if (head_from_miss) begin
            queue_head <= s6_ring;
        end
    end

    genvar position;
    generate
        for (position = 0; position < RINGS; position = position + 1) begin : queue_slot
            wire slot_clock;
            reg [RING_BITS - 1:0] ring;
            clock_gate gate (
                .clk(clk),
                .enable(enqueue & (queue_write == position)),
                .test_enable(scan_en),
                .gated_clk(slot_clock)
            );
            always @(posedge slot_clock) begin
                ring <= s6_ring;
            end
            assign queue[position * RING_BITS +: RING_BITS] = ring;
        end
    endgenerate

    // release of waiting rings, one a cycle
    wire                   candidate_found;
    wire [RING_BITS - 1:0] candidate_ring;
    priority_encoder #(.WIDTH(RINGS), .INDEX_BITS(RING_BITS)) release_encoder (
        .request(slice_candidate),
        .found(candidate_found),
        .index(candidate_ring)
    );

    // a completion's release waits for a cycle after which a pick is made
    wire                   candidate_release = candidate_found & release_allowed;

    assign release_valid = queue_release | candidate_release;
    assign release_ring = queue_release ? queue_head : candidate_ring;
    assign release_queued = queue_release;
    assign release_entry = free_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            strobe_q <= 1'b0;
        end else begin
            strobe_q <= candidate_release & ~queue_release;
        end
    end

    always @(posedge clk) begin
        strobe_ring <= candidate_ring;
        strobe_dir <= slice_head_dir[candidate_ring];
    end

    assign released_strobe = strobe_q;
    generate
        if (RING_BITS < 7) begin : ring_pad
            assign released_ring = {{(7 - RING_BITS){1'b0}}, strobe_ring};
        end else begin : ring_full
            assign released_ring = strobe_ring;
        end
    endgenerate
    assign released_dir = strobe_dir;

    // completion port
    wire accepting = iommu_cpl_valid & cpl_ready;
    wire [1:0] kind = completion[1:0];
    wire [3:0] completed_entry = completion[5:2];
    wire       outstanding = is_pending[completed_entry] & sent[completed_entry];
    wire       completing = completion_held & (kind == 2'd0) & outstanding;
    wire       invalidating = completion_held & (kind == 2'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            cpl_ready <= 1'b0;
            completion_held <= 1'b0;
        end else begin
            cpl_ready <= ~clearing & ~inval_busy & ~invalidating & ~(accepting & (iommu_cpl_data[1:0] == 2'd1));
            completion_held <= accepting;
        end
    end

    always @(posedge clk) begin
        if (accepting) begin
            completion <= iommu_cpl_data[61:0];
        end
    end

    assign iommu_cpl_ready = cpl_ready;
    assign inval_start = invalidating;
    assign inval_tag = completion[6:2];
    assign inval_scope = completion[8:7];
    assign inval_function = completion[13:9];
    assign inval_page = completion[49:14];
    assign protocol_error = completion_held & ~completing & ~invalidating;
    assign xlate_fail_event = completing & (completion[7:6] != 2'd0);
    // a completion returned as unsupported request (status 1): the event
    // that revision B0's sticky status bit records
    assign unsupported_event = completing & (completion[7:6] == 2'd1);

    // translation requests
    wire       unsent_any;
    wire [3:0] request_entry;
    priority_encoder #(.WIDTH(16), .INDEX_BITS(4)) request_encoder (
        .request(unsent),
        .found(unsent_any),
        .index(request_entry)
    );
    wire request_load = unsent_any & (~request_valid | iommu_req_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= request_load | (request_valid & ~iommu_req_ready);
        end
    end

    always @(posedge clk) begin
        if (request_load) begin
            request_word <= {2'b00, requester[request_entry * 16 +: 16], direction[request_entry],
                             guest_page[request_entry * 36 +: 36], guest_function[request_entry * 5 +: 5], request_entry};
        end
    end

    assign iommu_req_valid = request_valid;
    assign iommu_req_data = request_word;
    assign xlate_req_event = request_valid & iommu_req_ready;

    // fills, one entry at a time until its write
    wire       fill_any;
    wire [3:0] fill_next;
    reg        filling;
    reg [3:0]  fill_entry;
    priority_encoder #(.WIDTH(16), .INDEX_BITS(4)) fill_encoder (
        .request(fill_pending),
        .found(fill_any),
        .index(fill_next)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            filling <= 1'b0;
        end else begin
            filling <= (filling & ~fill_taken) | (~filling & fill_any);
        end
    end

    always @(posedge clk) begin
        if (~filling) begin
            fill_entry <= fill_next;
        end
    end

    wire [35:0] fill_page = guest_page[fill_entry * 36 +: 36];

    assign fill_valid = filling;
    assign fill_set = fill_page[7:0];
    assign fill_tag = {1'b1, guest_function[fill_entry * 5 +: 5], fill_page[35:8]};
    assign fill_data = {10'd0, write_permitted[fill_entry], read_permitted[fill_entry], physical_page[fill_entry * 52 +: 52]};
    assign fill_pending_any = fill_any;

    assign done_mask = is_done;

    // entries
    generate
        for (e = 0; e < 16; e = e + 1) begin : entry
            wire allocate_here = allocate & (allocate_entry == e);
            wire merge_here = miss_valid & merge & (merge_entry == e);
            wire replay_here = replay_done & (s6_wait == e);
            wire give_back_here = give_back & (s6_wait == e);
            wire reserve_here = queue_release & (free_entry == e);
            wire complete_here = completing & (completed_entry == e);
            wire [6:0] count = waiters[e * 7 +: 7];
            wire free_here = is_done[e] & (count == 7'd0) & ~fill_pending[e] & ~merge_here;
            wire scope_match = clear_scope[1] | (function_equal[e] & (clear_scope[0] | page_equal[e]));
            wire clear_here = clear_go & is_done[e] & scope_match;

            always @(posedge clk) begin
                if (!rst_n) begin
                    state[e * 2 +: 2] <= FREE;
                    sent[e] <= 1'b0;
                    fill_pending[e] <= 1'b0;
                    cleared[e] <= 1'b0;
                    waiters[e * 7 +: 7] <= 7'd0;
                end else begin
                    if (allocate_here) begin
                        state[e * 2 +: 2] <= PENDING;
                    end else if (complete_here) begin
                        state[e * 2 +: 2] <= DONE;
                    end else if (reserve_here) begin
                        state[e * 2 +: 2] <= RESERVED;
                    end else if (give_back_here | free_here) begin
                        state[e * 2 +: 2] <= FREE;
                    end

                    if (allocate_here) begin
                        sent[e] <= 1'b0;
                    end else if (request_load & (request_entry == e)) begin
                        sent[e] <= 1'b1;
                    end

                    if (complete_here) begin
                        fill_pending[e] <= (completion[7:6] == 2'd0);
                    end else if (fill_taken & (fill_entry == e)) begin
                        fill_pending[e] <= 1'b0;
                    end

                    if (complete_here) begin
                        cleared[e] <= 1'b0;
                    end else if (clear_here) begin
                        cleared[e] <= 1'b1;
                    end

                    if (allocate_here) begin
                        waiters[e * 7 +: 7] <= 7'd1;
                    end else begin
                        waiters[e * 7 +: 7] <= count + {6'd0, merge_here} - {6'd0, replay_here};
                    end
                end
            end

            wire request_clock;
            wire result_clock;

            clock_gate request_gate (
                .clk(clk),
                .enable(allocate_here),
                .test_enable(scan_en),
                .gated_clk(request_clock)
            );

            clock_gate result_gate (
                .clk(clk),
                .enable(complete_here),
                .test_enable(scan_en),
                .gated_clk(result_clock)
            );

            reg [4:0]  function_q;
            reg [35:0] page_q;
            reg        direction_q;
            reg [15:0] requester_q;
            reg        success_q;
            reg [51:0] physical_q;
            reg        read_q;
            reg        write_q;

            always @(posedge request_clock) begin
                function_q <= miss_function;
                page_q <= miss_page;
                direction_q <= miss_dir;
                requester_q <= miss_requester;
            end

            always @(posedge result_clock) begin
                success_q <= (completion[7:6] == 2'd0);
                physical_q <= completion[59:8];
                read_q <= completion[60];
                write_q <= completion[61];
            end

            assign guest_function[e * 5 +: 5] = function_q;
            assign guest_page[e * 36 +: 36] = page_q;
            assign direction[e] = direction_q;
            assign requester[e * 16 +: 16] = requester_q;
            assign success[e] = success_q;
            assign physical_page[e * 52 +: 52] = physical_q;
            assign read_permitted[e] = read_q;
            assign write_permitted[e] = write_q;
        end
    endgenerate

endmodule
