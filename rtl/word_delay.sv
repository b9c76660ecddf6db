// Delay line of the rx word stream, with a reset valid bit per stage
module word_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] data;

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else valid <= {valid[DEPTH-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    data <= {data[DEPTH-2:0], in_data};
  end

  assign out_valid = valid[DEPTH-1];
  assign out_data = data[DEPTH-1];

endmodule
