module cfg_node #(
    parameter CFG_NODE = 8'h24
) (
    input         cfg_clk,
    input         cfg_rst_n,
    input         cfg_in_valid,
    input  [15:0] cfg_in_data,
    output        cfg_out_valid,
    output [15:0] cfg_out_data,
    output        access_req,
    output        access_write,
    output [15:0] access_address,
    output [31:0] access_wdata,
    input         access_ack,
    input  [31:0] access_rdata,
    input         access_error
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] COLLECT = 3'd1;
    localparam [2:0] START = 3'd2;
    localparam [2:0] REQUEST = 3'd3;
    localparam [2:0] RELEASE = 3'd4;
    localparam [2:0] SEND = 3'd5;

    localparam [3:0] WRITE_REQUEST = 4'd1;
    localparam [3:0] READ_REQUEST = 4'd2;
    localparam [3:0] WRITE_RESPONSE = 4'd9;
    localparam [3:0] READ_RESPONSE = 4'd10;
    localparam [3:0] ERROR_RESPONSE = 4'd11;

    reg  [2:0]  state;
    reg  [1:0]  in_flit;
    reg         forward_packet;
    reg         request;
    reg         write;
    reg  [3:0]  tag;
    reg  [15:0] address;
    reg  [31:0] data;
    reg         error;
    reg  [1:0]  out_flit;
    reg         out_valid;
    reg  [15:0] out_data;
    reg  [15:0] response_flit;
    wire        ack_seen;

    // the synchronizer reads low for two cycles after cfg_rst_n, which is safe because a whole packet must arrive before START
    sync_2ff ack_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (access_ack),
        .q     (ack_seen)
    );

    // packet decode
    wire [3:0] in_command = cfg_in_data[15:12];
    wire first_flit = cfg_in_valid && in_flit == 2'd0;
    wire for_node = (in_command == WRITE_REQUEST || in_command == READ_REQUEST) && cfg_in_data[7:0] == CFG_NODE;
    wire take = first_flit && for_node && state == IDLE;
    wire forward_first = !for_node && state != SEND;
    wire forward = cfg_in_valid && (first_flit ? forward_first : forward_packet);
    wire respond = state == RELEASE && !ack_seen && !cfg_in_valid && !out_valid;
    wire [3:0] response_command = error ? ERROR_RESPONSE : (write ? WRITE_RESPONSE : READ_RESPONSE);

    // the flit count runs through cfg_rst_n, so that the rest of a packet cut by the reset is not taken for a new packet
    always @(posedge cfg_clk) begin
        in_flit <= cfg_in_valid ? in_flit + 2'd1 : 2'd0;
    end

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            forward_packet <= 1'b0;
        end else if (first_flit) begin
            forward_packet <= forward_first;
        end
    end

    // transaction sequence
    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            state <= IDLE;
            request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= COLLECT;
                    end
                end
                COLLECT: begin
                    if (cfg_in_valid && in_flit == 2'd3) begin
                        state <= START;
                    end
                end
                START: begin
                    if (!ack_seen) begin
                        state <= REQUEST;
                        request <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (ack_seen) begin
                        state <= RELEASE;
                        request <= 1'b0;
                    end
                end
                RELEASE: begin
                    if (respond) begin
                        state <= SEND;
                    end
                end
                // SEND, and the unused codes
                default: begin
                    if (out_flit == 2'd0) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // held request, then response data
    // these have no reset, so an access that csr has already picked up keeps stable data through cfg_rst_n
    always @(posedge cfg_clk) begin
        if (take) begin
            tag <= cfg_in_data[11:8];
            write <= in_command == WRITE_REQUEST;
        end
        if (state == COLLECT && in_flit == 2'd1) begin
            address <= cfg_in_data;
        end
        if (state == COLLECT && in_flit == 2'd2) begin
            data[31:16] <= cfg_in_data;
        end
        if (state == COLLECT && in_flit == 2'd3) begin
            data[15:0] <= cfg_in_data;
        end
        if (state == REQUEST && ack_seen) begin
            data <= write ? 32'd0 : access_rdata;
            error <= access_error;
        end
    end

    // ring output
    always @(*) begin
        case (out_flit)
            2'd1: response_flit = address;
            2'd2: response_flit = data[31:16];
            default: response_flit = data[15:0];
        endcase
    end

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            out_valid <= 1'b0;
            out_data <= 16'd0;
            out_flit <= 2'd0;
        end else if (respond) begin
            out_valid <= 1'b1;
            out_data <= {response_command, tag, CFG_NODE[7:0]};
            out_flit <= 2'd1;
        end else if (state == SEND && out_flit != 2'd0) begin
            out_valid <= 1'b1;
            out_data <= response_flit;
            out_flit <= out_flit + 2'd1;
        end else begin
            out_valid <= forward;
            out_data <= cfg_in_data;
        end
    end

    assign cfg_out_valid = out_valid;
    assign cfg_out_data = out_data;
    assign access_req = request;
    assign access_write = write;
    assign access_address = address;
    assign access_wdata = data;

endmodule
