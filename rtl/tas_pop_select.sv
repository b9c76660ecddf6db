// Pop choice between the two descriptor heads of one feed
module tas_pop_select (
  input  logic             allow,
  input  logic             cfg_enable,
  input  logic [1:0]       port_active,
  input  logic [1:0]       desc_valid,
  input  logic [1:0][47:0] desc_ts,
  input  logic [1:0]       part_bound_valid,
  input  logic [1:0][47:0] part_bound_ts,
  input  logic [1:0]       verdict_ready,
  input  logic [1:0]       left_out,
  output logic [1:0]       pop,
  output logic [1:0]       order_wait,
  output logic [1:0]       disabled
);

  logic [47:0] bound_a;
  logic [47:0] bound_b;
  (* keep *) logic b_older;
  logic        ordered;
  (* keep *) logic [3:0] decide_b_older;
  (* keep *) logic [3:0] decide_a_older;

  // Bound of each port
  assign bound_a = desc_valid[0] ? desc_ts[0] : part_bound_ts[0];
  assign bound_b = desc_valid[1] ? desc_ts[1] : part_bound_ts[1];

  // One signed 48-bit modular compare serves both ports, since a port that may pop has a
  // valid head and its bound is then that head. Ties go to port A.
  assign b_older = $signed(bound_b - bound_a) < 0;

  // Only two active ports of an enabled feed are ordered, and neither may be left out by a
  // timeout. Heads that will be dropped as disabled neither wait nor hold the other port back.
  // A left-out port's own head waits one cycle until the port is back in the merge, so that the
  // late test sees every grant decided without it.
  assign disabled = ~port_active | {2{~cfg_enable}};
  assign ordered = cfg_enable & port_active[0] & port_active[1] & ~left_out[0] & ~left_out[1];

  // The decision for a given compare result, as {order_wait, pop}
  function automatic logic [3:0] decide(input logic older);
    logic ready_a;
    logic ready_b;
    logic take_a;
    ready_a = desc_valid[0] & verdict_ready[0] & ~left_out[0]
            & (~ordered | ((desc_valid[1] | part_bound_valid[1]) & ~older));
    ready_b = desc_valid[1] & verdict_ready[1] & ~left_out[1]
            & (~ordered | ((desc_valid[0] | part_bound_valid[0]) & older));
    // Both ready only when unordered, and then both heads are valid
    take_a = ready_a & (~ready_b | ~older);
    // Heads that wait only on the other port's bound
    decide[2] = desc_valid[0] & verdict_ready[0] & ordered & ~((desc_valid[1] | part_bound_valid[1]) & ~older);
    decide[3] = desc_valid[1] & verdict_ready[1] & ordered & ~((desc_valid[0] | part_bound_valid[0]) & older);
    decide[0] = allow & take_a;
    decide[1] = allow & ready_b & ~take_a;
  endfunction

  // The compare settles last: both decisions are formed without it, kept apart in synthesis, and
  // the compare picks one, so that it meets a single select on its way to the pop registers.
  assign decide_b_older = decide(1'b1);
  assign decide_a_older = decide(1'b0);
  assign {order_wait, pop} = b_older ? decide_b_older : decide_a_older;

endmodule
