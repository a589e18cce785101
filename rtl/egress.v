module egress (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          issue_valid,
    input          issue_dir,
    input  [113:0] issue_payload,

    output         read_valid,
    input          read_ready,
    output [113:0] read_payload,
    output         write_valid,
    input          write_ready,
    output [113:0] write_payload,

    output [3:0]   read_occupancy,
    output [3:0]   write_occupancy,
    output         read_accepted,
    output         write_accepted
);

    address_queue read_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write_valid(issue_valid & ~issue_dir),
        .write_data(issue_payload),
        .out_valid(read_valid),
        .out_ready(read_ready),
        .out_data(read_payload),
        .occupancy(read_occupancy),
        .accepted(read_accepted)
    );

    address_queue write_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write_valid(issue_valid & issue_dir),
        .write_data(issue_payload),
        .out_valid(write_valid),
        .out_ready(write_ready),
        .out_data(write_payload),
        .occupancy(write_occupancy),
        .accepted(write_accepted)
    );

endmodule
