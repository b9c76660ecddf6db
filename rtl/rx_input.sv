// Pin registers of the PCS interface
module rx_input (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] rx_data,
  input  logic [3:1]  rx_keep,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic        rx_err,
  input  logic        rx_valid,
  input  logic [47:0] rx_ts,
  output logic [31:0] data,
  output logic [3:1]  keep,
  output logic        sop,
  output logic        eop,
  output logic        err,
  output logic        valid,
  output logic [47:0] ts
);

  always_ff @(posedge clk) begin
    if (rst) valid <= 1'b0;
    else valid <= rx_valid;
  end

  // Qualified by valid
  always_ff @(posedge clk) begin
    data <= rx_data;
    keep <= rx_keep;
    sop <= rx_sop;
    eop <= rx_eop;
    err <= rx_err;
    ts <= rx_ts;
  end

endmodule
