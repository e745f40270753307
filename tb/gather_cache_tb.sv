// Self-checking testbench of the gather cache, driven by the reference model's case files
module gather_cache_tb;

  import gather_cache_tb_pkg::*;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         s_axi_aclk;
  logic         s_axi_aresetn;
  logic         sensor_clk;
  logic         element_valid;
  logic         element_ready;
  logic [255:0] element_index;
  logic [7:0]   element_mask;
  logic [15:0]  element_tag;
  logic         fill_valid;
  logic         fill_ready;
  logic [287:0] fill_data;
  logic         miss_valid;
  logic         miss_ready;
  logic [31:0]  miss_index;
  logic         vertex_valid;
  logic         vertex_ready;
  logic [511:0] vertex_data;
  logic [1:0]   vertex_keep;
  logic [15:0]  vertex_tag;
  logic         vertex_last;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Inputs reach the DUT a moment after the testbench drives them, so a change made
  // at a clock edge is never seen by that edge, whatever the simulator's event order
  localparam real INPUT_DELAY_NS = 0.1;
  wire port_rst_n;
  wire port_s_axi_aresetn;
  wire port_element_valid;
  wire [255:0] port_element_index;
  wire [7:0] port_element_mask;
  wire [15:0] port_element_tag;
  wire port_fill_valid;
  wire [287:0] port_fill_data;
  wire port_miss_ready;
  wire port_vertex_ready;
  wire [7:0] port_s_axi_awaddr;
  wire port_s_axi_awvalid;
  wire [31:0] port_s_axi_wdata;
  wire [3:0] port_s_axi_wstrb;
  wire port_s_axi_wvalid;
  wire port_s_axi_bready;
  wire [7:0] port_s_axi_araddr;
  wire port_s_axi_arvalid;
  wire port_s_axi_rready;
  wire port_scan_en;
  wire port_test_mode;
  wire [15:0] port_scan_in;

  assign #(INPUT_DELAY_NS) port_rst_n = rst_n;
  assign #(INPUT_DELAY_NS) port_s_axi_aresetn = s_axi_aresetn;
  assign #(INPUT_DELAY_NS) port_element_valid = element_valid;
  assign #(INPUT_DELAY_NS) port_element_index = element_index;
  assign #(INPUT_DELAY_NS) port_element_mask = element_mask;
  assign #(INPUT_DELAY_NS) port_element_tag = element_tag;
  assign #(INPUT_DELAY_NS) port_fill_valid = fill_valid;
  assign #(INPUT_DELAY_NS) port_fill_data = fill_data;
  assign #(INPUT_DELAY_NS) port_miss_ready = miss_ready;
  assign #(INPUT_DELAY_NS) port_vertex_ready = vertex_ready;
  assign #(INPUT_DELAY_NS) port_s_axi_awaddr = s_axi_awaddr;
  assign #(INPUT_DELAY_NS) port_s_axi_awvalid = s_axi_awvalid;
  assign #(INPUT_DELAY_NS) port_s_axi_wdata = s_axi_wdata;
  assign #(INPUT_DELAY_NS) port_s_axi_wstrb = s_axi_wstrb;
  assign #(INPUT_DELAY_NS) port_s_axi_wvalid = s_axi_wvalid;
  assign #(INPUT_DELAY_NS) port_s_axi_bready = s_axi_bready;
  assign #(INPUT_DELAY_NS) port_s_axi_araddr = s_axi_araddr;
  assign #(INPUT_DELAY_NS) port_s_axi_arvalid = s_axi_arvalid;
  assign #(INPUT_DELAY_NS) port_s_axi_rready = s_axi_rready;
  assign #(INPUT_DELAY_NS) port_scan_en = scan_en;
  assign #(INPUT_DELAY_NS) port_test_mode = test_mode;
  assign #(INPUT_DELAY_NS) port_scan_in = scan_in;

  gather_cache dut (
    .clk           (clk),
    .rst_n         (port_rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (port_s_axi_aresetn),
    .sensor_clk    (sensor_clk),
    .element_valid (port_element_valid),
    .element_ready (element_ready),
    .element_index (port_element_index),
    .element_mask  (port_element_mask),
    .element_tag   (port_element_tag),
    .fill_valid    (port_fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (port_fill_data),
    .miss_valid    (miss_valid),
    .miss_ready    (port_miss_ready),
    .miss_index    (miss_index),
    .vertex_valid  (vertex_valid),
    .vertex_ready  (port_vertex_ready),
    .vertex_data   (vertex_data),
    .vertex_keep   (vertex_keep),
    .vertex_tag    (vertex_tag),
    .vertex_last   (vertex_last),
    .s_axi_awaddr  (port_s_axi_awaddr),
    .s_axi_awvalid (port_s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (port_s_axi_wdata),
    .s_axi_wstrb   (port_s_axi_wstrb),
    .s_axi_wvalid  (port_s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (port_s_axi_bready),
    .s_axi_araddr  (port_s_axi_araddr),
    .s_axi_arvalid (port_s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (port_s_axi_rready),
    .scan_en       (port_scan_en),
    .test_mode     (port_test_mode),
    .scan_in       (port_scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name;
  int    seed;
  real   period_ns;
  real   sensor_offset_ns;
  longint timeout_cycles;
  bit    bench_over = 1'b0;

  // Case files
  logic [279:0] element_rows [0:ELEMENT_ROWS];
  logic [82:0]  beat_rows [0:BEAT_ROWS];
  logic [319:0] case_rows [0:CASE_ROWS];
  logic [31:0]  miss_rows [0:MISS_ROWS];
  logic [287:0] record_rows [0:RECORD_ROWS];

  // Random streams, one an agent, so no agent's draws depend on another's
  localparam int STREAM_ELEMENT = 0;
  localparam int STREAM_VERTEX = 1;
  localparam int STREAM_MISS = 2;
  localparam int STREAM_FILL = 3;
  localparam int STREAM_FILL_GAP = 4;
  localparam int STREAM_AXI = 5;
  localparam int STREAM_SEQUENCE = 6;
  localparam int STREAM_EXTRA = 7;
  logic [31:0] random_state [0:7];

  function automatic logic [31:0] random_word(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return (random_word(stream) % 100) < percent;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    if (high <= low) return low;
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  // Agent settings
  int element_gap_percent;
  int vertex_ready_percent;
  int miss_ready_percent;
  int fill_gap_percent;
  int fill_delay_min;
  int fill_delay_max;
  bit fill_in_order;
  bit hold_fills;
  int duplicate_fill_percent;
  int extra_fill_permille;
  bit axi_background;
  int fill_delay_override [logic [31:0]];

  task automatic default_settings();
    element_gap_percent = 0;
    vertex_ready_percent = 100;
    miss_ready_percent = 100;
    fill_gap_percent = 0;
    fill_delay_min = 4;
    fill_delay_max = 20;
    fill_in_order = 0;
    hold_fills = 0;
    duplicate_fill_percent = 0;
    extra_fill_permille = 0;
    axi_background = 0;
    fill_delay_override.delete();
  endtask

  task automatic busy_settings();
    element_gap_percent = 25;
    vertex_ready_percent = 65;
    miss_ready_percent = 55;
    fill_gap_percent = 25;
    fill_delay_min = 1;
    fill_delay_max = 40;
    fill_in_order = 0;
  endtask

  // Core and register clocks
  longint edge_count;

  initial begin : core_clock
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    half = period_ns / 2.0;
    edge_count = 0;
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(half);
      edge_count = edge_count + 1;
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(half);
      clk = 1'b0;
    end
  end

  // Sensor clock, offset from the core clock
  initial begin : reference_clock
    if (!$value$plusargs("sensor_offset_ns=%f", sensor_offset_ns)) sensor_offset_ns = 7.3;
    sensor_clk = 1'b0;
    #(sensor_offset_ns);
    forever begin
      sensor_clk = 1'b1;
      #10.0;
      sensor_clk = 1'b0;
      #10.0;
    end
  end

  // Sensor edges since the register reset
  int sensor_edges_since_release;

  always @(posedge sensor_clk) begin
    if (s_axi_aresetn !== 1'b1) sensor_edges_since_release <= 0;
    else if (sensor_edges_since_release < 1000) sensor_edges_since_release <= sensor_edges_since_release + 1;
  end

  // String operands, so neither is padded to the other's length
  function automatic string choose(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  // End of run
  task automatic fail(input string message);
    if (!bench_over) begin
      bench_over = 1;
      $display("ERROR at cycle %0d (%.3f ns): %s", edge_count, $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic pass();
    if (!bench_over) begin
      bench_over = 1;
      $display("test %s done at cycle %0d", test_name, edge_count);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Scoreboard
  beat_t  expected_beats [$];
  int     expected_serial [$];
  int     expected_number [$];
  int     accepted_total;
  int     completed_total;
  longint accept_edge [int];
  longint first_valid_edge [int];
  longint done_edge [int];
  longint last_progress_edge;
  element_t stream_queue [$];
  int       stream_rows [$];
  // An element leaves the queue one time step before element_valid shows it,
  // so the idle checks count it through this flag.
  bit       element_taken;
  element_t presented_element;
  int       presented_row;
  bit       used_index [logic [31:0]];
  logic [31:0] recent_indices [$];
  beat_t  stalled_beat;
  bit     vertex_stalled;
  logic [31:0] stalled_miss;
  bit     miss_stalled;
  longint fill_stall_cycles;

  // NoC
  typedef struct packed {
    logic [31:0] index;
    logic [63:0] due;
    logic        held;
  } fill_t;

  fill_t       pending_fills [$];
  bit          outstanding [logic [31:0]];
  logic [31:0] request_log [$];
  longint      request_edge_log [$];
  logic [31:0] presented_fill;
  longint      fill_accept_edges [$];

  // Tallies since the counters were cleared
  longint lookups_tally;
  longint requests_tally;
  longint fills_tally;

  // Core reset tracking. Edge 1 is the first edge that samples rst_n low, and the core
  // takes the reset at edge 6 even when rst_n is already high again by then.
  bit     core_reset_low;
  longint core_reset_first_edge;
  longint core_reset_due [$];
  bit     core_quiet;
  int     core_epoch;
  longint core_release_edge;
  longint core_ready_edge;
  bit     core_monitors_on;
  int  axi_low_edges;
  bit  axi_quiet;
  int  axi_epoch;
  bit  axi_monitors_on;
  bit  axi_write_in_flight;
  bit  axi_read_in_flight;

  // DUT outputs are sampled half a cycle before each rising edge, where every
  // simulator agrees on their value, and the edge then acts on the samples.
  logic         sampled_rst_n;
  logic         sampled_element_ready;
  logic         sampled_fill_ready;
  logic         sampled_miss_valid;
  logic [31:0]  sampled_miss_index;
  logic         sampled_vertex_valid;
  logic [511:0] sampled_vertex_data;
  logic [1:0]   sampled_vertex_keep;
  logic [15:0]  sampled_vertex_tag;
  logic         sampled_vertex_last;
  logic         sampled_s_axi_aresetn;
  logic         sampled_s_axi_awready;
  logic         sampled_s_axi_wready;
  logic         sampled_s_axi_arready;
  logic         sampled_s_axi_bvalid;
  logic         sampled_s_axi_rvalid;
  logic         sampled_write_in_flight;
  logic         sampled_read_in_flight;

  always @(negedge clk) begin
    sampled_rst_n = rst_n;
    sampled_element_ready = element_ready;
    sampled_fill_ready = fill_ready;
    sampled_miss_valid = miss_valid;
    sampled_miss_index = miss_index;
    sampled_vertex_valid = vertex_valid;
    sampled_vertex_data = vertex_data;
    sampled_vertex_keep = vertex_keep;
    sampled_vertex_tag = vertex_tag;
    sampled_vertex_last = vertex_last;
    if (s_axi_aclk === 1'b0) begin
      sampled_s_axi_aresetn = s_axi_aresetn;
      sampled_s_axi_awready = s_axi_awready;
      sampled_s_axi_wready = s_axi_wready;
      sampled_s_axi_arready = s_axi_arready;
      sampled_s_axi_bvalid = s_axi_bvalid;
      sampled_s_axi_rvalid = s_axi_rvalid;
      sampled_write_in_flight = axi_write_in_flight;
      sampled_read_in_flight = axi_read_in_flight;
    end
  end

  task automatic schedule_fill(input logic [31:0] index, input int delay, input bit held);
    fill_t fill;
    fill.index = index;
    fill.due = 64'(edge_count + longint'(delay));
    fill.held = held;
    pending_fills.push_back(fill);
  endtask

  task automatic core_reset_effect();
    expected_beats.delete();
    expected_serial.delete();
    expected_number.delete();
    outstanding.delete();
    lookups_tally = 0;
    requests_tally = 0;
    fills_tally = 0;
    vertex_stalled = 0;
    miss_stalled = 0;
    core_epoch++;
    last_progress_edge = edge_count;
  endtask

  task automatic accept_element();
    int serial;
    beat_lanes_t lanes;
    beat_lanes_t from_file;
    serial = accepted_total;
    accepted_total++;
    accept_edge[serial] = edge_count;
    for (int beat = 0; beat < 4; beat++) begin
      expected_beats.push_back(expected_beat(presented_element, beat));
      expected_serial.push_back(serial);
      expected_number.push_back(beat);
      if (presented_row >= 0) begin
        lanes = beat_lanes(presented_element, beat);
        from_file = beat_rows[4 * presented_row + beat + 1];
        if (lanes !== from_file)
          fail($sformatf("testbench and model disagree on beat %0d of element row %0d: %h against %h",
                         beat, presented_row, lanes, from_file));
      end
    end
    lookups_tally += longint'(count_ones(presented_element.mask));
    for (int k = 0; k < 8; k++) begin
      if (presented_element.mask[k]) begin
        used_index[presented_element.index[32*k +: 32]] = 1'b1;
        recent_indices.push_back(presented_element.index[32*k +: 32]);
        if (recent_indices.size() > 64) void'(recent_indices.pop_front());
      end
    end
  endtask

  task automatic describe_lane(input string which, input logic [255:0] got, input logic [255:0] wanted);
    if (got !== wanted) begin
      $display("  %s: expected the record of %h, got a record whose word 0 is %h", which, wanted[31:0], got[31:0]);
      $display("  %s: bits that differ %h", which, got ^ wanted);
    end
  endtask

  task automatic compare_beat();
    beat_t wanted;
    wanted = expected_beats[0];
    if (sampled_vertex_data !== wanted.data || sampled_vertex_keep !== wanted.keep ||
        sampled_vertex_tag !== wanted.tag || sampled_vertex_last !== wanted.last) begin
      $display("Beat %0d of element %0d (tag %h) differs:", expected_number[0], expected_serial[0], wanted.tag);
      $display("  keep %b tag %h last %b, expected keep %b tag %h last %b", sampled_vertex_keep, sampled_vertex_tag,
               sampled_vertex_last, wanted.keep, wanted.tag, wanted.last);
      describe_lane("lane 0", sampled_vertex_data[255:0], wanted.data[255:0]);
      describe_lane("lane 1", sampled_vertex_data[511:256], wanted.data[511:256]);
      fail("vertex beat differs from the expected one");
    end
  endtask

  // Core clock edge
  always @(posedge clk) begin
    bit accepted;
    int chosen;
    int due_count;
    longint best_due;
    logic [31:0] index;
    if (!bench_over) begin

      // reset tracking
      if (sampled_rst_n !== 1'b1) begin
        if (!core_reset_low) begin
          core_reset_first_edge = edge_count;
          core_reset_due.push_back(edge_count + 5);
        end
        core_reset_low = 1;
      end else if (core_reset_low) begin
        core_reset_low = 0;
        core_release_edge = edge_count;
      end
      if (core_quiet && !core_reset_low && core_reset_due.size() == 0 && sampled_element_ready === 1'b1) begin
        core_quiet = 0;
        core_ready_edge = edge_count;
      end
      if (core_reset_due.size() > 0 && core_reset_due[0] == edge_count) begin
        void'(core_reset_due.pop_front());
        core_quiet = 1;
        core_monitors_on = 1;
        core_reset_effect();
      end
      if (core_quiet && !core_reset_low && edge_count > core_release_edge + 80)
        fail($sformatf("element_ready still low %0d edges after the first edge that samples rst_n high",
                       edge_count - core_release_edge - 1));

      if (s_axi_aclk === 1'b1) begin
        if (sampled_s_axi_aresetn !== 1'b1) begin
          axi_low_edges++;
          if (axi_low_edges == 3) begin
            axi_quiet = 1;
            axi_monitors_on = 1;
            axi_epoch++;
          end
        end else begin
          axi_low_edges = 0;
          if (axi_quiet && sensor_edges_since_release >= 2) axi_quiet = 0;
        end
        // An AXI sample shows what the previous register edge set, so the edge that first
        // sees element_ready high still checks the AXI ready signals
        if (axi_monitors_on && core_monitors_on) begin
          if ((axi_quiet || core_quiet || edge_count == core_ready_edge) &&
              (sampled_s_axi_awready !== 1'b0 || sampled_s_axi_wready !== 1'b0 || sampled_s_axi_arready !== 1'b0))
            fail($sformatf("AXI ready %b%b%b (aw, w, ar) %s", sampled_s_axi_awready, sampled_s_axi_wready,
                           sampled_s_axi_arready,
                           choose(axi_quiet, "while the register domain is in reset",
                                  $sformatf("at edge %0d of a core reset, %s", edge_count - core_reset_first_edge + 1,
                                            choose(core_quiet, "core not ready", "before element_ready rose")))));
          if ($isunknown({sampled_s_axi_awready, sampled_s_axi_wready, sampled_s_axi_arready}) ||
              (axi_low_edges != 3 && $isunknown({sampled_s_axi_bvalid, sampled_s_axi_rvalid})))
            fail("AXI handshake signal unknown");
          // A response may still come out in the two cycles before a register reset acts
          if (axi_low_edges == 0 && !axi_quiet) begin
            if (sampled_s_axi_bvalid && !sampled_write_in_flight) fail("write response with no write in progress");
            if (sampled_s_axi_rvalid && !sampled_read_in_flight) fail("read response with no read in progress");
          end
          // Response flops clear at the edge where the reset acts, so they are checked from the edge after
          if (axi_quiet && axi_low_edges != 3 && (sampled_s_axi_bvalid !== 1'b0 || sampled_s_axi_rvalid !== 1'b0))
            fail("AXI response valid while the register domain is in reset");
        end
      end

      if (core_monitors_on) begin
        if (core_quiet) begin
          if (sampled_element_ready !== 1'b0 || sampled_fill_ready !== 1'b0 || sampled_miss_valid !== 1'b0 ||
              sampled_vertex_valid !== 1'b0)
            fail($sformatf("port active in core reset: element_ready %b fill_ready %b miss_valid %b vertex_valid %b",
                           sampled_element_ready, sampled_fill_ready, sampled_miss_valid, sampled_vertex_valid));
        end
        if ($isunknown({sampled_element_ready, sampled_fill_ready, sampled_miss_valid, sampled_vertex_valid}))
          fail("handshake signal unknown after reset");

        // element port
        accepted = element_valid && sampled_element_ready;
        if (accepted) accept_element();
        element_taken = 0;
        if (!element_valid || accepted) begin
          if (stream_queue.size() > 0 && !chance(STREAM_ELEMENT, element_gap_percent)) begin
            element_taken = 1;
            presented_element = stream_queue.pop_front();
            presented_row = stream_rows.pop_front();
            element_valid <= 1'b1;
            element_index <= presented_element.index;
            element_mask <= presented_element.mask;
            element_tag <= presented_element.tag;
          end else begin
            element_valid <= 1'b0;
          end
        end

        // vertex port
        if (vertex_stalled && !core_quiet) begin
          if (sampled_vertex_valid !== 1'b1 || sampled_vertex_data !== stalled_beat.data ||
              sampled_vertex_keep !== stalled_beat.keep || sampled_vertex_tag !== stalled_beat.tag ||
              sampled_vertex_last !== stalled_beat.last)
            fail("vertex beat changed or withdrawn before vertex_ready");
        end
        vertex_stalled = 0;
        if (sampled_vertex_valid) begin
          if (expected_beats.size() == 0) fail("vertex beat with no element outstanding");
          // The beat sampled valid before this edge was put on the port by the previous edge
          if (expected_number[0] == 0 && !first_valid_edge.exists(expected_serial[0]))
            first_valid_edge[expected_serial[0]] = edge_count - 1;
          if (vertex_ready) begin
            compare_beat();
            if (expected_number[0] == 3) begin
              done_edge[expected_serial[0]] = edge_count;
              completed_total++;
            end
            void'(expected_beats.pop_front());
            void'(expected_serial.pop_front());
            void'(expected_number.pop_front());
            last_progress_edge = edge_count;
          end else begin
            vertex_stalled = 1;
            stalled_beat.data = sampled_vertex_data;
            stalled_beat.keep = sampled_vertex_keep;
            stalled_beat.tag = sampled_vertex_tag;
            stalled_beat.last = sampled_vertex_last;
          end
        end
        vertex_ready <= chance(STREAM_VERTEX, vertex_ready_percent);

        // miss request port
        if (miss_stalled && !core_quiet) begin
          if (sampled_miss_valid !== 1'b1 || sampled_miss_index !== stalled_miss)
            fail("miss request changed or withdrawn before miss_ready");
        end
        miss_stalled = 0;
        if (sampled_miss_valid) begin
          if (miss_ready) begin
            index = sampled_miss_index;
            if ($isunknown(index)) fail("miss request index unknown");
            if (!used_index.exists(index)) fail($sformatf("miss request for %h, which no element used", index));
            if (outstanding.exists(index))
              fail($sformatf("second miss request for %h while its fill is outstanding", index));
            outstanding[index] = 1'b1;
            request_log.push_back(index);
            request_edge_log.push_back(edge_count);
            requests_tally++;
            if (fill_delay_override.exists(index)) schedule_fill(index, fill_delay_override[index], hold_fills);
            else schedule_fill(index, random_range(STREAM_FILL, fill_delay_min, fill_delay_max), hold_fills);
            if (chance(STREAM_FILL, duplicate_fill_percent))
              schedule_fill(index, random_range(STREAM_FILL, fill_delay_min, fill_delay_max) + 1, hold_fills);
          end else begin
            miss_stalled = 1;
            stalled_miss = sampled_miss_index;
          end
        end
        miss_ready <= chance(STREAM_MISS, miss_ready_percent);

        // unrequested fills
        if (extra_fill_permille > 0 && (random_word(STREAM_EXTRA) % 1000) < extra_fill_permille) begin
          if (recent_indices.size() > 0 && random_word(STREAM_EXTRA) % 2 == 0)
            schedule_fill(recent_indices[random_word(STREAM_EXTRA) % recent_indices.size()], 0, 1'b0);
          else
            schedule_fill(random_word(STREAM_EXTRA), 0, 1'b0);
        end

        // fill port
        accepted = fill_valid && sampled_fill_ready;
        if (fill_valid && !sampled_fill_ready) fill_stall_cycles++;
        if (accepted) begin
          fills_tally++;
          outstanding.delete(presented_fill);
          fill_accept_edges.push_back(edge_count);
          if (fill_accept_edges.size() > 64) void'(fill_accept_edges.pop_front());
        end
        if (!fill_valid || accepted) begin
          chosen = -1;
          due_count = 0;
          best_due = 0;
          foreach (pending_fills[k]) begin
            if (!pending_fills[k].held && longint'(pending_fills[k].due) <= edge_count) begin
              due_count++;
              if (fill_in_order) begin
                if (chosen < 0 || longint'(pending_fills[k].due) < best_due) begin
                  chosen = k;
                  best_due = longint'(pending_fills[k].due);
                end
              end else if (random_word(STREAM_FILL) % due_count == 0) begin
                chosen = k;
              end
            end
          end
          if (chosen >= 0 && !chance(STREAM_FILL_GAP, fill_gap_percent)) begin
            presented_fill = pending_fills[chosen].index;
            pending_fills.delete(chosen);
            fill_valid <= 1'b1;
            fill_data <= {record_of(presented_fill), presented_fill};
          end else begin
            fill_valid <= 1'b0;
          end
        end

        // watchdog
        if (expected_beats.size() == 0 && stream_queue.size() == 0) last_progress_edge = edge_count;
        if (edge_count - last_progress_edge > 40000) fail("no vertex beat for 40000 cycles");
      end
      if (edge_count > timeout_cycles) fail($sformatf("watchdog: run longer than %0d cycles", timeout_cycles));
    end
  end

  // AXI4-Lite master
  int          axi_channel_delay_max;
  bit          write_request = 1'b0;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  logic [1:0]  write_result;
  bit          write_result_aborted;
  bit          read_request = 1'b0;
  logic [7:0]  read_address;
  logic [31:0] read_result_data;
  logic [1:0]  read_result;
  bit          read_result_aborted;

  // Sampling point of the next register clock edge
  task automatic before_axi_edge();
    @(negedge clk);
    while (s_axi_aclk !== 1'b0) @(negedge clk);
  endtask

  initial begin : write_channel
    int address_delay;
    int data_delay;
    bit address_done;
    bit data_done;
    bit aborted;
    int waited;
    bit stalled;
    bit in_reset;
    bit address_ready;
    bit data_ready;
    bit response_valid;
    logic [1:0] response;
    logic [1:0] stalled_response;
    forever begin
      while (!write_request) @(posedge s_axi_aclk);
      address_delay = random_range(STREAM_AXI, 0, axi_channel_delay_max);
      data_delay = random_range(STREAM_AXI, 0, axi_channel_delay_max);
      aborted = 0;
      write_result = 2'bxx;
      address_done = 0;
      data_done = 0;
      waited = 0;
      while (s_axi_aresetn !== 1'b1) @(posedge s_axi_aclk);
      axi_write_in_flight = 1;
      while (!(address_done && data_done) && !aborted) begin
        if (!address_done && waited >= address_delay) begin
          s_axi_awvalid <= 1'b1;
          s_axi_awaddr <= write_address;
        end
        if (!data_done && waited >= data_delay) begin
          s_axi_wvalid <= 1'b1;
          s_axi_wdata <= write_data;
          s_axi_wstrb <= write_strobes;
        end
        before_axi_edge();
        in_reset = (s_axi_aresetn !== 1'b1);
        address_ready = (s_axi_awready === 1'b1);
        data_ready = (s_axi_wready === 1'b1);
        @(posedge s_axi_aclk);
        waited++;
        if (in_reset) begin
          aborted = 1;
        end else begin
          if (s_axi_awvalid && address_ready) begin
            address_done = 1;
            s_axi_awvalid <= 1'b0;
          end
          if (s_axi_wvalid && data_ready) begin
            data_done = 1;
            s_axi_wvalid <= 1'b0;
          end
          if (waited > 4000) fail($sformatf("AXI write to %h not accepted", write_address));
        end
      end
      waited = 0;
      stalled = 0;
      while (!aborted) begin
        s_axi_bready <= chance(STREAM_AXI, 60);
        before_axi_edge();
        in_reset = (s_axi_aresetn !== 1'b1);
        response_valid = (s_axi_bvalid === 1'b1);
        response = s_axi_bresp;
        @(posedge s_axi_aclk);
        waited++;
        if (in_reset) begin
          aborted = 1;
        end else begin
          if (stalled && (!response_valid || response !== stalled_response))
            fail("write response changed or withdrawn before bready");
          stalled = 0;
          if (response_valid && s_axi_bready) begin
            write_result = response;
            break;
          end
          if (response_valid) begin
            stalled = 1;
            stalled_response = response;
          end
          if (waited > 4000) fail($sformatf("AXI write to %h not answered", write_address));
        end
      end
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      axi_write_in_flight = 1'b0;
      write_result_aborted = aborted;
      write_request = 0;
    end
  end

  initial begin : read_channel
    bit aborted;
    int waited;
    bit stalled;
    bit in_reset;
    bit address_ready;
    bit response_valid;
    logic [33:0] response;
    logic [33:0] stalled_value;
    forever begin
      while (!read_request) @(posedge s_axi_aclk);
      aborted = 0;
      read_result_data = 32'hx;
      read_result = 2'bxx;
      waited = 0;
      while (s_axi_aresetn !== 1'b1) @(posedge s_axi_aclk);
      axi_read_in_flight = 1;
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= read_address;
      while (!aborted) begin
        before_axi_edge();
        in_reset = (s_axi_aresetn !== 1'b1);
        address_ready = (s_axi_arready === 1'b1);
        @(posedge s_axi_aclk);
        waited++;
        if (in_reset) aborted = 1;
        else if (address_ready) break;
        else if (waited > 4000) fail($sformatf("AXI read of %h not accepted", read_address));
      end
      s_axi_arvalid <= 1'b0;
      waited = 0;
      stalled = 0;
      while (!aborted) begin
        s_axi_rready <= chance(STREAM_AXI, 60);
        before_axi_edge();
        in_reset = (s_axi_aresetn !== 1'b1);
        response_valid = (s_axi_rvalid === 1'b1);
        response = {s_axi_rresp, s_axi_rdata};
        @(posedge s_axi_aclk);
        waited++;
        if (in_reset) begin
          aborted = 1;
        end else begin
          if (stalled && (!response_valid || response !== stalled_value))
            fail("read response changed or withdrawn before rready");
          stalled = 0;
          if (response_valid && s_axi_rready) begin
            read_result_data = response[31:0];
            read_result = response[33:32];
            break;
          end
          if (response_valid) begin
            stalled = 1;
            stalled_value = response;
          end
          if (waited > 4000) fail($sformatf("AXI read of %h not answered", read_address));
        end
      end
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      axi_read_in_flight = 1'b0;
      read_result_aborted = aborted;
      read_request = 0;
    end
  end

  // Requests to the two channels
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output bit aborted);
    while (write_request) @(posedge s_axi_aclk);
    write_address = address;
    write_data = data;
    write_strobes = strobes;
    write_request = 1;
    wait (!write_request);
    response = write_result;
    aborted = write_result_aborted;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    while (read_request) @(posedge s_axi_aclk);
    read_address = address;
    read_request = 1;
    wait (!read_request);
    data = read_result_data;
    response = read_result;
    aborted = read_result_aborted;
  endtask

  // Register service: accesses, counter checks and the wait for the core, one request at a time.
  // The sequences call thin client tasks, so each check is elaborated once and not at every call.
  localparam int REGISTER_READ = 0;
  localparam int REGISTER_WRITE = 1;
  localparam int REGISTER_EXPECT = 2;
  localparam int REGISTER_COUNTERS = 3;
  localparam int REGISTER_TALLIES = 4;
  localparam int REGISTER_CLEAR = 5;
  localparam int REGISTER_READY = 6;

  bit          register_request = 1'b0;
  int          register_operation;
  logic [7:0]  register_address;
  logic [31:0] register_data;
  logic [31:0] register_mask;
  logic [3:0]  register_strobes;
  logic [1:0]  register_response;
  string       register_what;
  longint      register_counts [0:4];

  task automatic register_call(input int operation, input logic [7:0] address, input logic [31:0] data,
                               input logic [31:0] mask, input logic [3:0] strobes, input logic [1:0] response,
                               input string what);
    while (register_request) @(posedge clk);
    register_operation = operation;
    register_address = address;
    register_data = data;
    register_mask = mask;
    register_strobes = strobes;
    register_response = response;
    register_what = what;
    register_request = 1;
    wait (!register_request);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               input logic [1:0] expected_response = RESPONSE_OKAY);
    register_call(REGISTER_READ, address, 32'd0, 32'd0, 4'h0, expected_response, "");
    data = register_data;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF,
                                input logic [1:0] expected_response = RESPONSE_OKAY);
    register_call(REGISTER_WRITE, address, data, 32'd0, strobes, expected_response, "");
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    register_call(REGISTER_EXPECT, address, expected, mask, 4'h0, RESPONSE_OKAY, what);
  endtask

  // Expected counts, negative ones unchecked
  task automatic check_counters(input string what, input longint hits, input longint misses, input longint merges,
                                input longint dropped, input longint parity);
    while (register_request) @(posedge clk);
    register_counts[0] = hits;
    register_counts[1] = misses;
    register_counts[2] = merges;
    register_counts[3] = dropped;
    register_counts[4] = parity;
    register_call(REGISTER_COUNTERS, 8'h00, 32'd0, 32'd0, 4'h0, RESPONSE_OKAY, what);
  endtask

  // Count rules of an idle cache
  task automatic check_tallies(input string what);
    register_call(REGISTER_TALLIES, 8'h00, 32'd0, 32'd0, 4'h0, RESPONSE_OKAY, what);
  endtask

  task automatic clear_counters();
    register_call(REGISTER_CLEAR, 8'h00, 32'd0, 32'd0, 4'h0, RESPONSE_OKAY, "");
  endtask

  // Wait for the core domain
  task automatic settle_after_reset();
    register_call(REGISTER_READY, 8'h00, 32'd0, 32'd0, 4'h0, RESPONSE_OKAY, "");
  endtask

  initial begin : register_service
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic [31:0] value [0:4];
    string names [0:4];
    int tries;
    names[0] = "HITS";
    names[1] = "MISSES";
    names[2] = "MERGES";
    names[3] = "DROPPED_FILLS";
    names[4] = "PARITY_ERRORS";
    forever begin
      wait (register_request);
      case (register_operation)
        REGISTER_READ, REGISTER_EXPECT: begin
          axi_read(register_address, data, response, aborted);
          if (aborted) fail($sformatf("read of %h cut by a register reset", register_address));
          if (register_operation == REGISTER_READ && response !== register_response)
            fail($sformatf("read of %h answered %b, expected %b", register_address, response, register_response));
          if (register_operation == REGISTER_EXPECT && response !== RESPONSE_OKAY)
            fail($sformatf("%s: read of %h answered %b", register_what, register_address, response));
          if ($isunknown(data)) fail($sformatf("read of %h gave unknown bits %h", register_address, data));
          if (register_operation == REGISTER_EXPECT && (data & register_mask) !== (register_data & register_mask))
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h", register_what, register_address,
                           data, register_data, register_mask));
          register_data = data;
        end
        REGISTER_WRITE: begin
          axi_write(register_address, register_data, register_strobes, response, aborted);
          if (aborted) fail($sformatf("write of %h cut by a register reset", register_address));
          if (response !== register_response)
            fail($sformatf("write of %h answered %b, expected %b", register_address, response, register_response));
        end
        REGISTER_COUNTERS, REGISTER_TALLIES: begin
          for (int k = 0; k < 5; k++) begin
            axi_read(ADDRESS_HITS + 8'(4 * k), value[k], response, aborted);
            if (aborted || response !== RESPONSE_OKAY) fail($sformatf("%s: counter read failed", register_what));
          end
          $display("%s: hits %0d misses %0d merges %0d dropped %0d parity %0d", register_what, value[0], value[1],
                   value[2], value[3], value[4]);
          if (register_operation == REGISTER_COUNTERS) begin
            for (int k = 0; k < 5; k++) begin
              if (register_counts[k] >= 0 && longint'(value[k]) != register_counts[k])
                fail($sformatf("%s: %s is %0d, expected %0d", register_what, names[k], value[k], register_counts[k]));
            end
          end else begin
            if (longint'(value[0]) + longint'(value[1]) + longint'(value[2]) != lookups_tally)
              fail($sformatf("%s: hits, misses and merges add to %0d, %0d lookups made", register_what,
                             longint'(value[0]) + longint'(value[1]) + longint'(value[2]), lookups_tally));
            if (longint'(value[1]) < requests_tally)
              fail($sformatf("%s: MISSES %0d, fewer than the %0d miss requests sent", register_what, value[1],
                             requests_tally));
            if (longint'(value[1]) + longint'(value[3]) != fills_tally)
              fail($sformatf("%s: MISSES %0d plus DROPPED_FILLS %0d, %0d fills accepted", register_what, value[1],
                             value[3], fills_tally));
          end
        end
        REGISTER_CLEAR: begin
          for (int k = 0; k < 5; k++) begin
            axi_write(ADDRESS_HITS + 8'(4 * k), 32'hFFFFFFFF, 4'hF, response, aborted);
            if (aborted || response !== RESPONSE_OKAY) fail("counter clear failed");
          end
          lookups_tally = 0;
          requests_tally = 0;
          fills_tally = 0;
        end
        REGISTER_READY: begin
          tries = 0;
          data = 32'd0;
          while (data[0] !== 1'b1) begin
            while (s_axi_aresetn !== 1'b1) @(posedge clk);
            axi_read(ADDRESS_STATUS, data, response, aborted);
            if (aborted) data = 32'd0;
            else if (response !== RESPONSE_OKAY) fail("STATUS read not OKAY");
            tries++;
            if (tries > 200) fail("core domain never ready");
          end
          repeat (4) @(posedge clk);
        end
        default: fail("unknown register request");
      endcase
      register_request = 0;
    end
  end

  // Background counter reads
  logic [31:0] background_last [0:4];
  int background_epoch;
  int background_reads;

  initial begin : background_reader
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int counter;
    background_reads = 0;
    background_epoch = -1;
    forever begin
      @(posedge s_axi_aclk);
      if (axi_background && !bench_over) begin
        if (background_epoch != core_epoch + 1000 * axi_epoch) begin
          for (int k = 0; k < 5; k++) background_last[k] = 32'd0;
          background_epoch = core_epoch + 1000 * axi_epoch;
        end
        counter = random_range(STREAM_AXI, 0, 4);
        repeat (random_range(STREAM_AXI, 0, 12)) @(posedge s_axi_aclk);
        axi_read(ADDRESS_HITS + 8'(4 * counter), data, response, aborted);
        if (!aborted && axi_background && background_epoch == core_epoch + 1000 * axi_epoch) begin
          if (response !== RESPONSE_OKAY) fail($sformatf("counter read answered %b", response));
          if (data < background_last[counter])
            fail($sformatf("counter %h went down from %0d to %0d", ADDRESS_HITS + 8'(4 * counter),
                           background_last[counter], data));
          background_last[counter] = data;
          background_reads++;
        end
      end
    end
  end

  // Case files
  function automatic case_t case_of(input string name);
    logic [31:0] code;
    case_t row;
    code = name_code(name);
    for (int k = 1; k <= int'(case_rows[0]); k++) begin
      row = case_rows[k];
      if (row.name == code) return row;
    end
    $display("ERROR: no case %s in the case files", name);
    row = '0;
    return row;
  endfunction

  function automatic element_t element_row(input int row);
    return element_rows[row + 1];
  endfunction

  function automatic int case_count(input string name);
    case_t row;
    row = case_of(name);
    return int'(row.count);
  endfunction

  function automatic element_t first_element(input string name);
    case_t row;
    row = case_of(name);
    return element_row(int'(row.first));
  endfunction

  function automatic logic [31:0] vertex_of(input element_t element, input int k);
    return element.index[32*k +: 32];
  endfunction

  function automatic logic [31:0] miss_row(input case_t row, input int k);
    return miss_rows[int'(row.first_miss) + k + 1];
  endfunction

  function automatic int case_lookups(input string name);
    case_t row;
    int lookups;
    row = case_of(name);
    lookups = 0;
    for (int k = 0; k < int'(row.count); k++) lookups += count_ones(element_row(int'(row.first) + k).mask);
    return lookups;
  endfunction

  task automatic push_element(input element_t element, input int row);
    stream_queue.push_back(element);
    stream_rows.push_back(row);
  endtask

  task automatic play(input string name);
    case_t row;
    row = case_of(name);
    if (row.name == 32'd0) fail($sformatf("case %s missing", name));
    for (int k = 0; k < int'(row.count); k++) push_element(element_row(int'(row.first) + k), int'(row.first) + k);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_requests(input int mark, input int count, input int limit);
    int waited;
    waited = 0;
    while (request_log.size() - mark < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d miss requests seen, %0d expected", request_log.size() - mark, count));
    end
  endtask

  task automatic release_fills(input int low, input int high);
    foreach (pending_fills[k]) begin
      if (pending_fills[k].held) begin
        pending_fills[k].held = 1'b0;
        pending_fills[k].due = 64'(edge_count + longint'(random_range(STREAM_FILL, low, high)));
      end
    end
  endtask

  // Case service
  localparam int CASE_IDLE = 0;
  localparam int CASE_RUN = 1;
  localparam int CASE_HELD = 2;
  localparam int CASE_REQUESTS = 3;
  localparam int CASE_REQUEST_LIST = 4;
  localparam int CASE_COUNTERS = 5;

  bit          case_request = 1'b0;
  int          case_operation;
  string       case_name;
  int          case_number;
  longint      case_dropped;
  longint      case_parity;
  logic [31:0] case_wanted [$];

  task automatic case_call(input int operation, input string name, input int number, input longint dropped,
                           input longint parity);
    while (case_request) @(posedge clk);
    case_operation = operation;
    case_name = name;
    case_number = number;
    case_dropped = dropped;
    case_parity = parity;
    case_request = 1;
    wait (!case_request);
  endtask

  task automatic wait_idle(input int limit = 60000);
    case_call(CASE_IDLE, "", limit, 0, 0);
  endtask

  // Case with the current fill settings
  task automatic run_case(input string name, input bit check_list = 1);
    case_call(CASE_RUN, name, int'(check_list), 0, 0);
  endtask

  // Case with fills held until its lookups are decided
  task automatic run_held(input string name, input int duplicate_percent = 0);
    case_call(CASE_HELD, name, duplicate_percent, 0, 0);
  endtask

  task automatic check_requests(input string name, input int mark);
    case_call(CASE_REQUESTS, name, mark, 0, 0);
  endtask

  task automatic check_request_list(input string what, input int mark, input logic [31:0] wanted [$]);
    while (case_request) @(posedge clk);
    case_wanted = wanted;
    case_call(CASE_REQUEST_LIST, what, mark, 0, 0);
  endtask

  // Model's counts of a case
  task automatic check_case_counters(input string name, input longint dropped = 0, input longint parity = 0);
    case_call(CASE_COUNTERS, name, 0, dropped, parity);
  endtask

  initial begin : case_service
    case_t row;
    int waited;
    int mark;
    int saved_duplicates;
    int lookups;
    bit same;
    logic [31:0] seen [$];
    forever begin
      wait (case_request);
      row = '0;
      if (case_name != "") row = case_of(case_name);
      if (case_operation != CASE_IDLE && case_operation != CASE_REQUEST_LIST && row.name == 32'd0)
        fail($sformatf("case %s missing", case_name));
      mark = request_log.size();
      if (case_operation == CASE_HELD) begin
        saved_duplicates = duplicate_fill_percent;
        duplicate_fill_percent = case_number;
        hold_fills = 1;
        play(case_name);
        waited = 0;
        while (stream_queue.size() > 0 || element_valid || element_taken) begin
          @(posedge clk);
          waited++;
          if (waited > 20000) fail($sformatf("%s: elements not accepted", case_name));
        end
        wait_requests(mark, int'(row.miss_count), 20000);
        lookups = 0;
        for (int k = 0; k < int'(row.count); k++) lookups += count_ones(element_row(int'(row.first) + k).mask);
        repeat (lookups + 64) @(posedge clk);
        case_wanted.delete();
        for (int k = 0; k < int'(row.miss_count); k++) case_wanted.push_back(miss_row(row, k));
        hold_fills = 0;
        release_fills(1, 30);
        duplicate_fill_percent = saved_duplicates;
      end
      if (case_operation == CASE_RUN) play(case_name);

      // Idle
      if (case_operation == CASE_IDLE || case_operation == CASE_RUN || case_operation == CASE_HELD) begin
        waited = 0;
        while (stream_queue.size() > 0 || element_valid || element_taken || expected_beats.size() > 0 ||
               pending_fills.size() > 0 || fill_valid) begin
          @(posedge clk);
          waited++;
          if (waited > (case_operation == CASE_IDLE ? case_number : 60000))
            fail($sformatf("not idle after %0d cycles: %0d elements to send, %0d beats expected, %0d fills pending",
                           waited, stream_queue.size(), expected_beats.size(), pending_fills.size()));
        end
        repeat (24) @(posedge clk);
        if (miss_valid !== 1'b0) fail("miss request with every element done");
      end

      // Miss requests against a list
      if (case_operation == CASE_REQUESTS || (case_operation == CASE_RUN && case_number != 0)) begin
        if (case_operation == CASE_REQUESTS) mark = case_number;
        case_wanted.delete();
        for (int k = 0; k < int'(row.miss_count); k++) case_wanted.push_back(miss_row(row, k));
      end
      if (case_operation == CASE_REQUEST_LIST) mark = case_number;
      if (case_operation == CASE_REQUESTS || case_operation == CASE_REQUEST_LIST || case_operation == CASE_HELD ||
          (case_operation == CASE_RUN && case_number != 0)) begin
        seen.delete();
        for (int k = mark; k < request_log.size(); k++) seen.push_back(request_log[k]);
        seen.sort();
        case_wanted.sort();
        same = (seen.size() == case_wanted.size());
        for (int k = 0; same && k < seen.size(); k++) same = (seen[k] == case_wanted[k]);
        if (!same) begin
          $display("%s: %0d miss requests, %0d expected", case_name, seen.size(), case_wanted.size());
          foreach (seen[k]) $display("  seen     %h", seen[k]);
          foreach (case_wanted[k]) $display("  expected %h", case_wanted[k]);
          fail($sformatf("%s: miss requests differ from the model's", case_name));
        end
      end

      if (case_operation == CASE_COUNTERS) begin
        if ((row.flags & (FLAG_COUNTS | FLAG_HELD)) == 0) fail($sformatf("case %s has no counts", case_name));
        check_counters(case_name, row.hits, row.misses, row.merges, case_dropped, case_parity);
      end
      case_request = 0;
    end
  end

  function automatic real cycles_per_element(input int first_serial, input int last_serial);
    return real'(done_edge[last_serial] - done_edge[first_serial]) / real'(last_serial - first_serial);
  endfunction

  function automatic int latency_of(input int serial);
    return int'(first_valid_edge[serial] - accept_edge[serial]);
  endfunction

  // Resets between clock edges
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(input real length_ns);
    @(posedge s_axi_aclk);
    #(period_ns * 0.55);
    s_axi_aresetn = 1'b0;
    #(length_ns);
    s_axi_aresetn = 1'b1;
  endtask

  // Sensor code count
  task automatic wait_sensor_count(input int count, input int limit_ns, output logic [31:0] code);
    realtime start;
    start = $realtime;
    code = 32'd0;
    while (int'(code[31:16]) < count) begin
      read_register(ADDRESS_SENSOR_CODE, code);
      if ($realtime - start > real'(limit_ns)) fail($sformatf("sensor count below %0d after %0d ns", count, limit_ns));
      repeat (8) @(posedge s_axi_aclk);
    end
  endtask

  task automatic check_sensor_code(input logic [31:0] code, input string what);
    if (code[15:10] !== 6'd0) fail($sformatf("%s: SENSOR_CODE bits 15:10 are %b", what, code[15:10]));
  endtask

  // Sustained workload and hit latency
  task automatic test_workload();
    int start;
    int first;
    int last;
    int serial;
    int latency;
    real figure;
    miss_ready_percent = 90;
    fill_delay_min = 4;
    fill_delay_max = 40;
    clear_counters();
    run_case("WARM");
    check_case_counters("WARM");

    clear_counters();
    default_settings();
    start = accepted_total;
    play("STDY");
    wait_idle();
    check_case_counters("STDY");
    first = start + 32;
    last = start + case_count("STDY") - 1;
    figure = cycles_per_element(first, last);
    $display("FIGURE steady_start_ns %.1f", real'(done_edge[first]) * period_ns);
    $display("FIGURE steady_end_ns %.1f", real'(done_edge[last]) * period_ns);
    $display("FIGURE cycles_per_element %.3f", figure);

    clear_counters();
    serial = accepted_total;
    run_case("LATS");
    check_case_counters("LATS");
    latency = latency_of(serial);
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (figure > 4.0) fail($sformatf("%.3f cycles per element with hits spread over the banks, 4 at most", figure));
    if (latency > 11) fail($sformatf("hit latency %0d cycles with the vertices spread, 11 specified", latency));
  endtask

  // Uniformly drawn resident indices
  task automatic test_uniform();
    int start;
    real figure;
    real estimate;
    case_t row;
    miss_ready_percent = 90;
    fill_delay_min = 4;
    fill_delay_max = 40;
    run_case("WARM");
    clear_counters();
    default_settings();
    start = accepted_total;
    play("UNIF");
    wait_idle();
    check_case_counters("UNIF");
    row = case_of("UNIF");
    figure = cycles_per_element(start + 16, start + int'(row.count) - 1);
    estimate = real'(row.extra) / 1000.0;
    $display("FIGURE uniform_cycles_per_element %.3f", figure);
    $display("model: %.3f cycles per element from the beats that share a bank", estimate);
    if (figure > estimate + 0.5)
      fail($sformatf("%.3f cycles per element with uniform indices, about %.3f expected", figure, estimate));
  endtask

  // Latency and indices 27 to 34
  task automatic latency_pair(input string miss_case, input string hit_case, input int limit);
    int serial;
    int latency;
    run_case(miss_case);
    clear_counters();
    serial = accepted_total;
    run_case(hit_case);
    check_case_counters(hit_case);
    latency = latency_of(serial);
    $display("%s: hit latency %0d cycles", hit_case, latency);
    if (latency > limit) fail($sformatf("%s: hit latency %0d cycles, %0d at most", hit_case, latency, limit));
  endtask

  task automatic test_latency();
    int start;
    real figure;
    latency_pair("1B2M", "1B2H", 16);
    latency_pair("1B7M", "1B7H", 16);
    latency_pair("SPRM", "SPRH", 11);
    run_case("R27M");
    clear_counters();
    start = accepted_total;
    run_case("R27H");
    check_case_counters("R27H");
    figure = cycles_per_element(start + 8, start + 63);
    $display("indices 27 to 34: %.3f cycles per element", figure);
    if (figure > 4.0) fail($sformatf("indices 27 to 34: %.3f cycles per element, 4 expected", figure));
  endtask

  // Unrequested fills
  task automatic send_unrequested(input string name, input int gap);
    case_t row;
    row = case_of(name);
    for (int k = 0; k < int'(row.miss_count); k++) schedule_fill(miss_row(row, k), gap * k, 1'b0);
  endtask

  task automatic report_fill_spacing(input string what, input int count);
    int size;
    string text;
    size = fill_accept_edges.size();
    text = "";
    for (int k = size - count + 1; k < size; k++)
      text = {text, $sformatf(" %0d", fill_accept_edges[k] - fill_accept_edges[k - 1])};
    $display("%s: cycles between accepted fills:%s", what, text);
  endtask

  // Misses, merges and dropped fills
  task automatic test_misses();
    busy_settings();
    clear_counters();
    run_held("MDUP");
    check_case_counters("MDUP");
    clear_counters();
    run_held("MMSK");
    check_case_counters("MMSK");
    clear_counters();
    run_case("MHIT");
    check_case_counters("MHIT");
    clear_counters();
    run_held("MDFL", 100);
    check_case_counters("MDFL", 6, 0);
    clear_counters();
    run_held("MSET");
    check_case_counters("MSET");

    clear_counters();
    fill_gap_percent = 0;
    send_unrequested("DROP", 0);
    wait_idle();
    report_fill_spacing("unmatched fills", 12);
    check_counters("unmatched fills", 0, 0, 0, 12, 0);

    core_reset(6);
    settle_after_reset();
    busy_settings();
    extra_fill_permille = 20;
    duplicate_fill_percent = 10;
    axi_background = 1;
    play("RND1");
    wait_idle();
    extra_fill_permille = 0;
    wait_idle();
    stop_background();
    $display("RND1: %0d background counter reads, %0d cycles with a fill waiting", background_reads,
             fill_stall_cycles);
    check_tallies("RND1");
  endtask

  // Parity injection
  task automatic test_parity();
    int mark;
    logic [31:0] wanted [$];
    case_t row;
    run_case("PHTM");
    write_register(ADDRESS_PARITY_INJECT, 32'h104);
    expect_register(ADDRESS_PARITY_INJECT, 32'h104, 32'h107, "armed bank 4");
    clear_counters();
    run_case("PHTH");
    check_case_counters("PHTH");
    expect_register(ADDRESS_PARITY_INJECT, 32'h104, 32'h107, "still armed after a hit");
    clear_counters();
    run_case("PONE");
    check_case_counters("PONE");
    expect_register(ADDRESS_PARITY_INJECT, 32'h004, 32'h107, "consumed by an allocation");
    clear_counters();
    mark = request_log.size();
    play("PON2");
    wait_idle();
    row = case_of("PONE");
    wanted.push_back(vertex_of(first_element("PONE"), 0));
    check_request_list("PON2", mark, wanted);
    check_counters("one bank", 0, 1, 0, 0, 1);

    for (int bank = 0; bank < 8; bank++) begin
      write_register(ADDRESS_PARITY_INJECT, 32'h100 | 32'(bank));
      expect_register(ADDRESS_PARITY_INJECT, 32'h100 | 32'(bank), 32'h107, "armed");
    end
    clear_counters();
    run_case("PALL");
    check_case_counters("PALL");
    for (int bank = 0; bank < 8; bank++) begin
      write_register(ADDRESS_PARITY_INJECT, 32'(bank), 4'b0001);
      expect_register(ADDRESS_PARITY_INJECT, 32'(bank), 32'h107, "consumed in every bank");
    end
    clear_counters();
    mark = request_log.size();
    play("PAL2");
    wait_idle();
    wanted.delete();
    row = case_of("PALL");
    for (int k = 0; k < 8; k++) wanted.push_back(vertex_of(first_element("PALL"), k));
    check_request_list("PAL2", mark, wanted);
    check_counters("eight banks", 0, 8, 0, 0, 8);

    // Disarmed by a core reset
    write_register(ADDRESS_PARITY_INJECT, 32'h102);
    expect_register(ADDRESS_PARITY_INJECT, 32'h102, 32'h107, "armed bank 2");
    core_reset(4);
    settle_after_reset();
    expect_register(ADDRESS_PARITY_INJECT, 32'h000, 32'h100, "disarmed by the core reset");
    check_counters("after core reset", 0, 0, 0, 0, 0);
    run_case("PALL");
    clear_counters();
    mark = request_log.size();
    play("PALL");
    wait_idle();
    wanted.delete();
    check_request_list("PALL again", mark, wanted);
    check_counters("no injection left", 8, 0, 0, 0, 0);
  endtask

  // Registers and the sensor code
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] code;
    logic [31:0] later;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_aborted;
    bit read_aborted;
    logic [7:0] unmapped [$];
    expect_register(ADDRESS_IDENT, IDENT_VALUE, 32'hFFFFFFFF, "IDENT");
    expect_register(ADDRESS_CONTROL, 32'd0, 32'h1, "CONTROL after reset");
    expect_register(ADDRESS_STATUS, 32'h1, 32'h3, "STATUS after reset");
    expect_register(ADDRESS_SENSOR_CODE, 32'd0, 32'hFFFF03FF, "SENSOR_CODE after reset");
    check_counters("after reset", 0, 0, 0, 0, 0);

    // CONTROL byte strobes
    write_register(ADDRESS_CONTROL, 32'h1, 4'b0000);
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h1, "no byte written");
    write_register(ADDRESS_CONTROL, 32'hFFFFFFFF, 4'b1110);
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h1, "upper bytes written");
    write_register(ADDRESS_CONTROL, 32'h1, 4'b0001);
    expect_register(ADDRESS_CONTROL, 32'h1, 32'h1, "byte 0 written");
    write_register(ADDRESS_CONTROL, 32'h0, 4'b1110);
    expect_register(ADDRESS_CONTROL, 32'h1, 32'h1, "upper bytes cleared");
    write_register(ADDRESS_CONTROL, 32'h0, 4'b0001);
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h1, "byte 0 cleared");

    // PARITY_INJECT byte strobes
    write_register(ADDRESS_PARITY_INJECT, 32'h107, 4'b0001);
    expect_register(ADDRESS_PARITY_INJECT, 32'h007, 32'h107, "BANK alone");
    write_register(ADDRESS_PARITY_INJECT, 32'h3, 4'b0001);
    write_register(ADDRESS_PARITY_INJECT, 32'h100, 4'b0010);
    expect_register(ADDRESS_PARITY_INJECT, 32'h103, 32'h107, "ARM alone");
    clear_counters();
    run_case("REGE");
    check_case_counters("REGE");
    expect_register(ADDRESS_PARITY_INJECT, 32'h003, 32'h107, "consumed");

    // Counter clears
    send_unrequested("RUNR", 1);
    wait_idle();
    check_counters("before clearing", 0, 16, 0, 4, 0);
    write_register(ADDRESS_MISSES, 32'h12345678);
    check_counters("MISSES cleared", 0, 0, 0, 4, 0);
    write_register(ADDRESS_DROPPED_FILLS, 32'h0);
    check_counters("DROPPED_FILLS cleared", 0, 0, 0, 0, 0);
    clear_counters();

    // Error responses
    unmapped = '{8'h14, 8'h18, 8'h1C, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hFC};
    foreach (unmapped[k]) begin
      read_register(unmapped[k], data, RESPONSE_SLVERR);
      if (data !== 32'd0) fail($sformatf("read of unmapped %h gave %h", unmapped[k], data));
      write_register(unmapped[k], 32'hFFFFFFFF, 4'hF, RESPONSE_SLVERR);
    end
    write_register(ADDRESS_IDENT, 32'h0, 4'hF, RESPONSE_SLVERR);
    write_register(ADDRESS_STATUS, 32'hFFFFFFFF, 4'hF, RESPONSE_SLVERR);
    write_register(ADDRESS_SENSOR_CODE, 32'hFFFFFFFF, 4'hF, RESPONSE_SLVERR);
    write_register(ADDRESS_IDENT, 32'h0, 4'h0, RESPONSE_SLVERR);
    expect_register(ADDRESS_IDENT, IDENT_VALUE, 32'hFFFFFFFF, "IDENT after writes");
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h1, "CONTROL after stray writes");
    expect_register(ADDRESS_SENSOR_CODE, 32'h0, 32'hFFFF03FF, "SENSOR_CODE after writes");
    expect_register(ADDRESS_PARITY_INJECT, 32'h003, 32'h107, "PARITY_INJECT after stray writes");
    check_counters("after stray writes", 0, 0, 0, 0, 0);

    // Write and read together
    fork
      axi_write(ADDRESS_CONTROL, 32'h1, 4'hF, write_response, write_aborted);
      axi_read(ADDRESS_CONTROL, data, read_response, read_aborted);
    join
    if (write_response !== RESPONSE_OKAY || read_response !== RESPONSE_OKAY || data[31:1] !== 31'd0)
      fail($sformatf("write and read together answered %b and %b, read %h", write_response, read_response, data));
    for (int k = 0; k < 12; k++) begin
      write_register(ADDRESS_CONTROL, 32'(k & 1));
      expect_register(ADDRESS_CONTROL, 32'(k & 1), 32'h1, "write in random channel order");
    end

    // Sensor codes
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_sensor_count(1, 20000, code);
    check_sensor_code(code, "first code");
    expect_register(ADDRESS_STATUS, 32'h3, 32'h3, "SENSOR_VALID after a code");
    wait_sensor_count(int'(code[31:16]) + 2, 20000, later);
    check_sensor_code(later, "later code");
    $display("sensor: code %h, then %h", code, later);
    // The sensor's codes rise by one a conversion, and a dropped code still advances them
    if (10'(later[9:0] - code[9:0]) < 10'(later[31:16] - code[31:16]) || later[9:0] == code[9:0])
      fail($sformatf("sensor codes %h then %h: a delivered code was changed", code, later));
    write_register(ADDRESS_CONTROL, 32'h0);
    #3000.0;
    read_register(ADDRESS_SENSOR_CODE, code);
    #3000.0;
    read_register(ADDRESS_SENSOR_CODE, later);
    if (later !== code) fail($sformatf("sensor codes still arrive after disable: %h then %h", code, later));
    expect_register(ADDRESS_STATUS, 32'h3, 32'h3, "SENSOR_VALID held");

    // Register reset alone
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_sensor_count(1, 20000, code);
    send_unrequested("RUNR", 0);
    wait_idle();
    register_reset(80.0);
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h1, "CONTROL after register reset");
    expect_register(ADDRESS_STATUS, 32'h1, 32'h3, "STATUS after register reset");
    expect_register(ADDRESS_SENSOR_CODE, 32'h0, 32'hFFFF03FF, "SENSOR_CODE after register reset");
    check_counters("counters kept over a register reset", 0, 0, 0, 4, 0);

    // Unaligned addresses
    read_register(ADDRESS_PARITY_INJECT, later);
    unmapped = '{8'h01, 8'h02, 8'h05, 8'h11, 8'h23, 8'h2D, 8'h2E, 8'h33};
    foreach (unmapped[k]) begin
      read_register(unmapped[k], data, RESPONSE_SLVERR);
      if (data !== 32'd0) fail($sformatf("read of unaligned %h gave %h", unmapped[k], data));
      write_register(unmapped[k], 32'hFFFFFFFF, 4'hF, RESPONSE_SLVERR);
    end
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h1, "CONTROL after unaligned writes");
    expect_register(ADDRESS_PARITY_INJECT, later, 32'h107, "PARITY_INJECT after unaligned writes");
    check_counters("counters after unaligned writes", 0, 0, 0, 4, 0);
  endtask

  // Hazards of the design review
  task automatic deterministic_settings();
    default_settings();
    fill_in_order = 1;
    fill_delay_min = 6;
    fill_delay_max = 6;
  endtask

  // Core reset in a fixed register clock phase, so replays repeat exactly
  task automatic fresh_core();
    @(posedge s_axi_aclk);
    core_reset(6);
    settle_after_reset();
  endtask

  task automatic hazard_stale_tag();
    for (int turn = 0; turn < 4; turn++) begin
      fresh_core();
      deterministic_settings();
      run_case("HZW0");
      run_case($sformatf("HZX%0d", turn), 0);
    end
  endtask

  // The borrowed line is found from the misses that follow the borrowing, then the
  // trigger is replayed with that line's index right behind the borrowing lookup
  task automatic hazard_orphan_twin();
    int mark;
    int row;
    logic [31:0] guess;
    logic [31:0] index;
    element_t trigger;
    bit reached;
    bit found;
    bit fresh;
    guess = vertex_of(first_element("HOTR"), 5);
    reached = 0;
    found = 1;
    for (int attempt = 0; attempt < 4 && !reached && found; attempt++) begin
      fresh_core();
      deterministic_settings();
      run_case("HOFL");
      trigger = first_element("HOTR");
      row = int'(case_of("HOTR").first);
      if (attempt > 0) begin
        for (int k = 5; k < 8; k++) begin
          if (vertex_of(trigger, k) == guess) trigger.index[32*k +: 32] = vertex_of(trigger, 5);
        end
        trigger.index[32*5 +: 32] = guess;
        row = -1;
      end
      mark = request_log.size();
      push_element(trigger, row);
      wait_idle();

      // Resident index missing after the borrowing
      found = 0;
      for (int k = mark; k < request_log.size(); k++) begin
        index = request_log[k];
        fresh = 0;
        for (int lane = 0; lane < 5; lane++) fresh |= (index == vertex_of(trigger, lane));
        if (index == guess && attempt > 0) reached = 1;
        else if (!fresh && !found) begin
          guess = index;
          found = 1;
        end
      end

      // Probe of every line; only the borrowed line's own set may lose lines
      mark = request_log.size();
      run_case("HOPR", 0);
      for (int k = mark; k < request_log.size(); k++) begin
        if (request_log[k][5:0] != request_log[mark][5:0])
          fail($sformatf("resident lines of sets %0d and %0d lost to one borrowed line", request_log[mark][5:0],
                         request_log[k][5:0]));
      end
      if (!found && request_log.size() > mark) begin
        guess = request_log[mark];
        found = 1;
      end
    end
    if (reached) $display("orphan twin: %h looked up right behind the lookup that borrowed its line", guess);
    else $display("orphan twin: the borrowed line moved with every replay, not reached");
  endtask

  task automatic hazard_release_in_flight();
    case_t row;
    row = case_of("HREL");
    fresh_core();
    default_settings();
    run_case("HRW0");
    for (int d = 0; d < 16; d++) fill_delay_override[miss_row(row, d)] = d;
    run_case("HREL");

    fresh_core();
    run_case("HRW0");
    for (int d = 0; d < 16; d++) begin
      fill_delay_override[miss_row(row, d)] = 15 - d;
      push_element(element_row(int'(row.first) + 2 * d), int'(row.first) + 2 * d);
      push_element(element_row(int'(row.first) + 2 * d + 1), int'(row.first) + 2 * d + 1);
      wait_idle();
    end
    fill_delay_override.delete();
  endtask

  task automatic hazard_full_tables();
    element_t slow;
    fresh_core();
    default_settings();
    fill_delay_min = 80;
    fill_delay_max = 80;
    run_case("HMTF", 0);

    fresh_core();
    default_settings();
    run_case("HPQW");
    clear_counters();
    slow = first_element("HPQM");
    fill_delay_override[slow.index[31:0]] = 400;
    play("HPQM");
    play("HPQH");
    wait_idle();
    check_counters("pointer queue full", case_lookups("HPQH"), 1, 0, 0, 0);
    fill_delay_override.delete();
  endtask

  task automatic hazard_dropped_back_to_back();
    clear_counters();
    fill_gap_percent = 0;
    send_unrequested("DROP", 0);
    send_unrequested("RUNR", 0);
    wait_idle();
    report_fill_spacing("unmatched fills", 16);
    check_counters("unmatched fills back to back", 0, 0, 0, 16, 0);
  endtask

  task automatic hazard_late_fills();
    int mark;
    int position;
    fresh_core();
    default_settings();
    fill_in_order = 1;
    hold_fills = 1;
    mark = request_log.size();
    play("HLA1");
    wait_requests(mark, 4, 5000);
    wait_cycles(40);
    core_reset(6);
    settle_after_reset();
    mark = request_log.size();
    play("HLA2");
    wait_requests(mark, 2, 5000);
    wait_cycles(40);
    check_requests("HLA2", mark);

    // Abandoned misses' fills first
    hold_fills = 0;
    position = 0;
    foreach (pending_fills[k]) begin
      pending_fills[k].held = 1'b0;
      pending_fills[k].due = 64'(edge_count + 2 + 12 * position);
      position++;
    end
    wait_idle();
    check_counters("late fills after a core reset", 0, 2, 0, 4, 0);
  endtask

  task automatic hazard_pinned_set();
    element_t first;
    fresh_core();
    default_settings();
    run_case("H4BB");
    check_case_counters("H4BB");

    fresh_core();
    first = first_element("HPI1");
    fill_delay_override[first.index[32*3 +: 32]] = 300;
    play("HPI1");
    play("HPI2");
    wait_idle();
    fill_delay_override.delete();
  endtask

  task automatic hazard_orphan_wait();
    element_t slow;
    fresh_core();
    deterministic_settings();
    run_case("HOW0");
    clear_counters();
    slow = first_element("HOWB");
    fill_delay_override[vertex_of(slow, 0)] = 400;
    run_case("HOWB");
    check_case_counters("HOWB");
    fill_delay_override.delete();
    run_case("HOWP", 0);
  endtask

  // Each group's fills come in element order, 12 cycles apart, so every element waits at the
  // head of its bank's queue for its record
  task automatic hazard_queue_slots();
    case_t row;
    int first;
    int mark;
    int waited;
    logic [31:0] index;
    row = case_of("HQSL");
    fresh_core();
    default_settings();
    for (int group = 0; group < int'(row.count) / 8; group++) begin
      first = int'(row.first) + 8 * group;
      mark = request_log.size();
      hold_fills = 1;
      for (int k = 0; k < 8; k++) push_element(element_row(first + k), first + k);
      wait_requests(mark, 8, 2000);
      hold_fills = 0;
      for (int k = 0; k < 8; k++) begin
        index = vertex_of(element_row(first + k), 0);
        foreach (pending_fills[f]) begin
          if (pending_fills[f].held && pending_fills[f].index == index) begin
            pending_fills[f].held = 1'b0;
            pending_fills[f].due = 64'(edge_count + 12 * (k + 1));
          end
        end
      end
      waited = 0;
      while (stream_queue.size() > 0 || element_valid || element_taken || expected_beats.size() > 0 ||
             pending_fills.size() > 0 || fill_valid) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) fail($sformatf("queue slot group %0d not done after %0d cycles", group, waited));
      end
    end
  endtask

  task automatic hazard_pinned_sweep();
    element_t slow;
    string suffix;
    for (int round = 0; round < 13; round++) begin
      suffix = $sformatf("%02d", round);
      fresh_core();
      deterministic_settings();
      run_case({"PS", suffix});
      clear_counters();
      slow = first_element({"PP", suffix});
      fill_delay_override[vertex_of(slow, 0)] = 300;
      run_case({"PP", suffix});
      check_case_counters({"PP", suffix});
      fill_delay_override.delete();
    end
  endtask

  // The first allocation keeps way 0 of the set filling, so the fourth new index borrows a line
  task automatic hazard_phantom_tags();
    element_t first;
    fresh_core();
    deterministic_settings();
    first = first_element("HPH0");
    for (int k = 0; k < 8; k++) fill_delay_override[vertex_of(first, k)] = 300;
    play("HPH0");
    run_case("HPH1", 0);
    fill_delay_override.delete();
    run_case("HPH2");
  endtask

  task automatic hazard_bank_stream();
    fresh_core();
    default_settings();
    run_case("HSW0");
    clear_counters();
    run_case("HSTR");
    check_case_counters("HSTR");
  endtask

  task automatic hazard_fill_during_reads();
    case_t row;
    longint stalls;
    row = case_of("HFRD");
    fresh_core();
    default_settings();
    fill_in_order = 1;
    run_case("HFRW");
    stalls = fill_stall_cycles;

    // Four fills due together during reads
    for (int d = 0; d < 12; d++) begin
      for (int k = 0; k < 4; k++) fill_delay_override[miss_row(row, 4 * d + k)] = d + 2 * (3 - k);
      for (int k = 0; k < 4; k++) push_element(element_row(int'(row.first) + 4 * d + k), int'(row.first) + 4 * d + k);
      wait_idle();
    end
    fill_delay_override.delete();
    $display("fills during reads: %0d cycles with a fill waiting for fill_ready", fill_stall_cycles - stalls);
  endtask

  // A lookup held for a borrowed line in a bank whose pointer queue has wrapped, so the free slots
  // behind its tail were all used before. After a core reset the scan holds line 0 of the bank, and
  // the allocation of way 0 of set 0 moves it to way 0 of set 1. The trigger hits all four ways of
  // set 1, way 0 last, so the new index of set 1 behind it finds no way and no ready candidate for
  // a cycle. Its element must wait for that lookup's fill.
  task automatic hazard_held_after_wrap(input string prefix);
    fresh_core();
    deterministic_settings();
    play({prefix, "0"});
    wait_idle();
    play({prefix, "1"});
    wait_idle();
    play({prefix, "2"});
    wait_idle();
    clear_counters();
    play({prefix, "3"});
    wait_idle();
    check_counters({"held lookup after a wrapped queue, ", prefix}, 4, 1, 0, 0, 0);
  endtask

  // Decision hold in bank 0. The trigger pins all four ways of set 1, and its first new index
  // finds no way free while the scan's candidate, way 0 of set 1, has just been pinned. The
  // reference pass leaves out the allocation in set 0, so the candidate stays on the free line 0
  // and the same trigger borrows at once. The first miss request of the trigger must then leave
  // at least one cycle later than in the reference, which only a held decision explains. The
  // probe's four hits show that the pinned candidate was passed over and the borrowed lines came
  // from other sets.
  task automatic hazard_decision_hold();
    longint delay [2];
    int mark;
    int serial;
    for (int pass = 0; pass < 2; pass++) begin
      fresh_core();
      deterministic_settings();
      run_case("HDH0");
      if (pass == 1) run_case("HDH1");
      clear_counters();
      mark = request_log.size();
      serial = accepted_total;
      run_case("HDH2");
      check_case_counters("HDH2");
      delay[pass] = request_edge_log[mark] - accept_edge[serial];
      clear_counters();
      run_case("HDH3", 0);
      check_counters("probe after the decision hold", 4, 0, 0, 0, 0);
    end
    $display("decision hold: first miss request %0d cycles after acceptance, %0d without the hold", delay[1],
             delay[0]);
    if (delay[1] < delay[0] + 1)
      fail($sformatf("first miss request %0d cycles after acceptance with the candidate pinned, %0d without",
                     delay[1], delay[0]));
  endtask

  // A fill must not mark a free slot of the pointer queue resident, so the last element waits
  // for its one miss however the slot was used in the lap before
  task automatic hazard_popped_slot();
    fresh_core();
    deterministic_settings();
    run_case("HPV0", 0);
    run_case("HPV1", 0);
    run_case("HPV2", 0);
    run_case("HPV3", 0);
    clear_counters();
    fill_delay_override[vertex_of(first_element("HPV4"), 7)] = 200;
    run_case("HPV4", 0);
    check_counters("fill of a line named by a popped slot", 7, 1, 0, 0, 0);
    fill_delay_override.delete();
  endtask

  task automatic test_hazards();
    hazard_stale_tag();
    hazard_release_in_flight();
    hazard_full_tables();
    hazard_dropped_back_to_back();
    hazard_late_fills();
    hazard_pinned_set();
    hazard_fill_during_reads();
    hazard_orphan_twin();
    hazard_orphan_wait();
    hazard_phantom_tags();
    hazard_pinned_sweep();
    hazard_bank_stream();
    hazard_queue_slots();
    hazard_held_after_wrap("HWR");
    hazard_held_after_wrap("HWQ");
    hazard_decision_hold();
    hazard_popped_slot();
  endtask

  // Resets in traffic and at minimum length
  task automatic both_resets(input real length_ns);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  endtask

  task automatic stop_background();
    axi_background = 0;
    while (read_request) @(posedge clk);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_aborted;
    bit read_aborted;
    int serial;
    int after;
    int mark;

    // Core reset in traffic
    write_register(ADDRESS_CONTROL, 32'h1);
    busy_settings();
    axi_background = 1;
    play("RND2");
    wait_cycles(random_range(STREAM_SEQUENCE, 150, 400));
    core_reset(random_range(STREAM_SEQUENCE, 4, 12));
    settle_after_reset();
    expect_register(ADDRESS_CONTROL, 32'h1, 32'h1, "CONTROL kept over a core reset");
    wait_idle();
    stop_background();
    check_tallies("core reset in traffic");

    // Register reset in traffic
    axi_background = 1;
    play("RND2");
    wait_cycles(random_range(STREAM_SEQUENCE, 100, 300));
    register_reset(80.0);
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h1, "CONTROL after a register reset");
    expect_register(ADDRESS_STATUS, 32'h1, 32'h3, "STATUS after a register reset");
    expect_register(ADDRESS_SENSOR_CODE, 32'h0, 32'hFFFF03FF, "SENSOR_CODE after a register reset");
    wait_idle();
    stop_background();
    check_tallies("register reset in traffic");

    // Every port right after a core reset
    default_settings();
    core_reset(4);
    serial = accepted_total;
    play("RFST");
    schedule_fill(miss_row(case_of("RUNR"), 0), 0, 1'b0);
    fork
      axi_read(ADDRESS_PARITY_ERRORS, data, read_response, read_aborted);
      wait_idle();
    join
    after = int'(accept_edge[serial] - core_release_edge);
    $display("element offered in the first cycle after the core reset, accepted %0d edges after the release", after);
    if (read_response !== RESPONSE_OKAY || data !== 32'd0) fail($sformatf("PARITY_ERRORS after core reset %h", data));
    if (after > 81) fail($sformatf("element accepted %0d edges after the release of the core reset", after));
    check_counters("first cycle after core reset", 0, 8, 0, 1, 0);

    // AXI right after a register reset
    register_reset(80.0);
    axi_channel_delay_max = 0;
    fork
      axi_write(ADDRESS_CONTROL, 32'h1, 4'hF, write_response, write_aborted);
      axi_read(ADDRESS_SENSOR_CODE, data, read_response, read_aborted);
    join
    if (write_aborted || read_aborted || write_response !== RESPONSE_OKAY || read_response !== RESPONSE_OKAY)
      fail("access in the first cycle after a register reset failed");
    if ((data & 32'hFFFF03FF) !== 32'd0)
      fail($sformatf("SENSOR_CODE %h in the first cycle after a register reset", data));
    axi_channel_delay_max = 2;
    expect_register(ADDRESS_CONTROL, 32'h1, 32'h1, "CONTROL written in the first cycle");

    // AXI during a core reset
    fork
      core_reset(30);
      begin
        wait_cycles(8);
        axi_read(ADDRESS_STATUS, status, read_response, read_aborted);
      end
      begin
        wait_cycles(9);
        axi_write(ADDRESS_PARITY_INJECT, 32'h101, 4'hF, write_response, write_aborted);
      end
    join
    if (read_response !== RESPONSE_OKAY || status[0] !== 1'b1)
      fail($sformatf("STATUS read during core reset answered %b with %h", read_response, status));
    if (write_response !== RESPONSE_OKAY) fail("PARITY_INJECT write during core reset not OKAY");
    if (core_ready_edge <= core_release_edge || edge_count <= core_ready_edge)
      fail("AXI access completed before the core was ready");
    expect_register(ADDRESS_PARITY_INJECT, 32'h101, 32'h107, "armed after the core reset");
    core_reset(4);
    settle_after_reset();

    // Minimum lengths in traffic
    busy_settings();
    play("RND2");
    wait_cycles(random_range(STREAM_SEQUENCE, 50, 300));
    core_reset(4);
    settle_after_reset();
    wait_idle();
    check_tallies("core reset of minimum length");
    write_register(ADDRESS_CONTROL, 32'h1);
    play("RND2");
    wait_cycles(random_range(STREAM_SEQUENCE, 50, 300));
    both_resets(80.0);
    settle_after_reset();
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h1, "CONTROL after both resets");
    expect_register(ADDRESS_SENSOR_CODE, 32'h0, 32'hFFFF03FF, "SENSOR_CODE after both resets");
    wait_idle();
    check_tallies("both resets of minimum length");

    // Miss requests waiting in every bank when a core reset comes are dropped with it
    default_settings();
    miss_ready_percent = 0;
    play("RUNS");
    while (stream_queue.size() > 0 || element_valid || element_taken) @(posedge clk);
    wait_cycles(40);
    core_reset(4);
    settle_after_reset();
    miss_ready_percent = 100;
    clear_counters();
    mark = request_log.size();
    play("RAFT");
    wait_idle(3000);
    check_requests("RAFT", mark);
    check_case_counters("RAFT");

    // Every entry of every bank's miss table waits for its fill
    clear_counters();
    mark = request_log.size();
    hold_fills = 1;
    play("RAF8");
    wait_requests(mark, 64, 3000);
    hold_fills = 0;
    release_fills(1, 30);
    wait_idle(3000);
    check_requests("RAF8", mark);
    check_case_counters("RAF8");

    // Lines pinned when a core reset comes are free afterwards
    default_settings();
    hold_fills = 1;
    play("RPIN");
    wait_cycles(200);
    core_reset(4);
    settle_after_reset();
    hold_fills = 0;
    release_fills(1, 30);
    wait_idle();
    fresh_core();
    clear_counters();
    run_case("FULL");
    check_case_counters("FULL");
    clear_counters();
    run_case("FULP");
    check_case_counters("FULP");

    default_settings();
    run_case("RSML", 0);
  endtask

  // Resets in each cycle of transfers
  task automatic test_reset_sweep();
    logic [31:0] data;
    logic [31:0] code;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_aborted;
    bit read_aborted;

    // Sensor handshake
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_sensor_count(1, 20000, code);
    for (int k = 0; k < 48; k++) begin
      @(posedge sensor_clk);
      repeat (k) @(posedge s_axi_aclk);
      #(period_ns * 0.55);
      s_axi_aresetn = 1'b0;
      #80.0;
      s_axi_aresetn = 1'b1;
      expect_register(ADDRESS_CONTROL, 32'h0, 32'h1, "CONTROL after a reset in the handshake");
      expect_register(ADDRESS_STATUS, 32'h1, 32'h3, "STATUS after a reset in the handshake");
      expect_register(ADDRESS_SENSOR_CODE, 32'h0, 32'hFFFF03FF, "SENSOR_CODE after a reset in the handshake");
      write_register(ADDRESS_CONTROL, 32'h1);
      wait_sensor_count(1, 20000, code);
      check_sensor_code(code, "code after a reset in the handshake");
    end
    write_register(ADDRESS_CONTROL, 32'h0);

    // Register reset in an access
    for (int k = 0; k < 8; k++) begin
      fork
        axi_write(ADDRESS_CONTROL, 32'h1, 4'hF, write_response, write_aborted);
        begin
          wait (axi_write_in_flight);
          repeat (k) @(posedge s_axi_aclk);
          #(period_ns * 0.55);
          s_axi_aresetn = 1'b0;
          #80.0;
          s_axi_aresetn = 1'b1;
        end
      join
      expect_register(ADDRESS_CONTROL, 32'h0, 32'h1, "CONTROL after a reset in a write");
      fork
        axi_read(ADDRESS_IDENT, data, read_response, read_aborted);
        begin
          wait (axi_read_in_flight);
          repeat (k) @(posedge s_axi_aclk);
          #(period_ns * 0.55);
          s_axi_aresetn = 1'b0;
          #80.0;
          s_axi_aresetn = 1'b1;
        end
      join
      if (!read_aborted && (read_response !== RESPONSE_OKAY || data !== IDENT_VALUE))
        fail($sformatf("IDENT read across a register reset gave %h", data));
      expect_register(ADDRESS_IDENT, IDENT_VALUE, 32'hFFFFFFFF, "IDENT after a reset in a read");
    end

    // Core reset in port transfers
    for (int k = 0; k < 40; k++) begin
      int serial;
      default_settings();
      vertex_ready_percent = 70;
      fill_delay_min = 2;
      fill_delay_max = 12;
      serial = accepted_total;
      play("RSML");
      while (accepted_total == serial) @(posedge clk);
      repeat (k) @(posedge clk);
      core_reset(4);
      settle_after_reset();
      wait_idle();
      check_tallies($sformatf("core reset %0d cycles into traffic", k));
      run_case("RSML", 0);
      check_tallies("traffic after it");
    end

    // Core reset in an access
    for (int k = 0; k < 12; k++) begin
      fork
        axi_read(ADDRESS_MISSES, data, read_response, read_aborted);
        begin
          repeat (k) @(posedge clk);
          core_reset(4);
        end
      join
      if (read_aborted || read_response !== RESPONSE_OKAY) fail("counter read across a core reset failed");
      fork
        axi_write(ADDRESS_PARITY_INJECT, 32'h105, 4'hF, write_response, write_aborted);
        begin
          repeat (k) @(posedge clk);
          core_reset(4);
        end
      join
      if (write_aborted || write_response !== RESPONSE_OKAY) fail("PARITY_INJECT write across a core reset failed");
      settle_after_reset();
    end
    core_reset(4);
    settle_after_reset();
    expect_register(ADDRESS_PARITY_INJECT, 32'h000, 32'h100, "disarmed");

    default_settings();
    run_case("RSML", 0);
  endtask

  // Random traffic
  task automatic test_random();
    busy_settings();
    vertex_ready_percent = 55;
    extra_fill_permille = 15;
    duplicate_fill_percent = 8;
    fill_delay_max = 60;
    axi_background = 1;
    play("RND3");
    wait_idle();
    extra_fill_permille = 0;
    wait_idle();
    stop_background();
    $display("RND3: %0d background counter reads, %0d cycles with a fill waiting", background_reads,
             fill_stall_cycles);
    check_tallies("RND3");
  endtask

  // Each test runs in a process of its own, which keeps each compiled process small
  bit tests_may_start = 1'b0;
  bit test_finished = 1'b0;
  bit known_test;
  string test_names [10] = '{"workload", "uniform", "latency", "misses", "parity", "registers", "hazards", "resets",
                             "reset_sweep", "random"};

  initial begin : run_workload
    wait (tests_may_start);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin : run_uniform
    wait (tests_may_start);
    if (test_name == "uniform") begin
      test_uniform();
      test_finished = 1;
    end
  end

  initial begin : run_latency
    wait (tests_may_start);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1;
    end
  end

  initial begin : run_misses
    wait (tests_may_start);
    if (test_name == "misses") begin
      test_misses();
      test_finished = 1;
    end
  end

  initial begin : run_parity
    wait (tests_may_start);
    if (test_name == "parity") begin
      test_parity();
      test_finished = 1;
    end
  end

  initial begin : run_registers
    wait (tests_may_start);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1;
    end
  end

  initial begin : run_hazards
    wait (tests_may_start);
    if (test_name == "hazards") begin
      test_hazards();
      test_finished = 1;
    end
  end

  initial begin : run_resets
    wait (tests_may_start);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1;
    end
  end

  initial begin : run_reset_sweep
    wait (tests_may_start);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      test_finished = 1;
    end
  end

  initial begin : run_random
    wait (tests_may_start);
    if (test_name == "random") begin
      test_random();
      test_finished = 1;
    end
  end

  // Main sequence
  initial begin : main
    element_t element;
    int rows;
    logic [287:0] record_row;
    bench_over = 0;
    tests_may_start = 0;
    test_finished = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) timeout_cycles = 600000;
    for (int k = 0; k < 8; k++) random_state[k] = mix32(32'(seed) * 32'd8 + 32'(k) + 32'd1) | 32'd1;

    // Inputs from time zero
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    element_valid = 1'b0;
    element_index = '0;
    element_mask = '0;
    element_tag = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    miss_ready = 1'b0;
    vertex_ready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Testbench state
    default_settings();
    accepted_total = 0;
    completed_total = 0;
    last_progress_edge = 0;
    presented_row = -1;
    presented_fill = 32'd0;
    vertex_stalled = 0;
    miss_stalled = 0;
    fill_stall_cycles = 0;
    lookups_tally = 0;
    requests_tally = 0;
    fills_tally = 0;
    core_reset_low = 0;
    core_reset_first_edge = 0;
    core_reset_due.delete();
    core_quiet = 0;
    core_epoch = 0;
    core_release_edge = 0;
    core_ready_edge = 0;
    core_monitors_on = 0;
    axi_low_edges = 0;
    axi_quiet = 0;
    axi_epoch = 0;
    axi_monitors_on = 0;
    axi_write_in_flight = 0;
    axi_read_in_flight = 0;
    write_request = 0;
    read_request = 0;
    register_request = 0;
    case_request = 0;
    axi_channel_delay_max = 2;
    sensor_edges_since_release = 0;

    // Case files
    $readmemh("tests/cases/elements.hex", element_rows);
    $readmemh("tests/cases/beats.hex", beat_rows);
    $readmemh("tests/cases/cases.hex", case_rows);
    $readmemh("tests/cases/misses.hex", miss_rows);
    $readmemh("tests/cases/records.hex", record_rows);
    if ($isunknown(case_rows[0]) || case_rows[0] == 0 || $isunknown(record_rows[0]))
      fail("case files missing: run the reference model");
    rows = int'(record_rows[0]);
    for (int k = 1; k <= rows; k++) begin
      record_row = record_rows[k];
      if (record_of(record_row[31:0]) !== record_row[287:32])
        fail($sformatf("testbench record of %h differs from the model's", record_row[31:0]));
    end

    // Power-up, at minimum length in the reset sweep
    if (test_name == "reset_sweep") #80.0;
    else #100.0;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    settle_after_reset();
    $display("test %s, seed %0d, core period %.3f ns: core ready at cycle %0d", test_name, seed, period_ns,
             edge_count);

    known_test = 0;
    foreach (test_names[k]) known_test |= (test_names[k] == test_name);
    if (!known_test) fail($sformatf("unknown test %s", test_name));
    tests_may_start = 1;
    wait (test_finished);
    wait_idle();
    check_tallies("end of run");
    pass();
  end

endmodule
