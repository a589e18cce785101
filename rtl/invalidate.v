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
    localparam READ = 3'd2;
    localparam RESULT = 3'd3;
    localparam WRITE = 3'd4;
    localparam DRAIN = 3'd5;
    localparam LOAD = 3'd6;
    localparam COUNT = 3'd7;

    reg        clearing_q;
    reg [7:0]  clear_count;

    reg [2:0]  phase;
    reg [4:0]  tag;
    reg [1:0]  scope;
    reg [4:0]  guest_function;
    reg [35:0] guest_page;
    reg [7:0]  set;
    reg [7:0]  mask;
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

    // invalidation sweep
    wire last_set = (scope == 2'd0) | (set == 8'd255);
    wire fills_written = ~fill_pending_any;
    wire [3:0] read_marker_next = read_marker - {3'd0, read_accepted & (read_marker != 4'd0)};
    wire [3:0] write_marker_next = write_marker - {3'd0, write_accepted & (write_marker != 4'd0)};
    wire drained = (read_marker_next == 4'd0) & (write_marker_next == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            done_q <= 1'b0;
        end else begin
            done_q <= 1'b0;
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= FILLS;
                    end
                end
                FILLS: begin
                    if (clear_taken) begin
                        phase <= READ;
                    end
                end
                READ: begin
                    if (sweep_taken) begin
                        phase <= RESULT;
                    end
                end
                RESULT: begin
                    if (sweep_result_valid) begin
                        if (sweep_result != 8'd0) begin
                            phase <= WRITE;
                        end else if (last_set) begin
                            phase <= DRAIN;
                        end else begin
                            phase <= READ;
                        end
                    end
                end
                WRITE: begin
                    if (sweep_taken) begin
                        phase <= last_set ? DRAIN : READ;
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

    wire next_set = ((phase == RESULT) & sweep_result_valid & (sweep_result == 8'd0)) | ((phase == WRITE) & sweep_taken);

    always @(posedge clk) begin
        if (start) begin
            tag <= start_tag;
            scope <= start_scope;
            guest_function <= start_function;
            guest_page <= start_page;
            set <= (start_scope == 2'd0) ? start_page[7:0] : 8'd0;
        end else if (next_set) begin
            set <= set + 8'd1;
        end
        if (sweep_result_valid) begin
            mask <= sweep_result;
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

    assign sweep_valid = (phase == READ) | (phase == WRITE);
    assign sweep_read = (phase == READ);
    assign sweep_set = set;
    assign sweep_mask = mask;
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
