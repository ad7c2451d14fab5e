// Top-left ownership of the points on a directed edge, for a positive and for a negative det.
module rti_edge_owner (
  input  rti_pkg::projected_t p,
  input  rti_pkg::projected_t q,
  output logic owned_positive,   // Q.y < P.y, or level and Q.x > P.x
  output logic owned_negative    // Q.y > P.y, or level and Q.x < P.x
);

  logic signed [rti_pkg::PROJ_BITS-1:0] p_x;
  logic signed [rti_pkg::PROJ_BITS-1:0] p_y;
  logic signed [rti_pkg::PROJ_BITS-1:0] q_x;
  logic signed [rti_pkg::PROJ_BITS-1:0] q_y;

  assign p_x = p.x;
  assign p_y = p.y;
  assign q_x = q.x;
  assign q_y = q.y;

  assign owned_positive = (q_y < p_y) | ((q_y == p_y) & (q_x > p_x));
  assign owned_negative = (q_y > p_y) | ((q_y == p_y) & (q_x < p_x));

endmodule
