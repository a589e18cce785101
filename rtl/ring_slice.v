module ring_slice #(
    parameter INDEX = 0,
    parameter RING_BITS = 6
) (
    input                   clk,
    input                   rst_n,
    input                   scan_en,

    input                   pick_valid,
    input  [RING_BITS - 1:0] pick_ring,

    input                   enq_valid,
    input  [RING_BITS - 1:0] enq_ring,
    input                   enq_alloc,
    input  [14:0]           enq_key,
    input  [7:0]            enq_entry,
    input                   enq_dir,

    input  [7:0]            refresh_entry,
    input                   refresh_dir,

    input                   restore_valid,
    input  [RING_BITS - 1:0] restore_ring,
    input  [7:0]            restore_entry,
    input                   restore_dir,
    input  [7:0]            restore_successor_entry,
    input                   restore_successor_dir,
    input                   restore_queued,
    input  [3:0]            restore_wait,

    input                   final_valid,
    input  [RING_BITS - 1:0] final_ring,
    input                   final_last,

    input                   release_valid,
    input  [RING_BITS - 1:0] release_ring,
    input                   release_queued,
    input  [3:0]            release_entry,

    input                   arb_valid,
    input  [14:0]           arb_key,

    input  [1:0]            credit_ok,
    input  [1:0]            release_credit,
    input  [15:0]           done_mask,

    output                  ready,
    output                  picked,
    output                  picking,
    output                  match,
    output                  valid,
    output [1:0]            controller,
    output [7:0]            head,
    output                  head_dir,
    output [7:0]            tail,
    output                  occupied,
    output                  pending,
    output                  replay,
    output [3:0]            wait_entry,
    output                  release_candidate,
    output                  head_credit,
    output                  released
);

    reg        ready_q;
    reg        picked_q;
    reg        valid_q;
    reg [7:0]  head_q;
    reg        head_dir_q;
    reg [7:0]  next;
    reg        next_dir;
    reg        pending_any;
    reg        pending_multiple;
    reg        occupied_q;
    reg        blocked;
    reg        queued;
    reg [3:0]  wait_q;
    reg        replay_q;

    (* keep *) wire pick_here = pick_valid & (pick_ring == INDEX);
    wire enq_here = enq_valid & (enq_ring == INDEX);
    wire restore_here = restore_valid & (restore_ring == INDEX);
    wire final_here = final_valid & (final_ring == INDEX);
    wire release_here = release_valid & (release_ring == INDEX);
    wire refresh_here = picked_q & pending_multiple;

    // key and tail change together on every enqueue
    wire       enq_clock;
    reg [14:0] key;
    reg [7:0]  tail_q;

    clock_gate enq_gate (
        .clk(clk),
        .enable(enq_here),
        .test_enable(scan_en),
        .gated_clk(enq_clock)
    );

    always @(posedge enq_clock) begin
        key <= enq_key;
        tail_q <= enq_entry;
    end

    assign match = valid_q & (key == arb_key);

    // the last request of the ring leaves
    wire emptied = final_here & final_last & ~enq_here;
    assign released = emptied & ~(arb_valid & match);

    // the pick selects between two precomputed states, and the decoded pick
    // is the last select of every register below. The states and the decoded
    // pick are kept as nets so that synthesis cannot merge the pick into the
    // earlier terms, and the select is written as and-or so that it is not
    // folded into a register enable.
    wire [7:0] pick_entry = refresh_here ? refresh_entry : next;
    wire       pick_dir = refresh_here ? refresh_dir : next_dir;
    wire       pick_last = (pick_entry == tail_q);
    wire       pending_one = pending_any & ~pending_multiple;
    wire       any_kept = pending_any | enq_here;
    wire       multiple_kept = pending_multiple | (pending_any & enq_here);
    wire       any_picked = pending_multiple | enq_here;
    wire       multiple_picked = pending_multiple & (~pick_last | enq_here);
    wire       blocked_kept = blocked & ~release_here;

    wire dir_if_picked = (enq_here & pending_one) ? enq_dir : pick_dir;
    wire dir_if_kept = (enq_here & ~pending_any) ? enq_dir : head_dir_q;
    (* keep *) wire ready_if_picked = ~restore_here & ~blocked_kept & any_picked & credit_ok[dir_if_picked];
    (* keep *) wire ready_if_kept = ~restore_here & ~blocked_kept & any_kept & credit_ok[dir_if_kept];

    // restore takes precedence over pick and enqueue
    (* keep *) wire       any_if_picked = restore_here | any_picked;
    (* keep *) wire       any_if_kept = restore_here | any_kept;
    wire       multiple_restored = ~final_last | enq_here;
    (* keep *) wire       multiple_if_picked = restore_here ? multiple_restored : multiple_picked;
    (* keep *) wire       multiple_if_kept = restore_here ? multiple_restored : multiple_kept;
    (* keep *) wire       replay_if_kept = ~restore_here & (release_here | replay_q);
    (* keep *) wire       replay_if_picked = ~restore_here & release_here;

    wire       enq_head_if_picked = enq_here & ~pending_multiple;
    wire       enq_head_if_kept = enq_here & ~pending_any;
    (* keep *) wire [7:0] head_if_picked = restore_here ? restore_entry : (enq_head_if_picked ? enq_entry : pick_entry);
    (* keep *) wire [7:0] head_if_kept = restore_here ? restore_entry : (enq_head_if_kept ? enq_entry : head_q);
    (* keep *) wire       head_dir_if_picked = restore_here ? restore_dir : (enq_head_if_picked ? enq_dir : pick_dir);
    (* keep *) wire       head_dir_if_kept = restore_here ? restore_dir : (enq_head_if_kept ? enq_dir : head_dir_q);

    wire       next_enq_if_picked = enq_here & pending_multiple & pick_last;
    wire       next_enq_if_kept = enq_here & pending_one;
    wire [7:0] next_refreshed = refresh_here ? refresh_entry : next;
    wire       next_dir_refreshed = refresh_here ? refresh_dir : next_dir;
    (* keep *) wire [7:0] next_if_picked = restore_here ? restore_successor_entry : (next_enq_if_picked ? enq_entry : next_refreshed);
    (* keep *) wire [7:0] next_if_kept = restore_here ? restore_successor_entry : (next_enq_if_kept ? enq_entry : next_refreshed);
    (* keep *) wire       next_dir_if_picked = restore_here ? restore_successor_dir : (next_enq_if_picked ? enq_dir : next_dir_refreshed);
    (* keep *) wire       next_dir_if_kept = restore_here ? restore_successor_dir : (next_enq_if_kept ? enq_dir : next_dir_refreshed);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            picked_q <= 1'b0;
            valid_q <= 1'b0;
            pending_any <= 1'b0;
            pending_multiple <= 1'b0;
            occupied_q <= 1'b0;
            blocked <= 1'b0;
            replay_q <= 1'b0;
        end else begin
            ready_q <= (pick_here & ready_if_picked) | (~pick_here & ready_if_kept);
            picked_q <= pick_here & ~restore_here;
            valid_q <= (valid_q & ~released) | (enq_here & enq_alloc);
            occupied_q <= (occupied_q & ~emptied) | enq_here;
            pending_any <= (pick_here & any_if_picked) | (~pick_here & any_if_kept);
            pending_multiple <= (pick_here & multiple_if_picked) | (~pick_here & multiple_if_kept);
            blocked <= restore_here | blocked_kept;
            replay_q <= (pick_here & replay_if_picked) | (~pick_here & replay_if_kept);
        end
    end

    always @(posedge clk) begin
        head_q <= ({8{pick_here}} & head_if_picked) | ({8{~pick_here}} & head_if_kept);
        head_dir_q <= (pick_here & head_dir_if_picked) | (~pick_here & head_dir_if_kept);
        next <= ({8{pick_here}} & next_if_picked) | ({8{~pick_here}} & next_if_kept);
        next_dir <= (pick_here & next_dir_if_picked) | (~pick_here & next_dir_if_kept);

        if (restore_here) begin
            queued <= restore_queued;
            wait_q <= restore_wait;
        end else if (release_here & release_queued) begin
            wait_q <= release_entry;
        end
    end

    assign ready = ready_q;
    assign picked = picked_q;
    assign picking = pick_here;
    assign valid = valid_q;
    assign controller = key[14:13];
    assign head = head_q;
    assign head_dir = head_dir_q;
    assign tail = tail_q;
    assign occupied = occupied_q;
    assign pending = pending_any;
    assign replay = replay_q;
    assign wait_entry = wait_q;
    assign head_credit = release_credit[head_dir_q];
    assign release_candidate = blocked & ~queued & done_mask[wait_q] & head_credit;

endmodule
