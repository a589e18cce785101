  // ring accesses across the clearing sweep

  localparam logic [15:0] SWEEP_SLOT = 16'h1237;
  localparam logic [15:0] SWEEP_OTHER = 16'h115c;

  logic [31:0] sweep_known [int];

  function automatic string sweep_name(input logic [15:0] address);
    if (address == SCRATCH)
      return "SCRATCH";
    return $sformatf("slot word %0d.%0d", address[9:8], address[7:0]);
  endfunction

  // the clearing sweep leaves SCRATCH and the slot words at 0
  function automatic void sweep_cleared();
    sweep_known[SCRATCH] = 0;
    sweep_known[SWEEP_SLOT] = 0;
    sweep_known[SWEEP_OTHER] = 0;
  endfunction

  function automatic string sweep_kind(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic bit sweep_over();
    return rst_n && u_ref.release_edges > SWEEP_EDGES;
  endfunction

  task automatic sweep_write(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] unused;
    int status;
    ring_access(1, address, value, unused, status);
    if (status != 0)
      fail($sformatf("%s: the write of %h to %s got no response", what, value, sweep_name(address)));
    else if (!sweep_over())
      fail($sformatf("%s: the write of %h to %s was answered inside the clearing sweep", what, value, sweep_name(address)));
    sweep_known[address] = value;
  endtask

  task automatic sweep_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    int status;
    ring_access(0, address, 32'd0, data, status);
    if (status != 0)
      fail($sformatf("%s: the read-back of %s got no response", what, sweep_name(address)));
    else if (data != value)
      fail($sformatf("%s: %s reads %h after the sweep, expected %h: the write was answered and not performed", what, sweep_name(address),
                     data, value));
  endtask

  // A slot-context access arrives about 20 cycles into the sweep and waits, and a ring reset in the sweep cuts it off
  // about `cut` ring cycles after its last flit. The write sent next, still in the sweep, must be answered after the
  // sweep and performed.
  task automatic sweep_ring_reset(input bit write, input logic [15:0] next_address, input int cut, input int round);
    logic [31:0] word;
    logic [31:0] value;
    logic [31:0] data;
    int status;
    int arrival;
    int sent;
    string what;
    word = 32'h0a5a_0000 | 32'(round);
    value = 32'h5c3c_0000 | 32'(round);
    what = $sformatf("case A round %0d (slot-context %s cut %0d ring cycles after its request, then a write of %s)", round,
                     sweep_kind(write), cut, sweep_name(next_address));

    // core reset, access, ring reset
    @(negedge cfg_clk);
    fork
      ring_access(write, SWEEP_SLOT, word, data, status);
      begin
        wait_cycles(10);
        core_reset(2, 0.5);
      end
      begin
        wait_ring_edges(4 + cut);
        ring_reset(2, 0.3);
      end
      begin
        wait (cfg_in_valid);
        repeat (4)
          @(posedge cfg_clk);
        arrival = rst_n ? u_ref.release_edges - (SWEEP_EDGES - 256) : -1;
      end
    join
    sweep_cleared();
    $display("- sweep: case A round %0d, access taken %0d cycles into the sweep", round, arrival);
    if (arrival < 1 || arrival > 64)
      fail($sformatf("%s: the slot-context access arrived %0d cycles into the sweep, not near its start", what, arrival));
    if (status == 0)
      fail($sformatf("%s: the slot-context access was answered inside the clearing sweep", what));

    // next write, sent in the sweep
    sent = u_ref.release_edges;
    if (!rst_n || sent > SWEEP_EDGES - 64)
      fail($sformatf("%s: the next write left %0d cycles after the release, too late for the sweep", what, sent));
    sweep_write(next_address, value, what);

    sweep_expect(next_address, value, what);
    ring_access(0, SWEEP_SLOT, 32'd0, data, status);
    if (status != 0 || (data != 0 && !(write && data == word)))
      fail($sformatf("%s: %s reads %h (status %0d) after the sweep, expected 0%s", what, sweep_name(SWEEP_SLOT), data, status,
                     write ? $sformatf(" or %h", word) : ""));
  endtask

  // The core reset of two cycles is asserted `offset` clk cycles after the ring cycle before the request, or for a
  // negative offset `delay` ns after the edge that takes the request's last flit.
  task automatic sweep_reset_at(input int offset, input real delay);
    if (offset >= 0) begin
      wait_cycles(offset);
      core_reset(2, 0.5);
    end else begin
      wait (cfg_in_valid);
      repeat (4)
        @(posedge cfg_clk);
      #(delay);
      rst_n = 0;
      #(2.0 * period_ns);
      rst_n = 1;
    end
  endtask

  // The response must carry the value before the reset or the cleared one, never the request's own data field. The
  // write sent as soon as the response is in must be answered after the sweep and then read back.
  task automatic sweep_step(input string what, input logic [15:0] address, input logic [31:0] payload, input int offset, input real delay,
                            input logic [15:0] next_address, input logic [31:0] value);
    logic [31:0] held;
    logic [31:0] data;
    int status;
    string when;
    held = sweep_known[address];
    when = offset >= 0 ? $sformatf("a core reset %0d cycles into the access", offset) :
           $sformatf("a core reset %0.2f ns after the edge that takes the last flit", delay);

    @(negedge cfg_clk);
    fork
      ring_access(0, address, payload, data, status);
      sweep_reset_at(offset, delay);
    join
    sweep_cleared();
    if (status != 0)
      fail($sformatf("%s: read of %s lost by %s", what, sweep_name(address), when));
    else if (data != held && data != 0 && data == payload)
      fail($sformatf("%s: read of %s across %s answered %h, the request's own data field, expected %h or 0", what, sweep_name(address),
                     when, data, held));
    else if (data != held && data != 0)
      fail($sformatf("%s: read of %s across %s answered %h, expected %h or 0", what, sweep_name(address), when, data, held));

    sweep_write(next_address, value, $sformatf("%s, %s", what, when));
    sweep_expect(next_address, value, $sformatf("%s, %s", what, when));
  endtask

  // clk cycles from the ring cycle before a read to the edge that takes its last flit, to its response's first flit and
  // to the end of its response, without a reset
  task automatic sweep_span(input logic [15:0] address, output int request, output int response, output int span);
    logic [31:0] data;
    int status;
    longint start;
    @(negedge cfg_clk);
    start = cycle;
    fork
      ring_access(0, address, 32'd0, data, status);
      begin
        wait (cfg_in_valid);
        repeat (4)
          @(posedge cfg_clk);
        request = int'(cycle - start);
        wait (cfg_out_valid);
        response = int'(cycle - start);
      end
    join
    span = int'(cycle - start);
  endtask

  // A core reset in every clk cycle from the edge that takes the request's last flit to the response's first flit,
  // with four cycles of margin, and in every seventh cycle before and after. The next write goes to the read word,
  // then to the two others in turn.
  task automatic sweep_stepped(input string what, input logic [15:0] address, input logic [15:0] second, input logic [15:0] third,
                               input logic [31:0] pattern, input bit every_cycle);
    logic [15:0] targets [3];
    int request;
    int response;
    int span;
    int steps;
    targets = '{address, second, third};
    sweep_span(address, request, response, span);
    steps = 0;
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= span; offset++)
      if (every_cycle || (offset >= request - 4 && offset <= response + 4) || offset % 7 == 3) begin
        sweep_step(what, address, pattern | 32'hd000_0000 | 32'(offset), offset, 0.0, targets[offset % 3], pattern | 32'(offset));
        steps++;
      end
    $display("- sweep: %s, last flit taken %0d, response from %0d, end %0d clk cycles after the start, %0d steps", what, request, response,
             span, steps);
  endtask

  task automatic test_sweep_access();
    bit every_cycle;
    every_cycle = $test$plusargs("sweep_every_cycle");
    boot();
    sweep_cleared();

    // case A: both resets, then a write of SCRATCH or of another slot
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++)
      sweep_ring_reset(round % 2 == 1, round % 4 < 2 ? SCRATCH : SWEEP_OTHER, round < 4 ? 10 : 3, round);

    // case B: the core reset about 18 ns after the edge that takes a slot-context read's last flit, as the node
    // synchronizes the acknowledgement
    /*verilator unroll_disable*/
    for (int step = 0; step < 12; step++) begin
      sweep_write(SWEEP_SLOT, 32'h0b0b_0000 | 32'(step), "case B");
      sweep_step("case B", SWEEP_SLOT, 32'hdddd_0000 | 32'(step), -1, 13.5 + 1.25 * step, SWEEP_OTHER, 32'h0bbb_0000 | 32'(step));
    end

    sweep_stepped("stepped slot-context read", SWEEP_SLOT, SWEEP_OTHER, SCRATCH, 32'h0c00_0000, every_cycle);
    sweep_stepped("stepped SCRATCH read", SCRATCH, SWEEP_SLOT, SWEEP_OTHER, 32'h0e00_0000, every_cycle);
  endtask
