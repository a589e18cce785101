module invalidate (
    input         clk,
    input         rst_n,

    output        clearing,
    output [7:0]  clear_index,

    input         start,
    input  [4:0]  start_tag,
    input  [1:0]  start_scope,
    input  [4:0]  start_function,
    input  [35:0] start_page,

    input         fill_pending_any,
    output        slot_wanted,

    output        sweep_valid,
    output        sweep_read,
    output [7:0]  sweep_set,
    output [7:0]  sweep_mask,
    output [1:0]  sweep_scope,
    output [4:0]  sweep_function,
    output [27:0] sweep_tag,
    input         sweep_taken,
    input         sweep_result_valid,
    input  [7:0]  sweep_result,
    input  [7:0]  sweep_result_set,

    output        clear_valid,
    output [1:0]  clear_scope,
    output [4:0]  clear_function,
    output [35:0] clear_page,
    input         clear_taken,

    input  [3:0]  read_occupancy,
    input  [3:0]  write_occupancy,
    input         read_accepted,
    input         write_accepted,

    output        busy,
    output        done,
    output [4:0]  done_tag
);

    localparam IDLE = 3'd0;
    localparam FILLS = 3'd1;
    localparam SWEEP = 3'd2;
    localparam DRAIN = 3'd3;
    localparam LOAD = 3'd4;
    localparam COUNT = 3'd5;

    reg        clearing_q;
    reg [7:0]  clear_count;

    reg [2:0]  phase;
    reg [4:0]  tag;
    reg [1:0]  scope;
    reg [4:0]  guest_function;
    reg [35:0] guest_page;
    reg [7:0]  read_set;
    reg        reads_left;
    reg [1:0]  room;
    reg [1:0]  writes;
    reg [15:0] write_first;
    reg [15:0] write_second;
    reg [15:0] write_third;
    reg [3:0]  read_marker;
    reg [3:0]  write_marker;
    reg        done_q;

    // clearing sweep after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            clearing_q <= 1'b1;
            clear_count <= 8'd0;
        end else if (clearing_q) begin
            clearing_q <= (clear_count != 8'd255);
            clear_count <= clear_count + 8'd1;
        end
    end

    // invalidation sweep: reads run ahead, every read holds room for the write it may need
    wire sweeping = (phase == SWEEP);
    wire blind = scope[1];
    wire write_ready = (writes != 2'd0);
    wire read_open = sweeping & reads_left & (blind | (room != 2'd0));
    wire issue_write = sweep_taken & write_ready;
    wire issue_read = sweep_taken & ~write_ready;
    wire result_write = sweep_result_valid & (sweep_result != 8'd0);
    wire result_empty = sweep_result_valid & (sweep_result == 8'd0);
    wire room_taken = issue_read & ~blind;
    wire finished = sweeping & ~reads_left & (room == 2'd3) & ~write_ready;
    wire [15:0] result_entry = {sweep_result_set, sweep_result};
    wire [1:0] writes_kept = writes - {1'b0, issue_write};

    wire fills_written = ~fill_pending_any;
    wire [3:0] read_marker_next = read_marker - {3'd0, read_accepted & (read_marker != 4'd0)};
    wire [3:0] write_marker_next = write_marker - {3'd0, write_accepted & (write_marker != 4'd0)};
    wire drained = (read_marker_next == 4'd0) & (write_marker_next == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            done_q <= 1'b0;
            room <= 2'd3;
            writes <= 2'd0;
        end else begin
            done_q <= 1'b0;
            room <= room - {1'b0, room_taken} + {1'b0, issue_write} + {1'b0, result_empty};
            writes <= writes_kept + {1'b0, result_write};
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= FILLS;
                    end
                end
                FILLS: begin
                    if (clear_taken) begin
                        phase <= SWEEP;
                    end
                end
                SWEEP: begin
                    if (finished) begin
                        phase <= DRAIN;
                    end
                end
                DRAIN: begin
                    phase <= LOAD;
                end
                LOAD: begin
                    phase <= COUNT;
                end
                default: begin
                    if (drained) begin
                        phase <= IDLE;
                        done_q <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (start) begin
            tag <= start_tag;
            scope <= start_scope;
            guest_function <= start_function;
            guest_page <= start_page;
            read_set <= (start_scope == 2'd0) ? start_page[7:0] : 8'd0;
            reads_left <= 1'b1;
        end else if (issue_read) begin
            read_set <= read_set + 8'd1;
            reads_left <= (scope != 2'd0) & (read_set != 8'd255);
        end

        if (issue_write) begin
            write_first <= write_second;
            write_second <= write_third;
        end
        if (result_write & (writes_kept == 2'd0)) begin
            write_first <= result_entry;
        end
        if (result_write & (writes_kept == 2'd1)) begin
            write_second <= result_entry;
        end
        if (result_write & (writes_kept == 2'd2)) begin
            write_third <= result_entry;
        end

        if (phase == LOAD) begin
            read_marker <= read_occupancy;
            write_marker <= write_occupancy;
        end else begin
            read_marker <= read_marker_next;
            write_marker <= write_marker_next;
        end
    end

    assign clearing = clearing_q;
    assign clear_index = clear_count;

    assign sweep_valid = write_ready | read_open;
    assign sweep_read = ~write_ready & ~blind;
    assign sweep_set = write_ready ? write_first[15:8] : read_set;
    assign sweep_mask = write_ready ? write_first[7:0] : 8'hff;
    assign sweep_scope = scope;
    assign sweep_function = guest_function;
    assign sweep_tag = guest_page[35:8];
    assign slot_wanted = fill_pending_any | sweep_valid;

    assign clear_valid = (phase == FILLS) & fills_written;
    assign clear_scope = scope;
    assign clear_function = guest_function;
    assign clear_page = guest_page;

    assign busy = (phase != IDLE);
    assign done = done_q;
    assign done_tag = tag;

endmodule
