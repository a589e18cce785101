  // slot-context words of requests held in a controller port

  localparam int HELD_CTRL = 1;
  localparam int HELD_SLOT = 9;
  localparam logic [15:0] HELD_REGISTER = 16'h1000 | 16'(HELD_CTRL << 8) | 16'(HELD_SLOT);

  // requests of the watched slot by tag (guest address bits 11:3), for one round
  bit          held_watch;
  int          held_accepts;
  int          held_issues;
  longint      held_last_accept;
  bit          held_accepted [512];
  int          held_order [512];
  real         held_accept_time [512];
  longint      held_accept_cycle [512];
  logic [63:0] held_address [512];
  bit          held_dir [512];
  bit          held_issued [512];
  logic [63:0] held_issue_address [512];
  logic [16:0] held_issue_user [512];
  longint      held_cycles;
  longint      held_presented [4];

  // the slot write on the ring: its last request flit taken by the node, and its response
  int          held_in_flits;
  logic [15:0] held_in_flit [4];
  int          held_out_flits;
  logic [15:0] held_out_flit [4];
  int          held_arrivals;
  real         held_arrive_time;
  longint      held_arrive_cycle;
  int          held_answers;
  real         held_answer_time;

  initial begin
    held_watch = 0;
    held_cycles = 0;
    for (int c = 0; c < 4; c++)
      held_presented[c] = 0;
    held_in_flits = 0;
    held_out_flits = 0;
  end

  function automatic void held_take(input logic [111:0] word);
    int tag;
    if (word[71:64] != HELD_SLOT)
      return;
    tag = int'(word[11:3]);
    if (held_accepted[tag])
      fail($sformatf("held_context: tag %0d accepted twice", tag));
    held_accepted[tag] = 1;
    held_order[tag] = held_accepts;
    held_accepts++;
    held_accept_time[tag] = $realtime;
    held_accept_cycle[tag] = cycle;
    held_address[tag] = word[63:0];
    held_dir[tag] = word[77];
    held_issued[tag] = 0;
    held_last_accept = cycle;
  endfunction

  function automatic void held_issue(input bit dir, input logic [63:0] address, input logic [16:0] user);
    int tag;
    tag = int'(address[11:3]);
    if (!held_accepted[tag] || held_issued[tag] || held_dir[tag] != dir) begin
      fail($sformatf("held_context: %s %h of controller %0d matches no request of slot %0d waiting", dir ? "AW" : "AR", address, HELD_CTRL,
                     HELD_SLOT));
      return;
    end
    held_issued[tag] = 1;
    held_issue_address[tag] = address;
    held_issue_user[tag] = user;
    held_issues++;
  endfunction

  always @(posedge clk)
    if (held_watch && rst_n) begin
      if (xhc_valid[HELD_CTRL] && xhc_ready[HELD_CTRL])
        held_take(xhc_data[HELD_CTRL]);
      if (ar_fire && axi_arid[7:6] == 2'(HELD_CTRL))
        held_issue(0, axi_araddr, axi_aruser);
      if (aw_fire && axi_awid[7:6] == 2'(HELD_CTRL))
        held_issue(1, axi_awaddr, axi_awuser);
    end

  always @(posedge cfg_clk)
    if (!cfg_rst_n) begin
      held_in_flits = 0;
      held_out_flits = 0;
    end else begin
      if (cfg_in_valid) begin
        held_in_flit[held_in_flits] = cfg_in_data;
        held_in_flits++;
        if (held_in_flits == 4) begin
          held_in_flits = 0;
          if (held_in_flit[0][15:12] == 4'd1 && held_in_flit[0][7:0] == NODE && held_in_flit[1] == HELD_REGISTER) begin
            held_arrivals++;
            held_arrive_time = $realtime;
            held_arrive_cycle = cycle;
          end
        end
      end else begin
        held_in_flits = 0;
      end
      if (cfg_out_valid) begin
        held_out_flit[held_out_flits] = cfg_out_data;
        held_out_flits++;
        if (held_out_flits == 4) begin
          held_out_flits = 0;
          if (held_out_flit[0][15:12] == 4'd9 && held_out_flit[0][7:0] == NODE && held_out_flit[1] == HELD_REGISTER) begin
            held_answers++;
            held_answer_time = $realtime;
          end
        end
      end else begin
        held_out_flits = 0;
      end
    end

  // a round starts with nothing of the watched slot in flight
  function automatic void held_begin();
    for (int t = 0; t < 512; t++) begin
      held_accepted[t] = 0;
      held_issued[t] = 0;
    end
    held_accepts = 0;
    held_issues = 0;
    held_last_accept = -1;
    held_arrivals = 0;
    held_answers = 0;
    held_arrive_time = 1.0e18;
    held_answer_time = 1.0e18;
    held_watch = 1;
  endfunction

  function automatic logic [63:0] held_page_address(input logic [35:0] page, input int tag);
    return {16'h0, page, 9'(tag), 3'b000};
  endfunction

  // address and AxUSER that a request carries under a slot word
  function automatic logic [80:0] held_outcome(input logic [31:0] word, input logic [63:0] address, input bit dir);
    logic [55:0] entry;
    bit translated;
    translated = address[63:48] == 0 && word[21] && word[22] && (dir ? word[24] : word[23]);
    entry = u_iommu.lookup(word[4:0], address[47:12]);
    if (translated)
      translated = entry[55:54] == 0 && (dir ? entry[53] : entry[52]);
    return translated ? {entry[51:0], address[11:0], word[20:5], 1'b1} : {address, word[20:5], 1'b0};
  endfunction

  function automatic bit held_carries(input int tag, input logic [31:0] word);
    return {held_issue_address[tag], held_issue_user[tag]} == held_outcome(word, held_address[tag], held_dir[tag]);
  endfunction

  // A request accepted before the write's last flit reached the node must carry the old word, and one accepted after
  // the response left the node the new word. Between the two either word is allowed, but the requests switch to the
  // new word once, in acceptance order.
  function automatic void held_judge(input string what, input logic [31:0] old_word, input logic [31:0] new_word, input int expected);
    int by_order [512];
    int tag;
    bit newer;
    bit old_ok;
    bit new_ok;
    logic [80:0] want;
    string kind;
    string when;
    if (held_answers != held_arrivals)
      fail($sformatf("%s: %0d slot writes seen reaching the node and %0d responses", what, held_arrivals, held_answers));
    if (held_accepts != expected)
      fail($sformatf("%s: %0d requests of slot %0d accepted, %0d sent", what, held_accepts, HELD_SLOT, expected));
    for (int t = 0; t < 512; t++)
      if (held_accepted[t])
        by_order[held_order[t]] = t;
    newer = 0;
    for (int k = 0; k < held_accepts; k++) begin
      tag = by_order[k];
      if (!held_issued[tag]) begin
        fail($sformatf("%s: request %0d of slot %0d, accepted at cycle %0d, never issued", what, k, HELD_SLOT, held_accept_cycle[tag]));
        continue;
      end
      old_ok = held_carries(tag, old_word);
      new_ok = held_carries(tag, new_word);
      kind = held_dir[tag] ? "write" : "read";
      when = $sformatf("%s %0d of controller %0d slot %0d, accepted at cycle %0d", kind, k, HELD_CTRL, HELD_SLOT, held_accept_cycle[tag]);
      if (held_accept_time[tag] < held_arrive_time && !old_ok) begin
        want = held_outcome(old_word, held_address[tag], held_dir[tag]);
        fail($sformatf("%s: %s, %0.1f cycles before the slot write reached the node, issued with address %h requester ID %h translated %0d%s; the word in force at its acceptance gives address %h requester ID %h translated %0d",
                       what, when,
                       (held_arrive_time - held_accept_time[tag]) / period_ns, held_issue_address[tag], held_issue_user[tag][16:1],
                       held_issue_user[tag][0], new_ok ? ", the slot-context word written after its acceptance" : "", want[80:17], want[16:1],
                       want[0]));
      end else if (held_accept_time[tag] > held_answer_time && !new_ok) begin
        want = held_outcome(new_word, held_address[tag], held_dir[tag]);
        fail($sformatf("%s: %s, after the write's response, issued with address %h requester ID %h translated %0d; the new word gives address %h requester ID %h translated %0d",
                       what, when, held_issue_address[tag], held_issue_user[tag][16:1], held_issue_user[tag][0], want[80:17], want[16:1], want[0]));
      end else if (!old_ok && !new_ok) begin
        fail($sformatf("%s: %s, issued with address %h requester ID %h translated %0d, which neither word gives", what, when,
                       held_issue_address[tag], held_issue_user[tag][16:1], held_issue_user[tag][0]));
      end else if (newer && !new_ok) begin
        fail($sformatf("%s: %s carries the old word after an earlier request carried the new one", what, when));
      end
      if (new_ok && !old_ok)
        newer = 1;
    end
  endfunction

  task automatic held_wait_issued(input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (held_issues < count && cycle - start < limit)
      @(posedge clk);
    if (held_issues < count)
      fail($sformatf("%s: %0d of %0d requests of slot %0d issued after %0d cycles", what, held_issues, count, HELD_SLOT, limit));
  endtask

  // requests on the watched slot under one word, no write in flight
  task automatic held_warm(input logic [35:0] page [4], input logic [31:0] word, input string what);
    held_begin();
    /*verilator unroll_disable*/
    for (int t = 0; t < 8; t++)
      send(HELD_CTRL, HELD_SLOT, 1, t / 4, held_page_address(page[t % 4], t), 0);
    held_wait_issued(8, 2000, what);
    held_judge(what, word, word, 8);
    held_watch = 0;
  endtask

  // Case a: AR and AW held low until the port is full, the last two requests in its skid register, then a slot write
  // answered while it stays full.
  task automatic held_full_port(input logic [35:0] page [4]);
    logic [31:0] first;
    logic [31:0] second;
    longint ticket;
    longint start;
    longint last;
    int quiet;
    int full;
    int sent;
    bit opened;

    first = context_word(5'd12, 16'h1a09, 1, 1, 1, 1);
    second = context_word(5'd28, 16'h2b09, 1, 1, 1, 0);
    program_slot(HELD_CTRL, HELD_SLOT, first);
    held_warm(page, first, "held_context warming");

    held_begin();
    u_ar.pattern(2, 0);
    u_aw.pattern(2, 0);
    sent = 300;
    /*verilator unroll_disable*/
    for (int t = 0; t < sent; t++)
      send(HELD_CTRL, HELD_SLOT, 1, draw() % 2, held_page_address(page[t % 4], t), 0);
    quiet = 0;
    start = cycle;
    while (quiet < 40 && cycle - (held_last_accept > start ? held_last_accept : start) < 4000) begin
      @(posedge clk);
      quiet = xhc_valid[HELD_CTRL] && !xhc_ready[HELD_CTRL] ? quiet + 1 : 0;
    end
    full = held_accepts;
    last = held_last_accept;
    if (quiet < 40 || full >= sent) begin
      fail($sformatf("held_context full port: the port did not fill (%0d of %0d requests accepted)", full, sent));
      u_ar.pattern(0, 100);
      u_aw.pattern(0, 100);
      wait_idle(20000, "held_context full port");
      held_watch = 0;
      return;
    end

    // the write reaches the node 28 to 36 cycles after it is handed to the ring master
    while (cycle < last + 104)
      @(posedge clk);
    ticket = u_cfg.submit(1, HELD_REGISTER, second, 64'd0);
    opened = 0;
    while (u_cfg.jobs_done <= ticket) begin
      @(posedge clk);
      if (xhc_ready[HELD_CTRL])
        opened = 1;
    end
    slot_word[HELD_CTRL][HELD_SLOT] = second;
    if (u_cfg.result_status[ticket % 256] != 0)
      fail("held_context full port: the slot write got no response");
    if (opened || held_accepts != full)
      fail("held_context full port: the port took requests before the write's response, so the case did not hold");
    $display("held_context full port: %0d of %0d requests accepted, the last at cycle %0d; the write reached the node %0d cycles later, answered at %0.1f ns",
             full, sent, last, held_arrive_cycle - last, held_answer_time);
    u_ar.pattern(0, 100);
    u_aw.pattern(0, 100);
    wait_idle(20000, "held_context full port");
    held_judge("held_context full port", first, second, sent);
    held_watch = 0;
  endtask

  // Case b: the four ports stream after a core reset. Half the other controllers' requests and all of the watched
  // slot's take pages not yet cached, as after the reset, so the intake slows and requests wait in the skid register
  // for their arbitration turn. The watched stream starts 0 to 7 cycles after the slot write is handed over, one more
  // at each step.
  task automatic held_turn(input int step, input logic [31:0] old_word, input logic [31:0] new_word, input logic [35:0] page [4],
                           inout int covered [32]);
    longint ticket;
    longint answered;
    int sent;
    real offset;
    string what;
    what = $sformatf("held_context busy ports, step %0d", step);
    held_begin();
    @(negedge cfg_clk);
    ticket = u_cfg.submit(1, HELD_REGISTER, new_word, 64'd0);
    wait_cycles(step % 8);
    sent = 0;
    answered = -1;
    while (answered < 0 || cycle < answered + 24) begin
      @(negedge clk);
      held_cycles++;
      for (int c = 0; c < 4; c++)
        if (xhc_valid[c])
          held_presented[c]++;
      if (pending(HELD_CTRL) < 4) begin
        send(HELD_CTRL, HELD_SLOT, 1 + sent % 3, draw() % 2, held_page_address(page[draw() % 4], sent), 0);
        sent++;
      end
      if (answered < 0 && u_cfg.jobs_done > ticket)
        answered = cycle;
    end
    slot_word[HELD_CTRL][HELD_SLOT] = new_word;
    if (u_cfg.result_status[ticket % 256] != 0)
      fail($sformatf("%s: the slot write got no response", what));
    held_wait_issued(sent, 5000, what);
    held_judge(what, old_word, new_word, sent);
    for (int t = 0; t < 512; t++)
      if (held_accepted[t] && held_accept_time[t] < held_arrive_time) begin
        offset = (held_arrive_time - held_accept_time[t]) / period_ns;
        if (offset < 32.0)
          covered[int'($floor(offset))]++;
      end
    held_watch = 0;
  endtask

  task automatic held_busy_ports(input logic [35:0] page [4]);
    logic [31:0] word [2];
    int first;
    int covered [32];
    string text;

    first = rings;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++)
      if (c != HELD_CTRL)
        for (int s = 1; s <= 2; s++)
          for (int ep = 1; ep <= 2; ep++)
            void'(add_ring(c, s, ep, 2, rings * 2));
    warm(first, rings - 1);
    feed_rings.delete();
    /*verilator unroll_disable*/
    for (int r = first; r < rings; r++)
      feed_rings.push_back(r);
    u_iommu.latency_min = 20;
    u_iommu.latency_max = 80;
    feed_start(6, 2, 50, 0);
    wait_cycles(200);

    core_reset(2, 0.5);
    wait_open();
    program_standard(1, 2);
    word[0] = context_word(5'd13, 16'h3c09, 1, 1, 1, 1);
    word[1] = context_word(5'd29, 16'h4d09, 1, 1, 1, 0);
    program_slot(HELD_CTRL, HELD_SLOT, word[0]);
    for (int k = 0; k < 32; k++)
      covered[k] = 0;
    held_cycles = 0;
    for (int c = 0; c < 4; c++)
      held_presented[c] = 0;
    /*verilator unroll_disable*/
    for (int step = 0; step < 24; step++) begin
      for (int p = 0; p < 4; p++)
        page[p] = fresh_page(between(0, 255));
      held_turn(step, word[step % 2], word[1 - step % 2], page, covered);
    end
    feed_stop();
    feed_rings.delete();
    wait_idle(20000, "held_context busy ports");
    u_iommu.latency_min = 8;
    u_iommu.latency_max = 40;

    text = "";
    for (int k = 0; k < 32; k++)
      text = {text, $sformatf(" %0d", covered[k])};
    $display("held_context busy ports: requests accepted 0 to 31 cycles before the slot write reached the node:%s", text);
    $display("held_context busy ports: valid high on controllers 0 to 3 in %0d, %0d, %0d and %0d percent of the %0d streaming cycles",
             held_presented[0] * 100 / held_cycles, held_presented[1] * 100 / held_cycles, held_presented[2] * 100 / held_cycles,
             held_presented[3] * 100 / held_cycles, held_cycles);
  endtask

  task automatic test_held_context();
    logic [35:0] page [4];
    boot();
    for (int p = 0; p < 4; p++)
      page[p] = fresh_page(200 + p);
    held_full_port(page);
    held_busy_ports(page);
  endtask


  // slots that differ in one address bit hold words of their own on every port
  task automatic test_slot_address();
    logic [7:0] slots [9];
    logic [15:0] rid;
    logic [63:0] address;
    longint first;

    boot();
    slots[0] = 8'ha5;
    for (int k = 0; k < 8; k++)
      slots[k + 1] = 8'ha5 ^ 8'(1 << k);
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 9; i++) begin
        rid = {4'h5, 2'(c), 2'd0, 8'(i)};
        program_slot(c, slots[i], context_word(5'd0, rid, 1, 0, 1, 1));
      end

    // untranslated requests carry each slot's requester ID, which the reference model checks
    first = u_ref.count_issued;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 9; i++) begin
        address = page_address(fresh_page(i)) | 64'(c * 64);
        send(c, slots[i], 1 + i % 4, i % 2, address, 0);
      end
    wait_idle(5000, "slot address");
    if (u_ref.count_issued - first != 36)
      fail($sformatf("slot address: %0d of 36 requests issued", u_ref.count_issued - first));
  endtask
