// Release 1.2 thermal throttle, written on the signals of release 1.1's routed top for the ECO.
// Every input is an existing net: a flop's inverted output (_n), a port after its buffer, or the
// old next state of a flop whose next state changes. Every output is the new next state of such
// a flop, which the ECO joins to its data pin. The new registers carry the names that synthesis
// gives them in the patched RTL.
module throttle_eco (
  input  logic        s_axi_aclk,
  input  logic        clk,

  // Resets, formed again from the synchronizers' last stages
  input  logic        test_mode,
  input  logic        s_axi_aresetn,
  input  logic        axi_reset_stage_n,
  input  logic        rst_n,
  input  logic        core_reset_stage_n,

  // Register block
  input  logic        write_ready_n,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_wvalid,
  input  logic [7:0]  s_axi_awaddr,
  input  logic [9:0]  s_axi_wdata_limit,
  input  logic        s_axi_wdata_enable,
  input  logic [2:0]  s_axi_wstrb,
  input  logic        s_axi_arvalid,
  input  logic [7:0]  s_axi_araddr,
  input  logic        arready_n,
  input  logic        rvalid_n,
  input  logic        core_ready_n,
  input  logic        sensor_ready_n,
  input  logic        read_select_status_n,
  input  logic [9:0]  sensor_code_n,
  input  logic        sensor_code_valid_n,
  input  logic [10:0] rdata_next_old,
  input  logic        bresp_next_old,
  input  logic        rresp_next_old,
  output logic [10:0] rdata_next,
  output logic        bresp_next,
  output logic        rresp_next,

  // Element dispatch
  input  logic        element_valid,
  input  logic        element_ready,
  input  logic        ready_next_old,
  output logic        ready_next
);

  localparam logic [7:0] THERMAL_ADDRESS = 8'h14;
  localparam logic [3:0] GAP_FULL = 4'd15;
  localparam logic [3:0] GAP_OPEN = 4'd14;

  logic       axi_rst_n;
  logic       core_rst_n;
  logic       write_fire;
  logic       write_thermal;
  logic       read_start;
  logic       thermal_read;
  logic       status_read;
  logic [9:0] thermal_limit;
  logic       throttle_enable;
  logic       read_select_thermal;
  logic       throttle_condition;
  logic       throttle;
  logic [3:0] gap;
  logic       capture;
  logic       throttle_hold;

  // The synchronizers' outputs as the RTL forms them
  assign axi_rst_n = ~axi_reset_stage_n & (s_axi_aresetn | ~test_mode);
  assign core_rst_n = ~core_reset_stage_n & (rst_n | ~test_mode);

  // THERMAL register
  assign write_fire = axi_rst_n & ~write_ready_n & s_axi_awvalid & s_axi_wvalid;
  assign write_thermal = write_fire & (s_axi_awaddr == THERMAL_ADDRESS);

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      thermal_limit <= 10'h3FF;
      throttle_enable <= 1'b0;
    end else if (write_thermal) begin
      if (s_axi_wstrb[0]) begin
        thermal_limit[7:0] <= s_axi_wdata_limit[7:0];
      end
      if (s_axi_wstrb[1]) begin
        thermal_limit[9:8] <= s_axi_wdata_limit[9:8];
      end
      if (s_axi_wstrb[2]) begin
        throttle_enable <= s_axi_wdata_enable;
      end
    end
  end

  // code >= limit, compared on the inverted values that the flops give
  assign throttle_condition = throttle_enable & ~sensor_code_valid_n & (sensor_code_n <= ~thermal_limit);

  // Read of THERMAL and STATUS bit 2, merged into the read data's next state
  assign read_start = ~sensor_ready_n & ~core_ready_n & s_axi_arvalid & arready_n & rvalid_n;

  always_ff @(posedge s_axi_aclk) begin
    if (read_start) begin
      read_select_thermal <= s_axi_araddr == THERMAL_ADDRESS;
    end
  end

  assign thermal_read = ~arready_n & s_axi_arvalid & read_select_thermal;
  assign status_read = ~arready_n & s_axi_arvalid & ~read_select_status_n;

  // rdata_next bits 9 to 0 are read data bits 9 to 0, and bit 10 is read data bit 16
  always_comb begin
    rdata_next = rdata_next_old | ({11{thermal_read}} & {throttle_enable, thermal_limit});
    rdata_next[2] = rdata_next[2] | (status_read & throttle_condition);
  end

  // A write or read of THERMAL is answered with OKAY
  assign bresp_next = bresp_next_old & ~write_thermal;
  assign rresp_next = rresp_next_old & ~thermal_read;

  // Throttle and gap count
  assign capture = element_valid & element_ready;
  assign throttle_hold = throttle & (capture | (gap < GAP_OPEN));
  assign ready_next = ready_next_old & ~throttle_hold;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      throttle <= 1'b0;
      gap <= GAP_FULL;
    end else begin
      throttle <= throttle_condition;
      if (capture) begin
        gap <= '0;
      end else if (gap != GAP_FULL) begin
        gap <= gap + 4'd1;
      end
    end
  end

endmodule
