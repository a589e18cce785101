module intake #(
    parameter RINGS = 64,
    parameter RING_BITS = 6
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,

    input  [3:0]               head_valid,
    input  [4 * 109 - 1:0]     head_data,
    input  [4 * 25 - 1:0]      head_context,
    output [3:0]               pop,

    output                     arb_valid,
    output [14:0]              arb_key,
    input  [RINGS - 1:0]       slice_match,
    input  [RINGS - 1:0]       slice_valid,
    input  [RINGS * 8 - 1:0]   slice_tail,
    input  [RINGS - 1:0]       slice_occupied,
    input  [RINGS * 8 - 1:0]   slice_head,
    input                      slice_released,

    output                     enq_valid,
    output [RING_BITS - 1:0]   enq_ring,
    output                     enq_alloc,
    output [14:0]              enq_key,
    output [7:0]               enq_entry,
    output                     enq_dir,

    input  [RINGS - 1:0]       slice_picked,
    input                      s3_valid,
    input  [7:0]               s3_entry,
    output [7:0]               refresh_entry,
    output                     refresh_dir,
    output [127:0]             read_data,

    input                      final_valid,
    input  [1:0]               final_controller,
    input  [7:0]               final_entry
);

    localparam [7:0] SHARED_ENTRIES = 8'd192;
    localparam [31:0] SHARED_SLICE_COUNT = RINGS - 4 * 4;
    localparam [6:0] SHARED_SLICES = SHARED_SLICE_COUNT[6:0];

    reg [1:0] last;

    reg [31:0] entries_used;
    reg [7:0]  shared_entries;
    reg [27:0] slices_used;
    reg [6:0]  shared_slices;

    reg                   s1_valid;
    reg [1:0]             s1_controller;
    reg [63:0]            s1_address;
    reg [31:0]            s1_fields;
    reg [12:0]            s1_slot_endpoint;
    reg [24:0]            s1_context;
    reg                   s1_matched;
    reg [RING_BITS - 1:0] s1_target;

    reg [255:0]           free_entries;
    reg [7:0]             entry_candidate;
    reg [RING_BITS - 1:0] slice_candidate;
    reg                   release_seen;
    reg [1:0]             release_controller;

    // reserves
    wire [3:0] entry_ok;
    wire [3:0] slice_ok;
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : reserve
            assign entry_ok[c] = (entries_used[c * 8 +: 8] < 8'd16) | (shared_entries < SHARED_ENTRIES);
            assign slice_ok[c] = (slices_used[c * 7 +: 7] < 7'd4) | (shared_slices < SHARED_SLICES);
        end
    endgenerate

    // round robin among the ports
    wire [3:0] eligible = head_valid & entry_ok;
    wire [1:0] base = last + 2'd1;
    wire [2:0] rotated;
    genvar turn;
    generate
        for (turn = 0; turn < 3; turn = turn + 1) begin : rotate
            wire [1:0] position = base + turn;
            assign rotated[turn] = eligible[position];
        end
    endgenerate
    wire [1:0] offset = rotated[0] ? 2'd0 : (rotated[1] ? 2'd1 : (rotated[2] ? 2'd2 : 2'd3));
    wire [1:0] winner = base + offset;
    wire       winner_valid = |eligible;
    wire [108:0] winner_data = head_data[winner * 109 +: 109];

    assign arb_valid = winner_valid;
    assign arb_key = {winner, winner_data[76:64]};

    // ring table match, with the slice being allocated this cycle
    wire                   match_found;
    wire [RING_BITS - 1:0] match_index;
    priority_encoder #(.WIDTH(RINGS), .INDEX_BITS(RING_BITS)) match_encoder (
        .request(slice_match),
        .found(match_found),
        .index(match_index)
    );

    wire s1_allocating = s1_valid & ~s1_matched;
    wire bypass = s1_allocating & ({s1_controller, s1_slot_endpoint} == arb_key);
    wire matched = bypass | match_found;
    wire [RING_BITS - 1:0] target = bypass ? slice_candidate : match_index;
    wire accept = winner_valid & (matched | slice_ok[winner]);
    wire new_slice = accept & ~matched;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port_pop
            assign pop[p] = accept & (winner == p);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            last <= 2'd0;
            s1_valid <= 1'b0;
        end else begin
            if (winner_valid) begin
                last <= winner;
            end
            s1_valid <= accept;
        end
    end

    always @(posedge clk) begin
        s1_controller <= winner;
        s1_address <= winner_data[63:0];
        s1_fields <= winner_data[108:77];
        s1_slot_endpoint <= winner_data[76:64];
        s1_context <= head_context[winner * 25 +: 25];
        s1_matched <= matched;
        s1_target <= target;
    end

    // reserve counters, taken at arbitration and returned at issue
    wire [3:0] entry_take;
    wire [3:0] entry_give;
    wire [3:0] slice_take;
    wire [3:0] slice_give;

    generate
        for (c = 0; c < 4; c = c + 1) begin : counters
            wire taken = accept & (winner == c);
            wire given = final_valid & (final_controller == c);
            wire opened = new_slice & (winner == c);
            wire closed = release_seen & (release_controller == c);
            assign entry_take[c] = taken & ~given & (entries_used[c * 8 +: 8] >= 8'd16);
            assign entry_give[c] = given & ~taken & (entries_used[c * 8 +: 8] > 8'd16);
            assign slice_take[c] = opened & ~closed & (slices_used[c * 7 +: 7] >= 7'd4);
            assign slice_give[c] = closed & ~opened & (slices_used[c * 7 +: 7] > 7'd4);

            always @(posedge clk) begin
                if (!rst_n) begin
                    entries_used[c * 8 +: 8] <= 8'd0;
                    slices_used[c * 7 +: 7] <= 7'd0;
                end else begin
                    entries_used[c * 8 +: 8] <= entries_used[c * 8 +: 8] + {7'd0, taken} - {7'd0, given};
                    slices_used[c * 7 +: 7] <= slices_used[c * 7 +: 7] + {6'd0, opened} - {6'd0, closed};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            shared_entries <= 8'd0;
            shared_slices <= 7'd0;
            release_seen <= 1'b0;
            release_controller <= 2'd0;
        end else begin
            shared_entries <= shared_entries + {7'd0, |entry_take} - {7'd0, |entry_give};
            shared_slices <= shared_slices + {6'd0, |slice_take} - {6'd0, |slice_give};
            release_seen <= slice_released;
            release_controller <= final_controller;
        end
    end

    // enqueue
    wire [RING_BITS - 1:0] s1_ring = s1_matched ? s1_target : slice_candidate;
    wire [127:0] entry_word = {7'd0, s1_context, s1_fields, s1_address};

    assign enq_valid = s1_valid;
    assign enq_ring = s1_ring;
    assign enq_alloc = ~s1_matched;
    assign enq_key = {s1_controller, s1_slot_endpoint};
    assign enq_entry = entry_candidate;
    assign enq_dir = s1_fields[0];

    // free entries and free slices
    wire [255:0] taken_entry;
    wire [255:0] returned_entry;

    row_decoder take_decoder (
        .enable(s1_valid),
        .address(entry_candidate),
        .select(taken_entry)
    );

    row_decoder return_decoder (
        .enable(final_valid),
        .address(final_entry),
        .select(returned_entry)
    );

    wire [255:0] free_next = (free_entries & ~taken_entry) | returned_entry;
    wire       entry_found;
    wire [7:0] entry_next;
    priority_encoder #(.WIDTH(256), .INDEX_BITS(8)) entry_encoder (
        .request(free_next),
        .found(entry_found),
        .index(entry_next)
    );

    wire [RINGS - 1:0] slice_free;
    genvar ring;
    generate
        for (ring = 0; ring < RINGS; ring = ring + 1) begin : free_ring
            assign slice_free[ring] = ~slice_valid[ring] & ~(s1_allocating & (slice_candidate == ring));
        end
    endgenerate
    wire                   slice_found;
    wire [RING_BITS - 1:0] slice_next;
    priority_encoder #(.WIDTH(RINGS), .INDEX_BITS(RING_BITS)) slice_encoder (
        .request(slice_free),
        .found(slice_found),
        .index(slice_next)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            free_entries <= {256{1'b1}};
            entry_candidate <= 8'd0;
            slice_candidate <= {RING_BITS{1'b0}};
        end else begin
            free_entries <= free_next;
            entry_candidate <= entry_next;
            slice_candidate <= slice_next;
        end
    end

    // link table: successor entry and its direction, one row per entry
    wire       link_write = s1_valid & s1_matched & slice_occupied[s1_target];
    wire [7:0] link_row = slice_tail[s1_target * 8 +: 8];
    wire [8:0] link_word = {entry_candidate, s1_fields[0]};
    wire [256 * 9 - 1:0] link_table;

    wire [255:0] link_select;

    row_decoder link_decoder (
        .enable(link_write),
        .address(link_row),
        .select(link_select)
    );

    genvar row;
    generate
        for (row = 0; row < 256; row = row + 1) begin : link
            wire row_clock;
            reg [8:0] word;
            clock_gate gate (
                .clk(clk),
                .enable(link_select[row]),
                .test_enable(scan_en),
                .gated_clk(row_clock)
            );
            always @(posedge row_clock) begin
                word <= link_word;
            end
            assign link_table[row * 9 +: 9] = word;
        end
    endgenerate

    // successor read for the ring picked on the last edge, selected by the
    // slices' registered pick flags so that no ring number is decoded here
    wire [7:0] refresh_row;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : refresh_select
            wire [RINGS - 1:0] head_bit;
            for (ring = 0; ring < RINGS; ring = ring + 1) begin : gather
                assign head_bit[ring] = slice_head[ring * 8 + bit_index];
            end
            assign refresh_row[bit_index] = |(head_bit & slice_picked);
        end
    endgenerate
    wire [8:0] refresh_word = link_table[refresh_row * 9 +: 9];
    assign refresh_entry = refresh_word[8:1];
    assign refresh_dir = refresh_word[0];

    // intake macros, two banks of two macros
    reg read_bank;
    always @(posedge clk) begin
        read_bank <= s3_entry[7];
    end

    wire [255:0] bank_data;
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            wire write_here = s1_valid & (entry_candidate[7] == bank);
            wire read_here = s3_valid & (s3_entry[7] == bank);
            ram_intake low (
                .clk(clk),
                .read_enable(read_here),
                .read_address(s3_entry[6:0]),
                .read_data(bank_data[128 * bank +: 64]),
                .write_enable(write_here),
                .write_address(entry_candidate[6:0]),
                .write_data(entry_word[63:0])
            );
            ram_intake high (
                .clk(clk),
                .read_enable(read_here),
                .read_address(s3_entry[6:0]),
                .read_data(bank_data[128 * bank + 64 +: 64]),
                .write_enable(write_here),
                .write_address(entry_candidate[6:0]),
                .write_data(entry_word[127:64])
            );
        end
    endgenerate

    assign read_data = read_bank ? bank_data[255:128] : bank_data[127:0];

endmodule
