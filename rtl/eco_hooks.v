// ECO hooks for the metal-only revision B0 (specification, "Revision B0").
//
// Each hook is a library cell in a module that synthesis keeps as a
// hierarchy, so that no constant is propagated through it and the B0 change
// is made by name on A0's routed database. The flow marks the tie cells and
// the hook nets dont_touch before the floorplan's dead-logic removal and tie
// repair (flow/hooks.tcl). In A0 every select is tied low, so each hook
// passes the A0 value.

// the priority select: tie-low in A0, the B0 select's driver in B0; its
// inverse feeds the pick muxes and the pointer's load-enable gate
(* keep_hierarchy *)
module eco_hook_select (
    input  pick_valid,
    output select,
    output select_n,
    output pointer_load
);
    (* keep *) TIELOx1_ASAP7_75t_R select_tie (.L(select));
    (* keep *) INVx2_ASAP7_75t_R select_inv (.A(select), .Y(select_n));
    // a priority pick leaves the round-robin pointer where it is
    AND2x2_ASAP7_75t_SL pointer_gate (.A(pick_valid), .B(select_n), .Y(pointer_load));
endmodule

// one bit of the encoded pick: the trees' pick (tree) in A0, the released
// ring (released) when the select is high
(* keep_hierarchy *)
module eco_hook_mux (
    input  tree,
    input  released,
    input  select,
    input  select_n,
    output pick
);
    AO22x2_ASAP7_75t_SL mux (.A1(tree), .A2(select_n), .B1(released), .B2(select), .Y(pick));
endmodule

// status bit 12: tie-low in A0, the sticky unsupported-request flop in B0.
// The unsupported-request event and the bit's clearing write end at kept
// cells, so that both nets are in A0's layout for B0 to connect.
(* keep_hierarchy *)
module eco_hook_status (
    input  unsupported_event,
    input  status_write,
    input  write_bit12,
    output bit12
);
    (* keep *) wire bit12_clear;
    (* keep *) TIELOx1_ASAP7_75t_R bit12_tie (.L(bit12));
    (* keep *) BUFx2_ASAP7_75t_R event_load (.A(unsupported_event), .Y());
    (* keep *) AND2x2_ASAP7_75t_R clear_gate (.A(status_write), .B(write_bit12), .Y(bit12_clear));
endmodule
