// Proof harness for the two-cycle paths of the top's SDC (CLASS-SIZE WRITES):
// in every reachable state of kdm_config, size_index and size_wdata in a
// cycle with size_write high equal their values of the cycle before, so the
// class-size registers never take a value launched at the edge just before.
// Every input of the block is free, the reset included; the property is
// checked from the first cycle after the reset has been low once.
module kdm_config_mcp (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_req,
  input  logic        port_write,
  input  logic [9:0]  port_addr,
  input  logic [27:0] port_wdata,
  input  logic        status_idle,
  input  logic        status_draining,
  input  logic        table_allowed,
  input  logic        selector_quiet,
  input  logic        lookup_free,
  input  logic [15:0] size_rdata,
  input  logic        cfg_rvalid,
  input  logic [27:0] cfg_rdata
);

  logic        port_ack;
  logic [27:0] port_rdata;
  logic        run;
  logic        table_busy;
  logic        size_pending;
  logic        size_write;
  logic [5:0]  size_index;
  logic [15:0] size_wdata;
  logic        cfg_write;
  logic [7:0]  cfg_read;
  logic [5:0]  cfg_addr;
  logic [27:0] cfg_wdata;

  kdm_config u_config (.*);

  // PROPERTY
  logic        reset_seen = 1'b0;
  logic        last_valid = 1'b0;
  logic [5:0]  last_index;
  logic [15:0] last_wdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
    last_valid <= reset_seen;
    last_index <= size_index;
    last_wdata <= size_wdata;
  end

  always_comb begin
    if (last_valid && size_write) begin
      assert (size_index == last_index);
      assert (size_wdata == last_wdata);
    end
  end

endmodule
