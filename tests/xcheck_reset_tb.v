`timescale 1ns/1ps
module xcheck_reset_tb;

    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg rst_n = 1'b1;
    reg cfg_rst_n = 1'b1;
    reg checking = 1'b0;
    reg idle = 1'b0;
    wire       valid_in = idle ? 1'b0 : 1'bx;
    wire       ready_in = idle ? 1'b1 : 1'bx;
    wire [111:0] request_in = idle ? 112'd0 : {112{1'bx}};
    wire [95:0]  completion_in = idle ? 96'd0 : {96{1'bx}};
    wire [15:0]  ring_in = idle ? 16'd0 : {16{1'bx}};
    integer unknown = 0;
    integer samples = 0;
    integer ready = 0;

    wire       xhc0_req_ready;
    wire       xhc1_req_ready;
    wire       xhc2_req_ready;
    wire       xhc3_req_ready;
    wire       axi_arvalid;
    wire       axi_awvalid;
    wire       iommu_req_valid;
    wire       iommu_invalidate_done;
    wire       iommu_cpl_ready;
    wire       cfg_out_valid;
    wire [7:0]   axi_arid;
    wire [63:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    wire         axi_arlock;
    wire [3:0]   axi_arcache;
    wire [2:0]   axi_arprot;
    wire [3:0]   axi_arqos;
    wire [16:0]  axi_aruser;
    wire [7:0]   axi_awid;
    wire [63:0]  axi_awaddr;
    wire [7:0]   axi_awlen;
    wire [2:0]   axi_awsize;
    wire [1:0]   axi_awburst;
    wire         axi_awlock;
    wire [3:0]   axi_awcache;
    wire [2:0]   axi_awprot;
    wire [3:0]   axi_awqos;
    wire [16:0]  axi_awuser;
    wire [63:0]  iommu_req_data;
    wire [4:0]   iommu_invalidate_tag;
    wire [15:0]  cfg_out_data;
    wire [7:0]   scan_out;

    always #0.625 clk = !clk;
    always #5 cfg_clk = !cfg_clk;

    dma_translator dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .cfg_clk               (cfg_clk),
        .cfg_rst_n             (cfg_rst_n),
        .xhc0_req_valid        (valid_in),
        .xhc0_req_ready        (xhc0_req_ready),
        .xhc0_req_data         (request_in),
        .xhc1_req_valid        (valid_in),
        .xhc1_req_ready        (xhc1_req_ready),
        .xhc1_req_data         (request_in),
        .xhc2_req_valid        (valid_in),
        .xhc2_req_ready        (xhc2_req_ready),
        .xhc2_req_data         (request_in),
        .xhc3_req_valid        (valid_in),
        .xhc3_req_ready        (xhc3_req_ready),
        .xhc3_req_data         (request_in),
        .axi_arvalid           (axi_arvalid),
        .axi_arready           (ready_in),
        .axi_arid              (axi_arid),
        .axi_araddr            (axi_araddr),
        .axi_arlen             (axi_arlen),
        .axi_arsize            (axi_arsize),
        .axi_arburst           (axi_arburst),
        .axi_arlock            (axi_arlock),
        .axi_arcache           (axi_arcache),
        .axi_arprot            (axi_arprot),
        .axi_arqos             (axi_arqos),
        .axi_aruser            (axi_aruser),
        .axi_awvalid           (axi_awvalid),
        .axi_awready           (ready_in),
        .axi_awid              (axi_awid),
        .axi_awaddr            (axi_awaddr),
        .axi_awlen             (axi_awlen),
        .axi_awsize            (axi_awsize),
        .axi_awburst           (axi_awburst),
        .axi_awlock            (axi_awlock),
        .axi_awcache           (axi_awcache),
        .axi_awprot            (axi_awprot),
        .axi_awqos             (axi_awqos),
        .axi_awuser            (axi_awuser),
        .iommu_req_valid       (iommu_req_valid),
        .iommu_req_ready       (ready_in),
        .iommu_req_data        (iommu_req_data),
        .iommu_invalidate_done (iommu_invalidate_done),
        .iommu_invalidate_tag  (iommu_invalidate_tag),
        .iommu_cpl_valid       (valid_in),
        .iommu_cpl_ready       (iommu_cpl_ready),
        .iommu_cpl_data        (completion_in),
        .cfg_in_valid          (valid_in),
        .cfg_in_data           (ring_in),
        .cfg_out_valid         (cfg_out_valid),
        .cfg_out_data          (cfg_out_data),
        .scan_en               (1'b0),
        .test_mode             (1'b0),
        .scan_in               (8'd0),
        .scan_out              (scan_out)
    );

    wire [9:0] control = {xhc0_req_ready, xhc1_req_ready, xhc2_req_ready, xhc3_req_ready, axi_arvalid, axi_awvalid,
                          iommu_req_valid, iommu_cpl_ready, iommu_invalidate_done, cfg_out_valid};

    // reduction xor gives x when any bit is x or z
    always @(negedge clk) begin
        if (checking) begin
            samples = samples + 1;
            ready = ready + (xhc0_req_ready === 1'b1);
            if (^control === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 10) begin
                    $display("unknown control output at time %0t: xhc ready %b%b%b%b arvalid %b awvalid %b iommu_req_valid %b iommu_cpl_ready %b iommu_invalidate_done %b cfg_out_valid %b",
                             $time, xhc0_req_ready, xhc1_req_ready, xhc2_req_ready, xhc3_req_ready, axi_arvalid, axi_awvalid,
                             iommu_req_valid, iommu_cpl_ready, iommu_invalidate_done, cfg_out_valid);
                end
            end
        end
    end

    // the resets start from an unknown state with unknown inputs, and each is held for exactly its minimum
    // length, so that a register cleared only by idle inputs shows up as unknown.
    initial begin
        #0.1;
        cfg_rst_n = 1'b0;
        #17.5;
        rst_n = 1'b0;
        #2.5;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        idle = 1'b1;
        checking = 1'b1;
        #1000;
        // a port that never becomes ready means the clearing sweep did not end, and the check proves little
        if (unknown == 0 && samples > 700 && ready > 0) begin
            $display("XCHECK PASS %0d samples, controller 0 ready in %0d", samples, ready);
        end else begin
            $display("XCHECK FAIL %0d of %0d samples unknown, controller 0 ready in %0d", unknown, samples, ready);
        end
        $finish;
    end

endmodule
