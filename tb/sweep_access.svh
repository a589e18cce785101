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
    int sent;
    string what;
    word = 32'h0a5a_0000 | 32'(round);
    value = 32'h5c3c_0000 | 32'(round);
    what = $sformatf("case A round %0d (slot-context %s cut %0d ring cycles after its request, then a write of %s)", round,
                     write ? "write" : "read", cut, sweep_name(next_address));

    // core reset, access, ring reset
    @(negedge cfg_clk);
    fork
      ring_access(write, SWEEP_SLOT, word, data, status);
      begin
        wait_cycles(12);
        core_reset(2, 0.5);
      end
      begin
        wait_ring_edges(4 + cut);
        ring_reset(2, 0.3);
      end
    join
    sweep_cleared();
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

  // One access with a core reset of two cycles asserted `offset` clk cycles after the ring cycle before its request.
  // A read's response must carry the value before the reset or the cleared one, never the request's own data field.
  // The write sent as soon as the response is in must be answered after the sweep and then read back.
  task automatic sweep_step(input string what, input bit write, input logic [15:0] address, input logic [31:0] payload, input int offset,
                            input logic [15:0] next_address, input logic [31:0] value);
    logic [31:0] held;
    logic [31:0] data;
    int status;
    held = sweep_known[address];

    @(negedge cfg_clk);
    fork
      ring_access(write, address, payload, data, status);
      begin
        wait_cycles(offset);
        core_reset(2, 0.5);
      end
    join
    sweep_cleared();
    if (status != 0)
      fail($sformatf("%s: %s of %s lost by a core reset %0d cycles into the access", what, write ? "write" : "read", sweep_name(address),
                     offset));
    else if (!write && data != held && data != 0)
      fail($sformatf("%s: read of %s across a core reset %0d cycles into the access answered %h%s, expected %h or 0", what,
                     sweep_name(address), offset, data, data == payload ? ", the request's own data field" : "", held));

    sweep_write(next_address, value, $sformatf("%s, core reset %0d cycles into the access", what, offset));
    sweep_expect(next_address, value, $sformatf("%s, core reset %0d cycles into the access", what, offset));
    if (write && address != next_address) begin
      ring_access(0, address, 32'd0, data, status);
      if (status != 0 || (data != 0 && data != payload))
        fail($sformatf("%s: %s reads %h after a write of %h across a core reset %0d cycles into it, expected the write or 0", what,
                       sweep_name(address), data, payload, offset));
      sweep_known[address] = data;
    end
  endtask

  // clk cycles from the ring cycle before a request to the end of its response, without a reset
  task automatic sweep_span(input logic [15:0] address, output int span);
    logic [31:0] data;
    int status;
    longint start;
    @(negedge cfg_clk);
    start = cycle;
    ring_access(0, address, 32'd0, data, status);
    span = int'(cycle - start);
  endtask

  task automatic test_sweep_access();
    logic [31:0] data;
    int status;
    int span;
    logic [15:0] other;
    boot();
    sweep_cleared();

    // case A: both resets, then a write of SCRATCH or of another slot
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++)
      sweep_ring_reset(round % 2 == 1, round % 4 < 2 ? SCRATCH : SWEEP_OTHER, round < 4 ? 10 : 3, round);

    // Case B: the core reset lands as the node synchronizes the acknowledgement of a slot-context read, about 18 ns
    // after the edge that takes its last flit
    /*verilator unroll_disable*/
    for (int delay = 0; delay < 10; delay++) begin
      sweep_write(SWEEP_SLOT, 32'h0b0b_0000 | 32'(delay), "case B");
      sweep_step("case B", 0, SWEEP_SLOT, 32'hdddd_0000 | 32'(delay), 44 + delay, SWEEP_OTHER, 32'h0bbb_0000 | 32'(delay));
    end

    // a core reset in each clk cycle of a slot-context read and of a register read
    sweep_span(SWEEP_SLOT, span);
    $display("- sweep: a slot-context read takes %0d clk cycles from the ring cycle before its request", span);
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= span; offset++) begin
      other = offset % 2 == 0 ? SWEEP_SLOT : SCRATCH;
      sweep_step("stepped slot-context read", 0, SWEEP_SLOT, 32'hd5d5_0000 | 32'(offset), offset, other, 32'h0c00_0000 | 32'(offset));
    end
    sweep_span(SCRATCH, span);
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= span; offset++) begin
      other = offset % 2 == 0 ? SCRATCH : SWEEP_SLOT;
      sweep_step("stepped SCRATCH read", 0, SCRATCH, 32'hd7d7_0000 | 32'(offset), offset, other, 32'h0e00_0000 | 32'(offset));
    end
  endtask
