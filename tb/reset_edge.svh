  // core reset edges, with rst_n asserted between edges E - 1 and E and released between R - 1 and R
  // transfers on E up to E + ASSERT_LAST_EDGE still take place, and the outputs are low after that edge
  localparam int ASSERT_LAST_EDGE = 2;
  // the ready outputs rise on edge R + OPEN_EDGE, and the first transfer after the reset takes place on the next
  localparam int OPEN_EDGE = 260;
  // an output changes within this time after a clk edge, in RTL simulation
  localparam real EDGE_WINDOW_NS = 0.001;

  // output changes against the last clk edge
  bit    edge_watch;
  real   edge_time;
  real   assert_time;

  initial begin
    edge_watch = 0;
    edge_time = 0.0;
    assert_time = 0.0;
  end

  always @(posedge clk)
    edge_time = $realtime;

  // changes between edges, reported once a trial
  string between_edges;
  int    between_count;

  initial begin
    between_edges = "";
    between_count = 0;
  end

  function automatic void edge_check(input string name, input logic value);
    real lag;
    if (!edge_watch)
      return;
    lag = $realtime - edge_time;
    if (lag >= EDGE_WINDOW_NS) begin
      if (between_count < 9)
        between_edges = {between_edges, $sformatf(" %s went %b at %0.3f ns, %0.3f ns after the last clk edge;", name, value, $realtime, lag)};
      between_count++;
    end
  endfunction

  always @(xhc_ready[0]) edge_check("xhc0_req_ready", xhc_ready[0]);
  always @(xhc_ready[1]) edge_check("xhc1_req_ready", xhc_ready[1]);
  always @(xhc_ready[2]) edge_check("xhc2_req_ready", xhc_ready[2]);
  always @(xhc_ready[3]) edge_check("xhc3_req_ready", xhc_ready[3]);
  always @(iommu_cpl_ready) edge_check("iommu_cpl_ready", iommu_cpl_ready);
  always @(axi_arvalid) edge_check("axi_arvalid", axi_arvalid);
  always @(axi_awvalid) edge_check("axi_awvalid", axi_awvalid);
  always @(iommu_req_valid) edge_check("iommu_req_valid", iommu_req_valid);
  always @(iommu_invalidate_done) edge_check("iommu_invalidate_done", iommu_invalidate_done);

  // values taken on each edge from E on
  localparam int EDGE_RECORDS = 1024;
  bit          edge_recording;
  int          edge_count;
  logic [3:0]  seen_valid [EDGE_RECORDS];
  logic [3:0]  seen_ready [EDGE_RECORDS];
  logic        seen_cpl_ready [EDGE_RECORDS];
  logic        seen_cpl_valid [EDGE_RECORDS];
  logic        seen_arvalid [EDGE_RECORDS];
  logic        seen_awvalid [EDGE_RECORDS];
  logic        seen_req_valid [EDGE_RECORDS];
  logic        seen_done [EDGE_RECORDS];

  initial begin
    edge_recording = 0;
    edge_count = 0;
  end

  always @(posedge clk)
    if (edge_recording && edge_count < EDGE_RECORDS) begin
      seen_valid[edge_count] = xhc_valid;
      seen_ready[edge_count] = xhc_ready;
      seen_cpl_ready[edge_count] = iommu_cpl_ready;
      seen_cpl_valid[edge_count] = iommu_cpl_valid;
      seen_arvalid[edge_count] = axi_arvalid;
      seen_awvalid[edge_count] = axi_awvalid;
      seen_req_valid[edge_count] = iommu_req_valid;
      seen_done[edge_count] = iommu_invalidate_done;
      edge_count++;
    end

  function automatic string edge_name(input int index, input int release_index);
    if (index < release_index)
      return $sformatf("E+%0d", index);
    return $sformatf("R+%0d", index - release_index);
  endfunction

  task automatic reset_edge_trial(input int first_ring, input real phase, input int periods);
    logic [3:0] before_valid;
    logic [3:0] before_ready;
    logic       before_cpl_ready;
    logic       before_arvalid;
    logic       before_awvalid;
    logic       before_req_valid;
    longint     start;
    longint     prior;
    int         release_index;
    int         last;
    int         opened;
    string      taken;
    string      early;

    between_edges = "";
    between_count = 0;
    edge_watch = 1;

    // hits and misses held on AR, AW and the request port
    u_ar.pattern(2, 0);
    u_aw.pattern(2, 0);
    u_iommu.latency_min = 10;
    u_iommu.latency_max = 30;
    prior = u_iommu.requests;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) begin
      ring_send(first_ring + c, 0, 0, 0);
      ring_send(first_ring + c, 1, 1, 0);
      if (c < 2)
        send(c, 1, 2, 0, page_address(fresh_page(40 + c)), 0);
    end
    start = cycle;
    while ((!axi_arvalid || !axi_awvalid || all_pending() != 0 || u_iommu.requests < prior + 2) && cycle - start < 300)
      @(posedge clk);
    u_iommu.ready_low_until = cycle + 2000;
    send(3, 1, 3, 1, page_address(fresh_page(50)), 0);
    start = cycle;
    while (!iommu_req_valid && cycle - start < 100)
      @(posedge clk);

    // the controllers start together, so every port is ready on the edges after
    hold_controllers(1);
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 8; i++)
        ring_send(first_ring + c, 2, -1, 0);
    @(negedge clk);
    @(negedge clk);
    hold_controllers(0);

    // rst_n between E - 1 and E
    @(posedge clk);
    #(EDGE_WINDOW_NS);
    before_valid = xhc_valid;
    before_ready = xhc_ready;
    before_cpl_ready = iommu_cpl_ready;
    before_arvalid = axi_arvalid;
    before_awvalid = axi_awvalid;
    before_req_valid = iommu_req_valid;
    if (before_valid != 4'hf || before_ready != 4'hf || !before_cpl_ready || !before_arvalid || !before_awvalid || !before_req_valid ||
        u_ref.invalidation_active)
      fail($sformatf("reset edge: setup before E not met (valid %b ready %b, cpl ready %b, AR %b AW %b IOMMU request %b valid)", before_valid,
                     before_ready, before_cpl_ready, before_arvalid, before_awvalid, before_req_valid));
    #(period_ns * phase - EDGE_WINDOW_NS);
    edge_count = 0;
    edge_recording = 1;
    assert_time = $realtime;
    rst_n = 0;
    #(period_ns * periods);
    release_index = edge_count;
    rst_n = 1;
    last = release_index + OPEN_EDGE + 1;
    while (edge_count <= last + 1)
      @(posedge clk);
    edge_recording = 0;
    edge_watch = 0;
    u_ar.pattern(0, 100);
    u_aw.pattern(0, 100);
    u_iommu.ready_low_until = 0;

    if (between_count != 0)
      fail($sformatf("reset edge: %0d output changes between clk edges in the trial with rst_n asserted at phase %0.3f (%0.3f ns):%s", between_count, phase,
                     assert_time, between_edges));

    // transfers on E up to the last edge before the reset acts
    if ((before_valid & before_ready & ~(seen_valid[0] & seen_ready[0])) != 0)
      fail($sformatf("reset edge: no transfer at E, the first edge after rst_n asserted at phase %0.3f, on controller ports %b (valid %b ready %b at E)",
                     phase, before_valid & before_ready & ~(seen_valid[0] & seen_ready[0]), seen_valid[0], seen_ready[0]));
    taken = "";
    early = "";
    /*verilator unroll_disable*/
    for (int k = 0; k <= ASSERT_LAST_EDGE; k++) begin
      taken = {taken, $sformatf(" %b", seen_valid[k] & seen_ready[k])};
      if (before_cpl_ready && !seen_cpl_ready[k])
        early = {early, $sformatf(" iommu_cpl_ready at E+%0d", k)};
      if (before_arvalid && !seen_arvalid[k])
        early = {early, $sformatf(" axi_arvalid at E+%0d", k)};
      if (before_awvalid && !seen_awvalid[k])
        early = {early, $sformatf(" axi_awvalid at E+%0d", k)};
      if (before_req_valid && !seen_req_valid[k])
        early = {early, $sformatf(" iommu_req_valid at E+%0d", k)};
    end
    if (early != "")
      fail($sformatf("reset edge: outputs low before E+%0d with rst_n asserted at phase %0.3f, expected unchanged up to E+%0d (AXI and IOMMU request ready held low):%s",
                     ASSERT_LAST_EDGE + 1, phase, ASSERT_LAST_EDGE, early));

    // closed from the edge after until the end of the sweep
    /*verilator unroll_disable*/
    for (int k = ASSERT_LAST_EDGE + 1; k < last; k++) begin
      if (seen_ready[k] != 0 || seen_cpl_ready[k])
        fail($sformatf("reset edge: ready high at %s (ports %b, cpl %b), expected low after E+%0d and up to R+%0d (rst_n asserted at phase %0.3f for %0d cycles)",
                       edge_name(k, release_index), seen_ready[k], seen_cpl_ready[k], ASSERT_LAST_EDGE, OPEN_EDGE, phase, periods));
      if (seen_arvalid[k] || seen_awvalid[k] || seen_req_valid[k] || seen_done[k])
        fail($sformatf("reset edge: AR %b AW %b IOMMU request %b valid, invalidate done %b at %s, expected low after E+%0d and up to R+%0d",
                       seen_arvalid[k], seen_awvalid[k], seen_req_valid[k], seen_done[k], edge_name(k, release_index), ASSERT_LAST_EDGE,
                       OPEN_EDGE));
      if (seen_ready[k] != 0 || seen_cpl_ready[k] || seen_arvalid[k] || seen_awvalid[k] || seen_req_valid[k] || seen_done[k])
        break;
    end

    // every port open on the edge after
    opened = -1;
    /*verilator unroll_disable*/
    for (int k = release_index + 1; k <= last + 1 && opened < 0; k++)
      if (seen_ready[k] == 4'hf && seen_cpl_ready[k])
        opened = k - release_index - 1;
    if (seen_ready[last] != 4'hf || !seen_cpl_ready[last])
      fail($sformatf("reset edge: ports %b, cpl ready %b at R+%0d, expected every ready to rise on R+%0d (%s)", seen_ready[last], seen_cpl_ready[last],
                     OPEN_EDGE + 1, OPEN_EDGE, opened < 0 ? "not all open by then" : $sformatf("all rose by R+%0d", opened)));
    $display("reset edge: rst_n asserted at phase %0.3f for %0d cycles, controller transfers on E to E+%0d:%s, completion valid at E %b, ports open on R+%0d",
             phase, periods, ASSERT_LAST_EDGE, taken, seen_cpl_valid[0], opened);

    // slots and pages again
    wait_idle(5000, "reset edge");
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < 256; s++)
        slot_word[c][s] = 0;
    program_standard(1, 1);
    warm(first_ring, first_ring + 3);
  endtask

  task automatic test_reset_edge();
    int first;
    real phases [4];
    int periods [4];
    boot();
    program_standard(1, 1);
    first = rings;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++)
      void'(add_ring(c, 1, 1, 2, rings * 2));
    warm(first, first + 3);
    phases = '{1.0 - 0.030 / period_ns, 0.1, 0.5, 0.9};
    periods = '{2, 2, 3, 6};
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 4; trial++)
      reset_edge_trial(first, phases[trial], periods[trial]);
  endtask
