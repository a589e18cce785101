module scheduler #(
    parameter RINGS = 64,
    parameter RING_BITS = 6
) (
    input                      clk,
    input                      rst_n,

    input  [RINGS - 1:0]       slice_ready,
    input  [RINGS - 1:0]       slice_picking,
    input  [RINGS * 8 - 1:0]   slice_head,
    input  [RINGS - 1:0]       slice_head_dir,
    input  [RINGS * 2 - 1:0]   slice_controller,
    input  [RINGS - 1:0]       slice_replay,
    input  [RINGS * 4 - 1:0]   slice_wait,

    input                      slot_wanted,
    input  [RING_BITS - 1:0]   released_ring,
    output                     release_allowed,
    input                      restore_valid,
    input  [RING_BITS - 1:0]   restore_ring,

    input  [3:0]               read_occupancy,
    input  [3:0]               write_occupancy,
    input  [2:0]               later_valid,
    input  [2:0]               later_dir,

    output                     pick_valid,
    output [RING_BITS - 1:0]   pick_ring,
    output [1:0]               credit_ok,
    output [1:0]               release_credit,

    output                     s3_valid,
    output [RING_BITS - 1:0]   s3_ring,
    output [7:0]               s3_entry,
    output                     s3_dir,
    output [1:0]               s3_controller,
    output                     s3_replay,
    output [3:0]               s3_wait
);

    reg [1:0]             withhold_count;
    reg                   withhold;
    reg [1:0]             credit_q;
    reg [1:0]             release_credit_q;

    reg                   s3_valid_q;
    reg [RING_BITS - 1:0] s3_ring_q;
    reg [7:0]             s3_entry_q;
    reg                   s3_dir_q;
    reg [1:0]             s3_controller_q;
    reg                   s3_replay_q;
    reg [3:0]             s3_wait_q;

    // rings after the pointer first, then from ring 0. The pointer is held as
    // the mask of the rings after the last pick, so that no decode stands in
    // front of the trees.
    reg [RINGS - 1:1]  after_pointer_q;
    wire [RINGS - 1:0] after_pointer = {after_pointer_q, 1'b0};
    wire               pointer_load;

    genvar i;
    generate
        for (i = 1; i < RINGS; i = i + 1) begin : order
            always @(posedge clk) begin
                if (!rst_n) begin
                    after_pointer_q[i] <= 1'b1;
                end else if (pointer_load) begin
                    after_pointer_q[i] <= (i > pick_ring);
                end
            end
        end
    endgenerate

    wire                   upper_found;
    wire [RING_BITS - 1:0] upper_index;
    wire                   any_found;
    wire [RING_BITS - 1:0] any_index;
    priority_encoder #(.WIDTH(RINGS), .INDEX_BITS(RING_BITS)) upper_tree (
        .request(slice_ready & after_pointer),
        .found(upper_found),
        .index(upper_index)
    );
    priority_encoder #(.WIDTH(RINGS), .INDEX_BITS(RING_BITS)) any_tree (
        .request(slice_ready),
        .found(any_found),
        .index(any_index)
    );

    wire [RING_BITS - 1:0] tree_pick = upper_found ? upper_index : any_index;
    assign pick_valid = any_found & ~withhold;

    // ECO hooks (rtl/eco_hooks.v): the encoded pick passes a mux ahead of
    // the slices, the pointer and the pick register, whose other input is
    // the released-ring register, and the pointer's load enable passes a
    // gate; both on one select, tied low in A0
    wire hook_select;
    wire hook_select_n;
    eco_hook_select hook_select_unit (
        .pick_valid(pick_valid),
        .select(hook_select),
        .select_n(hook_select_n),
        .pointer_load(pointer_load)
    );
    genvar k;
    generate
        for (k = 0; k < RING_BITS; k = k + 1) begin : hook_pick
            eco_hook_mux mux (
                .tree(tree_pick[k]),
                .released(released_ring[k]),
                .select(hook_select),
                .select_n(hook_select_n),
                .pick(pick_ring[k])
            );
        end
    endgenerate

    // one pick in four is left out while a fill or sweep step waits. A ring
    // is released by a completion only when the next cycle is not withheld,
    // so that the release strobe always falls in a cycle that picks
    wire withhold_next = slot_wanted & (withhold_count == 2'd2);
    assign release_allowed = ~withhold_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            withhold_count <= 2'd0;
            withhold <= 1'b0;
        end else begin
            withhold_count <= slot_wanted ? withhold_count + 2'd1 : 2'd0;
            withhold <= withhold_next;
        end
    end

    // egress credit: queue, pipeline and the picks of the next three edges fit in ten
    wire [3:0] stage_valid = {later_valid, s3_valid_q};
    wire [3:0] stage_dir = {later_dir, s3_dir_q};
    wire [3:0] read_stages = stage_valid & ~stage_dir;
    wire [3:0] write_stages = stage_valid & stage_dir;
    wire [3:0] read_count = read_occupancy + {3'd0, read_stages[0]} + {3'd0, read_stages[1]} + {3'd0, read_stages[2]} + {3'd0, read_stages[3]};
    wire [3:0] write_count = write_occupancy + {3'd0, write_stages[0]} + {3'd0, write_stages[1]} + {3'd0, write_stages[2]} + {3'd0, write_stages[3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 2'b00;
        end else begin
            credit_q <= {write_count <= 4'd7, read_count <= 4'd7};
        end
    end

    // a ring is released only with room for its own pick and one more, so a
    // priority pick of the released ring never waits behind a later release
    always @(posedge clk) begin
        if (!rst_n) begin
            release_credit_q <= 2'b00;
        end else begin
            release_credit_q <= {write_count <= 4'd6, read_count <= 4'd6};
        end
    end

    assign credit_ok = credit_q;
    assign release_credit = release_credit_q;

    // pick register
    wire squash_pick = restore_valid & (restore_ring == pick_ring);

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid_q <= 1'b0;
        end else begin
            s3_valid_q <= pick_valid & ~squash_pick;
        end
    end

    // the request is gathered by the slices' decoded picks, so that the
    // encoded pick drives only the slices, the pointer and the ring register
    wire [15:0] picked_request;
    genvar ring;
    genvar field;
    generate
        for (field = 0; field < 16; field = field + 1) begin : gather
            wire [RINGS - 1:0] offered;
            for (ring = 0; ring < RINGS; ring = ring + 1) begin : member
                wire [15:0] request = {slice_head[ring * 8 +: 8], slice_head_dir[ring], slice_controller[ring * 2 +: 2], slice_replay[ring], slice_wait[ring * 4 +: 4]};
                assign offered[ring] = request[field] & slice_picking[ring];
            end
            assign picked_request[field] = |offered;
        end
    endgenerate

    always @(posedge clk) begin
        s3_ring_q <= pick_ring;
        {s3_entry_q, s3_dir_q, s3_controller_q, s3_replay_q, s3_wait_q} <= picked_request;
    end

    assign s3_valid = s3_valid_q;
    assign s3_ring = s3_ring_q;
    assign s3_entry = s3_entry_q;
    assign s3_dir = s3_dir_q;
    assign s3_controller = s3_controller_q;
    assign s3_replay = s3_replay_q;
    assign s3_wait = s3_wait_q;

endmodule
