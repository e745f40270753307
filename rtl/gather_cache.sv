// Vertex gather cache: eight cache banks, the top's datapath units between them
// and the ports, the register and sensor domains, and the thermal sensor.
module gather_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         sensor_clk,

  input  logic         element_valid,
  output logic         element_ready,
  input  logic [255:0] element_index,
  input  logic [7:0]   element_mask,
  input  logic [15:0]  element_tag,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [287:0] fill_data,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [31:0]  miss_index,

  output logic         vertex_valid,
  input  logic         vertex_ready,
  output logic [511:0] vertex_data,
  output logic [1:0]   vertex_keep,
  output logic [15:0]  vertex_tag,
  output logic         vertex_last,

  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after placement, so the RTL leaves them open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic core_early_rst_n;
  logic core_rst_n;
  logic axi_rst_n;
  logic sensor_rst_n;

  // The core reset takes five stages: the register domain sees the second
  // and closes the AXI port before any core register is reset.
  reset_sync #(
    .STAGES (5)
  ) u_core_reset (
    .clk         (clk),
    .raw_rst_n   (rst_n),
    .test_mode   (test_mode),
    .early_rst_n (core_early_rst_n),
    .rst_n       (core_rst_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_axi_reset (
    .clk         (s_axi_aclk),
    .raw_rst_n   (s_axi_aresetn),
    .test_mode   (test_mode),
    .early_rst_n (),
    .rst_n       (axi_rst_n)
  );

  reset_sync u_sensor_reset (
    .clk         (sensor_clk),
    .raw_rst_n   (s_axi_aresetn),
    .test_mode   (test_mode),
    .early_rst_n (),
    .rst_n       (sensor_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Each bank's chains start at two scan inputs of their own. Layout
  // stitches the top's flops behind them and drives scan_out.
  assign scan_out = '0;

  // Bank interface
  logic [7:0]        lookup_valid;
  logic [7:0][31:0]  lookup_index;
  logic [7:0]        lookup_credit;
  logic [7:0][4:0]   status_resident;
  logic [7:0]        read_valid;
  logic [7:0][255:0] read_data;
  logic [7:0]        bank_miss_valid;
  logic [7:0]        bank_miss_ready;
  logic [7:0][31:0]  bank_miss_index;
  logic [7:0]        bank_fill_valid;
  logic [7:0]        bank_fill_ready;
  logic [287:0]      bank_fill_data;
  logic [7:0]        event_hit;
  logic [7:0]        event_miss;
  logic [7:0]        event_merge;
  logic [7:0]        event_fill_drop;
  logic [7:0]        event_parity_error;
  logic [7:0]        inject_parity;
  logic [7:0]        parity_armed;
  logic [7:0]        init_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][1:0]   bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Core domain ready once every bank has swept its tags
  logic core_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !core_early_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &init_done;
    end
  end

  // Datapath units
  logic            table_write;
  logic [15:0]     table_tag;
  logic [7:0]      table_mask;
  logic [7:0][2:0] table_bank;
  logic            element_released;
  logic [2:0]      beats_held;
  logic            slot_start;
  logic            slot_end;
  logic            slot_last;
  logic [1:0]      slot_load;
  logic [1:0]      slot_keep;
  logic [1:0][7:0] slot_select;
  logic [15:0]     slot_tag;

  element_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .element_valid    (element_valid),
    .element_ready    (element_ready),
    .element_index    (element_index),
    .element_mask     (element_mask),
    .element_tag      (element_tag),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_credit    (lookup_credit),
    .table_write      (table_write),
    .table_tag        (table_tag),
    .table_mask       (table_mask),
    .table_bank       (table_bank),
    .element_released (element_released)
  );

  sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .table_write      (table_write),
    .table_tag        (table_tag),
    .table_mask       (table_mask),
    .table_bank       (table_bank),
    .element_released (element_released),
    .status_resident  (status_resident),
    .read_valid       (read_valid),
    .beats_held       (beats_held),
    .slot_start       (slot_start),
    .slot_end         (slot_end),
    .slot_last        (slot_last),
    .slot_load        (slot_load),
    .slot_keep        (slot_keep),
    .slot_select      (slot_select),
    .slot_tag         (slot_tag)
  );

  response_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_data    (read_data),
    .slot_start   (slot_start),
    .slot_end     (slot_end),
    .slot_last    (slot_last),
    .slot_load    (slot_load),
    .slot_keep    (slot_keep),
    .slot_select  (slot_select),
    .slot_tag     (slot_tag),
    .beats_held   (beats_held),
    .vertex_valid (vertex_valid),
    .vertex_ready (vertex_ready),
    .vertex_data  (vertex_data),
    .vertex_keep  (vertex_keep),
    .vertex_tag   (vertex_tag),
    .vertex_last  (vertex_last)
  );

  miss_arbiter u_miss_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bank_miss_valid (bank_miss_valid),
    .bank_miss_ready (bank_miss_ready),
    .bank_miss_index (bank_miss_index),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_index      (miss_index)
  );

  fill_distributor u_fill_distributor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_ready (bank_fill_ready),
    .bank_fill_data  (bank_fill_data)
  );

  // Banks
  cache_bank u_bank0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1:0]),
    .scan_out           (bank_scan_out[0]),
    .lookup_valid       (lookup_valid[0]),
    .lookup_index       (lookup_index[0]),
    .lookup_credit      (lookup_credit[0]),
    .status_resident    (status_resident[0]),
    .read_valid         (read_valid[0]),
    .read_data          (read_data[0]),
    .miss_valid         (bank_miss_valid[0]),
    .miss_ready         (bank_miss_ready[0]),
    .miss_index         (bank_miss_index[0]),
    .fill_valid         (bank_fill_valid[0]),
    .fill_ready         (bank_fill_ready[0]),
    .fill_data          (bank_fill_data),
    .event_hit          (event_hit[0]),
    .event_miss         (event_miss[0]),
    .event_merge        (event_merge[0]),
    .event_fill_drop    (event_fill_drop[0]),
    .event_parity_error (event_parity_error[0]),
    .inject_parity      (inject_parity[0]),
    .parity_armed       (parity_armed[0]),
    .init_done          (init_done[0])
  );

  cache_bank u_bank1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:2]),
    .scan_out           (bank_scan_out[1]),
    .lookup_valid       (lookup_valid[1]),
    .lookup_index       (lookup_index[1]),
    .lookup_credit      (lookup_credit[1]),
    .status_resident    (status_resident[1]),
    .read_valid         (read_valid[1]),
    .read_data          (read_data[1]),
    .miss_valid         (bank_miss_valid[1]),
    .miss_ready         (bank_miss_ready[1]),
    .miss_index         (bank_miss_index[1]),
    .fill_valid         (bank_fill_valid[1]),
    .fill_ready         (bank_fill_ready[1]),
    .fill_data          (bank_fill_data),
    .event_hit          (event_hit[1]),
    .event_miss         (event_miss[1]),
    .event_merge        (event_merge[1]),
    .event_fill_drop    (event_fill_drop[1]),
    .event_parity_error (event_parity_error[1]),
    .inject_parity      (inject_parity[1]),
    .parity_armed       (parity_armed[1]),
    .init_done          (init_done[1])
  );

  cache_bank u_bank2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:4]),
    .scan_out           (bank_scan_out[2]),
    .lookup_valid       (lookup_valid[2]),
    .lookup_index       (lookup_index[2]),
    .lookup_credit      (lookup_credit[2]),
    .status_resident    (status_resident[2]),
    .read_valid         (read_valid[2]),
    .read_data          (read_data[2]),
    .miss_valid         (bank_miss_valid[2]),
    .miss_ready         (bank_miss_ready[2]),
    .miss_index         (bank_miss_index[2]),
    .fill_valid         (bank_fill_valid[2]),
    .fill_ready         (bank_fill_ready[2]),
    .fill_data          (bank_fill_data),
    .event_hit          (event_hit[2]),
    .event_miss         (event_miss[2]),
    .event_merge        (event_merge[2]),
    .event_fill_drop    (event_fill_drop[2]),
    .event_parity_error (event_parity_error[2]),
    .inject_parity      (inject_parity[2]),
    .parity_armed       (parity_armed[2]),
    .init_done          (init_done[2])
  );

  cache_bank u_bank3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:6]),
    .scan_out           (bank_scan_out[3]),
    .lookup_valid       (lookup_valid[3]),
    .lookup_index       (lookup_index[3]),
    .lookup_credit      (lookup_credit[3]),
    .status_resident    (status_resident[3]),
    .read_valid         (read_valid[3]),
    .read_data          (read_data[3]),
    .miss_valid         (bank_miss_valid[3]),
    .miss_ready         (bank_miss_ready[3]),
    .miss_index         (bank_miss_index[3]),
    .fill_valid         (bank_fill_valid[3]),
    .fill_ready         (bank_fill_ready[3]),
    .fill_data          (bank_fill_data),
    .event_hit          (event_hit[3]),
    .event_miss         (event_miss[3]),
    .event_merge        (event_merge[3]),
    .event_fill_drop    (event_fill_drop[3]),
    .event_parity_error (event_parity_error[3]),
    .inject_parity      (inject_parity[3]),
    .parity_armed       (parity_armed[3]),
    .init_done          (init_done[3])
  );

  cache_bank u_bank4 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:8]),
    .scan_out           (bank_scan_out[4]),
    .lookup_valid       (lookup_valid[4]),
    .lookup_index       (lookup_index[4]),
    .lookup_credit      (lookup_credit[4]),
    .status_resident    (status_resident[4]),
    .read_valid         (read_valid[4]),
    .read_data          (read_data[4]),
    .miss_valid         (bank_miss_valid[4]),
    .miss_ready         (bank_miss_ready[4]),
    .miss_index         (bank_miss_index[4]),
    .fill_valid         (bank_fill_valid[4]),
    .fill_ready         (bank_fill_ready[4]),
    .fill_data          (bank_fill_data),
    .event_hit          (event_hit[4]),
    .event_miss         (event_miss[4]),
    .event_merge        (event_merge[4]),
    .event_fill_drop    (event_fill_drop[4]),
    .event_parity_error (event_parity_error[4]),
    .inject_parity      (inject_parity[4]),
    .parity_armed       (parity_armed[4]),
    .init_done          (init_done[4])
  );

  cache_bank u_bank5 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:10]),
    .scan_out           (bank_scan_out[5]),
    .lookup_valid       (lookup_valid[5]),
    .lookup_index       (lookup_index[5]),
    .lookup_credit      (lookup_credit[5]),
    .status_resident    (status_resident[5]),
    .read_valid         (read_valid[5]),
    .read_data          (read_data[5]),
    .miss_valid         (bank_miss_valid[5]),
    .miss_ready         (bank_miss_ready[5]),
    .miss_index         (bank_miss_index[5]),
    .fill_valid         (bank_fill_valid[5]),
    .fill_ready         (bank_fill_ready[5]),
    .fill_data          (bank_fill_data),
    .event_hit          (event_hit[5]),
    .event_miss         (event_miss[5]),
    .event_merge        (event_merge[5]),
    .event_fill_drop    (event_fill_drop[5]),
    .event_parity_error (event_parity_error[5]),
    .inject_parity      (inject_parity[5]),
    .parity_armed       (parity_armed[5]),
    .init_done          (init_done[5])
  );

  cache_bank u_bank6 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[13:12]),
    .scan_out           (bank_scan_out[6]),
    .lookup_valid       (lookup_valid[6]),
    .lookup_index       (lookup_index[6]),
    .lookup_credit      (lookup_credit[6]),
    .status_resident    (status_resident[6]),
    .read_valid         (read_valid[6]),
    .read_data          (read_data[6]),
    .miss_valid         (bank_miss_valid[6]),
    .miss_ready         (bank_miss_ready[6]),
    .miss_index         (bank_miss_index[6]),
    .fill_valid         (bank_fill_valid[6]),
    .fill_ready         (bank_fill_ready[6]),
    .fill_data          (bank_fill_data),
    .event_hit          (event_hit[6]),
    .event_miss         (event_miss[6]),
    .event_merge        (event_merge[6]),
    .event_fill_drop    (event_fill_drop[6]),
    .event_parity_error (event_parity_error[6]),
    .inject_parity      (inject_parity[6]),
    .parity_armed       (parity_armed[6]),
    .init_done          (init_done[6])
  );

  cache_bank u_bank7 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:14]),
    .scan_out           (bank_scan_out[7]),
    .lookup_valid       (lookup_valid[7]),
    .lookup_index       (lookup_index[7]),
    .lookup_credit      (lookup_credit[7]),
    .status_resident    (status_resident[7]),
    .read_valid         (read_valid[7]),
    .read_data          (read_data[7]),
    .miss_valid         (bank_miss_valid[7]),
    .miss_ready         (bank_miss_ready[7]),
    .miss_index         (bank_miss_index[7]),
    .fill_valid         (bank_fill_valid[7]),
    .fill_ready         (bank_fill_ready[7]),
    .fill_data          (bank_fill_data),
    .event_hit          (event_hit[7]),
    .event_miss         (event_miss[7]),
    .event_merge        (event_merge[7]),
    .event_fill_drop    (event_fill_drop[7]),
    .event_parity_error (event_parity_error[7]),
    .inject_parity      (inject_parity[7]),
    .parity_armed       (parity_armed[7]),
    .init_done          (init_done[7])
  );

  // Counters
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] merge_count;
  logic [31:0] dropped_fill_count;
  logic [31:0] parity_error_count;
  logic [4:0]  clear_toggle;
  logic        inject_toggle;
  logic [2:0]  inject_bank;

  event_counters u_event_counters (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .event_hit          (event_hit),
    .event_miss         (event_miss),
    .event_merge        (event_merge),
    .event_fill_drop    (event_fill_drop),
    .event_parity_error (event_parity_error),
    .clear_toggle       (clear_toggle),
    .inject_toggle      (inject_toggle),
    .inject_bank        (inject_bank),
    .hit_count          (hit_count),
    .miss_count         (miss_count),
    .merge_count        (merge_count),
    .dropped_fill_count (dropped_fill_count),
    .parity_error_count (parity_error_count),
    .inject_parity      (inject_parity)
  );

  // Thermal sensor and its crossing
  logic        sensor_enable;
  logic        sensor_enable_out;
  logic [9:0]  sensor_code_raw;
  logic        sensor_valid_raw;
  logic [9:0]  sensor_code;
  logic        sensor_code_valid;
  logic [15:0] sensor_code_count;
  logic        sensor_ready;

  thermal_sensor u_sensor (
    .clk    (sensor_clk),
    .enable (sensor_enable_out),
    .code   (sensor_code_raw[9:0]),
    .valid  (sensor_valid_raw)
  );

  sensor_interface u_sensor_interface (
    .sensor_clk        (sensor_clk),
    .sensor_rst_n      (sensor_rst_n),
    .s_axi_aclk        (s_axi_aclk),
    .axi_rst_n         (axi_rst_n),
    .sensor_enable     (sensor_enable),
    .sensor_enable_out (sensor_enable_out),
    .sensor_code_in    (sensor_code_raw),
    .sensor_valid_in   (sensor_valid_raw),
    .sensor_code       (sensor_code),
    .sensor_code_valid (sensor_code_valid),
    .sensor_code_count (sensor_code_count),
    .sensor_ready      (sensor_ready)
  );

  // Registers
  register_block u_register_block (
    .s_axi_aclk         (s_axi_aclk),
    .axi_rst_n          (axi_rst_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .core_ready         (core_ready),
    .sensor_ready       (sensor_ready),
    .sensor_code        (sensor_code),
    .sensor_code_valid  (sensor_code_valid),
    .sensor_code_count  (sensor_code_count),
    .hit_count          (hit_count),
    .miss_count         (miss_count),
    .merge_count        (merge_count),
    .dropped_fill_count (dropped_fill_count),
    .parity_error_count (parity_error_count),
    .parity_armed       (parity_armed),
    .sensor_enable      (sensor_enable),
    .clear_toggle       (clear_toggle),
    .inject_toggle      (inject_toggle),
    .inject_bank        (inject_bank)
  );

endmodule
