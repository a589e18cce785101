module lookup #(
    parameter RINGS = 64,
    parameter RING_BITS = 6
) (
    input                    clk,
    input                    rst_n,
    input                    scan_en,
    input                    clearing,
    input  [7:0]             clear_index,

    input                    s3_valid,
    input  [RING_BITS - 1:0] s3_ring,
    input  [7:0]             s3_entry,
    input                    s3_dir,
    input  [1:0]             s3_controller,
    input                    s3_replay,
    input  [3:0]             s3_wait,
    input  [127:0]           read_data,

    input                    fill_valid,
    input  [7:0]             fill_set,
    input  [33:0]            fill_tag,
    input  [63:0]            fill_data,
    output                   fill_taken,

    input                    sweep_valid,
    input                    sweep_read,
    input  [7:0]             sweep_set,
    input  [7:0]             sweep_mask,
    input  [1:0]             sweep_scope,
    input  [4:0]             sweep_function,
    input  [27:0]            sweep_tag,
    output                   sweep_taken,
    output                   sweep_result_valid,
    output [7:0]             sweep_result,
    output [7:0]             sweep_result_set,

    input                    replay_usable,
    input                    replay_ok,
    input                    replay_read,
    input                    replay_write,
    input  [51:0]            replay_page,

    input                    miss_queued,
    input  [3:0]             miss_wait,

    output [2:0]             later_valid,
    output [2:0]             later_dir,

    output                   restore_valid,
    output [RING_BITS - 1:0] restore_ring,
    output [7:0]             restore_entry,
    output                   restore_dir,
    output [7:0]             restore_successor_entry,
    output                   restore_successor_dir,
    output                   restore_queued,
    output [3:0]             restore_wait,

    output                   final_valid,
    output [RING_BITS - 1:0] final_ring,
    output [7:0]             final_entry,
    output [1:0]             final_controller,
    output                   final_last,

    input  [RINGS * 8 - 1:0] slice_head,
    input  [RINGS - 1:0]     slice_head_dir,
    input  [RINGS * 8 - 1:0] slice_tail,
    input  [RINGS - 1:0]     slice_pending,
    input  [7:0]             enq_entry,
    input                    enq_dir,

    output                   issue_valid,
    output                   issue_dir,
    output [113:0]           issue_payload,

    output                   s6_valid,
    output                   s6_replay,
    output [3:0]             s6_wait,
    output                   miss_valid,
    output [4:0]             miss_function,
    output [35:0]            miss_page,
    output                   miss_dir,
    output [15:0]            miss_requester,

    output                   hit_event,
    output                   miss_event
);

    // E4 stage
    reg                   s4_valid;
    reg [RING_BITS - 1:0] s4_ring;
    reg [7:0]             s4_entry;
    reg                   s4_dir;
    reg [1:0]             s4_controller;
    reg                   s4_replay;
    reg [3:0]             s4_wait;

    // E5 stage
    reg                   s5_valid;
    reg [RING_BITS - 1:0] s5_ring;
    reg [7:0]             s5_entry;
    reg                   s5_dir;
    reg [1:0]             s5_controller;
    reg                   s5_replay;
    reg [3:0]             s5_wait;
    reg [63:0]            s5_address;
    reg [30:0]            s5_attributes;
    reg [4:0]             s5_function;
    reg [15:0]            s5_requester;
    reg [3:0]             s5_enables;
    reg [7:0]             s5_set;
    reg                   s5_fill;
    reg [2:0]             s5_fill_way;
    reg                   s5_sweep;
    reg                   s5_probe;

    // E6 stage
    reg                   s6_valid_q;
    reg [RING_BITS - 1:0] s6_ring;
    reg [7:0]             s6_entry;
    reg                   s6_dir;
    reg [1:0]             s6_controller;
    reg                   s6_replay_q;
    reg [3:0]             s6_wait_q;
    reg [63:0]            s6_address;
    reg [30:0]            s6_attributes;
    reg [4:0]             s6_function;
    reg [15:0]            s6_requester;
    reg                   s6_eligible;
    reg                   s6_hit;
    reg [2:0]             s6_way;
    reg [51:0]            s6_page;
    reg                   s6_permitted;
    reg [6:0]             s6_plru;
    reg [7:0]             s6_set;
    reg                   s6_fill;
    reg [2:0]             s6_fill_way;
    reg                   s6_sweep;
    reg [7:0]             s6_sweep_mask;
    reg                   s6_probe;
    reg [7:0]             s6_valid_ways;

    reg                   probing;
    reg                   armed;
    reg [2:0]             fill_way;

    wire squash_s3 = restore_valid & (restore_ring == s3_ring);
    wire squash_s4 = restore_valid & (restore_ring == s4_ring);
    wire squash_s5 = restore_valid & (restore_ring == s5_ring);

    // cache macro slot: a request, else the clearing sweep, a fill or a sweep step
    // a fill first reads the set's tags to choose its way, then writes in a later slot
    wire       slot_free = ~s4_valid & ~clearing;
    wire       probe_go = fill_valid & ~probing & ~armed & slot_free;
    wire       fill_go = armed & slot_free;
    wire       sweep_go = sweep_valid & slot_free;
    wire [7:0] idle_set = clearing ? clear_index : (fill_valid ? fill_set : sweep_set);
    wire [7:0] set = s4_valid ? read_data[19:12] : idle_set;
    wire       tag_write = clearing | fill_go | (sweep_go & ~sweep_read);
    wire [33:0] tag_wdata = fill_go ? fill_tag : 34'd0;

    wire [8 * 34 - 1:0] tag_rdata;
    wire [8 * 64 - 1:0] data_rdata;

    genvar way;
    generate
        for (way = 0; way < 8; way = way + 1) begin : ways
            wire fill_here = fill_go & (fill_way == way);
            wire sweep_here = sweep_go & (sweep_read | sweep_mask[way]);
            ram_tag tag (
                .clk(clk),
                .enable(clearing | s4_valid | probe_go | fill_here | sweep_here),
                .write(tag_write),
                .address(set),
                .write_data(tag_wdata),
                .read_data(tag_rdata[way * 34 +: 34])
            );
            ram_data data (
                .clk(clk),
                .enable(s4_valid | fill_here),
                .write(fill_go),
                .address(set),
                .write_data(fill_data),
                .read_data(data_rdata[way * 64 +: 64])
            );
        end
    endgenerate

    assign fill_taken = fill_go;
    assign sweep_taken = sweep_go;

    // pipeline registers
    always @(posedge clk) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid_q <= 1'b0;
            s5_fill <= 1'b0;
            s5_sweep <= 1'b0;
            s5_probe <= 1'b0;
            s6_fill <= 1'b0;
            s6_sweep <= 1'b0;
            s6_probe <= 1'b0;
            probing <= 1'b0;
            armed <= 1'b0;
        end else begin
            s4_valid <= s3_valid & ~squash_s3;
            s5_valid <= s4_valid & ~squash_s4;
            s6_valid_q <= s5_valid & ~squash_s5;
            s5_fill <= fill_go;
            s5_sweep <= sweep_go & sweep_read;
            s5_probe <= probe_go;
            s6_fill <= s5_fill;
            s6_sweep <= s5_sweep;
            s6_probe <= s5_probe;
            probing <= (probing & ~s6_probe) | probe_go;
            armed <= (armed & ~fill_go) | s6_probe;
        end
    end

    always @(posedge clk) begin
        s4_ring <= s3_ring;
        s4_entry <= s3_entry;
        s4_dir <= s3_dir;
        s4_controller <= s3_controller;
        s4_replay <= s3_replay;
        s4_wait <= s3_wait;

        s5_ring <= s4_ring;
        s5_entry <= s4_entry;
        s5_dir <= read_data[64];
        s5_controller <= s4_controller;
        s5_replay <= s4_replay;
        s5_wait <= s4_wait;
        s5_address <= read_data[63:0];
        s5_attributes <= read_data[95:65];
        s5_function <= read_data[100:96];
        s5_requester <= read_data[116:101];
        s5_enables <= read_data[120:117];
        s5_set <= set;
        s5_fill_way <= fill_way;

        s6_ring <= s5_ring;
        s6_entry <= s5_entry;
        s6_dir <= s5_dir;
        s6_controller <= s5_controller;
        s6_replay_q <= s5_replay;
        s6_wait_q <= s5_wait;
        s6_address <= s5_address;
        s6_attributes <= s5_attributes;
        s6_function <= s5_function;
        s6_requester <= s5_requester;
        s6_set <= s5_set;
        s6_fill_way <= s5_fill_way;
    end

    // tag compare, shared by lookups and sweep reads
    wire [4:0]  compare_function = s5_sweep ? sweep_function : (s5_probe ? fill_tag[32:28] : s5_function);
    wire [27:0] compare_tag = s5_sweep ? sweep_tag : (s5_probe ? fill_tag[27:0] : s5_address[47:20]);
    wire        ignore_function = s5_sweep & sweep_scope[1];
    wire        ignore_tag = s5_sweep & (sweep_scope != 2'd0);
    wire [7:0]  hit;
    wire [63:0] selected;
    wire [8 * 64 - 1:0] masked;
    wire [7:0]  way_valid;

    generate
        for (way = 0; way < 8; way = way + 1) begin : compare
            wire [33:0] word = tag_rdata[way * 34 +: 34];
            wire function_equal = (word[32:28] == compare_function);
            wire tag_equal = (word[27:0] == compare_tag);
            assign way_valid[way] = word[33];
            assign hit[way] = word[33] & (ignore_function | function_equal) & (ignore_tag | tag_equal);
            if (way == 0) begin : first
                assign masked[63:0] = data_rdata[63:0] & {64{hit[0]}};
            end else begin : others
                assign masked[way * 64 +: 64] = masked[(way - 1) * 64 +: 64] | (data_rdata[way * 64 +: 64] & {64{hit[way]}});
            end
        end
    endgenerate

    assign selected = masked[7 * 64 +: 64];

    wire [2:0] hit_way = {|hit[7:4], hit[2] | hit[3] | hit[6] | hit[7], hit[1] | hit[3] | hit[5] | hit[7]};
    wire s5_direction_enabled = s5_dir ? s5_enables[3] : s5_enables[2];
    wire s5_eligible = (s5_address[63:48] == 16'd0) & s5_enables[0] & s5_enables[1] & s5_direction_enabled;

    // plru state, 256 sets of seven tree bits
    wire [256 * 7 - 1:0] plru_rows;
    wire       plru_update = (s6_valid_q & s6_eligible & s6_hit) | s6_fill;
    wire [2:0] plru_way = s6_fill ? s6_fill_way : s6_way;
    reg  [6:0] plru_new;
    always @(*) begin
        plru_new = s6_plru;
        plru_new[0] = ~plru_way[2];
        plru_new[1 + plru_way[2]] = ~plru_way[1];
        plru_new[3 + plru_way[2:1]] = ~plru_way[0];
    end
    wire [6:0] plru_word = clearing ? 7'd0 : plru_new;
    wire [7:0] plru_row = clearing ? clear_index : s6_set;
    wire       plru_write = clearing | plru_update;

    wire [255:0] plru_select;

    row_decoder plru_decoder (
        .enable(plru_write),
        .address(plru_row),
        .select(plru_select)
    );

    genvar row;
    generate
        for (row = 0; row < 256; row = row + 1) begin : plru
            wire row_clock;
            reg [6:0] bits;
            clock_gate gate (
                .clk(clk),
                .enable(plru_select[row]),
                .test_enable(scan_en),
                .gated_clk(row_clock)
            );
            always @(posedge row_clock) begin
                bits <= plru_word;
            end
            assign plru_rows[row * 7 +: 7] = bits;
        end
    endgenerate

    wire [6:0] plru_read = (plru_update & (s6_set == s5_set)) ? plru_new : plru_rows[s5_set * 7 +: 7];

    always @(posedge clk) begin
        s6_eligible <= s5_eligible;
        s6_hit <= |hit;
        s6_way <= hit_way;
        s6_page <= selected[51:0];
        s6_permitted <= s5_dir ? selected[53] : selected[52];
        s6_plru <= plru_read;
        s6_sweep_mask <= hit;
        s6_valid_ways <= way_valid;
    end

    // fill way: the page's own way, else an empty way, else the plru victim
    wire [2:0] match_way = {|s6_sweep_mask[7:4], s6_sweep_mask[2] | s6_sweep_mask[3] | s6_sweep_mask[6] | s6_sweep_mask[7],
                            s6_sweep_mask[1] | s6_sweep_mask[3] | s6_sweep_mask[5] | s6_sweep_mask[7]};
    wire       empty_found;
    wire [2:0] empty_way;
    priority_encoder #(.WIDTH(8), .INDEX_BITS(3)) empty_encoder (
        .request(~s6_valid_ways),
        .found(empty_found),
        .index(empty_way)
    );
    wire [1:0] victim_upper = {s6_plru[0], s6_plru[0] ? s6_plru[2] : s6_plru[1]};
    wire [2:0] victim_way = {victim_upper, s6_plru[3 + victim_upper]};
    wire [2:0] chosen_way = (|s6_sweep_mask) ? match_way : (empty_found ? empty_way : victim_way);

    always @(posedge clk) begin
        if (s6_probe) begin
            fill_way <= chosen_way;
        end
    end

    assign sweep_result_valid = s6_sweep;
    assign sweep_result = s6_sweep_mask;
    assign sweep_result_set = s6_set;

    // outcome
    wire use_entry = s6_replay_q & replay_usable;
    wire final_here = s6_valid_q & (~s6_eligible | use_entry | s6_hit);
    wire miss_here = s6_valid_q & s6_eligible & ~use_entry & ~s6_hit;
    wire entry_permitted = replay_ok & (s6_dir ? replay_write : replay_read);
    wire translated = s6_eligible & (use_entry ? entry_permitted : s6_permitted);
    wire [51:0] page = use_entry ? replay_page : s6_page;
    wire [63:0] address_out = translated ? {page, s6_address[11:0]} : s6_address;

    assign issue_valid = final_here;
    assign issue_dir = s6_dir;
    assign issue_payload = {s6_controller, s6_attributes[30:25], address_out, s6_attributes[7:0], s6_attributes[10:8],
                            s6_attributes[12:11], s6_attributes[13], s6_attributes[17:14], s6_attributes[20:18],
                            s6_attributes[24:21], s6_requester, translated};

    assign final_valid = final_here;
    assign final_ring = s6_ring;
    assign final_entry = s6_entry;
    assign final_controller = s6_controller;
    assign final_last = (s6_entry == slice_tail[s6_ring * 8 +: 8]);

    // a miss squashes the younger requests of its ring and rewinds the ring
    wire s5_same = s5_valid & (s5_ring == s6_ring);
    wire s4_same = s4_valid & (s4_ring == s6_ring);
    wire s3_same = s3_valid & (s3_ring == s6_ring);

    assign restore_valid = miss_here;
    assign restore_ring = s6_ring;
    assign restore_entry = s6_entry;
    assign restore_dir = s6_dir;
    wire s6_pending = slice_pending[s6_ring];
    wire [7:0] waiting_entry = s6_pending ? slice_head[s6_ring * 8 +: 8] : enq_entry;
    wire       waiting_dir = s6_pending ? slice_head_dir[s6_ring] : enq_dir;

    // the oldest younger request in flight, else the ring's unpicked head, else the one being enqueued
    assign restore_successor_entry = s5_same ? s5_entry : (s4_same ? s4_entry : (s3_same ? s3_entry : waiting_entry));
    assign restore_successor_dir = s5_same ? s5_dir : (s4_same ? s4_dir : (s3_same ? s3_dir : waiting_dir));
    assign restore_queued = miss_queued;
    assign restore_wait = miss_wait;

    assign s6_valid = s6_valid_q;
    assign s6_replay = s6_replay_q;
    assign s6_wait = s6_wait_q;
    assign miss_valid = miss_here;
    assign miss_function = s6_function;
    assign miss_page = s6_address[47:12];
    assign miss_dir = s6_dir;
    assign miss_requester = s6_requester;

    assign later_valid = {s6_valid_q, s5_valid, s4_valid};
    assign later_dir = {s6_dir, s5_dir, s4_dir};

    assign hit_event = s6_valid_q & s6_eligible & s6_hit;
    assign miss_event = miss_here;

endmodule
