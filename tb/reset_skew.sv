// Reset-tree skew inside the frame writer, bound into every partition's writer

// With +reset_skew_ps=N the writer's rst input follows the partition's rx_rst N ps late, while
// the write address register takes rx_rst at the first rx edge after it rises, as the rest of the
// partition does. A reset tree with that much skew between those flops does the same. This reaches
// inside the design, so it is no part of the sign-off bench: the reset skew run compiles it beside
// tb/sqm_tb.sv and runs +test=rx_reset_split +reset_skew_ps=500.
module reset_skew_probe (
  input logic clk
);

  int skew_ps;
  string path;

  initial path = $sformatf("%m");

  initial begin
    if ($value$plusargs("reset_skew_ps=%d", skew_ps)) begin
      forever begin
        real skew;

        // Delayed copy for the writer's flops
        if (sqm_port.rx_rst)
          force frame_writer.rst = 1'b1;
        else
          force frame_writer.rst = 1'b0;
        @(sqm_port.rx_rst);
        skew = 0.001 * real'(skew_ps);

        // Write address cleared at the first edge, 50 ps after it like a flop output
        if (sqm_port.rx_rst) begin
          fork
            begin
              real rise;
              rise = $realtime;
              @(posedge clk);
              #0.05;
              force frame_writer.fifo_waddr = 7'd0;
              if ($realtime - 0.05 - rise < skew)
                $display("[%0.3f ns] reset skew: %s cleared fifo_waddr one rx edge before the writer's other flops",
                         $realtime, path);
              @(negedge sqm_port.rx_rst);
              release frame_writer.fifo_waddr;
            end
          join_none
        end
        #(skew);
      end
    end
  end

endmodule

bind frame_writer reset_skew_probe u_reset_skew (.clk(clk));
