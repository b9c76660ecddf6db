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
  output logic [1:0]       pop,
  output logic [1:0]       disabled
);

  logic [47:0] bound_a;
  logic [47:0] bound_b;
  logic        b_older;
  logic        ordered;
  logic        ready_a;
  logic        ready_b;
  logic        take_a;

  // Bound of each port
  assign bound_a = desc_valid[0] ? desc_ts[0] : part_bound_ts[0];
  assign bound_b = desc_valid[1] ? desc_ts[1] : part_bound_ts[1];

  // One signed 48-bit modular compare serves both ports, since a port that may pop has a
  // valid head and its bound is then that head. Ties go to port A.
  assign b_older = $signed(bound_b - bound_a) < 0;

  // Only two active ports of an enabled feed are ordered. Heads that will be dropped as
  // disabled neither wait nor hold the other port back.
  assign disabled = ~port_active | {2{~cfg_enable}};
  assign ordered = cfg_enable & port_active[0] & port_active[1];

  assign ready_a = desc_valid[0] & verdict_ready[0] & (~ordered | ((desc_valid[1] | part_bound_valid[1]) & ~b_older));
  assign ready_b = desc_valid[1] & verdict_ready[1] & (~ordered | ((desc_valid[0] | part_bound_valid[0]) & b_older));

  // Both ready only when unordered, and then both heads are valid
  assign take_a = ready_a & (~ready_b | ~b_older);
  assign pop[0] = allow & take_a;
  assign pop[1] = allow & ready_b & ~take_a;

endmodule
