// Flop register file with one write port and one read port, a clock gate per entry
module register_file #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gclk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_enable & (write_addr == $clog2(DEPTH)'(i))),
      .test_enable(test_enable),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  assign read_data = entry[read_addr];

endmodule
