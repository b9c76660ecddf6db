// Pipelined 8:1 read of 128-bit FIFO entries along the block, one stage per column.
// A read command enters at the west end and moves one column east per cycle. The column it
// names reads its macros as the command passes, and the entry joins the data stage of that
// column two cycles later, exactly when the words of earlier commands pass by. Every command
// therefore returns its word after the same latency, in issue order, without collisions.
module read_spine (
  input  logic              clk,
  input  logic              rst,
  input  logic              cmd_valid,
  input  logic [2:0]        cmd_port,
  input  logic [6:0]        cmd_addr,
  input  logic              cmd_last,
  output logic [7:0]        read_valid,
  output logic [7:0][6:0]   read_addr,
  output logic [7:0]        read_last,
  input  logic [7:0][127:0] read_data,
  output logic              word_valid,
  output logic [127:0]      word_data
);

  logic [3:0]        stage_cmd_valid;
  logic [3:0][2:0]   stage_cmd_port;
  logic [3:0][6:0]   stage_cmd_addr;
  logic [3:0]        stage_cmd_last;
  logic [3:0]        north_hit;
  logic [3:0]        south_hit;
  logic [3:0]        stage_valid;
  logic [3:0][127:0] stage_data;

  for (genvar c = 0; c < 4; c++) begin : g_column
    // Command stage
    if (c == 0) begin : g_west
      always_ff @(posedge clk) begin
        stage_cmd_port[c] <= cmd_port;
        stage_cmd_addr[c] <= cmd_addr;
        stage_cmd_last[c] <= cmd_last;
        if (rst) begin
          stage_cmd_valid[c] <= 1'b0;
        end else begin
          stage_cmd_valid[c] <= cmd_valid;
        end
      end
    end else begin : g_east
      always_ff @(posedge clk) begin
        stage_cmd_port[c] <= stage_cmd_port[c - 1];
        stage_cmd_addr[c] <= stage_cmd_addr[c - 1];
        stage_cmd_last[c] <= stage_cmd_last[c - 1];
        if (rst) begin
          stage_cmd_valid[c] <= 1'b0;
        end else begin
          stage_cmd_valid[c] <= stage_cmd_valid[c - 1];
        end
      end
    end

    // Reads of ports c and c+4
    assign read_valid[c] = stage_cmd_valid[c] & (stage_cmd_port[c] == 3'(c));
    assign read_valid[c + 4] = stage_cmd_valid[c] & (stage_cmd_port[c] == 3'(c + 4));
    assign read_addr[c] = stage_cmd_addr[c];
    assign read_addr[c + 4] = stage_cmd_addr[c];
    assign read_last[c] = stage_cmd_last[c];
    assign read_last[c + 4] = stage_cmd_last[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        north_hit[c] <= 1'b0;
        south_hit[c] <= 1'b0;
      end else begin
        north_hit[c] <= read_valid[c];
        south_hit[c] <= read_valid[c + 4];
      end
    end

    // Data stage
    if (c == 0) begin : g_west_data
      always_ff @(posedge clk) begin
        stage_data[c] <= south_hit[c] ? read_data[c + 4] : read_data[c];
        if (rst) begin
          stage_valid[c] <= 1'b0;
        end else begin
          stage_valid[c] <= north_hit[c] | south_hit[c];
        end
      end
    end else begin : g_east_data
      // One-hot select, a single AND-OR level per bit
      logic pass_west;

      assign pass_west = ~north_hit[c] & ~south_hit[c];

      always_ff @(posedge clk) begin
        stage_data[c] <= ({128{north_hit[c]}} & read_data[c])
                       | ({128{south_hit[c]}} & read_data[c + 4])
                       | ({128{pass_west}} & stage_data[c - 1]);
        if (rst) begin
          stage_valid[c] <= 1'b0;
        end else begin
          stage_valid[c] <= north_hit[c] | south_hit[c] | stage_valid[c - 1];
        end
      end
    end
  end

  assign word_valid = stage_valid[3];
  assign word_data = stage_data[3];

endmodule
