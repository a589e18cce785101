module csr (
    input         clk,
    input         rst_n,
    input         access_req,
    input         access_write,
    input  [15:0] access_address,
    input  [31:0] access_wdata,
    output        access_ack,
    output [31:0] access_rdata,
    output        access_error,
    output        ctx_req,
    output        ctx_write,
    output [1:0]  ctx_controller,
    output [7:0]  ctx_slot,
    output [31:0] ctx_wdata,
    input         ctx_ack,
    input  [31:0] ctx_rdata,
    input  [6:0]  released_ring,
    input         released_dir,
    input         released_strobe,
    input         sweep_busy,
    input         inval_busy,
    input         protocol_error,
    input         hit_event,
    input         miss_event,
    input         xlate_req_event,
    input         xlate_fail_event,
    input         unsupported_event,
    input         inval_event,
    input  [1:0]  issue_events
);

    localparam [31:0] IDENT = 32'h4454_A000;

    localparam [15:0] ADDRESS_IDENT = 16'h0000;
    localparam [15:0] ADDRESS_SCRATCH = 16'h0001;
    localparam [15:0] ADDRESS_STATUS = 16'h0002;
    localparam [15:0] ADDRESS_HIT_COUNT = 16'h0010;
    localparam [15:0] ADDRESS_MISS_COUNT = 16'h0011;
    localparam [15:0] ADDRESS_XLATE_REQ_COUNT = 16'h0012;
    localparam [15:0] ADDRESS_XLATE_FAIL_COUNT = 16'h0013;
    localparam [15:0] ADDRESS_INVAL_COUNT = 16'h0014;
    localparam [15:0] ADDRESS_ISSUE_COUNT = 16'h0015;

    reg         ack;
    reg         context_request;
    reg         context_write;
    reg  [1:0]  context_controller;
    reg  [7:0]  context_slot;
    reg  [31:0] held_data;
    reg         held_error;
    reg  [31:0] scratch;
    reg  [6:0]  status_ring;
    reg         status_direction;
    reg         status_release;
    reg         status_protocol_error;
    reg  [31:0] hit_count;
    reg  [31:0] miss_count;
    reg  [31:0] xlate_req_count;
    reg  [31:0] xlate_fail_count;
    reg  [31:0] inval_count;
    reg  [31:0] issue_count;
    reg  [31:0] read_value;
    reg         read_error;
    wire        request;

    // spare status bits; bit 12 is read through the ECO hook's tie cell
    // (rtl/eco_hooks.v), beside the unsupported-request event and the
    // status register's write strobe, for revision B0's sticky bit
    wire        status_bit12;
    wire [19:0] status_spare = {19'd0, status_bit12};

    sync_2ff req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (access_req),
        .q     (request)
    );

    // access decode; an access waits for the end of the clearing sweep, and
    // a slot-context access that loses its request is dropped, so that an
    // acknowledgement only ever answers the access that was performed
    wire waiting = request && !ack && !context_request && !ctx_ack && !sweep_busy;
    wire slot_context = access_address[15:10] == 6'b000100;
    wire context_start = waiting && slot_context;
    wire context_done = context_request && ctx_ack && request;
    wire register_access = waiting && !slot_context;
    wire register_write = register_access && access_write;
    wire write_scratch = register_write && access_address == ADDRESS_SCRATCH;
    wire write_status = register_write && access_address == ADDRESS_STATUS;
    wire clear_hit = register_write && access_address == ADDRESS_HIT_COUNT;
    wire clear_miss = register_write && access_address == ADDRESS_MISS_COUNT;
    wire clear_xlate_req = register_write && access_address == ADDRESS_XLATE_REQ_COUNT;
    wire clear_xlate_fail = register_write && access_address == ADDRESS_XLATE_FAIL_COUNT;
    wire clear_inval = register_write && access_address == ADDRESS_INVAL_COUNT;
    wire clear_issue = register_write && access_address == ADDRESS_ISSUE_COUNT;
    eco_hook_status hook_status (
        .unsupported_event(unsupported_event),
        .status_write(write_status),
        .write_bit12(access_wdata[12]),
        .bit12(status_bit12)
    );
    wire [31:0] status = {status_spare, status_protocol_error, inval_busy, sweep_busy, status_release, status_direction, status_ring};

    always @(*) begin
        read_value = 32'd0;
        read_error = 1'b0;
        case (access_address)
            ADDRESS_IDENT: read_value = IDENT;
            ADDRESS_SCRATCH: read_value = scratch;
            ADDRESS_STATUS: read_value = status;
            ADDRESS_HIT_COUNT: read_value = hit_count;
            ADDRESS_MISS_COUNT: read_value = miss_count;
            ADDRESS_XLATE_REQ_COUNT: read_value = xlate_req_count;
            ADDRESS_XLATE_FAIL_COUNT: read_value = xlate_fail_count;
            ADDRESS_INVAL_COUNT: read_value = inval_count;
            ADDRESS_ISSUE_COUNT: read_value = issue_count;
            default: read_error = 1'b1;
        endcase
    end

    // handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
            context_request <= 1'b0;
        end else if (ack) begin
            ack <= request;
        end else if (context_request) begin
            ack <= context_done;
            context_request <= request && !ctx_ack;
        end else if (context_start) begin
            context_request <= 1'b1;
        end else if (register_access) begin
            ack <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            context_write <= 1'b0;
            context_controller <= 2'd0;
            context_slot <= 8'd0;
        end else if (context_start) begin
            context_write <= access_write;
            context_controller <= access_address[9:8];
            context_slot <= access_address[7:0];
        end
    end

    // held response, which is also the slot-context write data
    always @(posedge clk) begin
        if (context_start) begin
            held_data <= access_wdata;
            held_error <= 1'b0;
        end else if (context_done) begin
            held_data <= ctx_rdata;
        end else if (register_access) begin
            held_data <= read_value;
            held_error <= read_error;
        end
    end

    // registers
    always @(posedge clk) begin
        if (!rst_n) begin
            scratch <= 32'd0;
        end else if (write_scratch) begin
            scratch <= access_wdata;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            status_ring <= 7'd0;
            status_direction <= 1'b0;
            status_release <= 1'b0;
            status_protocol_error <= 1'b0;
        end else begin
            if (released_strobe) begin
                status_ring <= released_ring;
                status_direction <= released_dir;
            end
            if (released_strobe || write_status && access_wdata[8]) begin
                status_release <= released_strobe;
            end
            if (protocol_error || write_status && access_wdata[11]) begin
                status_protocol_error <= protocol_error;
            end
        end
    end

    // counters keep an event that comes with a clearing write; the event
    // selects a precomputed increment, since some events arrive late from ports
    wire [31:0] hit_base = clear_hit ? 32'd0 : hit_count;
    wire [31:0] miss_base = clear_miss ? 32'd0 : miss_count;
    wire [31:0] xlate_req_base = clear_xlate_req ? 32'd0 : xlate_req_count;
    wire [31:0] xlate_fail_base = clear_xlate_fail ? 32'd0 : xlate_fail_count;
    wire [31:0] inval_base = clear_inval ? 32'd0 : inval_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            hit_count <= 32'd0;
            miss_count <= 32'd0;
            xlate_req_count <= 32'd0;
            xlate_fail_count <= 32'd0;
            inval_count <= 32'd0;
            issue_count <= 32'd0;
        end else begin
            hit_count <= hit_event ? hit_base + 32'd1 : hit_base;
            miss_count <= miss_event ? miss_base + 32'd1 : miss_base;
            xlate_req_count <= xlate_req_event ? xlate_req_base + 32'd1 : xlate_req_base;
            xlate_fail_count <= xlate_fail_event ? xlate_fail_base + 32'd1 : xlate_fail_base;
            inval_count <= inval_event ? inval_base + 32'd1 : inval_base;
            issue_count <= (clear_issue ? 32'd0 : issue_count) + {31'd0, issue_events[0]} + {31'd0, issue_events[1]};
        end
    end

    assign access_ack = ack;
    assign access_rdata = held_data;
    assign access_error = held_error;
    assign ctx_req = context_request;
    assign ctx_write = context_write;
    assign ctx_controller = context_controller;
    assign ctx_slot = context_slot;
    assign ctx_wdata = held_data;

endmodule
